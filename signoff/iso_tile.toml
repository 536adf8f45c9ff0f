# Sign-off configuration of the hardened tile; the limits come from the specification's locked file
include = "signoff/iso_tile.limits.toml"
design = "designs/iso_tile.json"

[vars]
results = "build/iso_tile/results/ihp-sg13g2/iso_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iso_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iso_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into two chains after synthesis"

[power]
workload = "test=workload"
