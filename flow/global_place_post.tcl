# after the first global placement: scan chains by location, then a buffer at every port
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
