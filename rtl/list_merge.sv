// Merge of two ranked four-entry lists into one ranked list of eight
module list_merge (
  input  logic [95:0]  list_a,
  input  logic [95:0]  list_b,
  output logic [191:0] merged
);

  import merge_order_pkg::*;

  // Each entry's place in the merged list is its rank in its own list plus the number of entries
  // of the other list that rank before it. list_a comes from the lower phi strip, so it wins every
  // ET tie and the ET alone decides. All sixteen comparisons run side by side, and each count is
  // read from its thermometer code, which keeps this stage to one compare and one select.
  logic [23:0] entry_a [4];
  logic [23:0] entry_b [4];
  logic [7:0]  ahead_of_a [4];
  logic [7:0]  ahead_of_b [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_a[i] = list_a[24*i +: 24];
      entry_b[i] = list_b[24*i +: 24];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead_of_a[i] = '0;
      ahead_of_b[i] = '0;
      for (int j = 0; j < 4; j++) begin
        ahead_of_a[i][j] = entry_b[j][23:12] > entry_a[i][23:12];
        ahead_of_b[i][j] = entry_a[j][23:12] >= entry_b[i][23:12];
      end
    end
  end

  // The places form a permutation, so each rank takes the OR of the entries placed there
  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        merged[24*k +: 24] = merged[24*k +: 24] | (entry_a[i] & {24{count_equals(ahead_of_a[i], 4, k - i)}});
        merged[24*k +: 24] = merged[24*k +: 24] | (entry_b[i] & {24{count_equals(ahead_of_b[i], 4, k - i)}});
      end
    end
  end

endmodule
