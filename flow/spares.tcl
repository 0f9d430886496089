# Spare cell clusters in the base layers, for metal-only fixes (specification, spare cells).
#
# Clusters sit on a grid over the standard-cell rows, away from the macro halos and the
# channels between facing macros. Each worker and the network then get a cluster of their
# own where the grid left none among their registers, and more are added at the farthest
# cell until every cell is within reach. The list of spares goes to results/spares.json,
# which every later script and check reads.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spare_reach 200.0
# cells still move in repair and legalisation, so clusters are added to a tighter reach
set spare_reach_target 180.0
set spare_halo 12.0
# facing macro edges closer than this enclose a channel
set spare_channel 200.0

set spare_kinds {
  nand2_1 2 nor2_1 2 inv_2 2 buf_4 2 mux2_1 2 nand3_1 1 nor3_1 1 a21oi_1 1 o21ai_1 1
  xor2_1 1 xnor2_1 1 dlygate4sd3_1 1 sdfrbp_1 2 antennanp 2
}
set spare_flop_inputs {D SCD SCE CLK RESET_B}

# macros, their halos and the channels between them, in microns
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set ::spare_keep_out {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend ::spare_keep_out [list [expr {$x0 - $spare_halo}] [expr {$y0 - $spare_halo}] \
    [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
}
set ::spare_channels {}
foreach a $macro_boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $macro_boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $bx0 - $ax1 < $spare_channel && min($ay1, $by1) > max($ay0, $by0)} {
      lappend ::spare_channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$by0 > $ay1 && $by0 - $ay1 < $spare_channel && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend ::spare_channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}

proc ::spare_inside {x y boxes {margin 0.0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# row boxes, for a point that must lie on the rows
set ::spare_row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# a cluster spans about 35 x 12 um around its point
proc ::spare_fits {x y in_channel} {
  foreach dx {-20.0 0.0 20.0} {
    foreach dy {-8.0 0.0 8.0} {
      if {![::spare_inside [expr {$x + $dx}] [expr {$y + $dy}] $::spare_row_boxes]} {
        return 0
      }
    }
  }
  if {!$in_channel && ([::spare_inside $x $y $::spare_keep_out 20.0] || [::spare_inside $x $y $::spare_channels 20.0])} {
    return 0
  }
  return [expr {![::spare_inside $x $y $::spare_keep_out]}]
}

# the nearest point to (x, y) where a cluster fits, searched on rings of 5 um
proc ::spare_snap {x y in_channel} {
  for {set ring 0} {$ring <= 60} {incr ring} {
    set step [expr {$ring * 5.0}]
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * 5.0}] -$step [expr {$i * 5.0}] $step -$step [expr {$i * 5.0}] $step [expr {$i * 5.0}]] {
        if {[::spare_fits [expr {$x + $dx}] [expr {$y + $dy}] $in_channel]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 951 "spares: no room for a cluster near ($x, $y)"
}

# placed logic cells, by centre
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  if {[regexp {sg13g2_(fill|decap|antennanp)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Port buffers are legalised beside their pins, which lie on the core's edge, so each pin
# counts as a cell where its buffer will end up.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
      lappend logic_cells [list "pin [$bterm getName]" $x $y]
    }
  }
}

# grid
set clusters {}
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
# Every other row of the grid is shifted by half a pitch, which brings the farthest point of
# open rows to about three quarters of a pitch (Manhattan) from a cluster, where a square grid
# leaves a whole pitch. The offsets put the rows close to the worker SRAMs' pin edges.
set spare_pitch_x 220.0
set spare_pitch_y 200.0
set grid_row 0
for {set y [expr {$core_y0 + 60.0}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch_y}]} {
  set shift [expr {$grid_row % 2 ? 0.0 : $spare_pitch_x / 2}]
  for {set x [expr {$core_x0 + 50.0 + $shift - $spare_pitch_x}]} {$x <= $core_x1 + $spare_pitch_x} {set x [expr {$x + $spare_pitch_x}]} {
    set point [list [expr {min(max($x, $core_x0 + 20.0), $core_x1 - 20.0)}] $y]
    set near 0
    foreach cluster $clusters {
      if {abs([lindex $point 0] - [lindex $cluster 0]) + abs($y - [lindex $cluster 1]) < $spare_pitch_x / 2} {
        set near 1
      }
    }
    if {!$near && [::spare_fits {*}$point 0]} {
      lappend clusters [list {*}$point grid]
    }
  }
  incr grid_row
}
set grid_count [llength $clusters]

# a cluster among each worker's and the network's registers where the grid left none
source $::env(FLOW_SCRIPTS)/macro_plan.tcl
set hierarchy [::macro_hierarchy]
set regions {}
for {set w 0} {$w < [::macro_worker_count]} {incr w} {
  lappend regions "worker $w" "${hierarchy}g_worker\[$w\].u_worker."
}
lappend regions network ${hierarchy}u_network.
foreach {region prefix} $regions {
  set xs {}
  set ys {}
  foreach cell $logic_cells {
    if {[string equal -length [string length $prefix] $prefix [lindex $cell 0]]} {
      lappend xs [lindex $cell 1]
      lappend ys [lindex $cell 2]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 952 "spares: no cells of the $region under $prefix"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set n [llength $xs]
  set low [expr {int(0.1 * ($n - 1))}]
  set high [expr {int(0.9 * ($n - 1))}]
  set x0 [lindex $xs $low]
  set x1 [lindex $xs $high]
  set y0 [lindex $ys $low]
  set y1 [lindex $ys $high]
  set covered 0
  foreach cluster $clusters {
    lassign $cluster x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    set point [::spare_snap [lindex $xs [expr {$n / 2}]] [lindex $ys [expr {$n / 2}]] 1]
    lappend clusters [list {*}$point "region $region"]
  }
}

# reach: a cluster at the farthest cell until every cell is near one
proc ::spare_nearest {cells nearest point} {
  lassign $point px py
  set updated {}
  foreach cell $cells distance $nearest {
    set d [expr {abs([lindex $cell 1] - $px) + abs([lindex $cell 2] - $py)}]
    lappend updated [expr {$d < $distance ? $d : $distance}]
  }
  return $updated
}
proc ::spare_farthest {cells nearest skip} {
  set worst {0.0 {} 0 0}
  foreach cell $cells distance $nearest {
    if {$distance > [lindex $worst 0] && ![dict exists $skip [lindex $cell 0]]} {
      set worst [list $distance {*}$cell]
    }
  }
  return $worst
}
set nearest [lrepeat [llength $logic_cells] 1e9]
foreach cluster $clusters {
  set nearest [::spare_nearest $logic_cells $nearest $cluster]
}

# A cell whose nearest room for a cluster is taken already is left to the final check.
set out_of_reach {}
while {1} {
  lassign [::spare_farthest $logic_cells $nearest $out_of_reach] distance name cx cy
  if {$distance <= $spare_reach_target} {
    break
  }
  if {[llength $clusters] > 80} {
    utl::error FLW 953 "spares: $name stays [format %.1f $distance] um from a cluster with 80 clusters"
  }
  lassign [::spare_snap $cx $cy 1] x y
  set taken 0
  foreach cluster $clusters {
    if {abs($x - [lindex $cluster 0]) + abs($y - [lindex $cluster 1]) < 10.0} {
      set taken 1
    }
  }
  if {$taken} {
    dict set out_of_reach $name [format "%.1f um at (%.1f, %.1f)" $distance $cx $cy]
    continue
  }
  lappend clusters [list $x $y reach]
  set nearest [::spare_nearest $logic_cells $nearest [list $x $y]]
}

# cells of each cluster in three rows of about 32 um around its point
set masters {}
foreach {kind count} $spare_kinds {
  for {set m 0} {$m < $count} {incr m} {
    lappend masters [list $kind $m]
  }
}
set row_height [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) : 3.78}]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set json [open $::env(RESULTS_DIR)/spares.json w]
puts $json "\{\n  \"design\": \"[$block getName]\",\n  \"pitch_um\": $spare_pitch_x, \"row_pitch_um\": $spare_pitch_y,\n  \"reach_um\": $spare_reach,"
puts $json "  \"kinds\": \{[join [lmap {kind count} $spare_kinds {format {"%s": %d} $kind $count}] {, }]\},"
puts $json "  \"clusters\": \["
set index 0
set created 0
foreach cluster $clusters {
  lassign $cluster px py origin
  set name "c$index"
  set low_net [odb::dbNet_create $block "spare_${name}_lo"]
  set placed {}
  set cursor_x [expr {$px - 16.0}]
  set cursor_row -1
  set ties [list [list tielo $tie_low] [list tiehi $tie_high]]
  set entries {}
  foreach item [concat $ties $masters] {
    if {[llength $item] == 2 && [lindex $item 0] in {tielo tiehi}} {
      lassign $item kind master
      set inst_name "spare_${name}_$kind"
    } else {
      lassign $item kind m
      set master [[ord::get_db] findMaster sg13g2_$kind]
      set inst_name "spare_${name}_${kind}_$m"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$cursor_row < 0 || $cursor_x + $width > $px + 16.0} {
      incr cursor_row
      set cursor_x [expr {$px - 16.0}]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round(($py + ($cursor_row - 1) * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
    incr created
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } else {
        lappend inputs [$mterm getName]
      }
    }
    switch -- $kind {
      tielo {
        [$inst findITerm L_LO] connect $low_net
        $inst setDoNotTouch 1
        continue
      }
      tiehi {
        $inst setDoNotTouch 1
        continue
      }
      antennanp {
        set inputs {}
      }
      sdfrbp_1 {
        set inputs $spare_flop_inputs
      }
    }
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low_net
    }
    if {$kind ne "sdfrbp_1"} {
      $inst setDoNotTouch 1
    }
    lappend entries [format {{"inst": "%s", "master": "%s", "kind": "%s", "inputs": [%s], "outputs": [%s]}} \
      $inst_name [$master getName] $kind [join [lmap pin $inputs {format {"%s"} $pin}] {, }] \
      [join [lmap pin [expr {$kind eq "antennanp" ? {} : $outputs}] {format {"%s"} $pin}] {, }]]
  }
  $low_net setDoNotTouch 1
  set separator [expr {$index < [llength $clusters] - 1 ? "," : ""}]
  set where [expr {[string match "region *" $origin] ? [format {, "region": "%s"} [string range $origin 7 end]] : ""}]
  puts $json [format "    \{\"name\": \"%s\", \"x_um\": %.2f, \"y_um\": %.2f, \"origin\": \"%s\"%s," \
    $name $px $py [lindex $origin 0] $where]
  puts $json [format {     "tielo": {"inst": "spare_%s_tielo", "net": "spare_%s_lo"}, "tiehi": {"inst": "spare_%s_tiehi"},} $name $name $name]
  puts $json "     \"spares\": \[\n      [join $entries ",\n      "]\n     \]\}$separator"
  incr index
}
puts $json "  \]\n\}"
close $json
global_connect

# report: places, kinds and the reach
lassign [::spare_farthest $logic_cells $nearest {}] distance name
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "spare clusters: [llength $clusters] ($grid_count on the $spare_pitch_x x $spare_pitch_y um grid), $created cells"
puts $report [format "greatest distance from a logic cell to a cluster at insertion: %.1f um (%s), target %.1f um" \
  $distance $name $spare_reach_target]
puts $report "cells of each kind: tielo [llength $clusters], tiehi [llength $clusters], [join [lmap {kind count} $spare_kinds {format "%s %d" $kind [expr {$count * [llength $clusters]}]}] {, }]"
puts $report "channels kept clear: [llength $::spare_channels]"
dict for {name where} $out_of_reach {
  puts $report "beyond the target with no room nearer: $name, $where"
}
set index 0
foreach cluster $clusters {
  puts $report [format "c%-3d %8.2f %8.2f  %s" $index {*}$cluster]
  incr index
}
close $report
puts "spares: [llength $clusters] clusters, $created cells, greatest distance [format %.1f $distance] um"
