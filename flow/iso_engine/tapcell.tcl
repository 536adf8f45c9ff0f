# Rows around the tiles and SRAMs

# Cells keep 2 um from every macro, because the SRAM's NWell reaches past its
# pin edge
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
