# Tile setup repair after placement, sourced as POST_RESIZE_TCL

# ORFS repairs setup only after the clock tree. The tile repairs once here,
# ahead of legalisation, so that the placed database and the views written
# from it carry the slack that the top will see.
repair_timing -setup -skip_last_gasp

# Supplies of the repair buffers
global_connect
