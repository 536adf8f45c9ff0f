`include "iso_config.svh"
`timescale 1ns / 1ps

// Tile testbench: replays a row traffic case and checks each kept list and its timing
module tile_tb;

  localparam int STIMULUS_MAX = 1 << 20;
  localparam int EXPECT_MAX   = 1 << 15;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         row_valid;
  logic         row_first;
  logic [127:0] row_data;
  logic [7:0]   cfg_threshold;
  logic [5:0]   cfg_ratio;
  logic         best_valid;
  logic [47:0]  best_et;
  logic [3:0]   best_iso;
  logic [15:0]  best_eta;
  logic [15:0]  best_phi;
  logic [1:0]   scan_out;

  // {rst_n, row_valid, row_first, cfg_ratio, cfg_threshold, row_data}, one line per cycle
  logic [147:0] stimulus [STIMULUS_MAX];
  // {edge, best_et, best_iso, best_eta, best_phi}
  logic [127:0] expected [EXPECT_MAX];
  // {cycles, events}
  logic [31:0]  counts [2];

  // Checker state
  real         period_ns = 7.14;
  string       case_dir;
  string       case_name;
  string       base;
  int          cycles;
  int          events;
  int          next_event;
  int          errors;
  int          pulses;
  logic [83:0] seen;
  logic [83:0] held;
  logic        holding;

  iso_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_data      (row_data),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .best_valid    (best_valid),
    .best_et       (best_et),
    .best_iso      (best_iso),
    .best_eta      (best_eta),
    .best_phi      (best_phi),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : watchdog
    #(2.0e6);
    $display("ERROR: watchdog, the run did not finish within 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic drive(input int line);
    rst_n         = stimulus[line][146];
    row_valid     = stimulus[line][145];
    row_first     = stimulus[line][144];
    cfg_ratio     = stimulus[line][143:138];
    cfg_threshold = stimulus[line][137:130];
    row_data      = stimulus[line][127:0];
  endtask

  // Case files
  initial begin : main
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "tile_rows";
    base = {case_dir, "/", case_name};
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({base, ".count.hex"}, counts);
    cycles = int'(counts[0]);
    events = int'(counts[1]);
    if (cycles < 2 || cycles > STIMULUS_MAX || events > EXPECT_MAX) begin
      $display("ERROR %s.count.hex is missing or out of range", base);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({base, ".stimulus.hex"}, stimulus, 0, cycles - 1);
    if (events > 0) begin
      $readmemh({base, ".expect.hex"}, expected, 0, events - 1);
    end

    next_event = 0;
    errors     = 0;
    pulses     = 0;
    holding    = 1'b0;
    held       = '0;
    drive(0);

    // Inputs change a tenth of a nanosecond after each edge and outputs are read there
    for (int edge_index = 1; edge_index < cycles && errors <= 20; edge_index++) begin
      @(posedge clk);
      #0.1;
      seen = {best_et, best_iso, best_eta, best_phi};

      if (best_valid) begin
        pulses++;
        if (next_event >= events) begin
          $display("ERROR edge %0d: best_valid with no event due", edge_index);
          errors++;
        end else if (expected[next_event][115:84] != 32'(edge_index)) begin
          $display("ERROR edge %0d: best_valid, event %0d due at edge %0d", edge_index, next_event,
                   expected[next_event][115:84]);
          errors++;
          next_event++;
        end else begin
          if (seen != expected[next_event][83:0]) begin
            $display("ERROR edge %0d event %0d: list %h, expected %h", edge_index, next_event, seen,
                     expected[next_event][83:0]);
            errors++;
          end
          next_event++;
        end
        held    = seen;
        holding = 1'b1;
      end else begin
        if (next_event < events && expected[next_event][115:84] == 32'(edge_index)) begin
          $display("ERROR edge %0d: no best_valid for event %0d", edge_index, next_event);
          errors++;
          next_event++;
        end
        if (holding && seen != held) begin
          $display("ERROR edge %0d: list changed without best_valid", edge_index);
          errors++;
          held = seen;
        end
      end

      if (scan_out != 2'b00) begin
        $display("ERROR edge %0d: scan_out not tied low", edge_index);
        errors++;
      end

      drive(edge_index);
    end

    if (next_event != events) begin
      $display("ERROR %0d of %0d events checked", next_event, events);
      errors++;
    end
    $display("%s: lanes %0d, %0d events, %0d pulses, %0d cycles, %0d errors", case_name, `ISO_SEED_LANES,
             events, pulses, cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
