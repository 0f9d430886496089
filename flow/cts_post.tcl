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

# Timing repair may take out a port's buffer, and every port that switches keeps one, so
# the buffers that placement put at the ports stay as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# the worker SRAM read registers on a late branch of their own
source $::env(FLOW_SCRIPTS)/read_branch.tcl
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
