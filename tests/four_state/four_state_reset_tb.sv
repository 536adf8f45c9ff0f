// Four-state reset check of iso_engine: no X or Z on the control outputs after reset
`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CLK_HALF_NS = 3.57;
  localparam real SC_HALF_NS = 12.5;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int SC_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 50;

  // Edges after release that may still show the reset synchronisers filling
  localparam int SETTLE_EDGES = 2;

  logic clk = 1'b0;
  logic sc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sc_rst_n = 1'b0;

  logic         cand_valid;
  logic         cand_first;
  logic [11:0]  cand_et;
  logic         cand_iso;
  logic [3:0]   cand_eta;
  logic [6:0]   cand_phi;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [6:0]   scan_out;

  iso_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sc_clk      (sc_clk),
    .sc_rst_n    (sc_rst_n),
    .tower_valid (1'b0),
    .tower_first (1'b0),
    .tower_data  (288'd0),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_et     (cand_et),
    .cand_iso    (cand_iso),
    .cand_eta    (cand_eta),
    .cand_phi    (cand_phi),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (16'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (7'd0),
    .scan_out    (scan_out)
  );

  // Clocks, the slow-control clock on its own phase
  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #3.7;
    forever #(SC_HALF_NS) sc_clk = ~sc_clk;
  end

  // Deliberately broken runs
  string broken;
  initial begin
    $timeformat(-9, 2, " ns", 10);
    if (!$value$plusargs("break=%s", broken)) broken = "";
  end

  int clk_edges = -1;
  int sc_edges = -1;
  int errors = 0;
  int checks = 0;

  task automatic report(string what);
    errors++;
    if (errors <= 20) $display("ERROR %t: %s", $realtime, what);
  endtask

  always @(posedge clk) begin
    if (clk_edges >= 0) clk_edges++;
    if (clk_edges > SETTLE_EDGES) begin
      checks++;
      if ($isunknown(cand_valid)) report($sformatf("cand_valid = %b", cand_valid));
      if ($isunknown(cand_first)) report($sformatf("cand_first = %b", cand_first));
      if ($isunknown(scan_out)) report($sformatf("scan_out = %b", scan_out));
      if (cand_valid !== 1'b1 && {cand_first, cand_et, cand_iso, cand_eta, cand_phi} !== '0)
        report($sformatf("cand_valid low with cand_first %b et %h iso %b eta %h phi %h",
                         cand_first, cand_et, cand_iso, cand_eta, cand_phi));
    end
  end

  // No transfer is made, so reg_rdata must keep its reset value
  always @(posedge sc_clk or posedge clk) begin
    if (sc_edges > SETTLE_EDGES) begin
      checks++;
      if ($isunknown(reg_ack)) report($sformatf("reg_ack = %b", reg_ack));
      if (reg_ack !== 1'b1 && reg_rdata !== 16'd0) report($sformatf("reg_ack low with reg_rdata %h", reg_rdata));
    end
  end

  always @(posedge sc_clk) if (sc_edges >= 0) sc_edges++;

  // Resets for their minimum lengths, released away from the clock edges
  initial begin
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        clk_edges = 0;
      end
      begin
        repeat (SC_RESET_CYCLES) @(posedge sc_clk);
        #1 sc_rst_n = 1'b1;
        sc_edges = 0;
      end
    join

    if (broken == "x") begin
      @(posedge clk);
      $display("break: cand_valid forced to X");
      force dut.cand_valid = 1'bx;
    end else if (broken == "data") begin
      @(posedge clk);
      $display("break: cand_et forced to 1 with cand_valid low");
      force dut.cand_et = 12'd1;
    end else if (broken != "") begin
      $display("FAIL: unknown +break=%s", broken);
      $finish;
    end

    repeat (RUN_CYCLES) @(posedge clk);
    while (sc_edges <= SETTLE_EDGES + 2) @(posedge sc_clk);
    @(negedge clk);

    if (checks == 0) $display("FAIL: no edge was checked");
    else if (errors != 0) $display("FAIL: %0d errors in %0d checks", errors, checks);
    else $display("PASS: %0d checks, control outputs known and data outputs 0 while not valid", checks);
    $finish;
  end

endmodule
