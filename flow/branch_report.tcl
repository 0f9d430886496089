# Clock arrivals and slacks around the worker SRAM read branch and the bank reads, one corner
# and one mode a session, for the run records (specification, speed grades):
#   worker SRAM: A_CLK, the read registers' clock, setup and hold into the read registers,
#   the paths that leave them, and setup and hold at A_MEN, A_WEN, A_REN, A_ADDR and A_DIN;
#   scan shift: hold into the read registers' scan data pins;
#   banks: A_CLK against the clock of the register that takes the bank's read data.
foreach lib $::env(BRANCH_LIBS) {
  read_liberty $lib
}
read_db $::env(BRANCH_DATABASE)
read_spef $::env(BRANCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)

set report [open $::env(BRANCH_REPORT) w]
set corner $::env(BRANCH_CORNER)
set mode $::env(BRANCH_MODE)
puts $report "# corner $corner, mode $mode ($::env(BRANCH_SDC)), clock arrivals early:late in ns"

# early and late rising arrival at one pin, from report_arrival's '(CLOCK ^) r EARLY:LATE' line
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "branch report: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc arrivals {pins} {
  set lates [lsort -real [lmap pin $pins {lindex [rise_arrival $pin] 1}]]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  format "late %.3f to %.3f, mean %.3f (%d pins)" [lindex $lates 0] [lindex $lates end] $mean [llength $lates]
}

proc worst {label type args} {
  set paths [find_timing_paths -path_delay $type -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [format "  %-34s none" $label]
  }
  set path [lindex $paths 0]
  format "  %-34s %8.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set worker 0
# cells by name below any hierarchy and generate scope above them
while {[llength [set registers [get_cells -quiet "*g_worker\[$worker\].u_worker.read_data_held*"]]]} {
  set macros [get_cells -quiet "*g_worker\[$worker\].u_worker.*u_sram.u_macro"]
  if {[llength $macros] != 1} {
    error "branch report: [llength $macros] worker SRAMs for worker $worker"
  }
  set sram [get_full_name $macros]
  set clocks [get_pins -of_objects $registers -filter "direction == input && is_clock"]
  if {![llength $clocks]} {
    set clocks [lmap cell $registers {get_pins [get_full_name $cell]/CLK}]
  }
  puts $report "worker $worker"
  puts $report [format "  %-34s %s" "SRAM A_CLK" [join [rise_arrival [get_pins $sram/A_CLK]] :]]
  puts $report [format "  %-34s %s" "read registers CLK" [arrivals $clocks]]
  if {$mode eq "scan_shift"} {
    puts $report [worst "hold into scan data (SCD)" min -to [lmap cell $registers {get_pins [get_full_name $cell]/SCD}]]
  } else {
    set data [lmap cell $registers {get_pins [get_full_name $cell]/D}]
    # the SRAM's access on its worst read path, at the slew and load of the layout, as timed
    # (with the late derate) and divided by that derate (the characterized figure)
    set read [lindex [find_timing_paths -path_delay max -group_path_count 1 -from [get_cells $sram] -to $data] 0]
    # the path starts at A_DOUT with the clock's late arrival at A_CLK and the access inside
    set clock_arrival [lindex [rise_arrival [get_pins $sram/A_CLK]] 1]
    set first [lindex [get_property $read points] 0]
    set dout [get_full_name [get_property $first pin]]
    set access [expr {[string match */A_DOUT* $dout] ? [get_property $first arrival] - $clock_arrival : ""}]
    if {$access eq ""} {
      error "branch report: no A_CLK to A_DOUT arc on the worst read path of $sram"
    }
    puts $report [format "  %-34s %8.3f  derated; %.3f ns without the late derate, at %s" "SRAM access (A_CLK to A_DOUT)" \
      $access [expr {$access / $::env(BRANCH_LATE_DERATE)}] $dout]
    puts $report [worst "setup into read registers (D)" max -to $data]
    puts $report [worst "hold into read registers (D)" min -to $data]
    puts $report [worst "setup from read registers" max -from $registers]
    puts $report [worst "hold from read registers" min -from $registers]
    foreach pin {A_MEN A_WEN A_REN A_ADDR* A_DIN*} {
      puts $report [worst "setup at $pin" max -to [get_pins $sram/$pin]]
      puts $report [worst "hold at $pin" min -to [get_pins $sram/$pin]]
    }
  }
  incr worker
}
if {$worker == 0} {
  error "branch report: no worker read registers found"
}

# banks: each bank's read data goes to read_llr of its bank, which must not be clocked earlier
set bank 0
while {[llength [set macro [get_cells -quiet "*u_network.g_bank\[$bank\].*u_bank.u_macro"]]]} {
  # the registers that take the bank's read data: the ends of the paths from its outputs
  set takers {}
  foreach path [find_timing_paths -from $macro -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {$cell ni $takers} {
        lappend takers $cell
      }
    }
  }
  if {![llength $takers]} {
    error "branch report: no read register found for bank $bank"
  }
  set takers [get_cells $takers]
  set bank_clock [lindex [rise_arrival [get_pins [get_full_name $macro]/A_CLK]] 1]
  set lates [lmap cell $takers {lindex [rise_arrival [get_pins [get_full_name $cell]/CLK]] 1}]
  set earliest [tcl::mathfunc::min {*}$lates]
  puts $report [format "bank %d: A_CLK late %.3f, read register CLK late %.3f to %.3f, A_CLK %s by %.3f ns" \
    $bank $bank_clock $earliest [tcl::mathfunc::max {*}$lates] \
    [expr {$bank_clock <= $earliest ? "earlier" : "LATER"}] [expr {abs($earliest - $bank_clock)}]]
  if {$mode ne "scan_shift"} {
    puts $report [worst "setup from bank to read register" max -from $macro -to $takers]
  }
  incr bank
}
if {$bank == 0} {
  error "branch report: no interleaver banks found"
}
# the single-cycle loops of the 140 MHz plan: worst setup from the loop's registers to the data
# inputs of the registers it updates each cycle
if {$mode ne "scan_shift"} {
  foreach {label from to} {
    "state-metric loop (ACS slot)" "*g_worker*.u_worker.u_acs.slot*" "*g_worker*.u_worker.u_acs.slot*"
    "CORDIC step (x, y, step)" "*u_frontend.u_estimator.u_cordic.*" "*u_frontend.u_estimator.u_cordic.x* *u_frontend.u_estimator.u_cordic.y*"
    "NCO phase accumulator" "*u_frontend.u_derotator.phase* *u_frontend.u_derotator.step*" "*u_frontend.u_derotator.phase*"
  } {
    set sources [get_cells -quiet $from]
    set ends [get_cells -quiet $to]
    if {![llength $sources] || ![llength $ends]} {
      error "branch report: no registers match $from or $to"
    }
    puts $report [worst "setup around $label" max -from $sources -to [lmap cell $ends {get_pins [get_full_name $cell]/D}]]
  }
}
close $report
