# Cell padding for every legalisation of the top
#
# Cells keep CELL_PAD_IN_SITES_DETAIL_PLACEMENT sites free on each side. The
# antenna diode (sg13g2_antennanp), one pin on Metal1, keeps none of its own,
# so that it fits beside a gate among padded neighbours, where a padded
# diode may find no room within the floorplan check's 75 um (Top closure,
# Diodes in free row space).
proc set_flow_padding {} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
}
