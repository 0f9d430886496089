# Each interface sits in the middle of its own edge, or as near it as the macros allow: APB
# north and clocks, resets and test south on Metal2, samples and descriptors west and the
# output stream east on Metal3.

proc ::pin_group {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      utl::error FLW 901 "pins: no port matches $pattern"
    }
    set indexed [lmap name $matched {
      list [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}] $name
    }]
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

source $::env(FLOW_SCRIPTS)/macro_plan.tcl

# Stretches of each edge that a macro flush with it covers, with its keep-out, as {low high}
# along the edge in um. The macros are not placed yet, so their places come from the plan.
proc ::covered_stretches {edge} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_left [expr {[$core xMin] / double($unit)}]
  set core_bottom [expr {[$core yMin] / double($unit)}]
  set core_right [expr {[$core xMax] / double($unit)}]
  set core_top [expr {[$core yMax] / double($unit)}]
  set stretches {}
  foreach entry [::macro_plan] {
    lassign $entry inst x0 y0
    set master [$inst getMaster]
    set x1 [expr {$x0 + [$master getWidth] / double($unit)}]
    set y1 [expr {$y0 + [$master getHeight] / double($unit)}]
    switch $edge {
      north {set flush [expr {$core_top - $y1 < $::macro_halo}]}
      south {set flush [expr {$y0 - $core_bottom < $::macro_halo}]}
      east {set flush [expr {$core_right - $x1 < $::macro_halo}]}
      west {set flush [expr {$x0 - $core_left < $::macro_halo}]}
    }
    if {!$flush} {
      continue
    }
    if {$edge in {north south}} {
      lappend stretches [list [expr {$x0 - $::macro_halo}] [expr {$x1 + $::macro_halo}]]
    } else {
      lappend stretches [list [expr {$y0 - $::macro_halo}] [expr {$y1 + $::macro_halo}]]
    }
  }
  return $stretches
}

proc ::clear_of {start end stretches} {
  foreach stretch $stretches {
    lassign $stretch low high
    if {$start <= $high && $end >= $low} {
      return 0
    }
  }
  return 1
}

# Places names in order, pitch in um along the edge, centred on the edge or, where a macro
# covers the middle, at the nearest start clear of every macro on that edge. Starts move on
# the layer's track grid (flow/make_tracks.tcl).
proc ::place_edge {edge layer pitch names} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_low [expr {[$die xMin] / double($unit)}]
  set y_low [expr {[$die yMin] / double($unit)}]
  set x_high [expr {[$die xMax] / double($unit)}]
  set y_high [expr {[$die yMax] / double($unit)}]
  set span [expr {([llength $names] - 1) * $pitch}]
  if {$edge in {north south}} {
    set start [expr {($x_low + $x_high - $span) / 2.0}]
    set across [expr {$edge eq "north" ? $y_high : $y_low}]
    set track 0.48
    set length $x_high
  } else {
    set start [expr {($y_low + $y_high - $span) / 2.0}]
    set across [expr {$edge eq "east" ? $x_high : $x_low}]
    set track 0.42
    set length $y_high
  }
  set stretches [::covered_stretches $edge]
  if {![::clear_of $start [expr {$start + $span}] $stretches]} {
    set best {}
    foreach stretch $stretches {
      lassign $stretch low high
      foreach candidate [list [expr {ceil($high / $track) * $track}] [expr {floor(($low - $span) / $track) * $track}]] {
        if {$candidate < 0 || $candidate + $span > $length || ![::clear_of $candidate [expr {$candidate + $span}] $stretches]} {
          continue
        }
        if {$best eq "" || abs($candidate - $start) < abs($best - $start)} {
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 903 "pins: no room for the $edge group of [llength $names] pins clear of the macros"
    }
    utl::info FLW 904 [format "pins: %s group from %.2f um, clear of the macros (centred it would start at %.2f um)" \
      $edge $best $start]
    set start $best
  }
  set position $start
  foreach name $names {
    if {$edge in {north south}} {
      set location [list $position $across]
    } else {
      set location [list $across $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# north: register interface
::place_edge north Metal2 2.88 [::pin_group {
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  apb_pready apb_pslverr apb_prdata[*]
}]

# west: samples and descriptors, bottom to top
::place_edge west Metal3 2.52 [::pin_group {
  desc_data[*] desc_valid desc_ready smp_data[*] smp_sob smp_eob smp_valid smp_ready
}]

# east: decoded stream, bottom to top
::place_edge east Metal3 2.52 [::pin_group {
  out_tdata[*] out_tvalid out_tlast out_tready
}]

# south: core clock, reset and test
::place_edge south Metal2 2.88 [::pin_group {
  scan_in[*] test_mode rst_n clk scan_en scan_out[*]
}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 902 "pins: port [$bterm getName] has no edge"
  }
}
