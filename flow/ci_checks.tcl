# Checks of the placed database against its constraints, for one mode's SDC: no query in the
# SDC that matches nothing, no unconstrained endpoint or other gap in check_setup, legal
# macro placement and connected supplies. Any failure ends the run with exit 1.

set ::env(TIMING_DATABASE) $::env(CHECK_DATABASE)
source [file dirname [info script]]/load_timing.tcl
set failures 0

proc ::verdict {name passed detail} {
  puts [format "CHECK %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# queries that find nothing, pattern by pattern
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::raw_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::raw_QUERY {*}$args]
    set patterns [lindex $args end]
    if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {![llength [::raw_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

read_sdc $::env(CHECK_SDC)
::verdict sdc_matches [expr {![llength $::empty_queries]}] [join $::empty_queries ", "]
source $::env(RC_FILE)
estimate_parasitics -placement

# gaps in the constraints
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set gaps [regexp -all -line {^Warning:.*} $setup_report]
::verdict check_setup [expr {$gaps == 0}] "[regexp -all -inline -line {^Warning:.*} $setup_report]"
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
::verdict constrained_endpoints [expr {![regexp -line {^Warning:} $unconstrained]}] [lindex [split [string trim $unconstrained] \n] 0]

# macros: fixed, inside the core, on the 5 nm grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
::verdict macro_placement [expr {[llength $macros] == 8 && ![llength $problems]}] "[llength $macros] macros [join $problems {; }]"
if {[catch {check_placement -verbose} message]} {
  ::verdict cell_placement 0 $message
} else {
  ::verdict cell_placement 1 "check_placement clean"
}

# supplies: every supply pin on its net, and each net connected
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
::verdict supply_pins [expr {![llength $open_pins]}] "[llength $open_pins] open [lrange $open_pins 0 4]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    ::verdict "grid_$net" 0 $message
  } else {
    ::verdict "grid_$net" 1 "connected"
  }
}

if {$failures} {
  puts "ci checks: $failures failed for [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci checks: all passed for [file tail $::env(CHECK_SDC)]"
