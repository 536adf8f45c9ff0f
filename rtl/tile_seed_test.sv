// Threshold and local-maximum test of the twelve seed positions of a row
module tile_seed_test #(
  parameter int SEED_LANES = 6
) (
  input  logic             clk,
  input  logic             row_loaded,
  input  logic             stage_shift,
  input  logic [7:0]       threshold,
  input  logic [15:0][7:0] code_upper,
  input  logic [15:0][7:0] code_centre,
  input  logic [15:0][7:0] code_lower,
  output logic [11:0]      seed_flag
);

  logic [11:0] seed_next;
  logic [11:0] seed_shifted;

  // Position p sits on bank column p+2. Neighbours at lower eta and the one
  // at lower phi may be equal, the other four must be strictly smaller.
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      seed_next[p] = code_centre[p + 2] >= threshold
                  && code_centre[p + 2] >= code_lower[p + 1]
                  && code_centre[p + 2] >= code_lower[p + 2]
                  && code_centre[p + 2] >= code_lower[p + 3]
                  && code_centre[p + 2] >= code_centre[p + 1]
                  && code_centre[p + 2] >  code_centre[p + 3]
                  && code_centre[p + 2] >  code_upper[p + 1]
                  && code_centre[p + 2] >  code_upper[p + 2]
                  && code_centre[p + 2] >  code_upper[p + 3];
    end
  end

  // Flags move with the column sums, SEED_LANES positions per phase
  assign seed_shifted = {seed_flag[11:12-SEED_LANES], seed_flag[11:SEED_LANES]};

  always_ff @(posedge clk) begin
    if (row_loaded) begin
      seed_flag <= seed_next;
    end else if (stage_shift) begin
      seed_flag <= seed_shifted;
    end
  end

endmodule
