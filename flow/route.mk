# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# Antennas are repaired with margin in the hook after global route, in place of the stock pass.
export SKIP_ANTENNA_REPAIR = 1

# decap cells, before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
