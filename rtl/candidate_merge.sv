// Merge of the six kept lists into the event's eight candidates and their output
//
// The six lists are captured at best_valid with the strip offset added to every non-empty phi.
// Tiles 0+1, 2+3 and 4+5 are merged into three ranked lists of eight. The next stage compares
// every entry's ET with every entry of the other two lists, and the one after reads each entry's
// final place from those comparisons and selects the best eight, which the output then sends one
// per cycle, rank 0 first. The stage registers sit behind leaf gates and hold their values until
// the next event, so each stage can read the lists of the stages before it.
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
  logic [575:0] entry_next;
  logic [575:0] entry;
  logic [191:0] pair_01_next;
  logic [191:0] pair_23_next;
  logic [191:0] pair_45_next;
  logic [191:0] pair_01;
  logic [191:0] pair_23;
  logic [191:0] pair_45;
  logic [63:0]  behind_01_23_next;
  logic [63:0]  behind_01_45_next;
  logic [63:0]  behind_23_45_next;
  logic [63:0]  behind_01_23;
  logic [63:0]  behind_01_45;
  logic [63:0]  behind_23_45;
  logic         compare_clk;
  logic         final_clk;
  logic [191:0] final_next;
  logic [191:0] final_list;

  logic         emit_active;
  logic         emit;
  logic [2:0]   emit_rank;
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

  // ET comparisons between the three lists
  // behind_X_Y[8*i + j] is set where entry i of list X has a lower ET than entry j of list Y. A
  // lower strip wins an ET tie, so its clear bits are the entries of X that rank before Y's entry j.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        behind_01_23_next[8*i + j] = pair_23[24*j + 12 +: 12] > pair_01[24*i + 12 +: 12];
        behind_01_45_next[8*i + j] = pair_45[24*j + 12 +: 12] > pair_01[24*i + 12 +: 12];
        behind_23_45_next[8*i + j] = pair_45[24*j + 12 +: 12] > pair_23[24*i + 12 +: 12];
      end
    end
  end

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    behind_01_23 <= behind_01_23_next;
    behind_01_45 <= behind_01_45_next;
    behind_23_45 <= behind_23_45_next;
  end

  // Best eight of the three lists
  // An entry's place is its rank in its own list plus the entries of the other two lists ahead of
  // it. Both counts are thermometer codes, so a place equals k where the two counts split k - i.
  always_comb begin : best_eight
    logic [7:0] ahead_first;
    logic [7:0] ahead_second;
    logic       placed;
    final_next = '0;
    for (int list = 0; list < 3; list++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          case (list)
            0: begin
              ahead_first[j]  = behind_01_23[8*i + j];
              ahead_second[j] = behind_01_45[8*i + j];
            end
            1: begin
              ahead_first[j]  = !behind_01_23[8*j + i];
              ahead_second[j] = behind_23_45[8*i + j];
            end
            default: begin
              ahead_first[j]  = !behind_01_45[8*j + i];
              ahead_second[j] = !behind_23_45[8*j + i];
            end
          endcase
        end
        for (int k = i; k < 8; k++) begin
          placed = 1'b0;
          for (int first = 0; first <= k - i; first++) begin
            placed = placed || (count_equals(ahead_first, 8, first) &&
                                count_equals(ahead_second, 8, k - i - first));
          end
          case (list)
            0:       final_next[24*k +: 24] = final_next[24*k +: 24] | (pair_01[24*i +: 24] & {24{placed}});
            1:       final_next[24*k +: 24] = final_next[24*k +: 24] | (pair_23[24*i +: 24] & {24{placed}});
            default: final_next[24*k +: 24] = final_next[24*k +: 24] | (pair_45[24*i +: 24] & {24{placed}});
          endcase
        end
      end
    end
  end

  clock_gate u_gate_final (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_list <= final_next;
  end

  // Output, one rank per cycle
  assign emit       = stage_valid[3] || emit_active;
  assign emit_entry = final_list[24*emit_rank +: 24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_rank   <= 3'd0;
    end else if (!emit) begin
      emit_rank <= 3'd0;
    end else begin
      emit_active <= emit_rank != 3'd7;
      emit_rank   <= emit_rank + 3'd1;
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
