# Power grid of the top: rings and straps on TopMetal1 and TopMetal2, Metal5
# stripes over the SRAMs and joins to the tiles' Metal5 straps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 lines stay at 5 um or narrower, and the ring keeps 5 um
# between its lines, to stay clear of the wide-line spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply bars run upright on Metal4. VDD and VDDARRAY bars cover
# different heights of the macro, and at a 16 um pitch a VDD stripe crosses
# both in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles: their supply pins are horizontal Metal5 straps
define_pdn_grid -name tile -macro -cells iso_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
