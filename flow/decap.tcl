# Decap cells go in before detailed routing, so the router checks its vias against their
# Metal1. Their capacitance (pF, VDD to VSS at 1.2 V, typical) is simulated from
# the kit's cell netlist with tests/cases/decap/decap_cap.sp, because the Liberty has none.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

set block [ord::get_db_block]

# 2.2 nF for the 39,242 cells of release 3.0's layout: a third of the charge that one cycle
# draws at 56.6 mW, 1.2 V and 120 MHz, held within a 5% droop. The free rows there take about
# 3.2 nF, so the widest gaps stay with the fill cells. Another block's target follows its
# own cell count, as its power does.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    incr cells
  }
}
set target_pf [expr {2200.0 * $cells / 39242}]
utl::info FLW 939 [format "decap: %d cells, %.1f pF aimed at" $cells $target_pf]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# free row spans
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# check_placement rejects fixed cells under a placement blockage, so the rows under the
# partial blockages at the channel mouths are left to the fill cells.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set gaps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span $spans {
    lassign $span left right
    if {$right <= $x || $left >= [$box xMax]} {
      continue
    }
    if {$left > $x} {
      dict lappend gaps $y [list $x $left $y [$row getOrient]]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    dict lappend gaps $y [list $x [$box xMax] $y [$row getOrient]]
  }
}

# SRAM regions: the rows in front of the pin edge, where A_CLK and the VDD! band of the
# periphery lie, and beside the band on either side
set sram_regions {}
set sram_margin [expr {round(30.0 * $unit)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set band 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
      set height [expr {[$shape yMax] - [$shape yMin]}]
      if {$height < [$master getHeight]} {
        set band [expr {max($band, $height)}]
      }
    }
  }
  set box [$inst getBBox]
  set clock [[$inst findITerm A_CLK] getBBox]
  if {[$clock yMin] - [$box yMin] < [$box yMax] - [$clock yMax]} {
    lappend sram_regions [list [expr {[$box xMin] - $sram_margin}] [expr {[$box yMin] - $sram_margin}] \
      [expr {[$box xMax] + $sram_margin}] [expr {[$box yMin] + $band}]]
  } else {
    lappend sram_regions [list [expr {[$box xMin] - $sram_margin}] [expr {[$box yMax] - $band}] \
      [expr {[$box xMax] + $sram_margin}] [expr {[$box yMax] + $sram_margin}]]
  }
}

# clock regions: every driver of a clock net, the clock gates included, with the
# neighbouring rows and 10 um along its own
set clock_regions {}
set clock_reach_x [expr {round(10.0 * $unit)}]
set clock_reach_y [expr {round(4.0 * $unit)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend clock_regions [list [expr {[$box xMin] - $clock_reach_x}] [expr {[$box yMin] - $clock_reach_y}] \
      [expr {[$box xMax] + $clock_reach_x}] [expr {[$box yMax] + $clock_reach_y}]]
  }
}

# Fills left to right from start, wide cells first, and returns the end of the last cell.
proc ::fill_span {kind start end y orient cells} {
  set x $start
  foreach {name cap} $cells {
    set width [[[ord::get_db] findMaster $name] getWidth]
    while {$x + $width <= $end} {
      lappend ::decap_slots [list $kind $name $x $y $orient]
      set x [expr {$x + $width}]
    }
  }
  return $x
}

# Within a region, each row gap is clipped to the region's sites.
set ::decap_slots {}
foreach {kind regions} [list sram $sram_regions clock $clock_regions] {
  foreach region $regions {
    lassign $region region_left region_bottom region_right region_top
    dict for {y row_gaps} $gaps {
      if {$y >= $region_top || $y + $row_height <= $region_bottom} {
        continue
      }
      set kept {}
      foreach gap $row_gaps {
        lassign $gap left right bottom orient
        set start [expr {$left + max(0, ($region_left - $left + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {$right - max(0, ($right - $region_right + $site_width - 1) / $site_width) * $site_width}]
        set x [::fill_span $kind $start $end $y $orient $decap_cells]
        if {$x == $start} {
          lappend kept $gap
          continue
        }
        if {$start > $left} {
          lappend kept [list $left $start $bottom $orient]
        }
        if {$right > $x} {
          lappend kept [list $x $right $bottom $orient]
        }
      }
      dict set gaps $y $kept
    }
  }
}

proc ::decap_sum {slots cells} {
  set total 0.0
  foreach slot $slots {
    set total [expr {$total + [dict get $cells [lindex $slot 1]]}]
  }
  return $total
}

# The rest goes to the narrowest gaps first, those between logic cells, and leaves the
# empty rows far from any logic to the fill cells.
set rest_pf [expr {$target_pf - [::decap_sum $::decap_slots $decap_cells]}]
set remaining {}
dict for {y row_gaps} $gaps {
  foreach gap $row_gaps {
    lassign $gap left right
    lappend remaining [list [expr {$right - $left}] {*}$gap]
  }
}
foreach gap [lsort -integer -index 0 [lsort -integer -index 3 [lsort -integer -index 1 $remaining]]] {
  if {$rest_pf <= 0} {
    break
  }
  lassign $gap width left right y orient
  set first [llength $::decap_slots]
  ::fill_span rest $left $right $y $orient $decap_cells
  set rest_pf [expr {$rest_pf - [::decap_sum [lrange $::decap_slots $first end] $decap_cells]}]
}

set count 0
foreach slot $::decap_slots {
  lassign $slot kind name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "DECAP_${kind}_[incr count]"]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

global_connect
check_placement -verbose

# summary
foreach kind {sram clock rest} {
  set slots [lsearch -all -inline -index 0 $::decap_slots $kind]
  utl::info FLW 940 [format "decap: %-5s %6d sg13g2_decap_8, %5d sg13g2_decap_4, %7.1f pF" $kind \
    [llength [lsearch -all -index 1 $slots sg13g2_decap_8]] [llength [lsearch -all -index 1 $slots sg13g2_decap_4]] \
    [::decap_sum $slots $decap_cells]]
}
utl::info FLW 941 [format "decap: %.1f pF in all, against %.1f pF aimed at" \
  [::decap_sum $::decap_slots $decap_cells] $target_pf]
