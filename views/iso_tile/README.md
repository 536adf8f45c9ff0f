# Tile views

Generated files: `make tile-views` writes them from the routed tile (run tile-route-4, the tile's
recorded SIGNOFF PASS), one timing view per corner, each in a session of its own. Do not edit them.
The top's flow and its sign-off configuration read the abstract (`iso_tile.lef`) and the Liberty
views (`iso_tile_slow.lib`, `iso_tile_typ.lib`, `iso_tile_fast.lib`) from here; the tile's GDS
stays a build product in `build/iso_tile/views`.
