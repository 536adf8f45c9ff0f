# Tile power grid: Metal1 rails, Metal4 straps, Metal5 straps as the supply pins (ORFS runs pdngen)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins the horizontal Metal5 straps from TopMetal1, so they are the
# only pins of the grid. Metal4 straps stay sparse because signals route on
# Metal4 too.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.0 -pitch 75.6 -offset 18.9 -spacing 35.8
add_pdn_stripe -grid tile -layer Metal5 -width 4.0 -pitch 75.6 -offset 18.9 -spacing 33.8
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
