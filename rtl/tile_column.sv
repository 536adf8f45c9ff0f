// One bank column of the tile: input register, row history and column sums
//
// The input register takes row_data every cycle, and the history takes it in
// the cycle after a row entered. The sums register loads this column's 3-row
// and 5-row sums with the same edge, then takes the sums of the column
// SEED_LANES higher in each following phase, so that every lane pair always
// reads the same sums positions.
module tile_column (
  input  logic        clk,
  input  logic [7:0]  row_code,
  input  logic        row_loaded,
  input  logic        stage_shift,
  input  logic [9:0]  shift_sum_core,
  input  logic [10:0] shift_sum_box,
  input  logic        shift_saturated_core,
  input  logic        shift_saturated_box,
  output logic [7:0]  code_upper,
  output logic [7:0]  code_centre,
  output logic [7:0]  code_lower,
  output logic [9:0]  sum_core,
  output logic [10:0] sum_box,
  output logic        saturated_core,
  output logic        saturated_box
);

  logic [7:0]      input_code;
  logic [3:0][7:0] history;
  logic [9:0]      core_next;
  logic [10:0]     box_next;
  logic            saturated_core_next;

  // Tile input register
  always_ff @(posedge clk) begin
    input_code <= row_code;
  end

  // Rows r-1 to r-4
  always_ff @(posedge clk) begin
    if (row_loaded) begin
      history[0] <= input_code;
      history[1] <= history[0];
      history[2] <= history[1];
      history[3] <= history[2];
    end
  end

  assign code_upper  = history[0];
  assign code_centre = history[1];
  assign code_lower  = history[2];

  // Column sums of the evaluated row r-2
  assign core_next = 10'(history[0]) + 10'(history[1]) + 10'(history[2]);
  assign box_next  = 11'(history[0]) + 11'(history[1]) + 11'(history[2])
                   + 11'(history[3]) + 11'(input_code);
  assign saturated_core_next = (&history[0]) | (&history[1]) | (&history[2]);

  always_ff @(posedge clk) begin
    if (row_loaded) begin
      sum_core       <= core_next;
      sum_box        <= box_next;
      saturated_core <= saturated_core_next;
      saturated_box  <= saturated_core_next | (&history[3]) | (&input_code);
    end else if (stage_shift) begin
      sum_core       <= shift_sum_core;
      sum_box        <= shift_sum_box;
      saturated_core <= shift_saturated_core;
      saturated_box  <= shift_saturated_box;
    end
  end

endmodule
