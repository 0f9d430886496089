source $::env(FLOW_SCRIPTS)/macro_plan.tcl

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry [::macro_plan] {
  lassign $entry inst x y orient
  # 5 nm manufacturing grid
  set x [expr {round($x * $unit / 5.0) * 5}]
  set y [expr {round($y * $unit / 5.0) * 5}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 921 "macros: [$inst getName] at ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) $orient"
}
