# Sign-off configuration of the hardened tile; the limits come from the specification's locked file
include = "signoff/iso_tile.limits.toml"
design = "designs/iso_tile.json"

[vars]
results = "build/iso_tile/results/ihp-sg13g2/iso_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The tile is tested where it stands in the top's bench, which holds the SRAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The tile alone, with row traffic that the top never sends, such as stray rows, rows after
# row 19 and settings that change between the rows of an event
[[extra_bench]]
top = "tile_tb"
files = ["tests/tile/tile_tb.sv"]
inc = ["rtl"]
plusargs = ["+case=tile_rows"]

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

# Port budgets of the tile, split from the top's one-cycle paths: the bank read
# register drives row_* and cfg_* over about 1 mm of buffered wire, and best_*
# go to the merge input register.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "best_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 25.0]
