# Worker SRAM read registers on a clock branch of their own (specification, speed grades).
#
# At 7.142 ns the worker SRAM's slow-corner access leaves its read registers (read_data_held
# of each worker) about 0.5 ns short when they are clocked with the SRAM. After the tree is
# built, each worker's read registers are taken off the tree's leaves and hung on a branch of
# their own from the worker's clock gate:
#
#   gate output -> delay cells -> trunk buffer -> middle buffers -> one leaf buffer for each
#   seven registers
#
# Delay cells are added one at a time until the registers' mean clock arrival is at least
# READ_BRANCH_LATE ns after the SRAM's A_CLK at the slow corner (placement parasitics).
# Every scan hop that enters the branch from a register off it gets the same delay cells
# before its scan data pin, so that shift keeps its hold margin at every corner.
# The source of every new cell and net starts with read_clk or read_scan.

source $::env(FLOW_SCRIPTS)/macro_plan.tcl
set ::read_branch_hierarchy [::macro_hierarchy]
set ::read_branch_srams [::macro_instances $::env(WORKER_MACRO) $::macro_worker_pattern]
set ::read_branch_late $::env(READ_BRANCH_LATE)
set ::read_branch_delay sg13g2_dlygate4sd1_1
set ::read_branch_buffer sg13g2_buf_8
set ::read_branch_fanout 7
set ::read_branch_most_delays 8
set ::read_branch_delays {}

proc ::rb_new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::rb_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ::rb_centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# late (max) rising arrival at a pin in one scene, from report_arrival's '(clk ^) r EARLY:LATE' line
proc ::rb_rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "read branch: no rising arrival at $pin in scene $scene: $text"
  }
  return $late
}

# an instance's name as the timer gives it: the database may keep DEF's escapes before brackets
proc ::rb_name {inst} {
  string map {\\ {}} [$inst getName]
}

