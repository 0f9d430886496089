foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_spef $::env(SDF_SPEF)

set ::clock_tree_built 1
source $::env(SDF_SDC)

# The timer leaves out the arcs from a flop's reset to its output unless asked, which would
# annotate them as zero and hide the asynchronous reset paths that the simulation is about.
sta::set_preset_clr_arcs_enabled 1

# asynchronous paths from each reset pin to the other side's copy flop, for the log
foreach {from to} {
  apb_rst_n {*u_config_receiver.copy$*/RESET_B}
  rst_n {*u_status_receiver.copy$*/RESET_B}
} {
  set pins [get_pins -quiet $to]
  if {[llength $pins] != 1} {
    error "[llength $pins] pins $to in $::env(SDF_NETLIST)"
  }
  with_output_to_variable text [list report_checks -unconstrained -from [get_ports $from] -to $pins \
    -path_delay max -format end -digits 3]
  set delay none
  regexp {INF\s+([0-9.]+)\s+INF} $text -> delay
  puts "reset path $from [get_full_name $pins] $delay"
}

write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF_OUTPUT)
puts "wrote $::env(SDF_OUTPUT)"
