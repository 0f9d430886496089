# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails: Metal1 along the rows, stacked straight up to the TopMetal1 straps, which are also
# the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# mesh: Metal5 straps across the TopMetal1 straps. They run parallel to the rails, so they
# are a grid of their own, and each sits midway between two rails (20 rows apart, offset by
# half a row) so that it clears the landing pads of the rail stacks.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid mesh -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM grids: Metal5 stripes cross the macros' VDD!, VDDARRAY! and VSS! columns on Metal4.
# With a 30 um pitch from 6 um, VDD stripes cross the VDD! band (the 38.8 um at the pin edge)
# twice in either orientation, and VDDARRAY! and VSS! many times.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