# the worker's logic clock gate, the root of its branch
proc ::rb_logic_gate {worker} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && [string first "g_worker\[$worker\].u_worker.u_logic_gate." [::rb_name $inst]] >= 0} {
      lappend found $inst
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# registers of worker w whose names begin with read_data_held
proc ::rb_registers {worker} {
  set prefix "${::read_branch_hierarchy}g_worker\[$worker\].u_worker.read_data_held\["
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [::rb_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# a buffer left with no load after its sinks moved, and then any buffer above it left so too
proc ::rb_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    # the tree builder keeps its buffers from repair; this one has nothing left to drive
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/read_branch.txt w]
puts $report "# worker SRAM read registers on their own clock branch, slow corner, placement parasitics"
puts $report "# target: mean register arrival >= A_CLK arrival + $::read_branch_late ns"

set worker 0
while {[llength [set registers [::rb_registers $worker]]] > 0} {
  set w $worker
  incr worker
  set gate [::rb_logic_gate $w]
  if {$gate eq "NULL" || ![dict exists $::read_branch_srams $w]} {
    utl::error FLW 942 "read branch: worker $w has no logic clock gate or no worker SRAM"
  }
  set sram [::rb_name [dict get $::read_branch_srams $w]]
  set root [[$gate findITerm GCLK] getNet]
  set names [lmap inst $registers {::rb_name $inst}]

  # registers off their leaves
  set old_nets {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL" && $net ni $old_nets} {
      lappend old_nets $net
    }
    $clock_pin disconnect
  }
  foreach net $old_nets {
    ::rb_prune $net
  }

  # trunk buffer at the registers' centre, fed by the gate; leaves at each group's centre,
  # the groups taken along x
  lassign [::rb_centre $registers] cx cy
  set trunk [::rb_new_cell $::read_branch_buffer "read_clk_trunk_w$w" $cx $cy]
  [$trunk findITerm A] connect $root
  set trunk_net [::rb_new_net "read_clk_w$w"]
  [$trunk findITerm X] connect $trunk_net
  set ordered [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [::rb_centre [list $inst]] 0]}]]
  set leaves [expr {([llength $ordered] + $::read_branch_fanout - 1) / $::read_branch_fanout}]
  set middles [expr {($leaves + $::read_branch_fanout - 1) / $::read_branch_fanout}]
  set per_middle [expr {($leaves + $middles - 1) / $middles}]
  set groups {}
  for {set i 0} {$i < $leaves} {incr i} {
    set first [expr {$i * [llength $ordered] / $leaves}]
    set last [expr {($i + 1) * [llength $ordered] / $leaves - 1}]
    lappend groups [lmap entry [lrange $ordered $first $last] {lindex $entry 0}]
  }

  # middle buffers, each over the registers of its leaves
  set middle_nets {}
  for {set m 0} {$m < $middles} {incr m} {
    set members [concat {*}[lrange $groups [expr {$m * $per_middle}] [expr {($m + 1) * $per_middle - 1}]]]
    lassign [::rb_centre $members] mx my
    set middle [::rb_new_cell $::read_branch_buffer "read_clk_middle_w${w}_$m" $mx $my]
    [$middle findITerm A] connect $trunk_net
    set middle_net [::rb_new_net "read_clk_w${w}_m$m"]
    [$middle findITerm X] connect $middle_net
    lappend middle_nets $middle_net
  }

  set group 0
  foreach members $groups {
    lassign [::rb_centre $members] gx gy
    set leaf [::rb_new_cell $::read_branch_buffer "read_clk_leaf_w${w}_$group" $gx $gy]
    [$leaf findITerm A] connect [lindex $middle_nets [expr {$group / $per_middle}]]
    set leaf_net [::rb_new_net "read_clk_w${w}_$group"]
    [$leaf findITerm X] connect $leaf_net
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf_net
    }
    incr group
  }

  # delay cells between the gate and the trunk, each new one first, until the branch is late enough
  set first_pin [$trunk findITerm A]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set sram_arrival [::rb_rise_arrival $sram/A_CLK slow]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [::rb_rise_arrival $name/CLK slow]}]
    }
    set mean [expr {$sum / [llength $names]}]
    puts $report [format "worker %d: %d delay cells, A_CLK %.3f ns, registers %.3f ns, later by %.3f ns" \
      $w $delays $sram_arrival $mean [expr {$mean - $sram_arrival}]]
    if {$mean - $sram_arrival >= $::read_branch_late} {
      break
    }
    if {$delays >= $::read_branch_most_delays} {
      utl::error FLW 943 "read branch: worker $w stays [format %.3f [expr {$mean - $sram_arrival}]] ns after A_CLK with $delays delay cells"
    }
    set net [::rb_new_net "read_clk_delayed_w${w}_$delays"]
    $first_pin disconnect
    $first_pin connect $net
    set cell [::rb_new_cell $::read_branch_delay "read_clk_delay_w${w}_$delays" $cx $cy]
    [$cell findITerm A] connect $root
    [$cell findITerm X] connect $net
    set first_pin [$cell findITerm A]
    incr delays
  }
  dict set ::read_branch_delays $w $delays

  # scan hops into the branch from registers off it: the same delay cells before the scan data pin
  set hops 0
  foreach inst $registers {
    set data_pin [$inst findITerm SCD]
    set net [$data_pin getNet]
    if {$data_pin eq "NULL" || $net eq "NULL"} {
      utl::error FLW 944 "read branch: [$inst getName] has no scan data input; stitch the chains first"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [::rb_name [$driver getInst]] in $names} {
      continue
    }
    lassign [::rb_centre [list $inst]] x y
    set pin $data_pin
    for {set d 0} {$d < $delays} {incr d} {
      set hop_net [odb::dbNet_create $block "read_scan_w${w}_${hops}_$d"]
      $pin disconnect
      $pin connect $hop_net
      set cell [::rb_new_cell $::read_branch_delay "read_scan_delay_w${w}_${hops}_$d" $x $y]
      [$cell findITerm X] connect $hop_net
      [$cell findITerm A] connect $net
      set pin [$cell findITerm A]
    }
    incr hops
  }
  puts $report "worker $w: $group leaf buffers, $hops scan hops into the branch, each behind $delays delay cells"
}
if {$worker == 0} {
  utl::error FLW 945 "read branch: no read_data_held registers found"
}
close $report
