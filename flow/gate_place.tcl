# Each clock gate goes to the centre of the registers that it clocks, so that the tree below
# it starts among its own registers. The gates that clock a macro stay where placement put
# them. Detailed placement legalises the moves.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      set macro 1
      break
    }
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$macro || $sinks == 0} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$sum_x / $sinks - $width / 2}] [expr {$sum_y / $sinks - $height / 2}]
  incr moved
}
utl::report "clock gates at the centre of their registers: $moved"
