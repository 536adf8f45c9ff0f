// Merge of two ranked four-entry lists into one ranked list of eight (odd-even merge)
module list_merge (
  input  logic [95:0]  list_a,
  input  logic [95:0]  list_b,
  output logic [191:0] merged
);

  import merge_order_pkg::*;

  // The first layer compares list_a with list_b only. list_a comes from the lower phi strip, so it
  // wins every ET tie and the comparison needs the ET alone.
  function automatic logic [191:0] exchange_strips(input logic [191:0] list, input int upper, input int lower);
    logic [23:0] first;
    logic [23:0] second;
    first           = list[24*upper +: 24];
    second          = list[24*lower +: 24];
    exchange_strips = list;
    if (second[23:12] > first[23:12]) begin
      exchange_strips[24*upper +: 24] = second;
      exchange_strips[24*lower +: 24] = first;
    end
  endfunction

  logic [191:0] level_1;
  logic [191:0] level_2;
  logic [191:0] level_3;

  always_comb begin
    level_1 = {list_b, list_a};
    for (int i = 0; i < 4; i++) begin
      level_1 = exchange_strips(level_1, i, i + 4);
    end
  end

  always_comb begin
    level_2 = level_1;
    for (int i = 2; i < 4; i++) begin
      level_2 = exchange(level_2, i, i + 2);
    end
  end

  always_comb begin
    level_3 = level_2;
    for (int i = 1; i < 7; i += 2) begin
      level_3 = exchange(level_3, i, i + 1);
    end
  end

  assign merged = level_3;

endmodule
