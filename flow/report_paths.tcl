set ::env(TIMING_DATABASE) $::env(PATHS_DATABASE)
source [file dirname [info script]]/load_timing.tcl
read_sdc $::env(PATHS_SDC)
source $::env(RC_FILE)
estimate_parasitics -placement

# one line per path: slack, group, logic depth, start and end, for flow/triage.py
set report [open $::env(PATHS_REPORT) w]
puts $report "# corner slow, setup, placement parasitics"
puts $report "# worst_slack [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
puts $report "# worst_hold [format %.3f [sta::worst_slack -min]]"
foreach end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack -scenes slow] {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin eq "" || [$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set clock [get_property $end endpoint_clock]
  set group [expr {$clock eq "" ? "none" : [get_name $clock]}]
  puts $report [format "%.3f %s %d %s %s" [get_property $end slack] $group [expr {max(0, [llength $cells] - 2)}] $start $stop]
}
close $report
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
