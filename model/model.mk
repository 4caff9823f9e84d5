# model checking of the credit protocol and the router allocation pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD := build/model

MODEL_RUNS :=

# model_run name, source model, deadlock detection, constant overrides, expected error
# a run without an expected error must pass, and overrides are NAME=VALUE
define model_run
MODEL_RUNS += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).result: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $(MODEL_BUILD)/$(1).m
	@for setting in $(4); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	explored=$$$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ -z '$(5)' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): pass, $$$$explored" > $$@; \
	  else \
	    echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -ne 0 ] && grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	    echo '$(1): fails as expected ($(5)),' "$$$$explored" > $$@; \
	  else \
	    echo '$(1): FAIL, expected $(5), see $(MODEL_BUILD)/$(1).log'; exit 1; \
	  fi; \
	fi; \
	cat $$@
endef

# mesh link with spike resets
$(eval $(call model_run,mesh_link,mesh_link,off,,))
$(eval $(call model_run,mesh_link_holdoff_14,mesh_link,off,CREDIT_HOLDOFF=14,))
$(eval $(call model_run,mesh_link_holdoff_13,mesh_link,off,CREDIT_HOLDOFF=13,invariant "credits conserved" failed))
$(eval $(call model_run,mesh_link_skew_35,mesh_link,off,RESET_SKEW=35,invariant "credits conserved" failed))
$(eval $(call model_run,mesh_link_no_holdoff,mesh_link,off,CREDIT_HOLDOFF=0,invariant "credits conserved" failed))
$(eval $(call model_run,mesh_link_short_reset,mesh_link,off,RESET_MIN_WIDTH=1,flit before the initial credits))
$(eval $(call model_run,mesh_link_hub_alone,mesh_link,off,SHARED_RESET=false,invariant "credits conserved" failed))

# trees and a row of hubs
$(eval $(call model_run,up_tree,up_tree,stuck,,))
$(eval $(call model_run,up_tree_stalled,up_tree,off,EJECTION_STALLED=true,liveness property "egress to the mesh drains" violated))
$(eval $(call model_run,up_tree_row_register_stalled,up_tree,off,ROW_REGISTER=true EJECTION_STALLED=true,liveness property "egress to the mesh drains" violated))
$(eval $(call model_run,down_tree,down_tree,stuck,,))
$(eval $(call model_run,down_tree_stalled,down_tree,off,STALLED_SLICE=0,liveness property "ejection to running cores drains" violated))
$(eval $(call model_run,mesh_row,mesh_row,stuck,,))
$(eval $(call model_run,mesh_row_stalled,mesh_row,off,CORE_STALLED=true,liveness property "through traffic reaches hub 3" violated))

# router allocation pipeline
$(eval $(call model_run,router_pipeline,router_pipeline,off,,))
$(eval $(call model_run,router_drops,router_pipeline,off,DROPS=true CHECK_ORDER=false,))
$(eval $(call model_run,router_wait_local,router_pipeline,off,CHECK_ORDER=false CHECK_WAIT=true WATCHED_VC=1,))
$(eval $(call model_run,router_wait_east,router_pipeline,off,CHECK_ORDER=false CHECK_WAIT=true WATCHED_VC=0,))
$(eval $(call model_run,router_wait_tight,router_pipeline,off,CHECK_ORDER=false CHECK_WAIT=true WAIT_LIMIT=2,eligible head waits beyond WAIT_LIMIT))
$(eval $(call model_run,router_stream,router_pipeline,off,NUM_INPUTS=1 VC_DEPTH=8 EAST_DEPTH=8 STREAM=true FULL_LINKS=true,))
$(eval $(call model_run,router_stream_7,router_pipeline,off,NUM_INPUTS=1 VC_DEPTH=7 EAST_DEPTH=7 STREAM=true FULL_LINKS=true,))
$(eval $(call model_run,router_stream_6,router_pipeline,off,NUM_INPUTS=1 VC_DEPTH=6 EAST_DEPTH=6 STREAM=true FULL_LINKS=true,allocation gap in a stream))

.PHONY: model
model: $(MODEL_RUNS)
	@cat $(MODEL_RUNS)
