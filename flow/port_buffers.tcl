# Every signal port meets a buffer first, as the sign-off's electrical rule asks of every port
# that switches. Timing-driven placement may fold a port's buffer into logic, so after it each
# port whose net reaches anything but one buffer gets a buffer again, beside its pin, and
# every port buffer is kept from later repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set added 0
set kept 0
# the clock ports are left to the tree builder
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set buffers [lmap iterm $iterms {
    expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $iterms] == 1 && [llength $buffers] == 1} {
    [lindex $buffers 0] setDoNotTouch 1
    incr kept
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffered]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "port buffer: [$bterm getName] ([llength $iterms] loads before)"
  incr added
}
puts "port buffers: $added added, $kept kept"
