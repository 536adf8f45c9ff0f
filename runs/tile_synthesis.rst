Tile first synthesis and the choice of SEED_LANES
=================================================

The tile was synthesised at both lane counts as soon as its RTL matched the
model, to choose ``SEED_LANES`` by the rule that the tile count nearer 17,000
wins.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - SEED_LANES
     - Cells
     - Flops
     - Cell area (um2)
   * - Yosys, ABC, IHP slow library
     - 6
     - 12,923
     - 1,435
     - 185,280
   * - Yosys, ABC, IHP slow library
     - 4
     - 11,591
     - 1,366
     - 169,261
   * - ORFS (flat, ABC_AREA, clock gates inferred), first RTL that linted
     - 6
     - 14,402
     - 1,410
     - 189,203
   * - ORFS, RTL of tile-place-1
     - 6
     - 15,290 (14,061 without ABC's buffers)
     - 1,438
     - 195,433

Six lanes is nearer 17,000, so ``SEED_LANES`` stays 6. At four lanes the
lanes themselves shrink, while the row history, column sums and kept list,
which do not depend on the lane count, stay, so the saving is only 10%.

The tile is smaller than the plan's 240,000 um2 of cells, so its outline was
recomputed from this count (see tile_placement.rst). The top's own logic came
to 12,327 cells and 3,308 flops in the same quick synthesis with the tile and
macros as black boxes (plan: 12,000 and 2,900); the merge stage registers are
most of the extra flops.
