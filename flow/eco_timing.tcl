# timing of a metal-only change on its own layout, one corner and one grade a session
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# cells, moved pins and tapped nets, one a line
set cells {}
set pins {}
set taps {}
set channel [open $::env(ECO_POINTS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    cell { lappend cells [lindex $words 1] }
    pin { lappend pins [lrange $words 1 2] }
    tap { lappend taps [lrange $words 1 3] }
    default { error "unparsed line in $::env(ECO_POINTS): $line" }
  }
}
close $channel

# Names hold brackets, which the object finders take as patterns, so they are escaped.
proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
  set cell [get_cells -quiet [pattern $name]]
  if {[llength $cell] != 1} {
    error "cell $name not found in the layout"
  }
  return $cell
}

proc worst {type objects} {
  set paths [find_timing_paths -path_delay $type -through $objects -group_path_count 1]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc slack_text {value} {
  if {$value eq ""} {
    return unconstrained
  }
  return $value
}

set report [open $::env(ECO_REPORT) w]
puts $report "# ECO $::env(ECO_NAME), $::env(ECO_GRADE) ($::env(ECO_SDC)), corner $::env(ECO_CORNER)"
puts $report "# layout $::env(ECO_DEF), parasitics $::env(ECO_SPEF)"
puts $report ""
puts $report [format "worst setup slack  %8.3f ns" [sta::worst_slack -max]]
puts $report [format "worst hold slack   %8.3f ns" [sta::worst_slack -min]]
puts $report [format "setup TNS          %8.3f ns" [sta::total_negative_slack -max]]
puts $report ""

# paths that the ECO must not slow, named by the ports that start them
if {[info exists ::env(ECO_WATCH)] && $::env(ECO_WATCH) ne ""} {
  puts $report "watched ports: worst path from the port (ns)"
  puts $report [format "  %-24s %13s %13s  %s" port setup hold "worst setup path"]
  foreach name $::env(ECO_WATCH) {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "watched port $name not found in the layout"
    }
    set paths [find_timing_paths -path_delay max -from $port -group_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -from $port -group_path_count 1]
    if {![llength $paths] || ![llength $hold_paths]} {
      error "no timed path from $name"
    }
    set path [lindex $paths 0]
    puts $report [format "  %-24s %13.3f %13.3f  %s -> %s" $name [get_property $path slack] \
      [get_property [lindex $hold_paths 0] slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $report ""
}

puts $report "patched cells: worst path through any pin (ns)"
puts $report [format "  %-60s %13s %13s  %s" cell setup hold "worst setup path"]
foreach name $cells {
  set cell [find_cell $name]
  set through [get_pins -of_objects $cell -filter "direction != internal"]
  set setup [worst max $through]
  set hold [worst min $through]
  puts $report [format "  %-60s %13s %13s  %s" $name [slack_text [lindex $setup 0]] [slack_text [lindex $hold 0]] \
    [expr {[lindex $setup 1] eq "" ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]]
}
puts $report ""

puts $report "moved pins: worst path into the pin (ns)"
puts $report [format "  %-66s %13s %13s" pin setup hold]
foreach entry $pins {
  lassign $entry name pin_name
  set pin [get_pins -of_objects [find_cell $name] -filter "name == $pin_name"]
  if {[llength $pin] != 1} {
    error "pin $name/$pin_name not found in the layout"
  }
  puts $report [format "  %-66s %13s %13s" $name/$pin_name [slack_text [lindex [worst max $pin] 0]] \
    [slack_text [lindex [worst min $pin] 0]]]
}
puts $report ""

puts $report "tapped nets: loads (input pins of cells and output ports; antenna diodes aside, as the fanout limit counts)"
puts $report [format "  %-56s %7s %7s %9s" net before after "listed"]
foreach entry $taps {
  lassign $entry name before listed
  set net [get_nets -quiet [pattern $name]]
  if {[llength $net] != 1} {
    error "net $name not found in the layout"
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"
        && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  set mark [expr {$listed ne "-" && $listed != $loads ? "  MISMATCH" : ""}]
  puts $report [format "  %-56s %7s %7s %9s%s" $name $before $loads $listed $mark]
}
close $report
puts "wrote $::env(ECO_REPORT)"
