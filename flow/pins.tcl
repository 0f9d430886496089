# Each interface sits in the middle of its own edge: APB north and clocks, resets and test
# south on Metal2, samples and descriptors west and the output stream east on Metal3.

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

# places names in order, centred on the edge, pitch in um along it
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
  } else {
    set start [expr {($y_low + $y_high - $span) / 2.0}]
    set across [expr {$edge eq "east" ? $x_high : $x_low}]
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
