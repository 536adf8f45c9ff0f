// Event framing, slot allocation and row assembly
//
// Every accepted beat is numbered within its event, even beats land in the lower half of the
// assembled-row register and odd beats in the upper half, each half behind its own leaf gate.
// Capturing an upper half raises write_strobe, and the banks write the row at the next edge.
// A first beat takes the next slot in rotation if it is free and copies the settings into it,
// and beats that belong to no accepted event are dropped and counted.
module tower_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tower_valid,
  input  logic         tower_first,
  input  logic [287:0] tower_data,
  input  logic         bist_request,
  input  logic [7:0]   threshold,
  input  logic [5:0]   ratio,
  input  logic [2:0]   slot_busy,
  output logic [575:0] row,
  output logic [2:0]   case_write_strobe,
  output logic [2:0]   case_write_gate,
  output logic [2:0]   case_event_start,
  output logic [2:0]   case_event_drop,
  output logic         write_strobe,
  output logic [5:0]   write_address,
  output logic [1:0]   write_slot,
  output logic [4:0]   rows_written,
  output logic [1:0]   next_slot,
  output logic [41:0]  slot_settings,
  output logic         count_beat_dropped,
  output logic         count_event_dropped,
  output logic         count_event_overrun
);

  localparam logic [5:0] LAST_BEAT = 6'd39;

  logic       event_open;
  logic       event_start;
  logic       event_drop;
  logic       write_gate;
  logic [5:0] beat_count;
  logic       row_half;
  logic       first_beat;
  logic       next_beat;
  logic       overrun;
  logic       beat_dropped;
  logic       lower_strobe;
  logic       lower_clk;
  logic       upper_clk;
  logic [287:0] row_lower;
  logic [287:0] row_upper;
  logic [5:0] slot_base;
  logic [1:0] slot_after;

  // Beat classification
  // tower_valid and tower_first come late in the cycle, so every strobe is first worked out from
  // the registers for each kind of cycle (0 no beat, 1 a beat within an event, 2 a first beat)
  // and the beat then selects one. The sequencer does the same with its next state.
  assign case_event_start = {!bist_request && !slot_busy[next_slot], 1'b0, 1'b0};
  assign case_event_drop  = {event_open, {2{event_open && bist_request}}};
  assign case_write_strobe = {1'b0, !bist_request && event_open && beat_count[0], 1'b0};

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      case_write_gate[kind] = (row_half && !case_event_drop[kind]) || case_event_start[kind];
    end
    case_write_gate[1] = case_write_gate[1] || (!bist_request && event_open && !beat_count[0]);
  end

  assign first_beat   = tower_valid && tower_first && !bist_request;
  assign next_beat    = tower_valid && !tower_first && !bist_request && event_open;
  assign event_start  = tower_valid && tower_first && case_event_start[2];
  assign overrun      = first_beat && slot_busy[next_slot];
  assign event_drop   = (tower_valid && tower_first) ? case_event_drop[2] : case_event_drop[0];
  assign beat_dropped = (tower_valid && bist_request) || overrun ||
                        (tower_valid && !tower_first && !event_open);

  assign lower_strobe = event_start || (next_beat && !beat_count[0]);
  assign write_strobe = tower_valid && !tower_first && case_write_strobe[1];

  // The bank gates stay open from a lower half until its row has been written, across any gap
  assign write_gate = !tower_valid ? case_write_gate[0] : tower_first ? case_write_gate[2] : case_write_gate[1];

  // Assembled-row register
  clock_gate u_gate_lower (
    .clk         (clk),
    .enable      (lower_strobe),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  clock_gate u_gate_upper (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    row_lower <= tower_data;
  end

  always_ff @(posedge upper_clk) begin
    row_upper <= tower_data;
  end

  assign row = {row_upper, row_lower};

  // Slot rotation
  always_comb begin
    case (next_slot)
      2'd1:    slot_base = 6'd20;
      2'd2:    slot_base = 6'd40;
      default: slot_base = 6'd0;
    endcase
  end

  assign slot_after = (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;

  // Event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open    <= 1'b0;
      beat_count    <= 6'd0;
      row_half      <= 1'b0;
      write_address <= 6'd0;
      write_slot    <= 2'd0;
      rows_written  <= 5'd0;
      next_slot     <= 2'd0;
    end else begin
      row_half <= write_gate && !write_strobe;
      if (event_start) begin
        event_open    <= 1'b1;
        beat_count    <= 6'd1;
        write_address <= slot_base;
        write_slot    <= next_slot;
        rows_written  <= 5'd0;
        next_slot     <= slot_after;
      end else if (event_drop) begin
        event_open <= 1'b0;
      end else if (next_beat) begin
        beat_count <= beat_count + 6'd1;
        if (beat_count[0]) begin
          write_address <= write_address + 6'd1;
          rows_written  <= rows_written + 5'd1;
        end
        if (beat_count == LAST_BEAT) begin
          event_open <= 1'b0;
        end
      end
    end
  end

  // Settings per slot, as the registers stood before the first beat's edge
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (event_start && next_slot == slot) begin
        slot_settings[14*slot +: 14] <= {ratio, threshold};
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_beat_dropped  <= 1'b0;
      count_event_dropped <= 1'b0;
      count_event_overrun <= 1'b0;
    end else begin
      count_beat_dropped  <= beat_dropped;
      count_event_dropped <= event_drop;
      count_event_overrun <= overrun;
    end
  end

endmodule
