# Worker SRAMs sit flush with the core corners and the banks form a cluster at the centre,
# every pin edge facing the core. Pins lie on each macro's south edge at R0, so the lower
# macros are mirrored (MX) to face north.

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]

# switch channel between the bank rows' pin edges, and the gap between bank columns
set channel 140.0
set bank_gap 60.0

proc ::find_macro {master pattern index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $plain -> number] && $number == $index} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "macros: [llength $found] instances of $master match $pattern with index $index"
  }
  return [lindex $found 0]
}

proc ::put_macro {inst x y orient} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  # 5 nm manufacturing grid
  set x [expr {round($x * $unit / 5.0) * 5}]
  set y [expr {round($y * $unit / 5.0) * 5}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 921 "macros: [$inst getName] at ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) $orient"
}

# worker SRAMs
set worker_master RM_IHPSG13_1P_512x64_c2_bm_bist
set worker_pattern {g_worker(?:\[|_)(\d+)\D.*u_sram}
set worker [[ord::get_db] findMaster $worker_master]
set worker_width [expr {[$worker getWidth] / double($unit)}]
set worker_height [expr {[$worker getHeight] / double($unit)}]
::put_macro [::find_macro $worker_master $worker_pattern 0] $core_left $core_bottom MX
::put_macro [::find_macro $worker_master $worker_pattern 1] [expr {$core_right - $worker_width}] $core_bottom MX
::put_macro [::find_macro $worker_master $worker_pattern 2] [expr {$core_right - $worker_width}] [expr {$core_top - $worker_height}] R0
::put_macro [::find_macro $worker_master $worker_pattern 3] $core_left [expr {$core_top - $worker_height}] R0

# extrinsic banks, on the site and track grid around the core centre
set bank_master RM_IHPSG13_1P_256x16_c2_bm_bist
set bank_pattern {u_network\W+g_bank(?:\[|_)(\d+)\D}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($unit)}]
set bank_height [expr {[$bank getHeight] / double($unit)}]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set left [expr {floor(($centre_x - $bank_gap / 2.0 - $bank_width) / 0.48) * 0.48}]
set right [expr {ceil(($centre_x + $bank_gap / 2.0) / 0.48) * 0.48}]
set lower [expr {floor(($centre_y - $channel / 2.0 - $bank_height) / 0.42) * 0.42}]
set upper [expr {ceil(($centre_y + $channel / 2.0) / 0.42) * 0.42}]
::put_macro [::find_macro $bank_master $bank_pattern 0] $left $lower MX
::put_macro [::find_macro $bank_master $bank_pattern 1] $right $lower MX
::put_macro [::find_macro $bank_master $bank_pattern 2] $right $upper R0
::put_macro [::find_macro $bank_master $bank_pattern 3] $left $upper R0
