// 64 x 64 single-port SRAM macro with its BIST port
module sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic macro_men;
  logic macro_bist_men;
  logic access;

  // Scan test keeps both ports idle
  assign macro_men      = men && !test_mode;
  assign macro_bist_men = bist_men && !test_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Port switch rule of the datasheet: no access is sampled at the edge before or the edge after
  // a change of A_BIST_EN
  assign access = macro_men || macro_bist_men;

  bist_switch_quiet: assert property (@(posedge clk) (bist_en == $past(bist_en)) || (!$past(access) && !access));

endmodule
