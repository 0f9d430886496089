# Eight chains of equal length, stitched by location after global placement. The flops are
# split into eight regions of equal count by alternate cuts across x and y, and each region
# is walked in a serpentine. A chain holding apb_clk flops shifts them first and passes to the
# clk flops through a lockup latch clocked by apb_clk.

set block [ord::get_db_block]
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set ::scan_chains 8
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# clock port behind a pin, through buffers, inverters and clock gates
proc ::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {$next eq "NULL" || [[$input getMTerm] getName] eq "CLK"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc ::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# splits {name x y ..} records into parts of equal count, cutting across x first
proc ::split_even {records parts axis} {
  if {$parts == 1} {
    return [list $records]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $records]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {1 - $axis}]
  concat [::split_even [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}] $other] \
    [::split_even [lrange $sorted $half end] [expr {$parts / 2}] $other]
}

# serpentine walk: strips across y, each strip as wide as the mean flop spacing
proc ::serpentine {records} {
  if {[llength $records] < 2} {
    return $records
  }
  set xs [lmap record $records {lindex $record 1}]
  set ys [lmap record $records {lindex $record 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(1, int(sqrt(double($width) * $height / [llength $records])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed [lmap record $records {
    set band [expr {([lindex $record 2] - $bottom) / $strip}]
    set along [expr {$band % 2 ? -[lindex $record 1] : [lindex $record 1]}]
    list $band $along {*}$record
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 2 end}
}

proc ::net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a spot in the core next to a port's pin
proc ::beside_pin {bterm} {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  list $x $y
}

proc ::new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [::clock_port [$inst findITerm CLK]]
  if {$port ni {clk apb_clk}} {
    utl::error FLW 930 "scan: [$inst getName] is clocked from '$port', neither clk nor apb_clk"
  }
  lappend flops [list [$inst getName] {*}[::centre $inst] $port]
}
if {[llength $flops] < $::scan_chains} {
  utl::error FLW 931 "scan: only [llength $flops] scan flops"
}

# The scan SDC counts the inputs of chains 3 and 6 from apb_clk, so the two regions that hold
# the most apb_clk flops take those chains. An apb_clk flop that falls in another region trades
# places with the clk flop of the receiving region nearest to that region, so every chain keeps
# its length.
proc ::region_centre {region} {
  set xs [lmap record $region {lindex $record 1}]
  set ys [lmap record $region {lindex $record 2}]
  list [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}] \
    [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}]
}

proc ::distance {record point} {
  expr {abs([lindex $record 1] - [lindex $point 0]) + abs([lindex $record 2] - [lindex $point 1])}
}

set register_chains {3 6}
set all_regions [::split_even $flops $::scan_chains 0]
set counts [lmap region $all_regions {llength [lsearch -all -index 3 $region apb_clk]}]
set ranked [lsort -integer -decreasing -indices $counts]
set receivers [lsort -integer [lrange $ranked 0 1]]
if {[lindex $counts [lindex $ranked 2]] > 0} {
  foreach index [lrange $ranked 2 end] {
    set centre [::region_centre [lindex $all_regions $index]]
    foreach record [lsearch -all -inline -index 3 [lindex $all_regions $index] apb_clk] {
      set target [lindex $receivers [expr {[::distance $record [::region_centre [lindex $all_regions [lindex $receivers 0]]]] \
        <= [::distance $record [::region_centre [lindex $all_regions [lindex $receivers 1]]]] ? 0 : 1}]]
      set giving [lindex $all_regions $target]
      set best -1
      set best_distance 0
      foreach position [lsearch -all -index 3 $giving clk] {
        set here [::distance [lindex $giving $position] $centre]
        if {$best < 0 || $here < $best_distance} {
          set best $position
          set best_distance $here
        }
      }
      set swapped [lindex $giving $best]
      lset all_regions $target [lreplace $giving $best $best $record]
      set source [lindex $all_regions $index]
      set at [lsearch -exact $source $record]
      lset all_regions $index [lreplace $source $at $at $swapped]
      utl::report "scan: [lindex $record 0] moves to the chain of region $target for [lindex $swapped 0]"
    }
  }
}
set register_regions {}
set core_regions {}
set index 0
foreach region $all_regions {
  if {$index in $receivers} {
    lappend register_regions $region
  } else {
    lappend core_regions $region
  }
  incr index
}
set regions {}
set next_core 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  if {$chain in $register_chains} {
    lappend regions [lindex $register_regions [lsearch $register_chains $chain]]
  } else {
    lappend regions [lindex $core_regions $next_core]
    incr next_core
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach region $regions {
  set register_part [::serpentine [lsearch -all -inline -index 3 $region apb_clk]]
  set core_part [::serpentine [lsearch -all -inline -index 3 $region clk]]
  set order [concat $register_part $core_part]

  # never end a chain on a synchronizer's first stage
  if {[regexp {stage1} [lindex $order end 0]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Nor begin or end one on a worker SRAM read register: those move to a later clock branch
  # after the tree (flow/read_branch.tcl), and registers on port paths stay near the mean
  # clock arrival. The nearest other register along the chain takes the end's place.
  set usable [lsearch -all -not -regexp -index 0 $order {read_data_held|stage1}]
  if {![llength $usable]} {
    utl::error FLW 936 "scan: chain $chain holds no register that may end it"
  }
  set last [lindex $usable end]
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {[regexp {read_data_held} [lindex $order 0 0]]} {
    set first [lsearch -not -regexp -index 0 $order {read_data_held}]
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 932 "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # input buffer at the port
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  # Timing repair may take out a port buffer, so both port buffers stay under dont_touch
  # once they are wired. Each sits by its pin, so the port sees one gate and no long wire.
  set buffer [::new_cell sg13g2_buf_2 "scan_in_buffer_$chain" [::beside_pin $scan_in]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  $buffer setDoNotTouch 1

  set lockups 0
  set last_port ""
  foreach record $order {
    lassign $record name x y port
    set inst [$block findInst $name]
    if {$last_port eq "apb_clk" && $port eq "clk"} {
      set latch [::new_cell sg13g2_dllrq_1 "scan_lockup_$chain" [$last_inst getLocation]]
      set tie [::new_cell sg13g2_tiehi "scan_lockup_tie_$chain" [$last_inst getLocation]]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      utl::error FLW 933 "scan: $name is stitched twice"
    }
    $data connect $previous
    set previous [::net_of [$inst findITerm Q] "scan_q_$name"]
    set last_inst $inst
    set last_port $port
  }

  # output buffer drives the port in place of the RTL's constant
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [::new_cell sg13g2_buf_2 "scan_out_buffer_$chain" [::beside_pin $scan_out]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setDoNotTouch 1

  puts $report "chain $chain length [llength $order] apb_clk [llength $register_part] clk [llength $core_part] lockup $lockups first [lindex $order 0 0] last [lindex $order end 0]"
  incr chain
}
close $report
utl::info FLW 934 "scan: [llength $flops] flops stitched into $::scan_chains chains"

# supplies of the buffers, latches and ties added here
global_connect
