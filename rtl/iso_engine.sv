`include "iso_config.svh"

// Tower isolation engine, top level
//
// Beats are assembled into rows and written to six banks, one per phi strip, and the sequencer
// reads the rows back in lockstep into the six tiles. The merge turns the tiles' kept lists into
// the event's eight candidates. The register port, the memory test and the clock gates of every
// bank, tile and the merge complete the level.
module iso_engine #(
  parameter int SEED_LANES = `ISO_SEED_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sc_clk,
  input  logic         sc_rst_n,
  input  logic         tower_valid,
  input  logic         tower_first,
  input  logic [287:0] tower_data,
  output logic         cand_valid,
  output logic         cand_first,
  output logic [11:0]  cand_et,
  output logic         cand_iso,
  output logic [3:0]   cand_eta,
  output logic [6:0]   cand_phi,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]   scan_out
);

  // The memory-port select is cleared synchronously by this reset, on purpose
  // verilator lint_off SYNCASYNCNET
  logic         reset_n;
  // verilator lint_on SYNCASYNCNET
  logic         sc_reset_n;

  logic         access_valid;
  logic         access_write;
  logic [3:0]   access_addr;
  logic [15:0]  access_wdata;
  logic         access_done;
  logic [15:0]  access_rdata;

  logic [7:0]   threshold;
  logic [5:0]   ratio;
  logic         count_beat_dropped;
  logic         count_event_dropped;
  logic         count_event_overrun;
  logic         engine_idle;
  logic         bist_request;
  logic         bist_enable;
  logic         bank_gate_force;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [5:0]   bist_addr;
  logic [15:0]  bist_pattern;
  logic         bist_din_invert;
  logic         bist_compare;
  logic         bist_expect_invert;
  logic [11:0]  bist_fail;
  logic         bist_fail_clear;

  logic [575:0] row;
  logic         write_strobe;
  logic [2:0]   case_write_strobe;
  logic [2:0]   case_write_gate;
  logic [2:0]   case_event_start;
  logic [2:0]   case_event_drop;
  logic [5:0]   write_address;
  logic [1:0]   write_slot;
  logic [4:0]   rows_written;
  logic [1:0]   next_slot;
  logic [41:0]  slot_settings;
  logic [2:0]   slot_busy;

  logic         fetch_request;
  logic [5:0]   fetch_address;
  logic         read_load;
  logic         row_valid;
  logic         row_first;
  logic [7:0]   cfg_threshold;
  logic [5:0]   cfg_ratio;
  logic         bank_gate_enable;
  logic         bank_enable;
  logic         tile_gate_enable;
  logic         merge_gate_enable;

  logic [5:0]   bank_clk;
  logic [5:0]   tile_clk;
  logic         merge_clk;
  logic [127:0] read_data [6];
  logic [5:0]   best_valid;
  logic [287:0] best_et;
  logic [23:0]  best_iso;
  logic [95:0]  best_eta;
  logic [95:0]  best_phi;
  logic [1:0]   tile_scan_out [6];

  // Resets
  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  reset_sync u_reset_sc (
    .clk       (sc_clk),
    .rst_pin_n (sc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sc_reset_n)
  );

  // Registers and memory test
  reg_port u_reg_port (
    .sc_clk       (sc_clk),
    .sc_rst_n     (sc_reset_n),
    .clk          (clk),
    .rst_n        (reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_block #(
    .SEED_LANES (SEED_LANES)
  ) u_reg_block (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .threshold           (threshold),
    .ratio               (ratio),
    .count_beat_dropped  (count_beat_dropped),
    .count_event_dropped (count_event_dropped),
    .count_event_overrun (count_event_overrun),
    .engine_idle         (engine_idle),
    .bist_request        (bist_request),
    .bist_enable         (bist_enable),
    .bank_gate_force     (bank_gate_force),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_din_invert     (bist_din_invert),
    .bist_compare        (bist_compare),
    .bist_expect_invert  (bist_expect_invert),
    .bist_fail           (bist_fail),
    .bist_fail_clear     (bist_fail_clear)
  );

  // Input framing and row assembly
  tower_framer u_framer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .tower_valid         (tower_valid),
    .tower_first         (tower_first),
    .tower_data          (tower_data),
    .bist_request        (bist_request),
    .threshold           (threshold),
    .ratio               (ratio),
    .slot_busy           (slot_busy),
    .row                 (row),
    .case_write_strobe   (case_write_strobe),
    .case_write_gate     (case_write_gate),
    .case_event_start    (case_event_start),
    .case_event_drop     (case_event_drop),
    .write_strobe        (write_strobe),
    .write_address       (write_address),
    .write_slot          (write_slot),
    .rows_written        (rows_written),
    .next_slot           (next_slot),
    .slot_settings       (slot_settings),
    .count_beat_dropped  (count_beat_dropped),
    .count_event_dropped (count_event_dropped),
    .count_event_overrun (count_event_overrun)
  );

  // Fetches, pacing and gate enables
  bank_sequencer #(
    .SEED_LANES (SEED_LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .tower_valid       (tower_valid),
    .tower_first       (tower_first),
    .case_write_strobe (case_write_strobe),
    .case_write_gate   (case_write_gate),
    .case_event_start  (case_event_start),
    .case_event_drop   (case_event_drop),
    .write_slot        (write_slot),
    .rows_written      (rows_written),
    .next_slot         (next_slot),
    .slot_settings     (slot_settings),
    .slot_busy         (slot_busy),
    .fetch_request     (fetch_request),
    .fetch_address     (fetch_address),
    .read_load         (read_load),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .cfg_threshold     (cfg_threshold),
    .cfg_ratio         (cfg_ratio),
    .bank_gate_enable  (bank_gate_enable),
    .tile_gate_enable  (tile_gate_enable),
    .merge_gate_enable (merge_gate_enable),
    .engine_idle       (engine_idle)
  );

  // Root clock gates
  // The bank gates are also forced open in reset, in memory test and around a port switch.
  assign bank_enable = bank_gate_enable || bank_gate_force;

  clock_gate u_gate_bank_0 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_gate_bank_1 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  clock_gate u_gate_bank_2 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  clock_gate u_gate_bank_3 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  clock_gate u_gate_bank_4 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[4])
  );

  clock_gate u_gate_bank_5 (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[5])
  );

  clock_gate u_gate_tile_0 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  clock_gate u_gate_tile_1 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  clock_gate u_gate_tile_2 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  clock_gate u_gate_tile_3 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  clock_gate u_gate_tile_4 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  clock_gate u_gate_tile_5 (
    .clk         (clk),
    .enable      (tile_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Banks

  bank #(
    .BANK_INDEX (0)
  ) u_bank_0 (
    .clk                (clk),
    .bank_clk           (bank_clk[0]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[0]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[1:0])
  );

  bank #(
    .BANK_INDEX (1)
  ) u_bank_1 (
    .clk                (clk),
    .bank_clk           (bank_clk[1]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[1]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[3:2])
  );

  bank #(
    .BANK_INDEX (2)
  ) u_bank_2 (
    .clk                (clk),
    .bank_clk           (bank_clk[2]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[2]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[5:4])
  );

  bank #(
    .BANK_INDEX (3)
  ) u_bank_3 (
    .clk                (clk),
    .bank_clk           (bank_clk[3]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[3]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[7:6])
  );

  bank #(
    .BANK_INDEX (4)
  ) u_bank_4 (
    .clk                (clk),
    .bank_clk           (bank_clk[4]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[4]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[9:8])
  );

  bank #(
    .BANK_INDEX (5)
  ) u_bank_5 (
    .clk                (clk),
    .bank_clk           (bank_clk[5]),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .row                (row),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .read_load          (read_load),
    .read_data          (read_data[5]),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail_clear    (bist_fail_clear),
    .bist_fail          (bist_fail[11:10])
  );

  // Tiles

  iso_tile u_tile_0 (
    .clk           (tile_clk[0]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[0]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[0]),
    .best_et       (best_et[47:0]),
    .best_iso      (best_iso[3:0]),
    .best_eta      (best_eta[15:0]),
    .best_phi      (best_phi[15:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[0][0], scan_in[1]}),
    .scan_out      (tile_scan_out[0])
  );

  iso_tile u_tile_1 (
    .clk           (tile_clk[1]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[1]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[1]),
    .best_et       (best_et[95:48]),
    .best_iso      (best_iso[7:4]),
    .best_eta      (best_eta[31:16]),
    .best_phi      (best_phi[31:16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[1][0], scan_in[2]}),
    .scan_out      (tile_scan_out[1])
  );

  iso_tile u_tile_2 (
    .clk           (tile_clk[2]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[2]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[2]),
    .best_et       (best_et[143:96]),
    .best_iso      (best_iso[11:8]),
    .best_eta      (best_eta[47:32]),
    .best_phi      (best_phi[47:32]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[2][0], scan_in[3]}),
    .scan_out      (tile_scan_out[2])
  );

  iso_tile u_tile_3 (
    .clk           (tile_clk[3]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[3]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[3]),
    .best_et       (best_et[191:144]),
    .best_iso      (best_iso[15:12]),
    .best_eta      (best_eta[63:48]),
    .best_phi      (best_phi[63:48]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[3][0], scan_in[4]}),
    .scan_out      (tile_scan_out[3])
  );

  iso_tile u_tile_4 (
    .clk           (tile_clk[4]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[4]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[4]),
    .best_et       (best_et[239:192]),
    .best_iso      (best_iso[19:16]),
    .best_eta      (best_eta[79:64]),
    .best_phi      (best_phi[79:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[4][0], scan_in[5]}),
    .scan_out      (tile_scan_out[4])
  );

  iso_tile u_tile_5 (
    .clk           (tile_clk[5]),
    .rst_n         (reset_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (read_data[5]),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid[5]),
    .best_et       (best_et[287:240]),
    .best_iso      (best_iso[23:20]),
    .best_eta      (best_eta[95:80]),
    .best_phi      (best_phi[95:80]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({tile_scan_out[5][0], scan_in[6]}),
    .scan_out      (tile_scan_out[5])
  );

  // Merge and output
  candidate_merge u_merge (
    .clk        (merge_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .best_valid (best_valid),
    .best_et    (best_et),
    .best_iso   (best_iso),
    .best_eta   (best_eta),
    .best_phi   (best_phi),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_et    (cand_et),
    .cand_iso   (cand_iso),
    .cand_eta   (cand_eta),
    .cand_phi   (cand_phi)
  );

  // Scan
  // Chain 0 and the top's own flops are stitched by the flow. Chain k ends with both chains of
  // tile k-1, linked here.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = tile_scan_out[0][1];
  assign scan_out[2] = tile_scan_out[1][1];
  assign scan_out[3] = tile_scan_out[2][1];
  assign scan_out[4] = tile_scan_out[3][1];
  assign scan_out[5] = tile_scan_out[4][1];
  assign scan_out[6] = tile_scan_out[5][1];

  // Tile outputs and candidate beats
  // These run on the ungated clock: behind the merge gate their history would stop with the
  // clock and report a stale run once the gate opens again after a reset.
  tiles_in_step: assert property (@(posedge clk) disable iff (!reset_n)
                                  best_valid == 6'b000000 || best_valid == 6'b111111);

  for (genvar k = 0; k < 6; k++) begin : g_pulse
    best_valid_pulse: assert property (@(posedge clk) disable iff (!reset_n)
                                       !($past(best_valid[k]) && best_valid[k]));
  end

  // A run of cand_valid ends only after exactly eight beats
  eight_beats: assert property (@(posedge clk) disable iff (!reset_n)
                                !($past(cand_valid) && !cand_valid) || ($past(cand_valid, 2) && $past(cand_valid, 3) &&
                                $past(cand_valid, 4) && $past(cand_valid, 5) && $past(cand_valid, 6) &&
                                $past(cand_valid, 7) && $past(cand_valid, 8) && !$past(cand_valid, 9)));

endmodule
