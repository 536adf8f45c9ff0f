`ifndef ISO_SEED_LANES
`define ISO_SEED_LANES 6
`endif
