// Row counting and stage sequencing of the tile
//
// The row counter follows the rows of an event from row_first to row 19 and
// ignores rows outside an event. Each band row (4 to 19) starts a token that
// walks through the 12/SEED_LANES phases, shifting the column sums between
// phases, and the valid and last flags follow it through the window, slot and
// kept-list stages. The event's settings are taken from the pins when row 4
// enters the tile.
module tile_control #(
  parameter int SEED_LANES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     row_valid,
  input  logic                     row_first,
  input  logic [7:0]               cfg_threshold,
  input  logic [5:0]               cfg_ratio,
  output logic [7:0]               threshold,
  output logic [5:0]               ratio,
  output logic                     row_loaded,
  output logic [12/SEED_LANES-1:0] phase_token,
  output logic                     stage_shift,
  output logic                     window_valid,
  output logic [3:0]               window_eta,
  output logic                     list_clear,
  output logic                     list_insert,
  output logic                     list_final,
  output logic                     best_valid
);

  localparam int PHASES = 12 / SEED_LANES;

  logic       event_open;
  logic [4:0] row_index;
  logic       row_accept;
  logic [4:0] row_index_next;
  logic       settings_load;
  logic       sums_last;
  logic [3:0] sums_eta;
  logic       window_last;

  // Row counter
  assign row_accept     = row_valid && (row_first || event_open);
  assign row_index_next = row_first ? 5'd0 : row_index + 5'd1;
  assign settings_load  = row_valid && !row_first && event_open && (row_index == 5'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      row_index  <= '0;
      row_loaded <= 1'b0;
    end else begin
      row_loaded <= row_accept;
      if (row_accept) begin
        event_open <= row_index_next != 5'd19;
        row_index  <= row_index_next;
      end
    end
  end

  // Event settings
  always_ff @(posedge clk) begin
    if (settings_load) begin
      threshold <= cfg_threshold;
      ratio     <= cfg_ratio;
    end
  end

  // Column sums stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_token <= '0;
      sums_last   <= 1'b0;
      list_clear  <= 1'b0;
    end else begin
      phase_token <= {phase_token[PHASES-2:0], row_loaded && (row_index >= 5'd4)};
      list_clear  <= row_loaded && (row_index == 5'd4);
      if (row_loaded) begin
        sums_last <= row_index == 5'd19;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_loaded) begin
      sums_eta <= 4'(row_index - 5'd4);
    end
  end

  assign stage_shift = |phase_token[PHASES-2:0];

  // Window, slot and list stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_last  <= 1'b0;
      list_insert  <= 1'b0;
      list_final   <= 1'b0;
      best_valid   <= 1'b0;
    end else begin
      window_valid <= |phase_token;
      window_last  <= phase_token[PHASES-1] && sums_last;
      list_insert  <= window_valid;
      list_final   <= window_valid && window_last;
      best_valid   <= list_final;
    end
  end

  always_ff @(posedge clk) begin
    if (|phase_token) begin
      window_eta <= sums_eta;
    end
  end

endmodule
