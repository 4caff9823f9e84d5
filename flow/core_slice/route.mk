# global route: congestion is read from its report before detailed routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# detailed route: grid v1 arrays cleared of cell cuts, and signal v1 cuts
# kept off them
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/via_keepout_remove.tcl
