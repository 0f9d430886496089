# Liberty's fanout limit of 8 binds the tree as well, so leaves take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8

# Port budgets follow the built tree, so the hook reads the constraints again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)

# Hold into the SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
