# one corner a session
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_DATABASE)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)

set report [open $::env(SCAN_REPORT) w]
set corner $::env(SCAN_CORNER)
proc slack_line {report label paths} {
  if {![llength $paths]} {
    puts $report [format "%-44s none" $label]
    return
  }
  set worst [lindex $paths 0]
  puts $report [format "%-44s %8.3f  %s -> %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# lockup latches: into D from the last apb_clk flop, out of Q into the first clk flop
puts $report "# corner $corner, scan_shift, lockup latches"
foreach latch [get_cells scan_lockup_* -filter "ref_name == sg13g2_dllrq_1"] {
  set name [get_full_name $latch]
  foreach type {max min} check {setup hold} {
    slack_line $report "$name D $check" \
      [find_timing_paths -to [get_pins $name/D] -path_delay $type -group_path_count 1]
    slack_line $report "$name Q $check" \
      [find_timing_paths -through [get_pins $name/Q] -path_delay $type -group_path_count 1]
  }
}

# every path between the clocks, by the pin it ends on, with the worst slack and its path
puts $report "# corner $corner, paths between clk and apb_clk"
foreach {from to} {clk apb_clk apb_clk clk} {
  foreach type {max min} {
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type \
        -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set pin [expr {[$end is_top_level_port] ? "port" : [get_property $end lib_pin_name]}]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 1]} {
        dict set ends $pin [list [expr {[dict exists $ends $pin] ? [lindex [dict get $ends $pin] 0] + 1 : 1}] $slack \
          "[get_full_name [get_property $path startpoint]] -> [get_full_name $end]"]
      } else {
        dict set ends $pin [lreplace [dict get $ends $pin] 0 0 [expr {[lindex [dict get $ends $pin] 0] + 1}]]
      }
    }
    if {![dict size $ends]} {
      puts $report [format "%-7s -> %-7s %s  none" $from $to $type]
    }
    dict for {pin record} $ends {
      lassign $record count slack worst
      puts $report [format "%-7s -> %-7s %s  %-7s %4d paths  worst %8.3f  %s" $from $to $type $pin $count $slack $worst]
    }
  }
}

# scan inputs against the clock of their chain's first flop
puts $report "# corner $corner, scan inputs"
foreach port [get_ports {scan_in[*]}] {
  set name [get_full_name $port]
  foreach type {max min} check {setup hold} {
    slack_line $report "$name $check" [find_timing_paths -from $port -path_delay $type -group_path_count 1]
  }
}
close $report
