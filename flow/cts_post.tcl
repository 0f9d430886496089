# The nets behind the SRAM clock gates hold one sink each, which the tree builder leaves
# bare. Each gate gets one buffer, so that every gate drives a tree of its own.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set buffered 0
  foreach pin $loads {
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name clkgate_buffer
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
