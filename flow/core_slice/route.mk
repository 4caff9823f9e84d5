# global route: congestion is read from its report before detailed routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# detailed route: signal v1 cuts kept off the grid's via arrays
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/via_keepout.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/via_keepout_remove.tcl
