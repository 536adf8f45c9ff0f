// Two-flop synchroniser for a single level
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= d;
      stage_last  <= stage_first;
    end
  end

  assign q = stage_last;

endmodule
