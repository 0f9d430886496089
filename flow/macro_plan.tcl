# Macro places of the block, from the SRAMs that the netlist holds: the worker SRAMs
# (WORKER_MACRO, one a g_worker index) and the extrinsic banks (BANK_MACRO, one a g_bank
# index), under any hierarchy above them. The pin script reads the same plan before the
# macros are placed, so that no pin lands over a macro.
#
# Four workers sit flush with the core corners and the four banks form a cluster at the
# centre. Two workers sit flush with the west ends of the south and north edges and the two
# banks stand in one column east of their ends, at the middle of the core's height. Every
# pin edge faces the core. Pins lie on each macro's south edge at R0, so the lower macros
# are mirrored (MX) to face north.

# switch channel between the bank rows' pin edges, the gap between bank columns, and the
# least gap between any two macros
set ::macro_channel 140.0
set ::macro_bank_gap 60.0
set ::macro_gap 40.0
# rows stop this far from every macro (flow/keepout.tcl)
set ::macro_halo 10.0

set ::macro_worker_pattern {g_worker(?:\[|_)(\d+)\D.*u_sram}
set ::macro_bank_pattern {u_network\W+g_bank(?:\[|_)(\d+)\D}

# instances of a master whose names match pattern, by the index that the pattern captures
proc ::macro_instances {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $plain -> index]} {
      continue
    }
    if {[dict exists $found $index]} {
      utl::error FLW 920 "macros: two instances of $master match $pattern with index $index"
    }
    dict set found $index $inst
  }
  return $found
}

proc ::macro_find {instances index what} {
  if {![dict exists $instances $index]} {
    utl::error FLW 922 "macros: no $what with index $index"
  }
  return [dict get $instances $index]
}

# {inst x y orient} in microns, lower left corner as placed
proc ::macro_plan {} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($unit)}]
  set core_bottom [expr {[$core yMin] / double($unit)}]
  set core_right [expr {[$core xMax] / double($unit)}]
  set core_top [expr {[$core yMax] / double($unit)}]
  set centre_x [expr {($core_left + $core_right) / 2.0}]
  set centre_y [expr {($core_bottom + $core_top) / 2.0}]
  set plan {}

  # worker SRAMs
  set worker_master $::env(WORKER_MACRO)
  set workers [::macro_instances $worker_master $::macro_worker_pattern]
  set worker [[ord::get_db] findMaster $worker_master]
  set worker_width [expr {[$worker getWidth] / double($unit)}]
  set worker_height [expr {[$worker getHeight] / double($unit)}]
  switch [dict size $workers] {
    4 {
      lappend plan [list [::macro_find $workers 0 "worker SRAM"] $core_left $core_bottom MX]
      lappend plan [list [::macro_find $workers 1 "worker SRAM"] [expr {$core_right - $worker_width}] $core_bottom MX]
      lappend plan [list [::macro_find $workers 2 "worker SRAM"] [expr {$core_right - $worker_width}] \
        [expr {$core_top - $worker_height}] R0]
      lappend plan [list [::macro_find $workers 3 "worker SRAM"] $core_left [expr {$core_top - $worker_height}] R0]
    }
    2 {
      lappend plan [list [::macro_find $workers 0 "worker SRAM"] $core_left $core_bottom MX]
      lappend plan [list [::macro_find $workers 1 "worker SRAM"] $core_left [expr {$core_top - $worker_height}] R0]
    }
    default {
      utl::error FLW 923 "macros: no floorplan for [dict size $workers] instances of $worker_master"
    }
  }

  # extrinsic banks, on the site and track grid
  set bank_master $::env(BANK_MACRO)
  set banks [::macro_instances $bank_master $::macro_bank_pattern]
  set bank [[ord::get_db] findMaster $bank_master]
  set bank_width [expr {[$bank getWidth] / double($unit)}]
  set bank_height [expr {[$bank getHeight] / double($unit)}]
  set lower [expr {floor(($centre_y - $::macro_channel / 2.0 - $bank_height) / 0.42) * 0.42}]
  set upper [expr {ceil(($centre_y + $::macro_channel / 2.0) / 0.42) * 0.42}]
  switch [dict size $banks] {
    4 {
      # cluster at the core centre
      set left [expr {floor(($centre_x - $::macro_bank_gap / 2.0 - $bank_width) / 0.48) * 0.48}]
      set right [expr {ceil(($centre_x + $::macro_bank_gap / 2.0) / 0.48) * 0.48}]
      lappend plan [list [::macro_find $banks 0 bank] $left $lower MX]
      lappend plan [list [::macro_find $banks 1 bank] $right $lower MX]
      lappend plan [list [::macro_find $banks 2 bank] $right $upper R0]
      lappend plan [list [::macro_find $banks 3 bank] $left $upper R0]
    }
    2 {
      # one column just east of the worker SRAMs' ends
      set left [expr {ceil(($core_left + $worker_width + $::macro_gap) / 0.48) * 0.48}]
      lappend plan [list [::macro_find $banks 0 bank] $left $lower MX]
      lappend plan [list [::macro_find $banks 1 bank] $left $upper R0]
    }
    default {
      utl::error FLW 924 "macros: no floorplan for [dict size $banks] instances of $bank_master"
    }
  }
  return $plan
}

# hierarchy above the workers and the network (empty at the top), from the worker SRAMs' names
proc ::macro_hierarchy {} {
  set above {}
  dict for {index inst} [::macro_instances $::env(WORKER_MACRO) $::macro_worker_pattern] {
    regexp {^(.*?)g_worker(?:\[|_)\d+\D} [string map {\\ {}} [$inst getName]] -> hierarchy
    lappend above $hierarchy
  }
  if {[llength [lsort -unique $above]] != 1} {
    utl::error FLW 925 "macros: worker SRAMs under [llength [lsort -unique $above]] different hierarchies"
  }
  return [lindex $above 0]
}

proc ::macro_worker_count {} {
  dict size [::macro_instances $::env(WORKER_MACRO) $::macro_worker_pattern]
}
