# the layout tool's own settings, kept in the database
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# scan_en is static in both modes, but the flow leaves it free so that it gets a buffer tree
# and the shift paths get hold repair. Its budget matters to no check and is set only so
# that the enable pins are timed endpoints.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 2.0 [get_ports scan_en]
set_input_delay -clock clk -min 2.0 [get_ports scan_en]
