// Slot tracking, bank fetches, tile pacing and the root-gate enables
//
// The reader follows the slots in rotation and fetches the next row of its slot once that row's
// write edge has passed, in any cycle without a write. A fetch passes through the command
// register, the macro and the read register, and rows go to the tiles at least 12/SEED_LANES
// cycles apart. Fetches are timed so that the read register is free again when the next row
// lands, a one-row prefetch that keeps the tile's pace. The root-gate enables are flops that see
// each bank, tile and merge access a cycle ahead.
module bank_sequencer #(
  parameter int SEED_LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tower_valid,
  input  logic        tower_first,
  input  logic [2:0]  case_write_strobe,
  input  logic [2:0]  case_write_gate,
  input  logic [2:0]  case_event_start,
  input  logic [2:0]  case_event_drop,
  input  logic [1:0]  write_slot,
  input  logic [4:0]  rows_written,
  input  logic [1:0]  next_slot,
  input  logic [41:0] slot_settings,
  output logic [2:0]  slot_busy,
  output logic        fetch_request,
  output logic [5:0]  fetch_address,
  output logic        read_load,
  output logic        row_valid,
  output logic        row_first,
  output logic [7:0]  cfg_threshold,
  output logic [5:0]  cfg_ratio,
  output logic        bank_gate_enable,
  output logic        tile_gate_enable,
  output logic        merge_gate_enable,
  output logic        engine_idle
);

  localparam int ROW_PERIOD = 12 / SEED_LANES;
  localparam int LIST_DELAY = (SEED_LANES == 6) ? 5 : 6;
  // Tile clock through the edge that clears best_valid, with one edge to spare
  localparam logic [3:0] TILE_HOLD = 4'(LIST_DELAY + 2);
  // Merge clock through the edge that clears cand_valid, with one edge to spare
  localparam logic [4:0] MERGE_HOLD = 5'(LIST_DELAY + 14);
  localparam logic [4:0] LAST_ROW = 5'd19;
  // At six lanes the reader keeps pace with the writer, so a dropped event's rows in flight cost
  // no latency and go to the tiles as before
  localparam bit DROP_FLUSH = ROW_PERIOD > 2;

  logic       skip;
  logic       last_row;
  logic [1:0] slot_after;
  logic [1:0] kind;
  logic [24:0] kind_next [3];

  logic [2:0] busy_next;
  logic       grant;
  logic [1:0] read_slot_next;
  logic [4:0] read_row_next;
  logic [5:0] fetch_address_next;
  logic [2:0] give_wait_next;
  logic       fetch_request_next;
  logic       bank_gate_next;

  logic [1:0] read_slot;
  logic [4:0] read_row;

  logic [2:0] give_wait;
  logic [1:0] row_gap;

  logic       read_command;
  logic [1:0] command_slot;
  logic [4:0] command_row;
  logic       read_capture;
  logic [1:0] capture_slot;
  logic [4:0] capture_row;
  logic       row_present;
  logic       row_present_next;
  logic [1:0] present_slot;
  logic [4:0] present_row;
  logic [1:0] present_slot_next;
  logic [4:0] present_row_next;
  logic       row_valid_next;
  logic       row_last;
  logic [3:0] tile_hold;
  logic [3:0] tile_hold_next;
  logic [4:0] merge_hold;
  logic [4:0] merge_hold_next;

  // Slot states, read pointer and pacing
  // A slot is busy from its first beat until its row 19 fetch is issued or its event is dropped.
  // Only the newest event can still be open, so every older busy slot holds a complete event.
  // The next state is worked out for each kind of cycle (0 no beat, 1 a beat within an event,
  // 2 a first beat) from the framer's strobes for that kind, and the late tower_valid and
  // tower_first then select one, so the bus reaches these registers through a single mux.
  assign skip       = !slot_busy[read_slot] && (read_slot != next_slot);
  assign last_row   = read_row == LAST_ROW;
  assign slot_after = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;

  for (genvar beat = 0; beat < 3; beat++) begin : per_kind
    logic [2:0] busy_next;
    logic [1:0] write_slot_next;
    logic [4:0] rows_written_next;
    logic       grant;
    logic       wrap;
    logic [1:0] read_slot_next;
    logic [4:0] read_row_next;
    logic [5:0] read_base_next;
    logic       row_ready_next;
    logic [2:0] give_wait_next;
    logic       fetch_request_next;

    assign grant = fetch_request && !case_write_strobe[beat];
    assign wrap  = skip || (grant && last_row);

    always_comb begin
      busy_next = slot_busy;
      if (case_event_drop[beat]) begin
        busy_next[write_slot] = 1'b0;
      end
      if (grant && !skip && last_row) begin
        busy_next[read_slot] = 1'b0;
      end
      if (case_event_start[beat]) begin
        busy_next[next_slot] = 1'b1;
      end
    end

    assign write_slot_next   = case_event_start[beat] ? next_slot : write_slot;
    assign rows_written_next = case_event_start[beat] ? 5'd0 : rows_written + 5'(case_write_strobe[beat]);

    assign read_slot_next = wrap ? slot_after : read_slot;
    assign read_row_next  = wrap ? 5'd0 : grant ? read_row + 5'd1 : read_row;

    always_comb begin
      case (read_slot_next)
        2'd1:    read_base_next = 6'd20;
        2'd2:    read_base_next = 6'd40;
        default: read_base_next = 6'd0;
      endcase
    end

    // A row can be fetched once its write has been loaded into the command register
    assign row_ready_next = busy_next[read_slot_next] &&
                            ((read_slot_next != write_slot_next) || (read_row_next < rows_written_next));

    // give_wait counts down to the cycle in which the newest fetched row goes to the tiles. A new
    // fetch lands in the read register three cycles after its request, so it may be requested
    // when that row leaves within two cycles. After a drop the count goes on from the value
    // left once the dropped rows are given back.
    if (DROP_FLUSH) begin : g_wait
      always_comb begin
        if (grant) begin
          give_wait_next = (g_drop_flush.give_wait_kept + 3'(ROW_PERIOD) > 3'd3) ?
                           g_drop_flush.give_wait_kept + 3'(ROW_PERIOD) - 3'd1 : 3'd2;
        end else begin
          give_wait_next = (g_drop_flush.give_wait_kept == 3'd0) ? 3'd0 :
                           g_drop_flush.give_wait_kept - 3'd1;
        end
      end
    end else begin : g_wait
      always_comb begin
        if (grant) begin
          give_wait_next = (give_wait + 3'(ROW_PERIOD) > 3'd3) ? give_wait + 3'(ROW_PERIOD) - 3'd1 : 3'd2;
        end else begin
          give_wait_next = (give_wait == 3'd0) ? 3'd0 : give_wait - 3'd1;
        end
      end
    end

    assign fetch_request_next = row_ready_next && (give_wait_next <= 3'd2);

    assign kind_next[beat] = {busy_next, grant, read_slot_next, read_row_next,
                              read_base_next + {1'b0, read_row_next}, give_wait_next, fetch_request_next,
                              case_write_gate[beat] || fetch_request_next || grant};
  end

  assign kind = !tower_valid ? 2'd0 : tower_first ? 2'd2 : 2'd1;

  assign {busy_next, grant, read_slot_next, read_row_next, fetch_address_next, give_wait_next,
          fetch_request_next, bank_gate_next} = kind_next[kind];

  // Rows of a dropped event in flight
  // The reader has no spare cycle at four lanes, so in the cycle after a drop the rows of the
  // dropped event in the command, capture and read register stages are discarded and their
  // pacing is given back, to avoid holding up the next event's row 0. They are the rows of its
  // slot below the row the reader had reached. The previous event of that slot can still have
  // rows 17 to 19 in flight, but only while the dropped event has fetched no more than its
  // first rows.
  if (DROP_FLUSH) begin : g_drop_flush
    logic       drop_flush;
    logic [1:0] drop_slot;
    logic [4:0] drop_row;
    logic       command_drop;
    logic       capture_drop;
    logic       capture_dropped;
    logic       present_drop;
    logic [1:0] rows_dropped;
    logic [3:0] wait_returned;
    logic [2:0] give_wait_kept;

    assign command_drop = drop_flush && read_command &&
                          (command_slot == drop_slot) && (command_row < drop_row);
    assign capture_drop = drop_flush && read_capture &&
                          (capture_slot == drop_slot) && (capture_row < drop_row);
    assign present_drop = drop_flush && row_present && !row_valid &&
                          (present_slot == drop_slot) && (present_row < drop_row);

    assign rows_dropped   = 2'(command_drop) + 2'(capture_drop) + 2'(present_drop);
    assign wait_returned  = 4'(rows_dropped) * 4'(ROW_PERIOD);
    assign give_wait_kept = ({1'b0, give_wait} > wait_returned) ?
                            3'({1'b0, give_wait} - wait_returned) : 3'd0;

    assign row_present_next = (row_present && !row_valid && !present_drop) ||
                              (read_capture && !capture_drop && !capture_dropped);

    // The dropped event is the open one, in the framer's write slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_flush      <= 1'b0;
        drop_slot       <= 2'd0;
        drop_row        <= 5'd0;
        capture_dropped <= 1'b0;
      end else begin
        drop_flush      <= case_event_drop[kind] && (read_slot == write_slot);
        drop_slot       <= write_slot;
        drop_row        <= read_row_next;
        capture_dropped <= command_drop;
      end
    end
  end else begin : g_drop_kept
    assign row_present_next = (row_present && !row_valid) || read_capture;
  end

  // Read register occupancy and the row handed to the tiles
  assign present_slot_next = read_capture ? capture_slot : present_slot;
  assign present_row_next  = read_capture ? capture_row : present_row;
  assign row_valid_next    = row_present_next && !row_valid && (row_gap >= 2'(ROW_PERIOD - 1));

  // Activity behind the tile and merge gates
  assign tile_hold_next  = row_valid ? TILE_HOLD : (tile_hold == 4'd0) ? 4'd0 : tile_hold - 4'd1;
  assign merge_hold_next = (row_valid && row_last) ? MERGE_HOLD :
                           (merge_hold == 5'd0) ? 5'd0 : merge_hold - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy         <= 3'b000;
      read_slot         <= 2'd0;
      read_row          <= 5'd0;
      fetch_request     <= 1'b0;
      fetch_address     <= 6'd0;
      give_wait         <= 3'd0;
      read_command      <= 1'b0;
      command_slot      <= 2'd0;
      command_row       <= 5'd0;
      read_capture      <= 1'b0;
      capture_slot      <= 2'd0;
      capture_row       <= 5'd0;
      row_present       <= 1'b0;
      present_slot      <= 2'd0;
      present_row       <= 5'd0;
      row_valid         <= 1'b0;
      row_first         <= 1'b0;
      row_last          <= 1'b0;
      row_gap           <= 2'd3;
      tile_hold         <= 4'd0;
      merge_hold        <= 5'd0;
      bank_gate_enable  <= 1'b0;
      // Tiles are clocked through reset, so their flops also see the clear in
      // a simulation that starts with the reset already low
      tile_gate_enable  <= 1'b1;
      merge_gate_enable <= 1'b0;
    end else begin
      slot_busy     <= busy_next;
      read_slot     <= read_slot_next;
      read_row      <= read_row_next;
      fetch_request <= fetch_request_next;
      fetch_address <= fetch_address_next;
      give_wait     <= give_wait_next;

      read_command <= grant;
      if (grant) begin
        command_slot <= read_slot;
        command_row  <= read_row;
      end
      read_capture <= read_command;
      capture_slot <= command_slot;
      capture_row  <= command_row;

      row_present  <= row_present_next;
      present_slot <= present_slot_next;
      present_row  <= present_row_next;
      row_valid    <= row_valid_next;
      row_first    <= row_valid_next && (present_row_next == 5'd0);
      row_last     <= row_valid_next && (present_row_next == LAST_ROW);
      row_gap      <= row_valid ? 2'd1 : (row_gap == 2'd3) ? 2'd3 : row_gap + 2'd1;

      tile_hold  <= tile_hold_next;
      merge_hold <= merge_hold_next;

      // Bank clock for the command load, macro and read-register edges of every access
      bank_gate_enable  <= bank_gate_next || read_command;
      tile_gate_enable  <= read_command || row_present_next || (tile_hold_next != 4'd0);
      merge_gate_enable <= merge_hold_next != 5'd0;
    end
  end

  // Settings of the row's slot
  always_ff @(posedge clk) begin
    if (row_valid_next) begin
      cfg_threshold <= slot_settings[14*present_slot_next +: 8];
      cfg_ratio     <= slot_settings[14*present_slot_next + 8 +: 6];
    end
  end

  assign read_load = read_capture;

  assign engine_idle = (slot_busy == 3'b000) && !fetch_request && !read_command && !read_capture &&
                       !row_present && !row_valid && (tile_hold == 4'd0) && (merge_hold == 5'd0);

  // A new row never lands on one the tiles have not taken
  read_register_free: assert property (@(posedge clk) disable iff (!rst_n)
                                       !(read_capture && row_present && !row_valid));

endmodule
