# after the first global placement: scan chains by location, a buffer at every port, then
# the spare clusters
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
