# Sign-off configuration of the top level; the limits come from the specification's locked file
include = "signoff/iso_engine.limits.toml"
design = "$design_json"
patience = 6

[vars]
design_json = "design.json"
results = "build/iso_engine/results/ihp-sg13g2/iso_engine/base"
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
hold = { scan_en = 0, test_mode = 0, "iso_tile/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched in front of the tile chains after synthesis, so each tile's scan input moves from its tie to the end of a top chain; the tile reads it only with scan_en high"

# Clock-domain crossings: the register port's handshake and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage_first", "u_reset_clk.stage_last"]
reason = "clk domain reset, asserted at once and released through a two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["sc_rst_n"]
to = ["u_reset_sc.stage_first", "u_reset_sc.stage_last"]
reason = "sc_clk domain reset, asserted at once and released through a two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reset_clk.stage_last"]
to = ["u_reg_port.u_sync_clk_ready.stage_first", "u_reg_port.u_sync_clk_ready.q"]
reason = "the clk domain's reset clears the port's ready flag on the sc_clk side at once, and the flag returns two sc_clk edges after the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "the register port's four-phase handshake: each level crosses through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "held in sc_clk registers from the request until the acknowledge, and taken in clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held in clk registers while the acknowledge level is high, and taken in sc_clk only after the synchronised acknowledge"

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
