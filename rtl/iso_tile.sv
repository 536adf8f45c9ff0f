`include "iso_config.svh"

// Seed finder of one 12-column phi strip
//
// Each of the sixteen bank columns keeps the last rows of its strip and forms
// 3-row and 5-row column sums as a row arrives, while the threshold and
// local-maximum test runs on all twelve positions of the evaluated row. The
// lane pairs then take SEED_LANES positions per cycle for core, annulus and
// isolation, and the kept list ranks their seeds into the event's best four.
module iso_tile #(
  parameter int SEED_LANES = `ISO_SEED_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [127:0] row_data,
  input  logic [7:0]   cfg_threshold,
  input  logic [5:0]   cfg_ratio,
  output logic         best_valid,
  output logic [47:0]  best_et,
  output logic [3:0]   best_iso,
  output logic [15:0]  best_eta,
  output logic [15:0]  best_phi,
  // Scan is inserted by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  localparam int PHASES = 12 / SEED_LANES;
  localparam int PAIRS  = SEED_LANES / 2;

  logic [7:0]             threshold;
  logic [5:0]             ratio;
  logic                   row_loaded;
  logic [PHASES-1:0]      phase_token;
  logic                   stage_shift;
  logic                   window_valid;
  logic [3:0]             window_eta;
  logic                   list_clear;
  logic                   list_insert;
  logic                   list_final;
  logic [15:0][7:0]       code_upper;
  logic [15:0][7:0]       code_centre;
  logic [15:0][7:0]       code_lower;
  logic [15:0][9:0]       sum_core;
  logic [15:0][10:0]      sum_box;
  logic [15:0]            saturated_core;
  logic [15:0]            saturated_box;
  logic [11:0]            seed_flag;
  logic [PAIRS-1:0][19:0] slot_entry;
  logic [PAIRS-1:0]       slot_isolable;
  logic [PAIRS-1:0][11:0] slot_annulus;
  logic [PAIRS-1:0][17:0] slot_product;

  assign scan_out = '0;

  tile_control #(
    .SEED_LANES (SEED_LANES)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .threshold     (threshold),
    .ratio         (ratio),
    .row_loaded    (row_loaded),
    .phase_token   (phase_token),
    .stage_shift   (stage_shift),
    .window_valid  (window_valid),
    .window_eta    (window_eta),
    .list_clear    (list_clear),
    .list_insert   (list_insert),
    .list_final    (list_final),
    .best_valid    (best_valid)
  );

  // Column slices, shifting by SEED_LANES columns between phases
  for (genvar column = 0; column < 16; column++) begin : g_column
    localparam int SOURCE = (column + SEED_LANES < 16) ? column + SEED_LANES : column;

    tile_column u_column (
      .clk                  (clk),
      .row_code             (row_data[8 * column +: 8]),
      .row_loaded           (row_loaded),
      .stage_shift          (stage_shift),
      .shift_sum_core       (sum_core[SOURCE]),
      .shift_sum_box        (sum_box[SOURCE]),
      .shift_saturated_core (saturated_core[SOURCE]),
      .shift_saturated_box  (saturated_box[SOURCE]),
      .code_upper           (code_upper[column]),
      .code_centre          (code_centre[column]),
      .code_lower           (code_lower[column]),
      .sum_core             (sum_core[column]),
      .sum_box              (sum_box[column]),
      .saturated_core       (saturated_core[column]),
      .saturated_box        (saturated_box[column])
    );
  end

  tile_seed_test #(
    .SEED_LANES (SEED_LANES)
  ) u_seed_test (
    .clk         (clk),
    .row_loaded  (row_loaded),
    .stage_shift (stage_shift),
    .threshold   (threshold),
    .code_upper  (code_upper),
    .code_centre (code_centre),
    .code_lower  (code_lower),
    .seed_flag   (seed_flag)
  );

  // Lane pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    tile_seed_pair #(
      .PAIR       (pair),
      .SEED_LANES (SEED_LANES)
    ) u_pair (
      .clk            (clk),
      .phase_token    (phase_token),
      .window_valid   (window_valid),
      .window_eta     (window_eta),
      .sum_core       (sum_core),
      .sum_box        (sum_box),
      .saturated_core (saturated_core),
      .saturated_box  (saturated_box),
      .seed_flag      (seed_flag),
      .ratio          (ratio),
      .slot_entry     (slot_entry[pair]),
      .slot_isolable  (slot_isolable[pair]),
      .slot_annulus   (slot_annulus[pair]),
      .slot_product   (slot_product[pair])
    );
  end

  tile_kept_list #(
    .SLOTS (PAIRS)
  ) u_kept_list (
    .clk           (clk),
    .list_clear    (list_clear),
    .list_insert   (list_insert),
    .list_final    (list_final),
    .slot_entry    (slot_entry),
    .slot_isolable (slot_isolable),
    .slot_annulus  (slot_annulus),
    .slot_product  (slot_product),
    .best_et       (best_et),
    .best_iso      (best_iso),
    .best_eta      (best_eta),
    .best_phi      (best_phi)
  );

  // One-cycle list pulse
  best_valid_single : assert property (@(posedge clk) !(best_valid && $past(best_valid)));

endmodule
