# Sign-off configuration of the top level; the limits come from the specification's locked file
include = "signoff/iso_engine.limits.toml"
design = "$design_json"
patience = 6

[vars]
design_json = "design.json"
results = "build/iso_engine/results/ihp-sg13g2/iso_engine/eco"
synthesis = "build/iso_engine/results/ihp-sg13g2/iso_engine/base"
tile_views = "views/iso_tile"
tile_gds = "build/iso_tile/views/iso_tile.gds"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iso_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iso_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "iso_tile"
lef = "$tile_views/iso_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/iso_tile_slow.lib", typical = "$tile_views/iso_tile_typ.lib", fast = "$tile_views/iso_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched in front of the tile chains after synthesis"

# The kit's main DRC rules, as a release run takes them at this size. With the
# extra rules a check of the whole die takes over an hour.
[decks]
extra_rules = false

[power]
workload = "test=workload"

# Scan and test ports. In shift they are timed against the 50 ns scan clock; in
# func the scan ports keep a budget of their own, since scan_en is free there.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]

# The functional ports keep their budgets in shift too
[[timing.port]]
name = "tower_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
