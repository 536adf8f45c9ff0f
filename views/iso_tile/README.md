# Tile views

Generated files: `make tile-views` writes them with `flow/common/views.tcl` from the routed tile
(run release-1.0, the tile's recorded SIGNOFF PASS), one timing view per corner, each in a session
of its own and from constraints without the input driving cells. Do not edit them.
The top's flow and its sign-off configuration read the abstract (`iso_tile.lef`) and the Liberty
views (`iso_tile_slow.lib`, `iso_tile_typ.lib`, `iso_tile_fast.lib`) from here; the tile's GDS
stays a build product in `build/iso_tile/views`.
