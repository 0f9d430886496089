# Checks of the placed database against its constraints, for one mode's SDC: no query in the
# SDC that matches nothing, no unconstrained endpoint or other gap in check_setup, legal
# macro placement and connected supplies. Any failure ends the run with exit 1.
# The listed spare flops are clocked from their cluster's tie-low net, so their unclocked
# warnings are dropped, but only for flops found tied off in the database.

set ::env(TIMING_DATABASE) $::env(CHECK_DATABASE)
source [file dirname [info script]]/load_timing.tcl
set failures 0
set block [ord::get_db_block]

proc ::verdict {name passed detail} {
  puts [format "CHECK %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# spare flops: instance, cluster's tielo and tie-low net
set spare_flops {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {[catch {exec python3 -c {
import json, sys
for cluster in json.load(open(sys.argv[1]))["clusters"]:
    for spare in cluster["spares"]:
        if "CLK" in spare["inputs"]:
            print(spare["inst"], cluster["tielo"]["inst"], cluster["tielo"]["net"])
} $::env(SPARE_LIST)} spare_flops]} {
    ::verdict spare_list 0 $spare_flops
    exit 1
  }
}

# bad cases, edited into this run's copy of the database
if {[info exists ::env(CHECK_CASE)]} {
  set low [$block findNet [lindex $spare_flops 2]]
  set real [lsearch -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]] ? $inst : ""}
  }] {}]
  set clock [[$real findITerm CLK] getNet]
  switch $::env(CHECK_CASE) {
    tied_clock {
      set moved [$real findITerm CLK]
      set target $low
    }
    untied_spare {
      set moved [[$block findInst [lindex $spare_flops 0]] findITerm CLK]
      set target $clock
    }
    default {
      puts "no bad case $::env(CHECK_CASE)"
      exit 1
    }
  }
  # the spare stage marks the spares and their tie-low nets dont_touch
  [$moved getInst] setDoNotTouch 0
  [$moved getNet] setDoNotTouch 0
  $target setDoNotTouch 0
  $moved disconnect
  $moved connect $target
  puts "case $::env(CHECK_CASE): [[$moved getInst] getName]/CLK on [$target getName]"
}

# a spare flop's unclocked warning is exempt once its CLK is found on its own tie-low net
set exempt {}
set untied {}
foreach {name tielo net} $spare_flops {
  set inst [$block findInst $name]
  set tie [$block findInst $tielo]
  if {$inst eq "NULL" || $tie eq "NULL"} {
    lappend untied "$name or $tielo missing"
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set drivers [lmap iterm [expr {$clock eq "NULL" ? {} : [$clock getITerms]}] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  if {$clock eq "NULL" || [$clock getName] ne $net || [llength [$clock getBTerms]]
      || $drivers ne [list $tielo/L_LO] || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
    lappend untied "$name/CLK on [expr {$clock eq "NULL" ? "nothing" : [$clock getName]}] driven by [join $drivers ,]"
    continue
  }
  lappend exempt $name/CLK
}
if {[llength $spare_flops]} {
  ::verdict spare_flops [expr {![llength $untied]}] [string trim \
    "[llength $exempt] of [expr {[llength $spare_flops] / 3}] spare flops clocked from their tielo [lrange $untied 0 3]"]
}

# queries that find nothing, pattern by pattern
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::raw_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::raw_QUERY {*}$args]
    set patterns [lindex $args end]
    # quiet lookups are the timer's own, as set_max_fanout makes for the design's name
    if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args && "-quiet" ni $args} {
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
set gaps {}
set exempted 0
set warning ""
foreach line [concat [split $setup_report \n] {{}}] {
  if {$warning ne "" && [string match "  *" $line]} {
    lappend pins [string trim $line]
    continue
  }
  if {[string match "*unclocked register/latch pin*" $warning] && [llength $pins]} {
    set others [lmap pin $pins {expr {$pin in $exempt ? [continue] : $pin}}]
    incr exempted [expr {[llength $pins] - [llength $others]}]
    if {[llength $others]} {
      lappend gaps "[llength $others] unclocked register pins besides the spares: [lrange $others 0 3]"
    }
  } elseif {$warning ne ""} {
    lappend gaps $warning
  }
  set warning [expr {[string match Warning:* $line] ? $line : ""}]
  set pins {}
}
set detail [join $gaps "; "]
if {$exempted} {
  append detail [expr {[llength $gaps] ? "; " : ""}] "$exempted spare flop clocks exempt"
}
::verdict check_setup [expr {![llength $gaps]}] $detail
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
::verdict constrained_endpoints [expr {![regexp -line {^Warning:} $unconstrained]}] [lindex [split [string trim $unconstrained] \n] 0]

# macros: as many as the block has, fixed, inside the core, on the 5 nm grid, apart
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
::verdict macro_placement [expr {[llength $macros] == $::env(CHECK_MACROS) && ![llength $problems]}] "[llength $macros] macros [join $problems {; }]"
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
