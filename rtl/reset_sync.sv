// Reset synchroniser, asynchronous assertion and two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  // Scan test drives the internal reset straight from the pin
  assign rst_out_n = test_mode ? rst_pin_n : stage_last;

endmodule
