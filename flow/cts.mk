# Liberty's fanout limit of 8 binds the tree as well, and one load stays free for a metal-only
# fix, so leaves take 7 sinks at most.
export CTS_CLUSTER_SIZE = 7

# Port budgets follow the built tree, so the hook reads the constraints again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)

# Hold into the SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Setup margin for every repair after the tree: the sign-off's slow corner (extracted, max RC)
# read the first 140 MHz layout 0.27 ns worse than the flow's own final figure.
export SETUP_SLACK_MARGIN = 0.3

# The worker SRAM read registers are clocked this much after the SRAM (flow/read_branch.tcl).
export READ_BRANCH_LATE = 0.6
