// One memory bank: two macros with their command, read and memory-test registers
//
// The bank stores bank columns 0..15 of one phi strip, phi (12k - 2 + j) mod 72, columns 0..7 in
// the lo macro and 8..15 in the hi macro. The command register takes a row write from the
// assembled row or a fetch from the sequencer, and a write always wins. The read register loads
// the macro output one edge after each read and holds it for the tile, and during memory test
// its contents are compared with the expected word to set a sticky fail bit per macro.
module bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic         clk,
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [575:0] row,
  input  logic         write_strobe,
  input  logic [5:0]   write_address,
  input  logic         fetch_request,
  input  logic [5:0]   fetch_address,
  input  logic         read_load,
  output logic [127:0] read_data,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic [15:0]  bist_pattern,
  input  logic         bist_din_invert,
  input  logic         bist_compare,
  input  logic         bist_expect_invert,
  input  logic         bist_fail_clear,
  output logic [1:0]   bist_fail
);

  localparam int PHI_COUNT = 72;
  localparam int PHI_START = (12 * BANK_INDEX + PHI_COUNT - 2) % PHI_COUNT;

  logic        command_clk;
  logic        read_clk;
  logic        command_load;
  logic        command_men;
  logic        command_wen;
  logic        command_ren;
  logic [5:0]  command_addr;
  logic [63:0] din_lo;
  logic [63:0] din_hi;
  logic [63:0] dout_lo;
  logic [63:0] dout_hi;
  logic [63:0] bist_din;
  logic [63:0] bist_expect;
  logic        bist_capture;
  logic        compare_stage;
  logic        compare_check;
  logic        invert_stage;
  logic        invert_check;
  logic        mismatch_lo;
  logic        mismatch_hi;

  // Command register
  // The leaf gate opens for a write, a fetch, and the edge that returns the enables to idle.
  assign command_load = write_strobe || fetch_request || command_men;

  clock_gate u_gate_command (
    .clk         (bank_clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_men  <= 1'b0;
      command_wen  <= 1'b0;
      command_ren  <= 1'b0;
      command_addr <= 6'd0;
    end else begin
      command_men  <= write_strobe || fetch_request;
      command_wen  <= write_strobe;
      command_ren  <= fetch_request && !write_strobe;
      command_addr <= write_strobe ? write_address : fetch_address;
    end
  end

  // Column selection from the assembled row
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      din_lo[8*c +: 8] = row[8*((PHI_START + c) % PHI_COUNT) +: 8];
      din_hi[8*c +: 8] = row[8*((PHI_START + 8 + c) % PHI_COUNT) +: 8];
    end
  end

  assign bist_din = {4{bist_pattern ^ {16{bist_din_invert}}}};

  // Macros
  sram_64x64 u_sram_lo (
    .clk       (bank_clk),
    .test_mode (test_mode),
    .men       (command_men),
    .wen       (command_wen),
    .ren       (command_ren),
    .addr      (command_addr),
    .din       (din_lo),
    .dout      (dout_lo),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_64x64 u_sram_hi (
    .clk       (bank_clk),
    .test_mode (test_mode),
    .men       (command_men),
    .wen       (command_wen),
    .ren       (command_ren),
    .addr      (command_addr),
    .din       (din_hi),
    .dout      (dout_hi),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Read register
  // The load enable is a leaf gate rather than a mux, which keeps the short macro read path free.
  clock_gate u_gate_read (
    .clk         (bank_clk),
    .enable      (read_load || bist_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {dout_hi, dout_lo};
  end

  // Memory test compare, aligned with the read register
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture  <= 1'b0;
      compare_stage <= 1'b0;
      compare_check <= 1'b0;
      invert_stage  <= 1'b0;
      invert_check  <= 1'b0;
    end else begin
      bist_capture  <= bist_men && bist_ren;
      compare_stage <= bist_compare;
      compare_check <= compare_stage;
      invert_stage  <= bist_expect_invert;
      invert_check  <= invert_stage;
    end
  end

  assign bist_expect = {4{bist_pattern ^ {16{invert_check}}}};
  assign mismatch_lo = read_data[63:0] != bist_expect;
  assign mismatch_hi = read_data[127:64] != bist_expect;

  // Sticky fail bits on the free-running clock, so a clear is never missed behind a closed gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else if (bist_fail_clear) begin
      bist_fail <= 2'b00;
    end else if (compare_check) begin
      bist_fail <= bist_fail | {mismatch_hi, mismatch_lo};
    end
  end

endmodule
