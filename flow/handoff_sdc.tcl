# The budgets count from the register that the sign-off's timer takes as nearest the mean
# arrival, so this runs in that timer, on the final netlist and its SPEF: the router's own timer
# read arrivals 0.4 ps apart, enough to pick another register 1.2 ps away.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

namespace eval ::handoff {
  variable captured {}
  variable latency
}

# clock arrival at a register pin in this session's corner, {early late} in ns
proc ::handoff::arrival {clock pin} {
  variable latency
  set key "$clock,[get_full_name $pin]"
  if {![info exists latency($key)]} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set latency($key) [list $early $late]
  }
  return $latency($key)
}

# SDC objects by name, strings as they are
proc ::handoff::names {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_} $object]} {
      set object [get_full_name $object]
    }
    lappend names $object
  }
  return $names
}

# port delays: keep every call and pass it on
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff::real_$command
  proc ::$command args [format {
    lappend ::handoff::captured [list %1$s $args]
    uplevel 1 [list ::handoff::real_%1$s {*}$args]
  } $command]
}

# one delay call with a reference pin, as calls with -clock and the arrival added
proc ::handoff::rewrite {command arguments {ports_text ""}} {
  set flags {}
  set sides {}
  set clock ""
  set pin ""
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set pin [lindex $arguments [incr index]] }
      -clock_fall { error "$command -clock_fall with a reference pin is not rewritten" }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay ports
  if {$ports_text eq ""} {
    set ports_text "\[get_ports [list [::handoff::names $ports]]\]"
  }
  set clock [::handoff::names $clock]
  if {$pin eq ""} {
    set options [concat -clock $clock [lmap side $sides { string cat - $side }] $flags]
    return [list "$command [join $options] $delay $ports_text"]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  # The timer takes the late arrival at a reference pin for -max and the early one for -min,
  # for input and output delays alike, so the numbers do the same.
  lassign [::handoff::arrival $clock $pin] early late
  set lines {}
  foreach side $sides {
    set shift [expr {$side eq "max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    lappend lines [string map {"  " " "} "$command -clock $clock -$side [join $flags] [format %.4f $value] $ports_text"]
  }
  return $lines
}

# the comment lines right above a command that is left out
proc ::handoff::drop_comment {lines} {
  while {[llength $lines] && [string index [string trim [lindex $lines end]] 0] eq "#"} {
    set lines [lrange $lines 0 end-1]
  }
  return $lines
}

# words of one command as written, brackets and braces kept whole
proc ::handoff::words {command} {
  set words {}
  set word ""
  foreach piece [split [string map {"\\\n" " " "\n" " "} $command] " "] {
    if {$piece eq "" && $word eq ""} continue
    set word [expr {$word eq "" ? $piece : "$word $piece"}]
    if {[info complete $word]} {
      lappend words $word
      set word ""
    }
  }
  return $words
}

set ::clock_tree_built 1
set project_sdc $::env(HANDOFF_SDC)
set channel [open $project_sdc]
set text [read $channel]
close $channel

# read the project SDC one command at a time and write what a plain session reads
set body {}
set pending ""
foreach line [split [string trimright $text \n] \n] {
  if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
    lappend body [string trimright $line]
    continue
  }
  append pending $line \n
  if {![info complete $pending]} continue
  set command [string trim $pending]
  set pending ""
  set first [lindex [::handoff::words $command] 0]

  if {$first eq "source"} {
    if {[file tail [lindex [::handoff::words $command] end]] ne "sdc.tcl"} {
      error "$project_sdc: only the sign-off helper may be sourced: $command"
    }
    uplevel #0 $command
    set body [::handoff::drop_comment $body]
    continue
  }

  set ::handoff::captured {}
  uplevel #0 $command
  if {[string match *at_mean_arrival* $command] && ![llength $::handoff::captured]} {
    set body [::handoff::drop_comment $body]
    continue
  }
  if {![llength $::handoff::captured]} {
    lappend body $command
    continue
  }

  if {$first in {set_input_delay set_output_delay}} {
    lassign [lindex $::handoff::captured 0] name arguments
    lappend body {*}[::handoff::rewrite $name $arguments [lindex [::handoff::words $command] end]]
    continue
  }
  # A loop or procedure that sets delays is written out call by call. Anything else it does
  # would be lost that way, so such a command is refused.
  set others [lsearch -all -inline -not -regexp [regexp -all -inline {\m(?:set|create|remove|reset|group)_\w+} $command] \
    {^(set_input_delay|set_output_delay)$}]
  if {[llength $others]} {
    error "$project_sdc: a compound command sets port delays and also [lindex $others 0]: split it"
  }
  foreach call $::handoff::captured {
    lappend body {*}[::handoff::rewrite {*}$call]
  }
}

if {$pending ne ""} {
  error "$project_sdc: the last command is incomplete"
}
lappend body "" "# built clock trees" "set_propagated_clock \[all_clocks\]"

# reference registers and their arrivals, for the header
set references {}
foreach key [lsort [array names ::handoff::latency]] {
  lassign [split $key ,] clock pin
  lassign $::handoff::latency($key) early late
  lappend references [format "#   %-8s %s  early %.4f  late %.4f" $clock $pin $early $late]
}

set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "# Generated by flow/handoff_sdc.tcl from $project_sdc; edit that file, not this one."
puts $output "# Mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER), layout $::env(HANDOFF_LAYOUT)."
puts $output "# Port budgets count from the clock arrival (ns) at these registers at this corner:"
puts $output [join $references \n]
puts $output ""
puts $output [regsub -all {\n{3,}} [string trim [join $body \n] \n] "\n\n"]
close $output
