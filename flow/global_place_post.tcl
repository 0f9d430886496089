# after the first global placement: scan chains by location, a buffer at every port, the
# spare clusters, then each clock gate among its registers
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/gate_place.tcl
