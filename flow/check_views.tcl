if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}

set ::clock_tree_built 1
source $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
if {[info commands sta::set_recovery_removal_checks_enabled] ne ""} {
  sta::set_recovery_removal_checks_enabled 1
}
# A load set after an arrival was asked for is only timed once the parasitics are read again.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}

# worst slack of each port group, inputs from and outputs to the ports
# Paths that a set_max_delay bounds are kept apart from those timed against a clock.
foreach {group patterns} $::env(CHECK_GROUPS) {
  foreach direction {input output} {
    set members [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $members]} continue
    foreach {check side} {setup max hold min} {
      set ends [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst(clock) ""
      set worst(bound) ""
      foreach path [find_timing_paths $ends $members -path_delay $side -group_path_count 1] {
        set kind [expr {[$path is_path_delay] ? "bound" : "clock"}]
        set slack [get_property $path slack]
        if {$worst($kind) eq "" || $slack < $worst($kind)} {
          set worst($kind) $slack
        }
      }
      foreach kind {clock bound} {
        if {$kind eq "clock" || $worst($kind) ne ""} {
          puts "PORT_SLACK $kind $group $direction $check [expr {$worst($kind) eq "" ? "none" : $worst($kind)}]"
        }
      }
    }
  }
}
puts "PORT_SLACK_END"
