foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# IMAGE_PIXELS across. The supply grid is left out, because over the whole core it hides the
# cells beneath.
# IMAGE_AREA (x1 y1 x2 y2 in um) gives a detail in place of the die.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
  set width [expr {[lindex $::env(IMAGE_AREA) 2] - [lindex $::env(IMAGE_AREA) 0]}]
}
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$area \
  -resolution [expr {$width / double($::env(IMAGE_PIXELS))}] $::env(IMAGE_PNG)
