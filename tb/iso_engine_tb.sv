// Self-checking top-level testbench of iso_engine, driven by the vector files in tests/cases
`timescale 1ns/1ps

`ifndef ISO_SEED_LANES
`define ISO_SEED_LANES 6
`endif

module iso_engine_tb;

  // Limits and sizes of the specification
  localparam int LANES = `ISO_SEED_LANES;
  localparam int LATENCY_LIMIT = 22 + 10 * (6 - LANES);
  localparam int BIST_ENTRY_LIMIT = (LANES >= 6) ? 160 : 300;
  localparam int TILE_INTERVAL = 20 * (12 / LANES);
  localparam int RATE_INTERVAL = (TILE_INTERVAL > 40) ? TILE_INTERVAL : 40;
  localparam int BEATS = 40;
  localparam int CANDIDATES = 8;
  localparam int CLK_RESET_EDGES = 8;
  localparam int SC_RESET_EDGES = 4;
  localparam real SC_HALF_NS = 12.5;
  localparam real SC_PERIOD_NS = 25.0;
  localparam real SC_PHASE_NS = 3.7;

  // Register map
  localparam logic [3:0] ADDR_THRESHOLD = 4'h0;
  localparam logic [3:0] ADDR_RATIO = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_BEATS_DROPPED = 4'h3;
  localparam logic [3:0] ADDR_EVENTS_DROPPED = 4'h4;
  localparam logic [3:0] ADDR_EVENTS_OVERRUN = 4'h5;
  localparam logic [3:0] ADDR_BIST_MODE = 4'h6;
  localparam logic [3:0] ADDR_BIST_COMMAND = 4'h7;
  localparam logic [3:0] ADDR_BIST_PATTERN = 4'h8;
  localparam logic [3:0] ADDR_BIST_ADDRESS = 4'h9;
  localparam logic [3:0] ADDR_BIST_FAIL = 4'hA;
  localparam logic [15:0] STATUS_MODE = 16'h0001;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_DONE = 16'h0004;
  localparam logic [15:0] STATUS_IDLE = 16'h0008;
  localparam logic [15:0] COMMAND_MARCH = 16'h0001;
  localparam logic [15:0] COMMAND_WRITE_WORD = 16'h0002;
  localparam logic [15:0] COMMAND_READ_COMPARE = 16'h0003;
  localparam logic [15:0] ALL_MACROS = 16'h0FFF;

  // Case sets
  localparam int SET_WORKLOAD = 0;
  localparam int SET_CORNERS = 1;
  localparam int SET_SETTINGS = 2;
  localparam int SET_STEPS = 3;
  localparam int SET_MARGINS = 4;
  localparam int SET_SATURATION = 5;
  localparam int SET_ISOLATION = 6;
  localparam int SET_ORDERING = 7;
  localparam int SET_COUNT = 8;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_SENT = 1024;

  // Beat gap styles
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_HALVES = 2;
  localparam int GAP_MIXED = 3;

  // Beat queue entry kinds
  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_IDLE = 4'd2;
  localparam logic [3:0] KIND_STRAY = 4'd3;
  localparam logic [3:0] KIND_WAIT = 4'd4;
  localparam logic [3:0] KIND_SPACING = 4'd5;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sc_clk = 1'b0;
  logic sc_rst_n = 1'b1;
  logic tower_valid = 1'b0;
  logic tower_first = 1'b0;
  logic [287:0] tower_data = '0;
  logic cand_valid;
  logic cand_first;
  logic [11:0] cand_et;
  logic cand_iso;
  logic [3:0] cand_eta;
  logic [6:0] cand_phi;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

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
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  real period_ns = 7.14;
  int cycle = 0;

  initial begin : clock_main
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // sc_clk starts at an odd offset from clk
  initial begin : clock_sc
    #(SC_PHASE_NS);
    forever begin
      sc_clk = ~sc_clk;
      #(SC_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Error reporting
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 30) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Vector files
  logic [287:0] tower_mem [0:SET_COUNT*MAX_EVENTS*BEATS-1];
  logic [23:0] expect_mem [0:SET_COUNT*MAX_EVENTS*CANDIDATES-1];
  logic [15:0] settings_mem [0:SET_COUNT*MAX_EVENTS-1];
  logic [31:0] count_mem [0:0];
  int set_events [SET_COUNT];

  function automatic string set_name(input int set);
    case (set)
      SET_WORKLOAD: return "workload";
      SET_CORNERS: return "corners";
      SET_SETTINGS: return "settings";
      SET_STEPS: return "settings_steps";
      SET_MARGINS: return "seed_margins";
      SET_SATURATION: return "saturation";
      SET_ISOLATION: return "isolation";
      default: return "ordering";
    endcase
  endfunction

  task automatic load_set(input int set);
    string base;
    int last;
    base = {"tests/cases/", set_name(set)};
    count_mem[0] = '0;
    $readmemh({base, ".count.hex"}, count_mem);
    if (count_mem[0] == 0 || count_mem[0] > MAX_EVENTS) begin
      fail($sformatf("%s.count.hex is missing or out of range", base));
      set_events[set] = 0;
      return;
    end
    set_events[set] = int'(count_mem[0]);

    // A short file leaves these markers in place
    last = set * MAX_EVENTS + set_events[set] - 1;
    expect_mem[last * CANDIDATES + CANDIDATES - 1] = '1;
    settings_mem[last] = '1;
    $readmemh({base, ".towers.hex"}, tower_mem, set * MAX_EVENTS * BEATS);
    $readmemh({base, ".expect.hex"}, expect_mem, set * MAX_EVENTS * CANDIDATES);
    $readmemh({base, ".settings.hex"}, settings_mem, set * MAX_EVENTS);
    if (expect_mem[last * CANDIDATES + CANDIDATES - 1] == '1 || settings_mem[last][15:14] != 2'b00)
      fail($sformatf("%s: vector files shorter than the event count", base));
  endtask

  function automatic logic [15:0] settings_of(input int set, input int index);
    return settings_mem[set * MAX_EVENTS + index];
  endfunction

  // Sent events
  int sent_total = 0;
  int sent_set [MAX_SENT];
  int sent_index [MAX_SENT];
  int sent_first_edge [MAX_SENT];
  int sent_last_edge [MAX_SENT];
  bit sent_expected [MAX_SENT];
  bit sent_optional [MAX_SENT];
  bit sent_timed [MAX_SENT];
  int sent_out_edge [MAX_SENT];
  int pending [$];

  function automatic int new_event(input int set, input int index, input bit expected,
                                   input bit optional, input bit timed);
    int record;
    record = sent_total % MAX_SENT;
    sent_total++;
    sent_set[record] = set;
    sent_index[record] = index;
    sent_first_edge[record] = 0;
    sent_last_edge[record] = 0;
    sent_expected[record] = expected;
    sent_optional[record] = optional;
    sent_timed[record] = timed;
    sent_out_edge[record] = 0;
    return record;
  endfunction

  function automatic string event_name(input int record);
    return $sformatf("%s event %0d", set_name(sent_set[record]), sent_index[record]);
  endfunction

  // Tower bus driver
  logic [63:0] beat_queue [$];
  bit junk_idle = 1'b0;
  bit log_beats = 1'b0;
  int beat_log [$];
  int last_first_edge = 0;

  function automatic logic [63:0] make_entry(input logic [3:0] kind, input bit first, input bit last,
                                             input int record, input int value);
    logic [63:0] entry;
    entry = {kind, first, last, 26'(record), 32'(value)};
    return entry;
  endfunction

  function automatic logic [287:0] random_beat();
    logic [287:0] value;
    for (int word = 0; word < 9; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // Beats change on the falling edge, half a cycle away from the capturing edge
  always @(negedge clk) begin : tower_driver
    logic [63:0] head;
    logic [3:0] kind;
    int record;
    int beat;
    kind = KIND_IDLE;
    while (beat_queue.size() > 0) begin
      head = beat_queue[0];
      if (head[63:60] == KIND_WAIT && cycle + 1 < int'(head[31:0])) break;
      if (head[63:60] == KIND_SPACING && cycle + 1 < last_first_edge + int'(head[31:0])) break;
      void'(beat_queue.pop_front());
      if (head[63:60] != KIND_WAIT && head[63:60] != KIND_SPACING) begin
        kind = head[63:60];
        break;
      end
    end

    if (kind == KIND_BEAT) begin
      record = int'(head[57:32]);
      beat = int'(head[31:0]);
      tower_valid = 1'b1;
      tower_first = head[59];
      tower_data = tower_mem[(sent_set[record] * MAX_EVENTS + sent_index[record]) * BEATS + beat];
      if (head[59]) begin
        sent_first_edge[record] = cycle + 1;
        last_first_edge = cycle + 1;
      end
      if (head[58]) begin
        sent_last_edge[record] = cycle + 1;
        if (sent_expected[record]) pending.push_back(record);
      end
    end else if (kind == KIND_STRAY) begin
      tower_valid = 1'b1;
      tower_first = head[59];
      tower_data = random_beat();
    end else begin
      tower_valid = 1'b0;
      tower_first = junk_idle ? 1'($urandom) : 1'b0;
      tower_data = junk_idle ? random_beat() : '0;
    end
    if (tower_valid && log_beats) beat_log.push_back(cycle + 1);
  end

  function automatic void push_wait(input int edge_number);
    beat_queue.push_back(make_entry(KIND_WAIT, 1'b0, 1'b0, 0, edge_number));
  endfunction

  // Holds the next beat until `spacing` cycles after the last event's first beat
  function automatic void push_spacing(input int spacing);
    beat_queue.push_back(make_entry(KIND_SPACING, 1'b0, 1'b0, 0, spacing));
  endfunction

  function automatic void push_idle(input int count);
    for (int i = 0; i < count; i++) beat_queue.push_back(make_entry(KIND_IDLE, 1'b0, 1'b0, 0, 0));
  endfunction

  function automatic void push_stray(input int count, input bit first);
    for (int i = 0; i < count; i++) beat_queue.push_back(make_entry(KIND_STRAY, first, 1'b0, 0, 0));
  endfunction

  function automatic int gap_before(input int beat, input int style);
    case (style)
      GAP_SHORT: return ($urandom_range(3, 0) == 0) ? int'($urandom_range(3, 1)) : 0;
      GAP_HALVES: return (beat % 2 == 1 && $urandom_range(1, 0) == 1) ? int'($urandom_range(9, 3)) : 0;
      GAP_MIXED: begin
        if (beat == 21) return int'($urandom_range(40, 20));
        if (beat % 2 == 1 && $urandom_range(3, 0) == 0) return int'($urandom_range(6, 2));
        return ($urandom_range(5, 0) == 0) ? 1 : 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void push_beats(input int record, input int count, input int gap_style);
    for (int beat = 0; beat < count; beat++) begin
      if (beat > 0) push_idle(gap_before(beat, gap_style));
      beat_queue.push_back(make_entry(KIND_BEAT, beat == 0, beat == BEATS - 1, record, beat));
    end
  endfunction

  function automatic int push_event(input int set, input int index, input int start_edge,
                                    input int gap_style, input bit expected, input bit optional,
                                    input bit timed);
    int record;
    record = new_event(set, index, expected, optional, timed);
    if (start_edge > 0) push_wait(start_edge);
    push_beats(record, BEATS, gap_style);
    return record;
  endfunction

  function automatic int push_partial(input int set, input int index, input int count, input int gap_style);
    int record;
    record = new_event(set, index, 1'b0, 1'b0, 1'b0);
    push_beats(record, count, gap_style);
    return record;
  endfunction

  // Candidate monitor
  bit monitor_on = 1'b0;
  logic [23:0] out_beats [CANDIDATES];
  int out_index = 0;
  int out_events = 0;
  int missed_optional = 0;
  int max_latency = 0;

  function automatic bit output_is(input int record);
    int base;
    base = (sent_set[record] * MAX_EVENTS + sent_index[record]) * CANDIDATES;
    for (int rank = 0; rank < CANDIDATES; rank++)
      if (out_beats[rank] != expect_mem[base + rank]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_output(input int record);
    int base;
    base = (sent_set[record] * MAX_EVENTS + sent_index[record]) * CANDIDATES;
    for (int rank = 0; rank < CANDIDATES; rank++)
      $display("  rank %0d: got et %4d iso %0d eta %2d phi %2d, expected et %4d iso %0d eta %2d phi %2d",
               rank, out_beats[rank][23:12], out_beats[rank][11], out_beats[rank][10:7], out_beats[rank][6:0],
               expect_mem[base + rank][23:12], expect_mem[base + rank][11],
               expect_mem[base + rank][10:7], expect_mem[base + rank][6:0]);
  endfunction

  function automatic void accept_output(input int record, input int edge_number);
    int latency;
    latency = edge_number - sent_last_edge[record];
    sent_out_edge[record] = edge_number;
    out_events++;
    if (sent_timed[record]) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: latency %0d cycles, limit %0d", event_name(record), latency, LATENCY_LIMIT));
    end
  endfunction

  // Events may only be skipped when they are optional (refused for no free slot)
  function automatic void match_output(input int edge_number);
    int ahead;
    int record;
    while (pending.size() > 0) begin
      record = pending[0];
      if (output_is(record)) begin
        void'(pending.pop_front());
        accept_output(record, edge_number);
        return;
      end
      if (!sent_optional[record]) break;
      void'(pending.pop_front());
      missed_optional++;
    end
    if (pending.size() == 0) begin
      fail("eight candidate beats came out with no event pending");
      for (int rank = 0; rank < CANDIDATES; rank++)
        $display("  rank %0d: et %4d iso %0d eta %2d phi %2d", rank, out_beats[rank][23:12],
                 out_beats[rank][11], out_beats[rank][10:7], out_beats[rank][6:0]);
      return;
    end

    // A mismatch: look ahead so that one lost event does not shift every later comparison
    ahead = -1;
    for (int i = 1; i < pending.size() && ahead < 0; i++)
      if (output_is(pending[i])) ahead = i;
    if (ahead > 0) begin
      for (int i = 0; i < ahead; i++) begin
        record = pending.pop_front();
        if (sent_optional[record]) missed_optional++;
        else fail($sformatf("%s did not come out (a later event did)", event_name(record)));
      end
      record = pending.pop_front();
      accept_output(record, edge_number);
    end else begin
      record = pending.pop_front();
      fail($sformatf("%s: candidates differ from the expected ones", event_name(record)));
      show_output(record);
    end
  endfunction

  function automatic void check_timeouts(input int edge_number);
    int record;
    while (pending.size() > 0 && out_index == 0) begin
      record = pending[0];
      if (edge_number <= sent_last_edge[record] + 600) break;
      void'(pending.pop_front());
      if (sent_optional[record]) missed_optional++;
      else fail($sformatf("%s did not come out within 600 cycles", event_name(record)));
    end
  endfunction

  // Outputs are sampled on the falling edge and belong to the next capturing edge
  always @(negedge clk) begin : cand_monitor
    logic [23:0] word;
    word = {cand_et, cand_iso, cand_eta, cand_phi};
    if (monitor_on) begin
      if (!rst_n) begin
        if (cand_valid || cand_first || word != 0) fail("cand_* not zero during reset");
        out_index = 0;
      end else if (cand_valid) begin
        if (out_index == CANDIDATES) begin
          fail("cand_valid lasted more than eight cycles");
          out_index = 0;
        end
        if (cand_first != (out_index == 0))
          fail($sformatf("cand_first is %0d on rank %0d", cand_first, out_index));
        out_beats[out_index] = word;
        out_index++;
        if (out_index == CANDIDATES) match_output(cycle + 1);
      end else begin
        if (cand_first || word != 0) fail("cand_* not zero between events");
        if (out_index != 0 && out_index != CANDIDATES)
          fail($sformatf("cand_valid lasted %0d cycles instead of eight", out_index));
        out_index = 0;
      end
      check_timeouts(cycle + 1);
    end
  end

  // Register port driver
  real req_rise_ns = 0.0;
  real ack_rise_ns = 0.0;
  int req_load_cycle = 0;
  bit reset_hit_transfer = 1'b0;

  task automatic reg_begin(input bit write, input logic [3:0] addr, input logic [15:0] data,
                           input int limit_sc, output logic [15:0] rdata);
    int waited;
    @(negedge sc_clk);
    reg_addr = addr;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    req_rise_ns = $realtime;
    reset_hit_transfer = 1'b0;
    waited = 0;
    rdata = '0;
    while (1) begin
      @(negedge sc_clk);
      if (reg_ack) break;
      waited++;
      if (waited > limit_sc) begin
        fail($sformatf("no reg_ack within %0d sc_clk cycles (address %h)", limit_sc, addr));
        break;
      end
    end
    ack_rise_ns = $realtime;
    rdata = reg_rdata;
  endtask

  task automatic reg_end(input int limit_sc);
    int waited;
    @(negedge sc_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge sc_clk);
      waited++;
      if (waited > limit_sc) begin
        fail($sformatf("reg_ack still high %0d sc_clk cycles after reg_req fell", limit_sc));
        break;
      end
    end
  endtask

  // Register shadows
  logic [7:0] threshold_now = 8'h10;
  logic [5:0] ratio_now = 6'h04;
  logic [15:0] pattern_now = '0;

  function automatic void registers_reset();
    threshold_now = 8'h10;
    ratio_now = 6'h04;
    pattern_now = '0;
  endfunction

  function automatic bit write_result(input logic [3:0] addr, input logic [15:0] data,
                                      output logic [15:0] value);
    value = '0;
    case (addr)
      ADDR_THRESHOLD: begin
        value = {8'h00, data[7:0]};
        threshold_now = data[7:0];
      end
      ADDR_RATIO: begin
        value = {10'h000, data[5:0]};
        ratio_now = data[5:0];
      end
      ADDR_STATUS: return 1'b0;
      ADDR_BIST_MODE: value = {15'h0000, data[0]};
      ADDR_BIST_PATTERN: begin
        value = data;
        pattern_now = data;
      end
      ADDR_BIST_ADDRESS: value = {10'h000, data[5:0]};
      default: value = '0;
    endcase
    return 1'b1;
  endfunction

  task automatic write_reg(input logic [3:0] addr, input logic [15:0] data, input int limit_sc);
    logic [15:0] rdata;
    logic [15:0] expected;
    reg_begin(1'b1, addr, data, limit_sc, rdata);
    reg_end(limit_sc);
    if (write_result(addr, data, expected) && rdata !== expected)
      fail($sformatf("write of %h to address %h: reg_rdata %h, expected %h", data, addr, rdata, expected));
  endtask

  task automatic read_reg(input logic [3:0] addr, output logic [15:0] value);
    reg_begin(1'b0, addr, 16'h0000, 40, value);
    reg_end(40);
  endtask

  task automatic expect_reg(input logic [3:0] addr, input logic [15:0] expected, input logic [15:0] mask,
                            input string where);
    logic [15:0] value;
    read_reg(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", where, addr, value, expected, mask));
  endtask

  task automatic check_counters(input int beats, input int events, input int overruns, input string where);
    expect_reg(ADDR_BEATS_DROPPED, 16'(beats), 16'hFFFF, {where, ", BEATS_DROPPED"});
    expect_reg(ADDR_EVENTS_DROPPED, 16'(events), 16'hFFFF, {where, ", EVENTS_DROPPED"});
    expect_reg(ADDR_EVENTS_OVERRUN, 16'(overruns), 16'hFFFF, {where, ", EVENTS_OVERRUN"});
  endtask

  task automatic clear_counters();
    write_reg(ADDR_BEATS_DROPPED, 16'h0000, 40);
    write_reg(ADDR_EVENTS_DROPPED, 16'h0000, 40);
    write_reg(ADDR_EVENTS_OVERRUN, 16'h0000, 40);
  endtask

  task automatic check_reset_values(input string where);
    expect_reg(ADDR_THRESHOLD, 16'h0010, 16'hFFFF, where);
    expect_reg(ADDR_RATIO, 16'h0004, 16'hFFFF, where);
    expect_reg(ADDR_STATUS, STATUS_IDLE, 16'hFFFF, where);
    expect_reg(ADDR_BEATS_DROPPED, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_EVENTS_DROPPED, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_EVENTS_OVERRUN, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_BIST_MODE, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_BIST_COMMAND, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_BIST_PATTERN, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_BIST_ADDRESS, 16'h0000, 16'hFFFF, where);
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, where);
    for (int addr = 11; addr < 16; addr++) expect_reg(4'(addr), 16'h0000, 16'hFFFF, where);
    registers_reset();
  endtask

  task automatic ensure_settings(input int set, input int index);
    logic [15:0] word;
    word = settings_of(set, index);
    if (word[7:0] != threshold_now) write_reg(ADDR_THRESHOLD, {8'h00, word[7:0]}, 40);
    if (word[13:8] != ratio_now) write_reg(ADDR_RATIO, {10'h000, word[13:8]}, 40);
  endtask

  // Handshake monitor
  bit ack_before = 1'b0;
  bit req_at_edge = 1'b0;
  bit req_at_edge_before = 1'b0;
  logic [15:0] rdata_before = '0;
  int sc_edges_in_clk_reset = 0;

  always @(posedge sc_clk) begin : request_sampler
    req_at_edge_before = req_at_edge;
    req_at_edge = reg_req;
    if (reg_req && !req_at_edge_before) req_load_cycle = cycle;
    if (!rst_n) sc_edges_in_clk_reset++;
    else sc_edges_in_clk_reset = 0;
  end

  always @(negedge sc_clk) begin : handshake_monitor
    if (monitor_on) begin
      if (!sc_rst_n && reg_ack) fail("reg_ack high while sc_rst_n is asserted");
      if (reg_ack && !ack_before) begin
        if (!req_at_edge) fail("reg_ack rose while reg_req was low");
        if (sc_edges_in_clk_reset > 3) fail("reg_ack rose while rst_n was asserted");
      end
      if (!reg_ack && ack_before && req_at_edge && !reset_hit_transfer)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_before && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // Waiting
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_empty(input int limit_cycles);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail("beat queue did not empty");
        beat_queue.delete();
      end
    end
    @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    wait_queue_empty(200000);
    waited = 0;
    while (pending.size() > 0 || out_index != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d events still pending after 2000 cycles", pending.size()));
        pending.delete();
      end
    end
    clk_cycles(4);
  endtask

  task automatic wait_first_beat(input int record);
    while (sent_first_edge[record] == 0) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_last_beat(input int record);
    while (sent_last_edge[record] == 0) @(posedge clk);
    @(posedge clk);
  endtask

  // Event streams with settings written between first beats
  int stream_records [$];

  task automatic run_stream(input int set, input int first, input int count, input int spacing,
                            input int gap_style, input bit optional, input bit timed);
    int previous;
    int index;
    int record;
    bit open;
    logic [15:0] word;
    logic [15:0] rdata;
    stream_records.delete();
    previous = -1;
    for (int i = 0; i < count; i++) begin
      index = (first + i) % set_events[set];
      word = settings_of(set, index);
      open = 1'b0;

      // Each write lands after the previous event's first beat and is acknowledged before this one
      if (word[7:0] != threshold_now || word[13:8] != ratio_now) begin
        if (previous >= 0) wait_first_beat(previous);
        if (word[7:0] != threshold_now) begin
          reg_begin(1'b1, ADDR_THRESHOLD, {8'h00, word[7:0]}, 40, rdata);
          if (rdata !== {8'h00, word[7:0]}) fail($sformatf("THRESHOLD write returned %h", rdata));
          threshold_now = word[7:0];
          open = 1'b1;
        end
        if (word[13:8] != ratio_now) begin
          if (open) reg_end(40);
          reg_begin(1'b1, ADDR_RATIO, {10'h000, word[13:8]}, 40, rdata);
          if (rdata !== {10'h000, word[13:8]}) fail($sformatf("RATIO write returned %h", rdata));
          ratio_now = word[13:8];
          open = 1'b1;
        end
      end

      if (i > 0) push_spacing(spacing);
      record = push_event(set, index, 0, gap_style, 1'b1, optional, timed);
      stream_records.push_back(record);
      if (open) reg_end(40);
      previous = record;
    end
  endtask

  function automatic int stretched_gaps(input int spacing);
    int count;
    count = 0;
    for (int i = 1; i < stream_records.size(); i++)
      if (sent_first_edge[stream_records[i]] - sent_first_edge[stream_records[i-1]] != spacing) count++;
    return count;
  endfunction

  // Resets
  int release_cycle = 0;
  real clk_release_ns = 0.0;

  function automatic void lose_in_flight();
    beat_queue.delete();
    pending.delete();
    registers_reset();
  endfunction

  // rst_n stays low for exactly `edges` rising edges of clk. With early_index set, two junk beats
  // meet the first two edges after the release and beat 0 of that event meets the third.
  task automatic hit_clk_reset(input int edges, input int early_index);
    int record;
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    reset_hit_transfer = 1'b1;
    lose_in_flight();
    repeat (edges) @(posedge clk);
    #(period_ns / 8.0);
    if (early_index >= 0) begin
      push_wait(cycle + 1);
      push_stray(1, 1'b0);
      push_stray(1, 1'b1);
      record = push_event(SET_WORKLOAD, early_index, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    end
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    clk_release_ns = $realtime;
    if (early_index >= 0) begin
      wait_first_beat(record);
      if (sent_first_edge[record] != release_cycle + 3)
        fail($sformatf("bench: first beat at edge %0d after the release, not 3",
                       sent_first_edge[record] - release_cycle));
    end
  endtask

  task automatic hit_sc_reset(input int edges);
    @(posedge sc_clk);
    #5.0;
    sc_rst_n = 1'b0;
    reset_hit_transfer = 1'b1;
    repeat (edges) @(posedge sc_clk);
    @(negedge sc_clk);
    #3.0;
    sc_rst_n = 1'b1;
  endtask

  // Memory test helpers
  task automatic enter_bist(input string where, input bit show = 1'b1);
    logic [15:0] rdata;
    real took;
    real limit;
    reg_begin(1'b1, ADDR_BIST_MODE, 16'h0001, 600, rdata);
    took = ack_rise_ns - req_rise_ns;
    reg_end(40);
    if (rdata !== 16'h0001) fail($sformatf("%s: BIST_MODE write returned %h", where, rdata));

    // Allow for the request load, both synchronisers and the acknowledge flop
    limit = (BIST_ENTRY_LIMIT + 4) * period_ns + 5.0 * SC_PERIOD_NS;
    if (show) $display("%s: BIST mode entered %0.1f ns after reg_req rose (limit %0.1f ns)", where, took, limit);
    if (took > limit) fail($sformatf("%s: BIST mode entry took %0.1f ns, limit %0.1f ns", where, took, limit));
  endtask

  // Candidate stream at the moment reg_ack rises
  int ack_out_events = 0;
  int ack_out_index = 0;

  always @(posedge reg_ack) begin : ack_watch
    ack_out_events = out_events;
    ack_out_index = out_index;
  end

  task automatic leave_bist(input string where);
    write_reg(ADDR_BIST_MODE, 16'h0000, 2000);
    expect_reg(ADDR_STATUS, 16'h0000, STATUS_MODE, {where, ", STATUS after leaving BIST mode"});
  endtask

  task automatic wait_bist_done(input string where, output logic [15:0] status);
    real start;
    start = $realtime;
    while (1) begin
      read_reg(ADDR_STATUS, status);
      if (status[2] && !status[1]) break;
      if ($realtime - start > 40000.0) begin
        fail($sformatf("%s: BIST command not done after 40 us (STATUS %h)", where, status));
        break;
      end
    end
  endtask

  task automatic run_command(input logic [15:0] command, input string where);
    logic [15:0] status;
    write_reg(ADDR_BIST_COMMAND, command, 40);
    wait_bist_done(where, status);
  endtask

  // Runs

  task automatic test_workload();
    int total;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    junk_idle = 1'b0;
    total = (set_events[SET_WORKLOAD] < 50) ? 50 : set_events[SET_WORKLOAD];

    // Sustained load, one event every 63 cycles
    load_start_ns = $realtime;
    run_stream(SET_WORKLOAD, 0, total, 63, GAP_NONE, 1'b0, 1'b1);
    drain();
    load_end_ns = $realtime;
    if (stretched_gaps(63) != 0) fail("workload: event spacing was not kept at 63 cycles");

    // Idle stretch with nothing on any port
    clk_cycles(16);
    idle_start_ns = $realtime;
    clk_cycles(2100);
    idle_end_ns = $realtime;

    // A few more events after the idle stretch
    run_stream(SET_WORKLOAD, 0, 4, 63, GAP_NONE, 1'b0, 1'b1);
    drain();
    if (out_events != total + 4) fail($sformatf("workload: %0d of %0d events came out", out_events, total + 4));
    check_counters(0, 0, 0, "workload");
    expect_reg(ADDR_STATUS, STATUS_IDLE, 16'hFFFF, "workload, STATUS at the end");
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "workload, BIST_FAIL at the end");

    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", load_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_back_to_back();
    int spacings [4] = '{63, 60, 50, 40};
    int shortest;
    int group;
    int events_before;
    int missing;
    int errors_before;
    int first;
    logic [15:0] overruns;
    logic [15:0] beats;
    bit mandatory;
    int record;
    junk_idle = 1'b1;
    shortest = 0;
    first = 0;
    foreach (spacings[i]) begin
      mandatory = spacings[i] >= RATE_INTERVAL;
      group = 30;
      events_before = out_events;
      errors_before = errors;
      clear_counters();
      run_stream(SET_WORKLOAD, first, group, spacings[i], GAP_NONE, !mandatory, mandatory);
      if (spacings[i] == 40) begin
        wait_first_beat(stream_records[6]);
        expect_reg(ADDR_STATUS, 16'h0000, STATUS_IDLE, "back_to_back, STATUS while events arrive");
      end
      drain();
      first += group;
      if (stretched_gaps(spacings[i]) != 0)
        fail($sformatf("back_to_back: spacing of %0d cycles was not kept", spacings[i]));

      missing = group - (out_events - events_before);
      read_reg(ADDR_EVENTS_OVERRUN, overruns);
      read_reg(ADDR_BEATS_DROPPED, beats);
      $display("spacing %0d cycles: %0d of %0d events out, EVENTS_OVERRUN %0d, BEATS_DROPPED %0d",
               spacings[i], group - missing, group, overruns, beats);
      if (int'(overruns) != missing)
        fail($sformatf("spacing %0d: EVENTS_OVERRUN %0d, %0d events did not come out", spacings[i], overruns, missing));
      if (int'(beats) != BEATS * missing)
        fail($sformatf("spacing %0d: BEATS_DROPPED %0d, expected %0d", spacings[i], beats, BEATS * missing));
      expect_reg(ADDR_EVENTS_DROPPED, 16'h0000, 16'hFFFF, "back_to_back, EVENTS_DROPPED");
      if (missing == 0 && errors == errors_before) shortest = spacings[i];
    end

    // A complete event, at once a one- to three-beat event, at once a new event, which aims at a
    // free slot while the complete event may still hold its own (the reader is slower at four
    // lanes). A fourth event moves the rotation on, so the complete event takes every slot in turn.
    // At four lanes the last two come faster than the rate, so their latency is not bounded.
    clear_counters();
    events_before = out_events;
    for (int length = 1; length <= 3; length++) begin
      for (int turn = 0; turn < 3; turn++) begin
        drain();
        record = push_event(SET_WORKLOAD, 4 * turn, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
        record = push_partial(SET_WORKLOAD, 4 * turn + 1, length, GAP_NONE);
        record = push_event(SET_WORKLOAD, 4 * turn + 2, 0, GAP_NONE, 1'b1, 1'b0, LANES >= 6);
        record = push_event(SET_WORKLOAD, 4 * turn + 3, 0, GAP_NONE, 1'b1, 1'b0, LANES >= 6);
      end
    end
    drain();
    if (out_events != events_before + 27)
      fail($sformatf("back_to_back: %0d of 27 events came out behind short events", out_events - events_before));
    check_counters(0, 9, 0, "first beats right behind short events");

    $display("FIGURE event_interval_cycles %0d", shortest);
    if (shortest == 0 || shortest > RATE_INTERVAL)
      fail($sformatf("back_to_back: shortest clean spacing %0d, the specification's rate is %0d",
                     shortest, RATE_INTERVAL));
  endtask

  task automatic test_corners();
    int record;
    int count;
    int events_before;
    int sweeps [4] = '{SET_MARGINS, SET_SATURATION, SET_ISOLATION, SET_ORDERING};
    junk_idle = 1'b1;
    count = set_events[SET_CORNERS];
    for (int index = 0; index < count; index++) begin
      ensure_settings(SET_CORNERS, index);

      // Every third event comes alone after a long idle stretch
      if (index % 3 == 0) begin
        drain();
        clk_cycles($urandom_range(400, 150));
      end else begin
        clk_cycles($urandom_range(30, 5));
      end
      record = push_event(SET_CORNERS, index, 0, index % 4, 1'b1, 1'b0, 1'b1);
      wait_queue_empty(2000);
    end
    drain();

    // The whole set again, back to back with gaps between row halves
    for (int index = 0; index < count; index++) begin
      ensure_settings(SET_CORNERS, index);
      record = push_event(SET_CORNERS, index, 0, GAP_HALVES, 1'b1, 1'b0, 1'b1);
      wait_first_beat(record);
    end
    drain();
    if (out_events != 2 * count) fail($sformatf("corners: %0d of %0d events came out", out_events, 2 * count));

    // Sweeps of the seed test, the saturation flags, the isolation boundary and the list order
    foreach (sweeps[i]) begin
      events_before = out_events;
      count = set_events[sweeps[i]];
      run_stream(sweeps[i], 0, count, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
      drain();
      if (out_events != events_before + count)
        fail($sformatf("%s: %0d of %0d events came out", set_name(sweeps[i]), out_events - events_before, count));
    end
    check_counters(0, 0, 0, "corners");
  endtask

  task automatic test_framing();
    int record;
    int missing;
    int events_before;
    logic [15:0] overruns;
    junk_idle = 1'b1;
    ensure_settings(SET_WORKLOAD, 0);

    // Stray beats before any event, then right behind a complete event
    push_stray(3, 1'b0);
    record = push_event(SET_WORKLOAD, 0, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    push_stray(2, 1'b0);
    drain();
    check_counters(5, 0, 0, "stray beats");

    // tower_first inside an event drops the partial event, whose beats are not counted
    record = push_partial(SET_WORKLOAD, 1, 17, GAP_NONE);
    record = push_event(SET_WORKLOAD, 2, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    record = push_partial(SET_WORKLOAD, 3, 39, GAP_SHORT);
    record = push_event(SET_WORKLOAD, 4, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    record = push_partial(SET_WORKLOAD, 5, 1, GAP_NONE);
    record = push_event(SET_WORKLOAD, 6, 0, GAP_HALVES, 1'b1, 1'b0, 1'b1);
    drain();
    check_counters(5, 3, 0, "tower_first inside an event");

    // A link that stops after beat 10 and resumes with a new event
    record = push_partial(SET_WORKLOAD, 7, 11, GAP_NONE);
    push_idle(300);
    record = push_event(SET_WORKLOAD, 8, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    push_stray(1, 1'b0);
    drain();
    check_counters(6, 4, 0, "link stopped after beat 10");

    // Clear on write, one counter at a time
    write_reg(ADDR_BEATS_DROPPED, 16'h1234, 40);
    check_counters(0, 4, 0, "BEATS_DROPPED cleared");
    write_reg(ADDR_EVENTS_DROPPED, 16'hFFFF, 40);
    write_reg(ADDR_EVENTS_OVERRUN, 16'h0001, 40);
    check_counters(0, 0, 0, "counters cleared");

    // Events every 40 cycles: refused whole at four lanes, all out at six
    events_before = out_events;
    run_stream(SET_WORKLOAD, 10, 9, 40, GAP_NONE, LANES < 6, LANES >= 6);
    drain();
    missing = 9 - (out_events - events_before);
    read_reg(ADDR_EVENTS_OVERRUN, overruns);
    $display("framing: %0d of 9 events out at 40-cycle spacing, EVENTS_OVERRUN %0d", 9 - missing, overruns);
    if (LANES < 6 && missing == 0) fail("framing: no overrun with events every 40 cycles at four lanes");
    check_counters(BEATS * missing, 0, missing, "events every 40 cycles");
    clear_counters();

    // The counters saturate
    push_stray(65540, 1'b0);
    wait_queue_empty(70000);
    push_stray(1, 1'b1);
    for (int i = 0; i < 65540; i++) beat_queue.push_back(make_entry(KIND_STRAY, 1'b1, 1'b0, 0, 0));
    wait_queue_empty(70000);
    record = push_event(SET_WORKLOAD, 20, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    drain();
    check_counters(16'hFFFF, 16'hFFFF, 0, "saturated counters");
    clear_counters();
    check_counters(0, 0, 0, "saturated counters cleared");
  endtask

  task automatic test_settings();
    int count;
    int stretched;
    int total;
    junk_idle = 1'b1;

    // One setting changing between the first beats of back-to-back events, then of events 63 cycles apart
    count = set_events[SET_STEPS];
    run_stream(SET_STEPS, 0, count, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();
    stretched = stretched_gaps(RATE_INTERVAL);
    if (stretched != 0)
      fail($sformatf("settings: %0d gaps of the back-to-back stream were stretched", stretched));
    run_stream(SET_STEPS, 0, count, 63, GAP_NONE, 1'b0, 1'b1);
    drain();
    stretched = stretched_gaps(63);
    if (stretched != 0) fail($sformatf("settings: %0d gaps of the 63-cycle stream were stretched", stretched));
    total = 2 * count;

    // Both settings changing for every event, paced by the two register writes
    count = set_events[SET_SETTINGS];
    run_stream(SET_SETTINGS, 0, count, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();
    run_stream(SET_SETTINGS, 0, count, 63, GAP_SHORT, 1'b0, 1'b1);
    drain();
    total += 2 * count;
    if (out_events != total) fail($sformatf("settings: %0d of %0d events came out", out_events, total));
    check_counters(0, 0, 0, "settings");
  endtask

  // Requests planned ahead at a known edge, with an event placed around them
  localparam int LEAD_SC = 26;
  localparam int ROW_PAUSE = 20;

  // Waits for a falling sc_clk edge and returns the clk edge at which sc_clk loads a request
  // raised LEAD_SC cycles later
  task automatic plan_request(output int load_edge);
    @(negedge sc_clk);
    load_edge = int'($floor(($realtime + LEAD_SC * SC_PERIOD_NS + SC_HALF_NS) / period_ns + 0.5));
  endtask

  task automatic await_planned(input int load_edge, input string where);
    repeat (LEAD_SC - 1) @(negedge sc_clk);
    fork
      begin
        @(negedge sc_clk);
        @(posedge sc_clk);
        if (cycle != load_edge)
          fail($sformatf("bench: %s, request loaded at edge %0d instead of %0d", where, cycle, load_edge));
      end
    join_none
  endtask

  // Rows 0 to 18 back to back, then a pause long enough for the tiles to go idle before row 19,
  // so that the fetch of row 19 is the only work in flight for a few cycles
  function automatic int push_paused_event(input int index, input int start_edge, input bit optional);
    int record;
    push_wait(start_edge);
    record = new_event(SET_WORKLOAD, index, 1'b1, optional, 1'b1);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat == BEATS - 2) push_idle(ROW_PAUSE);
      beat_queue.push_back(make_entry(KIND_BEAT, beat == 0, beat == BEATS - 1, record, beat));
    end
    return record;
  endfunction

  function automatic int beats_after(input int edge_number);
    int count;
    count = 0;
    foreach (beat_log[i]) if (beat_log[i] > edge_number) count++;
    return count;
  endfunction

  function automatic void forget_pending(input int record);
    for (int i = pending.size() - 1; i >= 0; i--) if (pending[i] == record) pending.delete(i);
  endfunction

  // STATUS read at every cycle of an event, from before its first beat to after its last candidate.
  // The register is sampled about five edges after sc_clk loads the request, and position counts
  // from the first beat to that edge. We allow two to eight edges, and engine_idle must read 0
  // wherever that whole span lies between the first beat and the last candidate.
  task automatic status_sweep(input int index);
    int load_edge;
    int record;
    int checked;
    logic [15:0] status;
    string where;
    checked = 0;
    ensure_settings(SET_WORKLOAD, index);
    for (int position = -10; position <= BEATS + ROW_PAUSE + 30; position++) begin
      where = $sformatf("STATUS at event position %0d", position);
      plan_request(load_edge);
      record = push_paused_event(index, load_edge + 5 - position, 1'b0);
      await_planned(load_edge, where);
      read_reg(ADDR_STATUS, status);
      drain();
      if (load_edge + 8 < sent_first_edge[record]) begin
        if (!status[3]) fail($sformatf("%s: engine_idle 0 before the event", where));
      end else if (load_edge + 2 >= sent_first_edge[record] && load_edge + 8 < sent_out_edge[record] - 1) begin
        checked++;
        if (status[3]) fail($sformatf("%s: engine_idle 1 while the event is in flight", where));
      end
    end
    $display("STATUS sweep: %0d reads inside an event", checked);
    if (checked < BEATS + ROW_PAUSE) fail("STATUS sweep: too few reads inside the event");
  endtask

  // BIST mode requested at every cycle of one event, from before its first beat to after its last.
  // Position counts from the first beat to the edge about four after the request load, where the
  // mode change starts. A complete event must leave before the write is acknowledged, an open one
  // is dropped with exactly its later beats counted, and an event that the request meets at its
  // first beat is refused whole.
  task automatic bist_entry_sweep(input int index);
    int record;
    int load_edge;
    int events_before;
    int previous_beats;
    int refused;
    int dropped;
    int complete;
    bit matched;
    logic [15:0] beats;
    logic [15:0] events;
    string where;
    previous_beats = BEATS;
    refused = 0;
    dropped = 0;
    complete = 0;
    ensure_settings(SET_WORKLOAD, index);
    for (int position = -3; position <= BEATS + ROW_PAUSE + 3; position++) begin
      where = $sformatf("BIST entry at event position %0d", position);
      plan_request(load_edge);
      record = push_paused_event(index, load_edge + 4 - position, 1'b1);
      events_before = out_events;
      beat_log.delete();
      log_beats = 1'b1;
      await_planned(load_edge, where);
      enter_bist(where, 1'b0);
      wait_queue_empty(200);
      log_beats = 1'b0;
      leave_bist(where);

      // The counters tell which case the request met
      read_reg(ADDR_BEATS_DROPPED, beats);
      read_reg(ADDR_EVENTS_DROPPED, events);
      expect_reg(ADDR_EVENTS_OVERRUN, 16'h0000, 16'hFFFF, {where, ", EVENTS_OVERRUN"});
      matched = 1'b0;
      for (int delay = 2; delay <= 6; delay++)
        if (int'(beats) == beats_after(load_edge + delay)) matched = 1'b1;
      if (!matched)
        fail($sformatf("%s: BEATS_DROPPED %0d does not match the beats after the request", where, beats));
      if (int'(beats) > previous_beats)
        fail($sformatf("%s: BEATS_DROPPED %0d, more than at the position before", where, beats));
      previous_beats = int'(beats);

      if (beats == 16'd0) begin
        complete++;
        if (events != 16'h0000) fail($sformatf("%s: EVENTS_DROPPED %0d for a complete event", where, events));
        if (ack_out_events != events_before + 1 || ack_out_index != 0)
          fail($sformatf("%s: BIST_MODE write acknowledged before the complete event had left", where));
      end else begin
        if (beats == 16'(BEATS)) refused++;
        else dropped++;
        if (events != ((beats == 16'(BEATS)) ? 16'h0000 : 16'h0001))
          fail($sformatf("%s: EVENTS_DROPPED %0d with %0d beats dropped", where, events, beats));
        if (out_events != events_before) fail($sformatf("%s: the dropped event came out", where));
        forget_pending(record);
      end
      clear_counters();
    end
    $display("BIST entry sweep: %0d events refused, %0d dropped while open, %0d complete", refused, dropped, complete);
    if (refused == 0 || dropped == 0 || complete == 0) fail("BIST entry sweep: a case was not reached");
  endtask

  task automatic test_regport_bist();
    logic [15:0] status;
    int record;
    int events_before;
    int first_dropped;
    int low_count;
    int high_count;
    logic [15:0] beats;
    real command_ns;
    real took;
    real limit;
    junk_idle = 1'b1;

    // Reset values, then every register written and read back
    check_reset_values("reset values");
    write_reg(ADDR_THRESHOLD, 16'hFFFF, 40);
    expect_reg(ADDR_THRESHOLD, 16'h00FF, 16'hFFFF, "THRESHOLD");
    write_reg(ADDR_THRESHOLD, 16'h5AA5, 40);
    expect_reg(ADDR_THRESHOLD, 16'h00A5, 16'hFFFF, "THRESHOLD");
    write_reg(ADDR_RATIO, 16'hFFFF, 40);
    expect_reg(ADDR_RATIO, 16'h003F, 16'hFFFF, "RATIO");
    write_reg(ADDR_RATIO, 16'h0015, 40);
    expect_reg(ADDR_RATIO, 16'h0015, 16'hFFFF, "RATIO");
    write_reg(ADDR_BIST_PATTERN, 16'hFFFF, 40);
    expect_reg(ADDR_BIST_PATTERN, 16'hFFFF, 16'hFFFF, "BIST_PATTERN");
    write_reg(ADDR_BIST_PATTERN, 16'h5AC3, 40);
    expect_reg(ADDR_BIST_PATTERN, 16'h5AC3, 16'hFFFF, "BIST_PATTERN");
    write_reg(ADDR_BIST_ADDRESS, 16'hFFFF, 40);
    expect_reg(ADDR_BIST_ADDRESS, 16'h003F, 16'hFFFF, "BIST_ADDRESS");
    write_reg(ADDR_BIST_ADDRESS, 16'h002A, 40);
    expect_reg(ADDR_BIST_ADDRESS, 16'h002A, 16'hFFFF, "BIST_ADDRESS");
    write_reg(ADDR_BIST_MODE, 16'hFFFE, 40);
    expect_reg(ADDR_BIST_MODE, 16'h0000, 16'hFFFF, "BIST_MODE written with bit 0 clear");

    // Read-only, cleared and unused addresses
    write_reg(ADDR_STATUS, 16'hFFFF, 40);
    expect_reg(ADDR_STATUS, STATUS_IDLE, 16'hFFFF, "STATUS after a write");
    write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
    expect_reg(ADDR_STATUS, STATUS_IDLE, 16'hFFFF, "STATUS after a command outside BIST mode");
    write_reg(ADDR_BIST_FAIL, 16'hFFFF, 40);
    for (int addr = 11; addr < 16; addr++) begin
      write_reg(4'(addr), 16'hFFFF, 40);
      expect_reg(4'(addr), 16'h0000, 16'hFFFF, "unused address");
    end
    expect_reg(ADDR_THRESHOLD, 16'h00A5, 16'hFFFF, "THRESHOLD after the unused writes");
    check_counters(0, 0, 0, "register writes");
    ensure_settings(SET_WORKLOAD, 0);

    // engine_idle stays low while only the merge and output are busy
    record = push_event(SET_WORKLOAD, 0, 0, GAP_NONE, 1'b1, 1'b0, 1'b1);
    wait_last_beat(record);
    while (cycle < sent_last_edge[record] + 11) @(posedge clk);
    expect_reg(ADDR_STATUS, 16'h0000, STATUS_IDLE, "STATUS while candidates are being sent");
    drain();
    expect_reg(ADDR_STATUS, STATUS_IDLE, 16'hFFFF, "STATUS after the candidates");

    // BIST mode entered between events 63 cycles apart: earlier events drain, later ones are dropped
    run_stream(SET_WORKLOAD, 0, 8, 63, GAP_NONE, 1'b0, 1'b1);
    for (int i = 5; i < 8; i++) sent_expected[stream_records[i]] = 1'b0;
    wait_last_beat(stream_records[4]);
    enter_bist("between events");
    expect_reg(ADDR_STATUS, STATUS_MODE, STATUS_MODE | STATUS_BUSY, "STATUS in BIST mode");
    write_reg(ADDR_BIST_MODE, 16'h0001, 12);
    push_stray(5, 1'b0);
    record = push_event(SET_WORKLOAD, 9, 0, GAP_NONE, 1'b0, 1'b0, 1'b0);
    drain();
    check_counters(3 * BEATS + 5 + BEATS, 0, 0, "traffic in BIST mode");

    // March C- on clean macros
    write_reg(ADDR_BIST_PATTERN, 16'h5A3C, 40);
    write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
    command_ns = req_rise_ns;
    read_reg(ADDR_STATUS, status);
    if (!status[1] || status[2]) fail($sformatf("STATUS %h just after March C- started", status));

    // March C- length
    // The command starts a few clk edges after its reg_req rose and then runs 640 accesses and
    // five idle cycles. A STATUS read requested 600 cycles after reg_req is sampled long before
    // the end, and a read can only show done once 645 whole cycles have passed since reg_req.
    limit = 645 * period_ns;
    while ($realtime < command_ns + 600 * period_ns) @(posedge clk);
    read_reg(ADDR_STATUS, status);
    if (!status[1] || status[2])
      fail($sformatf("March C-: STATUS %h at %0.1f ns after the command's reg_req, busy expected until at least %0.1f ns",
                     status, req_rise_ns - command_ns, limit));
    if (status[1] || !status[2]) wait_bist_done("March C-", status);
    took = ack_rise_ns - command_ns;
    $display("March C-: done seen %0.1f ns (%0.1f clk cycles) after the command's reg_req rose (at least %0.1f ns)",
             took, took / period_ns, limit);
    if (took < limit)
      fail($sformatf("March C-: done seen %0.1f ns after the command's reg_req rose, before 645 clk cycles (%0.1f ns)",
                     took, limit));
    expect_reg(ADDR_STATUS, STATUS_MODE | STATUS_DONE, STATUS_MODE | STATUS_BUSY | STATUS_DONE, "STATUS after March C-");
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "March C- on clean macros");

    // Write word and read-compare, first with the same pattern, then with a changed one
    write_reg(ADDR_BIST_PATTERN, 16'h1234, 40);
    write_reg(ADDR_BIST_ADDRESS, 16'h0015, 40);
    run_command(COMMAND_WRITE_WORD, "write word");
    run_command(COMMAND_READ_COMPARE, "read-compare, same pattern");
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "read-compare with the written pattern");
    write_reg(ADDR_BIST_PATTERN, 16'h1235, 40);
    run_command(COMMAND_READ_COMPARE, "read-compare, changed pattern");
    expect_reg(ADDR_BIST_FAIL, ALL_MACROS, 16'hFFFF, "read-compare with a changed pattern");
    write_reg(ADDR_BIST_PATTERN, 16'h1234, 40);
    run_command(COMMAND_READ_COMPARE, "read-compare, pattern restored");
    expect_reg(ADDR_BIST_FAIL, ALL_MACROS, 16'hFFFF, "fail bits held over a passing read-compare");
    write_reg(ADDR_BIST_FAIL, 16'h0000, 40);
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL cleared");
    write_reg(ADDR_BIST_ADDRESS, 16'h003F, 40);
    write_reg(ADDR_BIST_PATTERN, 16'hFFFF, 40);
    run_command(COMMAND_WRITE_WORD, "write word, last address");
    write_reg(ADDR_BIST_PATTERN, 16'h7FFF, 40);
    run_command(COMMAND_READ_COMPARE, "read-compare, last address");
    expect_reg(ADDR_BIST_FAIL, ALL_MACROS, 16'hFFFF, "read-compare at the last address");
    write_reg(ADDR_BIST_FAIL, 16'h0000, 40);

    // A command while March C- is busy is ignored
    write_reg(ADDR_BIST_PATTERN, 16'h3C5A, 40);
    write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
    clk_cycles(300);
    write_reg(ADDR_BIST_COMMAND, COMMAND_WRITE_WORD, 40);
    wait_bist_done("March C- with a command while busy", status);
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "March C- with a command while busy");

    // Leaving BIST mode waits for a running March C-
    write_reg(ADDR_BIST_PATTERN, 16'hC3A5, 40);
    write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
    leave_bist("leaving during March C-");
    expect_reg(ADDR_STATUS, STATUS_DONE, STATUS_MODE | STATUS_BUSY | STATUS_DONE, "STATUS after leaving during March C-");
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "March C- before leaving");
    write_reg(ADDR_BIST_MODE, 16'h0000, 12);
    write_reg(ADDR_BIST_PATTERN, 16'h0F0F, 40);
    write_reg(ADDR_BIST_COMMAND, COMMAND_READ_COMPARE, 40);
    expect_reg(ADDR_STATUS, STATUS_DONE, STATUS_MODE | STATUS_BUSY | STATUS_DONE, "STATUS after a command outside BIST mode");
    expect_reg(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after a command outside BIST mode");

    // Traffic right again
    clear_counters();
    run_stream(SET_WORKLOAD, 10, 4, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();

    // BIST mode entered in the middle of an event, with three complete events draining
    run_stream(SET_WORKLOAD, 14, 8, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    for (int i = 3; i < 8; i++) sent_expected[stream_records[i]] = 1'b0;
    wait_first_beat(stream_records[3]);
    clk_cycles(12);
    beat_log.delete();
    log_beats = 1'b1;
    enter_bist("inside an event");
    first_dropped = req_load_cycle;
    drain();
    log_beats = 1'b0;
    low_count = 0;
    high_count = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i] > first_dropped) high_count++;
      if (beat_log[i] > first_dropped + 12) low_count++;
    end
    read_reg(ADDR_BEATS_DROPPED, beats);
    if (int'(beats) < low_count || int'(beats) > high_count)
      fail($sformatf("inside an event: BEATS_DROPPED %0d, expected %0d to %0d", beats, low_count, high_count));
    expect_reg(ADDR_EVENTS_DROPPED, 16'h0001, 16'hFFFF, "inside an event, EVENTS_DROPPED");
    expect_reg(ADDR_EVENTS_OVERRUN, 16'h0000, 16'hFFFF, "inside an event, EVENTS_OVERRUN");
    leave_bist("inside an event");
    clear_counters();
    run_stream(SET_WORKLOAD, 22, 3, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();

    // STATUS and BIST mode requested at every cycle of an event
    status_sweep(27);
    bist_entry_sweep(28);

    // BIST mode entered while a link has stopped mid-event
    record = push_partial(SET_WORKLOAD, 25, 11, GAP_NONE);
    wait_queue_empty(100);
    clk_cycles(50);
    enter_bist("link stopped");
    check_counters(0, 1, 0, "link stopped, BIST mode entered");
    push_stray(2, 1'b0);
    wait_queue_empty(100);
    leave_bist("link stopped");
    check_counters(2, 1, 0, "link stopped, BIST mode left");
    events_before = out_events;
    run_stream(SET_WORKLOAD, 26, 3, 63, GAP_NONE, 1'b0, 1'b1);
    drain();
    if (out_events != events_before + 3) fail("traffic after BIST mode: events lost");
    expect_reg(ADDR_STATUS, STATUS_DONE | STATUS_IDLE, 16'hFFFF, "STATUS at the end");
  endtask

  task automatic test_reset_clk();
    logic [15:0] value;
    logic [15:0] rdata;
    bit done;
    junk_idle = 1'b1;

    // rst_n alone in mid-traffic: while beats arrive, while the tiles work, while candidates leave
    for (int phase = 0; phase < 3; phase++) begin
      write_reg(ADDR_BIST_PATTERN, 16'h7777, 40);
      write_reg(ADDR_BIST_ADDRESS, 16'h0011, 40);
      write_reg(ADDR_BEATS_DROPPED, 16'h0000, 40);
      push_stray(3, 1'b0);
      ensure_settings(SET_WORKLOAD, 0);
      run_stream(SET_WORKLOAD, 8 * phase, 8, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
      case (phase)
        0: begin
          wait_first_beat(stream_records[3]);
          clk_cycles(20);
        end
        1: begin
          wait_last_beat(stream_records[4]);
          clk_cycles(8);
        end
        default: begin
          wait_last_beat(stream_records[5]);
          done = 1'b0;
          while (!done) begin
            @(negedge clk);
            done = cand_valid;
          end
          clk_cycles(2);
        end
      endcase
      hit_clk_reset(CLK_RESET_EDGES, -1);
      clk_cycles(150);
      check_reset_values($sformatf("after rst_n, phase %0d", phase));
      write_reg(ADDR_BIST_PATTERN, 16'h1234, 40);
      expect_reg(ADDR_BIST_PATTERN, 16'h1234, 16'hFFFF, "register port after rst_n");
      write_reg(ADDR_BIST_PATTERN, 16'h0000, 40);
      run_stream(SET_WORKLOAD, 8 * phase + 5, 3, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
      drain();
      check_counters(0, 0, 0, "traffic after rst_n");
    end

    // A first beat at the first edge that can capture one
    hit_clk_reset(CLK_RESET_EDGES, 30);
    drain();
    check_counters(0, 0, 0, "first beat at the third edge after rst_n");

    // In test mode the pin drives the internal reset, so a beat at the first edge after the
    // release is a stray beat. Test mode holds the memory enables low, so no event is sent.
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    reset_hit_transfer = 1'b1;
    lose_in_flight();
    repeat (CLK_RESET_EDGES) @(posedge clk);
    #(period_ns / 8.0);
    push_wait(cycle + 1);
    push_stray(1, 1'b0);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    clk_release_ns = $realtime;
    wait_queue_empty(10);
    clk_cycles(4);
    test_mode = 1'b0;
    check_counters(1, 0, 0, "beat at the first edge after rst_n in test mode");
    clear_counters();

    // rst_n during March C-
    enter_bist("before rst_n");
    write_reg(ADDR_BIST_PATTERN, 16'h9669, 40);
    write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
    clk_cycles(200);
    hit_clk_reset(CLK_RESET_EDGES, -1);
    clk_cycles(20);
    check_reset_values("after rst_n during March C-");
    run_stream(SET_WORKLOAD, 31, 3, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();

    // rst_n asserted in each cycle of a register transfer, read and write
    for (int write = 0; write < 2; write++) begin
      for (int offset = -4; offset < 44; offset++) begin
        if (write == 0) write_reg(ADDR_BIST_PATTERN, 16'h6B2D, 40);
        fork
          begin : requester
            if (offset < 0) begin
              while (rst_n) @(posedge clk);
              clk_cycles(-offset);
            end
            if (write == 1) reg_begin(1'b1, ADDR_THRESHOLD, 16'h003C, 200, rdata);
            else reg_begin(1'b0, ADDR_BIST_PATTERN, 16'h0000, 200, rdata);
            reg_end(200);
          end
          begin : resetter
            if (offset >= 0) begin
              while (!reg_req) @(posedge clk);
              clk_cycles(offset);
            end
            hit_clk_reset(CLK_RESET_EDGES, -1);
          end
        join
        clk_cycles(4);
        if (write == 1) begin
          if (rdata !== 16'h003C) fail($sformatf("rst_n at offset %0d: write returned %h", offset, rdata));
          read_reg(ADDR_THRESHOLD, value);
          if (value !== 16'h003C && value !== 16'h0010)
            fail($sformatf("rst_n at offset %0d: THRESHOLD %h after the write", offset, value));
          write_reg(ADDR_THRESHOLD, 16'h0010, 40);
        end else begin
          if (rdata !== 16'h6B2D && rdata !== 16'h0000)
            fail($sformatf("rst_n at offset %0d: read returned %h", offset, rdata));
        end
      end
    end

    // A request held across a long rst_n is served only after the release
    fork
      begin
        @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b0;
        lose_in_flight();
        clk_cycles(60);
        @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        clk_release_ns = $realtime;
      end
      begin
        clk_cycles(10);
        reg_begin(1'b0, ADDR_RATIO, 16'h0000, 200, rdata);
        if (ack_rise_ns < clk_release_ns || rst_n == 1'b0) fail("reg_ack rose while rst_n was asserted");
        if (rdata !== 16'h0004) fail($sformatf("read across rst_n returned %h", rdata));
        reg_end(40);
      end
    join
    check_reset_values("after the sweep");
    run_stream(SET_WORKLOAD, 34, 3, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    drain();
    check_counters(0, 0, 0, "end of reset_clk");
  endtask

  task automatic sc_sweep_point(input int offset, input bit hold, input bit write);
    logic [15:0] rdata;
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit acked;
    int waited;
    old_value = pattern_now;
    new_value = old_value ^ 16'hA5C3 ^ 16'(offset);
    acked = 1'b0;
    fork
      begin : requester
        @(negedge sc_clk);
        reg_addr = ADDR_BIST_PATTERN;
        reg_write = write;
        reg_wdata = new_value;
        reg_req = 1'b1;
        reset_hit_transfer = 1'b0;
        waited = 0;
        while (1) begin
          @(negedge sc_clk);
          waited++;
          if (reg_ack) begin
            acked = 1'b1;
            rdata = reg_rdata;
            break;
          end
          if (!hold && !sc_rst_n) break;
          if (waited > 200) begin
            fail($sformatf("sc_rst_n at offset %0d: no reg_ack", offset));
            break;
          end
        end
        reg_req = 1'b0;
        if (acked) begin
          waited = 0;
          while (reg_ack && waited < 200) begin
            @(negedge sc_clk);
            waited++;
          end
          if (reg_ack) fail($sformatf("sc_rst_n at offset %0d: reg_ack stuck", offset));
        end
      end
      begin : resetter
        while (!reg_req) @(posedge clk);
        clk_cycles(offset);
        #(period_ns / 3.0);
        sc_rst_n = 1'b0;
        reset_hit_transfer = 1'b1;
        if (!hold) reg_req = 1'b0;
        repeat (SC_RESET_EDGES) @(posedge sc_clk);
        @(negedge sc_clk);
        #3.0;
        sc_rst_n = 1'b1;
      end
    join

    // The first access after the reset reads another register, so stale read data shows
    read_reg(ADDR_THRESHOLD, value);
    if (value !== {8'h00, threshold_now})
      fail($sformatf("sc_rst_n at offset %0d: first access after the reset read THRESHOLD %h", offset, value));
    read_reg(ADDR_BIST_PATTERN, value);
    if (acked && write && rdata !== new_value)
      fail($sformatf("sc_rst_n at offset %0d: write returned %h", offset, rdata));
    if (acked && !write && rdata !== old_value)
      fail($sformatf("sc_rst_n at offset %0d: read returned %h", offset, rdata));
    if (write && (hold || acked) && value !== new_value)
      fail($sformatf("sc_rst_n at offset %0d: write left %h, expected %h", offset, value, new_value));
    if (write && !hold && value !== new_value && value !== old_value)
      fail($sformatf("sc_rst_n at offset %0d: BIST_PATTERN %h, neither %h nor %h", offset, value, old_value, new_value));
    if (!write && value !== old_value)
      fail($sformatf("sc_rst_n at offset %0d: BIST_PATTERN changed to %h by a read", offset, value));
    pattern_now = value;
  endtask

  task automatic test_reset_sc();
    junk_idle = 1'b1;
    write_reg(ADDR_BIST_PATTERN, 16'h4321, 40);
    write_reg(ADDR_THRESHOLD, 16'h0010, 40);

    // sc_rst_n alone in mid-traffic leaves the events alone
    run_stream(SET_WORKLOAD, 0, 10, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    wait_first_beat(stream_records[3]);
    clk_cycles(10);
    hit_sc_reset(SC_RESET_EDGES);
    expect_reg(ADDR_BIST_PATTERN, 16'h4321, 16'hFFFF, "first access after sc_rst_n");
    hit_sc_reset(SC_RESET_EDGES + 3);
    drain();
    if (out_events != 10) fail($sformatf("sc_rst_n in mid-traffic: %0d of 10 events came out", out_events));
    check_counters(0, 0, 0, "sc_rst_n in mid-traffic");
    expect_reg(ADDR_BIST_PATTERN, 16'h4321, 16'hFFFF, "sc_rst_n leaves the registers");

    // sc_rst_n in each cycle of a register transfer, with the request dropped or held
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset < 44; offset++)
        sc_sweep_point(offset, variant != 0, variant != 2);

    // sc_rst_n during a transfer while events arrive
    run_stream(SET_WORKLOAD, 10, 6, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
    wait_first_beat(stream_records[2]);
    sc_sweep_point(5, 1'b0, 1'b1);
    drain();
    check_counters(0, 0, 0, "end of reset_sc");
  endtask

  // A background write that a requester in the sc_clk domain gives up on reset
  bit background_busy = 1'b0;
  logic [3:0] background_addr = '0;
  logic [15:0] background_data = '0;

  task automatic background_write(input logic [3:0] addr, input logic [15:0] data);
    int waited;
    background_busy = 1'b1;
    background_addr = addr;
    background_data = data;
    @(negedge sc_clk);
    reg_addr = addr;
    reg_write = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;
    reset_hit_transfer = 1'b0;
    waited = 0;
    while (!reg_ack && sc_rst_n && waited < 2000) begin
      @(negedge sc_clk);
      waited++;
    end
    if (sc_rst_n) begin
      if (!reg_ack) fail("background write: no reg_ack");
      @(negedge sc_clk);
      reg_req = 1'b0;
      while (reg_ack && sc_rst_n) @(negedge sc_clk);
    end
    reg_req = 1'b0;
    background_busy = 1'b0;
  endtask

  task automatic test_reset_both();
    int record;
    int kind;
    int order;
    int offset_ns;
    int first;
    logic [15:0] value;
    bit possible_write;
    junk_idle = 1'b1;
    first = 0;
    for (int round = 0; round < 10; round++) begin
      kind = $urandom_range(3, 0);
      order = $urandom_range(2, 0);
      offset_ns = $urandom_range(300, 0);
      $display("reset_both round %0d: state %0d, order %0d, offset %0d ns", round, kind, order, offset_ns);

      // A random state to reset from
      ensure_settings(SET_WORKLOAD, 0);
      case (kind)
        0: begin
          run_stream(SET_WORKLOAD, first, 6, RATE_INTERVAL + $urandom_range(30, 0), $urandom_range(3, 0), 1'b0, 1'b1);
          fork
            background_write(ADDR_BIST_PATTERN, 16'($urandom));
          join_none
        end
        1: begin
          enter_bist("random state");
          write_reg(ADDR_BIST_COMMAND, COMMAND_MARCH, 40);
        end
        2: begin
          run_stream(SET_WORKLOAD, first, 4, RATE_INTERVAL, GAP_NONE, 1'b1, 1'b0);
          fork
            background_write(ADDR_BIST_MODE, 16'h0001);
          join_none
        end
        default: begin
          push_stray($urandom_range(5, 1), 1'b0);
          record = push_partial(SET_WORKLOAD, first, $urandom_range(39, 1), GAP_SHORT);
          fork
            background_write(ADDR_THRESHOLD, 16'h0033);
          join_none
        end
      endcase
      first += 6;
      clk_cycles($urandom_range(200, 5));

      // Both resets at their minimum lengths, together or staggered
      possible_write = background_busy;
      fork
        begin
          if (order == 2) #(offset_ns * 1.0);
          @(posedge clk);
          #(period_ns / 3.0);
          rst_n = 1'b0;
          lose_in_flight();
          repeat (CLK_RESET_EDGES) @(posedge clk);
          @(negedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
        begin
          if (order == 1) #(offset_ns * 1.0);
          @(posedge clk);
          #(period_ns / 3.0);
          sc_rst_n = 1'b0;
          reset_hit_transfer = 1'b1;
          repeat (SC_RESET_EDGES) @(posedge sc_clk);
          @(negedge sc_clk);
          #3.0;
          sc_rst_n = 1'b1;
        end
      join
      while (background_busy) @(posedge clk);

      // A write caught between the two resets may have taken effect after rst_n
      if (possible_write && background_addr == ADDR_BIST_MODE) begin
        read_reg(ADDR_BIST_MODE, value);
        if (value == 16'h0001) begin
          $display("reset_both round %0d: the BIST_MODE write was served after rst_n", round);
          leave_bist("after both resets");
        end
      end
      if (possible_write && background_addr == ADDR_BIST_PATTERN) begin
        read_reg(ADDR_BIST_PATTERN, value);
        if (value != 16'h0000 && value != background_data)
          fail($sformatf("round %0d: BIST_PATTERN %h after both resets", round, value));
        write_reg(ADDR_BIST_PATTERN, 16'h0000, 40);
      end
      if (possible_write && background_addr == ADDR_THRESHOLD) begin
        read_reg(ADDR_THRESHOLD, value);
        if (value != 16'h0010 && value != background_data)
          fail($sformatf("round %0d: THRESHOLD %h after both resets", round, value));
        write_reg(ADDR_THRESHOLD, 16'h0010, 40);
      end
      check_reset_values($sformatf("after both resets, round %0d", round));

      // Normal traffic right afterwards
      run_stream(SET_WORKLOAD, first + 32, 3, RATE_INTERVAL, GAP_NONE, 1'b0, 1'b1);
      drain();
      check_counters(0, 0, 0, "traffic after both resets");
    end
  endtask

  // Both resets fall before the first clock edge, so flops behind closed gates see an edge too
  initial begin : reset_start
    #1.0;
    rst_n = 1'b0;
    sc_rst_n = 1'b0;
  end

  // Watchdog
  initial begin : watchdog
    #(6.0e6);
    $display("ERROR: watchdog, the run did not finish within 6 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin : main
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("FIGURE seed_positions %0d", LANES);
    for (int set = 0; set < SET_COUNT; set++) load_set(set);

    // Power-up reset of both domains
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;
    repeat (6) @(posedge sc_clk);
    @(negedge sc_clk);
    #3.0;
    sc_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (4) @(posedge sc_clk);

    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "corners": test_corners();
      "framing": test_framing();
      "settings": test_settings();
      "regport_bist": test_regport_bist();
      "reset_clk": test_reset_clk();
      "reset_sc": test_reset_sc();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("%s: %0d events out, %0d errors, %0.1f ns", test_name, out_events, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
