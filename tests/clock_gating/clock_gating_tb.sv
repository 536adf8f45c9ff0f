// Gated clocks of iso_engine: open where the clocking section needs them, shut while the engine is idle
`timescale 1ns/1ps

module clock_gating_tb;

  localparam real CLK_HALF_NS = 3.57;
  localparam real SC_HALF_NS = 12.5;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int SC_RESET_CYCLES = 4;
  localparam int BEATS = 40;
  localparam int CANDIDATES = 8;
  localparam int CASE_EVENTS = 64;
  localparam int ROWS = 20;
  localparam int MAX_EDGES = 4096;
  localparam int REPORT_LIMIT = 20;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [15:0] STATUS_IDLE = 16'h0008;

  // Idle stretches and their traffic
  localparam int RESET_IDLE_CYCLES = 200;
  localparam int LONG_IDLE_CYCLES = 2000;
  localparam int END_IDLE_CYCLES = 200;
  localparam int EVENT_SPACING = 63;
  localparam int HALF_GAP = 3;

  // Gated clocks, one bit each
  localparam int CLOCKS = 31;
  localparam logic [CLOCKS-1:0] BANK = 31'h0000_003F;
  localparam logic [CLOCKS-1:0] TILE = 31'h0000_0FC0;
  localparam logic [CLOCKS-1:0] MERGE = 31'h0000_1000;
  localparam logic [CLOCKS-1:0] ROW_LOWER = 31'h0000_2000;
  localparam logic [CLOCKS-1:0] ROW_UPPER = 31'h0000_4000;
  localparam logic [CLOCKS-1:0] COMMAND = 31'h001F_8000;
  localparam logic [CLOCKS-1:0] READ = 31'h07E0_0000;
  localparam logic [CLOCKS-1:0] MERGE_CAPTURE = 31'h0800_0000;
  localparam logic [CLOCKS-1:0] MERGE_PAIR = 31'h1000_0000;
  localparam logic [CLOCKS-1:0] MERGE_COMPARE = 31'h2000_0000;
  localparam logic [CLOCKS-1:0] MERGE_FINAL = 31'h4000_0000;

  logic clk = 1'b0;
  logic sc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sc_rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic tower_first = 1'b0;
  logic [287:0] tower_data = '0;
  logic reg_req = 1'b0;
  logic [3:0] reg_addr = '0;

  logic         cand_valid;
  logic         cand_first;
  logic [11:0]  cand_et;
  logic         cand_iso;
  logic [3:0]   cand_eta;
  logic [6:0]   cand_phi;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [6:0]   scan_out;

  iso_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sc_clk      (sc_clk),
    .sc_rst_n    (sc_rst_n),
    .tower_valid (tower_valid),
    .tower_first (tower_first),
    .tower_data  (tower_data),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_et     (cand_et),
    .cand_iso    (cand_iso),
    .cand_eta    (cand_eta),
    .cand_phi    (cand_phi),
    .reg_req     (reg_req),
    .reg_write   (1'b0),
    .reg_addr    (reg_addr),
    .reg_wdata   (16'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (7'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #3.7;
    forever #(SC_HALF_NS) sc_clk = ~sc_clk;
  end

  // Probes
  wire [CLOCKS-1:0] gated = {
    dut.u_merge.final_clk, dut.u_merge.compare_clk, dut.u_merge.pair_clk, dut.u_merge.capture_clk,
    dut.u_bank_5.read_clk, dut.u_bank_4.read_clk, dut.u_bank_3.read_clk,
    dut.u_bank_2.read_clk, dut.u_bank_1.read_clk, dut.u_bank_0.read_clk,
    dut.u_bank_5.command_clk, dut.u_bank_4.command_clk, dut.u_bank_3.command_clk,
    dut.u_bank_2.command_clk, dut.u_bank_1.command_clk, dut.u_bank_0.command_clk,
    dut.u_framer.upper_clk, dut.u_framer.lower_clk,
    dut.merge_clk, dut.tile_clk, dut.bank_clk
  };

  function automatic string clock_name(input int index);
    if (index < 6) return $sformatf("bank_clk[%0d]", index);
    if (index < 12) return $sformatf("tile_clk[%0d]", index - 6);
    if (index == 12) return "merge_clk";
    if (index == 13) return "u_framer.lower_clk";
    if (index == 14) return "u_framer.upper_clk";
    if (index < 21) return $sformatf("u_bank_%0d.command_clk", index - 15);
    if (index < 27) return $sformatf("u_bank_%0d.read_clk", index - 21);
    case (index)
      27: return "u_merge.capture_clk";
      28: return "u_merge.pair_clk";
      29: return "u_merge.compare_clk";
      default: return "u_merge.final_clk";
    endcase
  endfunction

  int rises [CLOCKS];
  for (genvar i = 0; i < CLOCKS; i++) begin : g_watch
    initial rises[i] = 0;
    always @(posedge gated[i]) rises[i]++;
  end

  // Expected state of every edge
  logic [CLOCKS-1:0] need [MAX_EDGES];
  bit quiet [MAX_EDGES];
  int last_needed = 0;
  int errors = 0;

  initial begin
    for (int e = 0; e < MAX_EDGES; e++) begin
      need[e] = '0;
      quiet[e] = 1'b0;
    end
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %s", text);
  endfunction

  function automatic void need_edges(input logic [CLOCKS-1:0] mask, input int first, input int last);
    for (int e = first; e <= last; e++) begin
      if (e >= MAX_EDGES) begin
        report($sformatf("edge %0d beyond the run's %0d edges", e, MAX_EDGES));
        return;
      end
      if (quiet[e]) report($sformatf("edge %0d needed open inside an idle stretch", e));
      need[e] = need[e] | mask;
    end
    if (last > last_needed) last_needed = last;
  endfunction

  function automatic void quiet_edges(input int first, input int last);
    for (int e = first; e <= last && e < MAX_EDGES; e++) begin
      if (need[e] != '0) report($sformatf("edge %0d inside an idle stretch is needed open", e));
      quiet[e] = 1'b1;
    end
  endfunction

  // Edge count and tile rows
  // A row enters the tile input register at the edge that samples row_valid (edge T of the
  // clocking table), and the tile gate must be open for T to T+7.
  int edge_number = 0;
  int rows_seen = 0;

  always @(posedge clk) begin
    edge_number++;
    if (rst_n && dut.row_valid === 1'b1) begin
      rows_seen++;
      need_edges(TILE, edge_number, edge_number + 7);
    end
  end

  // Gate check after each edge
  int seen [CLOCKS];
  int needed_count [CLOCKS];
  int missed_count [CLOCKS];
  int idle_count [CLOCKS];
  int quiet_checked = 0;

  initial begin
    for (int i = 0; i < CLOCKS; i++) begin
      seen[i] = 0;
      needed_count[i] = 0;
      missed_count[i] = 0;
      idle_count[i] = 0;
    end
  end

  always @(negedge clk) begin
    int rose;
    if (edge_number < MAX_EDGES) begin
      if (quiet[edge_number]) quiet_checked++;
      for (int i = 0; i < CLOCKS; i++) begin
        rose = rises[i] - seen[i];
        seen[i] = rises[i];
        if (rose > 1) report($sformatf("edge %0d: %s rose %0d times", edge_number, clock_name(i), rose));
        if (need[edge_number][i]) begin
          needed_count[i]++;
          if (rose == 0) begin
            missed_count[i]++;
            report($sformatf("edge %0d: %s stayed low where it must run", edge_number, clock_name(i)));
          end
        end
        if (quiet[edge_number] && rose != 0) begin
          idle_count[i]++;
          report($sformatf("edge %0d: %s ran while the engine is idle", edge_number, clock_name(i)));
        end
      end
    end
  end

  // Workload events from the committed case files
  logic [287:0] towers [CASE_EVENTS * BEATS];
  logic [23:0] expected [CASE_EVENTS * CANDIDATES];
  int sent_index [$];
  int events_out = 0;

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("FAIL: no +cases=<folder>");
      $finish;
    end
    expected[CASE_EVENTS * CANDIDATES - 1] = 'x;
    $readmemh({cases, "/workload.towers.hex"}, towers);
    $readmemh({cases, "/workload.expect.hex"}, expected);
    if ($isunknown(towers[CASE_EVENTS * BEATS - 1]) || $isunknown(expected[CASE_EVENTS * CANDIDATES - 1])) begin
      $display("FAIL: workload case files missing or short in %s", cases);
      $finish;
    end
  end

  // Candidates, compared so that the traffic is known to have gone through
  logic [23:0] out_beats [CANDIDATES];
  int out_rank = 0;

  always @(posedge clk) begin
    int index;
    if (rst_n && cand_valid === 1'b1) begin
      if (cand_first) out_rank = 0;
      out_beats[out_rank] = {cand_et, cand_iso, cand_eta, cand_phi};
      out_rank++;
      if (out_rank == CANDIDATES) begin
        if (events_out >= sent_index.size()) begin
          report($sformatf("edge %0d: candidates with no event sent", edge_number));
        end else begin
          index = sent_index[events_out];
          for (int rank = 0; rank < CANDIDATES; rank++)
            if (out_beats[rank] !== expected[index * CANDIDATES + rank])
              report($sformatf("event %0d rank %0d: got %h, expected %h", index, rank, out_beats[rank],
                               expected[index * CANDIDATES + rank]));
        end
        events_out++;
        out_rank = 0;
      end
    end
  end

  // Tower bus
  function automatic void bus_idle(input bit junk);
    tower_valid = 1'b0;
    tower_first = junk ? 1'($urandom) : 1'b0;
    for (int word = 0; word < 9; word++) tower_data[32*word +: 32] = junk ? $urandom : 32'd0;
  endfunction

  // One event, its first beat captured no earlier than start_edge. The required edges follow the
  // clocking and latency tables, with E0 the capture of beat 39.
  task automatic send_event(input int index, input int start_edge, input int half_gap);
    int capture;
    int lower_edge;
    while (edge_number + 1 < start_edge) begin
      @(negedge clk);
      bus_idle(1'b0);
    end
    sent_index.push_back(index);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat % 2 == 1) begin
        repeat (half_gap) begin
          @(negedge clk);
          bus_idle(1'b0);
        end
      end
      @(negedge clk);
      tower_valid = 1'b1;
      tower_first = beat == 0;
      tower_data = towers[index * BEATS + beat];
      capture = edge_number + 1;

      // Row halves, the write command, and the bank clock from the edge after the lower half
      // through the write edge
      if (beat % 2 == 0) begin
        lower_edge = capture;
        need_edges(ROW_LOWER, capture, capture);
      end else begin
        need_edges(ROW_UPPER | COMMAND, capture, capture);
        need_edges(BANK, lower_edge + 1, capture + 1);
      end
    end
    @(negedge clk);
    bus_idle(1'b0);

    // Last row after the latency table, with the fetch command at E1, the macro read at E2, the
    // read register at E3, the tile at E4 (T), the merge stages at E10 to E13 and the merge clock
    // from T+1 to T+19
    need_edges(COMMAND, capture + 1, capture + 1);
    need_edges(BANK, capture + 1, capture + 3);
    need_edges(READ, capture + 3, capture + 3);
    need_edges(MERGE_CAPTURE, capture + 10, capture + 10);
    need_edges(MERGE_PAIR, capture + 11, capture + 11);
    need_edges(MERGE_COMPARE, capture + 12, capture + 12);
    need_edges(MERGE_FINAL, capture + 13, capture + 13);
    need_edges(MERGE, capture + 5, capture + 23);
  endtask

  // Register port
  task automatic read_status(output logic [15:0] value);
    int waited;
    @(negedge sc_clk);
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge sc_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) report("no reg_ack to a STATUS read");
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge sc_clk);
      waited++;
    end
  endtask

  // Idle stretch from the edge after the last open window, with junk on the idle bus and STATUS
  // reads on the register port, since both may toggle in idle
  task automatic idle_stretch(input int cycles, input string name);
    int first;
    int window_end;
    logic [15:0] status;
    while (events_out < sent_index.size() || edge_number < last_needed) @(negedge clk);
    window_end = last_needed;
    first = edge_number + 1;
    quiet_edges(first, first + cycles - 1);
    fork
      while (edge_number < first + cycles - 1) begin
        @(negedge clk);
        bus_idle(1'b1);
      end
      repeat (2) begin
        repeat (10) @(posedge sc_clk);
        read_status(status);
        if ((status & STATUS_IDLE) == 0) report($sformatf("%s: STATUS %h without engine_idle", name, status));
      end
    join
    @(negedge clk);
    bus_idle(1'b0);
    $display("%s: edges %0d to %0d checked idle, the last open window ended at edge %0d", name, first,
             first + cycles - 1, window_end);
  endtask

  // The whole run takes about 22 us
  initial begin
    #100000;
    $display("FAIL: time-out at edge %0d with %0d of %0d events out", edge_number, events_out, sent_index.size());
    $finish;
  end

  // Run
  initial begin
    int release_edge;
    int start;
    int needed_total;
    $timeformat(-9, 2, " ns", 10);
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        release_edge = edge_number;

        // The gates are forced open in reset. Their flops leave it at the third edge after
        // rst_n rises, so the gates are shut from the fourth.
        quiet_edges(release_edge + 4, release_edge + 3 + RESET_IDLE_CYCLES);
      end
      begin
        repeat (SC_RESET_CYCLES) @(posedge sc_clk);
        #1 sc_rst_n = 1'b1;
      end
    join

    while (edge_number < release_edge + 3 + RESET_IDLE_CYCLES) @(negedge clk);
    $display("after reset: edges %0d to %0d checked idle", release_edge + 4, release_edge + 3 + RESET_IDLE_CYCLES);

    // Sustained events, one with gaps between the row halves and one right behind it
    start = edge_number + 1;
    for (int index = 0; index < 4; index++) send_event(index, start + EVENT_SPACING * index, 0);
    send_event(4, start + EVENT_SPACING * 4, HALF_GAP);
    send_event(5, 0, 0);
    idle_stretch(LONG_IDLE_CYCLES, "long idle");

    start = edge_number + 1;
    for (int index = 6; index < 9; index++) send_event(index, start + EVENT_SPACING * (index - 6), 0);
    idle_stretch(END_IDLE_CYCLES, "end idle");

    // Summary
    if (events_out != sent_index.size()) report($sformatf("%0d events sent, %0d came out", sent_index.size(), events_out));
    if (rows_seen != ROWS * sent_index.size()) report($sformatf("%0d rows reached the tiles, expected %0d", rows_seen, ROWS * sent_index.size()));
    if (quiet_checked == 0) report("no idle edge was checked");
    if (edge_number >= MAX_EDGES) report($sformatf("run of %0d edges, only %0d are checked", edge_number, MAX_EDGES));
    for (int i = 0; i < CLOCKS; i++) begin
      if (needed_count[i] == 0) report($sformatf("%s has no edge where it must run", clock_name(i)));
      if (missed_count[i] != 0 || idle_count[i] != 0)
        $display("%-22s missed %0d of %0d needed edges, ran at %0d of %0d idle edges", clock_name(i),
                 missed_count[i], needed_count[i], idle_count[i], quiet_checked);
    end
    needed_total = 0;
    for (int i = 0; i < CLOCKS; i++) needed_total += needed_count[i];
    $display("%0d events, %0d rows, %0d gated clocks, %0d clock edges needed open, %0d idle edges",
             events_out, rows_seen, CLOCKS, needed_total, quiet_checked);
    if (errors != 0) $display("FAIL: %0d errors", errors);
    else $display("PASS: every gated clock ran where needed and stayed low in idle");
    $finish;
  end

endmodule
