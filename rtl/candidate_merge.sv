// Merge of the six kept lists into the event's eight candidates and their output
//
// The six lists are captured at best_valid with the strip offset added to every non-empty phi.
// Tiles 0+1, 2+3 and 4+5 are merged into three ranked lists of eight, the best eight of the first
// two are then sorted over two stages, and the output merges that list with the third one entry
// per cycle, rank 0 first. The stage registers sit behind leaf gates and hold their values until
// the next event, so the third list is read straight from its stage.
module candidate_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   best_valid,
  input  logic [287:0] best_et,
  input  logic [23:0]  best_iso,
  input  logic [95:0]  best_eta,
  input  logic [95:0]  best_phi,
  output logic         cand_valid,
  output logic         cand_first,
  output logic [11:0]  cand_et,
  output logic         cand_iso,
  output logic [3:0]   cand_eta,
  output logic [6:0]   cand_phi
);

  import merge_order_pkg::*;

  function automatic logic [23:0] tile_entry(input logic [11:0] et, input logic iso, input logic [3:0] eta,
                                             input logic [3:0] phi, input int tile);
    tile_entry = {et, iso, eta, 3'b000, phi};
    if (et != 12'd0) begin
      tile_entry[6:0] = tile_entry[6:0] + 7'(12 * tile);
    end
  endfunction

  logic [3:0]   stage_valid;
  logic         capture_clk;
  logic         pair_clk;
  logic         top_clk;
  logic         sorted_clk;
  logic [575:0] entry_next;
  logic [575:0] entry;
  logic [191:0] pair_01_next;
  logic [191:0] pair_23_next;
  logic [191:0] pair_45_next;
  logic [191:0] pair_01;
  logic [191:0] pair_23;
  logic [191:0] pair_45;
  logic [191:0] top_next;
  logic [191:0] sorted_half;
  logic [191:0] sorted_next;
  logic [191:0] sorted;

  logic         emit_active;
  logic         emit;
  logic [2:0]   index_sorted;
  logic [2:0]   index_third;
  logic [23:0]  head_sorted;
  logic [23:0]  head_third;
  logic         take_sorted;
  logic [23:0]  emit_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid <= {stage_valid[2:0], best_valid[0]};
    end
  end

  // Capture with the strip offset
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 4; i++) begin
        entry_next[24*(4*k + i) +: 24] = tile_entry(best_et[48*k + 12*i +: 12], best_iso[4*k + i],
                                                    best_eta[16*k + 4*i +: 4], best_phi[16*k + 4*i +: 4], k);
      end
    end
  end

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (best_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry <= entry_next;
  end

  // Pairs of lists
  list_merge u_merge_01 (
    .list_a (entry[95:0]),
    .list_b (entry[191:96]),
    .merged (pair_01_next)
  );

  list_merge u_merge_23 (
    .list_a (entry[287:192]),
    .list_b (entry[383:288]),
    .merged (pair_23_next)
  );

  list_merge u_merge_45 (
    .list_a (entry[479:384]),
    .list_b (entry[575:480]),
    .merged (pair_45_next)
  );

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_01 <= pair_01_next;
    pair_23 <= pair_23_next;
    pair_45 <= pair_45_next;
  end

  // Best eight of the first two lists, as a bitonic sequence, then its first sorting layer.
  // Where the two entries come from different strips, the lower strip wins an ET tie, so the
  // ET alone decides (here and at the output).
  always_comb begin : best_of_two
    logic [23:0] first;
    logic [23:0] second;
    for (int i = 0; i < 8; i++) begin
      first  = pair_01[24*i +: 24];
      second = pair_23[24*(7 - i) +: 24];
      top_next[24*i +: 24] = (second[23:12] > first[23:12]) ? second : first;
    end
    for (int i = 0; i < 4; i++) begin
      top_next = exchange(top_next, i, i + 4);
    end
  end

  clock_gate u_gate_top (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    sorted_half <= top_next;
  end

  // Last two sorting layers
  always_comb begin
    sorted_next = sorted_half;
    for (int i = 0; i < 8; i++) begin
      if (i % 4 < 2) begin
        sorted_next = exchange(sorted_next, i, i + 2);
      end
    end
    for (int i = 0; i < 8; i += 2) begin
      sorted_next = exchange(sorted_next, i, i + 1);
    end
  end

  clock_gate u_gate_sorted (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    sorted <= sorted_next;
  end

  // Output, one rank per cycle from the two remaining lists
  assign emit        = stage_valid[3] || emit_active;
  assign head_sorted = sorted[24*index_sorted +: 24];
  assign head_third  = pair_45[24*index_third +: 24];
  assign take_sorted = head_third[23:12] <= head_sorted[23:12];
  assign emit_entry  = take_sorted ? head_sorted : head_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active  <= 1'b0;
      index_sorted <= 3'd0;
      index_third  <= 3'd0;
    end else if (!emit) begin
      index_sorted <= 3'd0;
      index_third  <= 3'd0;
    end else begin
      emit_active <= (index_sorted + index_third) != 3'd7;
      if (take_sorted) begin
        index_sorted <= index_sorted + 3'd1;
      end else begin
        index_third <= index_third + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_et    <= 12'd0;
      cand_iso   <= 1'b0;
      cand_eta   <= 4'd0;
      cand_phi   <= 7'd0;
    end else begin
      cand_valid <= emit;
      cand_first <= stage_valid[3];
      cand_et    <= emit ? emit_entry[23:12] : 12'd0;
      cand_iso   <= emit && emit_entry[11];
      cand_eta   <= emit ? emit_entry[10:7] : 4'd0;
      cand_phi   <= emit ? emit_entry[6:0] : 7'd0;
    end
  end

endmodule
