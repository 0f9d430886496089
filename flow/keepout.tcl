# Rows stop 10 um short of every macro. The keep-out leaves room for the pin escapes and
# the hold buffers in front of the SRAM inputs.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# The gaps between bank columns open onto the switch channel. Half-density blockages there
# keep the channel mouths from filling with unrelated logic. A single column has no such gap.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend banks [$inst getBBox]
  }
}
foreach box $banks {
  foreach other $banks {
    if {[$other xMin] <= [$box xMax] || [$other yMin] != [$box yMin]} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$other xMin] [$box yMax]]
    $blockage setMaxDensity 50.0
  }
}
