// Merge of two ranked four-entry lists into one ranked list of eight
module list_merge (
  input  logic [95:0]  list_a,
  input  logic [95:0]  list_b,
  output logic [191:0] merged
);

  // Each entry's place in the merged list is its rank in its own list plus the number of entries
  // of the other list that rank before it. list_a comes from the lower phi strip, so it wins every
  // ET tie and the ET alone decides. All sixteen comparisons run side by side, which keeps this
  // stage to one compare, one count and one select.
  logic [23:0] entry_a [4];
  logic [23:0] entry_b [4];
  logic [2:0]  place_a [4];
  logic [2:0]  place_b [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_a[i] = list_a[24*i +: 24];
      entry_b[i] = list_b[24*i +: 24];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      place_a[i] = 3'(i);
      place_b[i] = 3'(i);
      for (int j = 0; j < 4; j++) begin
        place_a[i] = place_a[i] + 3'(entry_b[j][23:12] > entry_a[i][23:12]);
        place_b[i] = place_b[i] + 3'(entry_a[j][23:12] >= entry_b[i][23:12]);
      end
    end
  end

  // The places form a permutation, so each rank takes the OR of the entries placed there
  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        merged[24*k +: 24] = merged[24*k +: 24] | (entry_a[i] & {24{place_a[i] == 3'(k)}});
        merged[24*k +: 24] = merged[24*k +: 24] | (entry_b[i] & {24{place_b[i] == 3'(k)}});
      end
    end
  end

endmodule
