// Kept list of the four best seeds of an event
//
// In a cycle with new seeds the four kept entries and the pair slots are ranked
// in one step: each candidate counts the candidates ahead of it, and list
// position s takes the candidate whose count is s. Entries order by higher core
// ET, then lower phi, then lower eta, and the only equal keys (empty entries)
// go by candidate index, so every count is distinct. The isolation compare of
// the slots runs beside the ranking, and the output register takes the list of
// the last insertion of an event.
module tile_kept_list #(
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic                   list_clear,
  input  logic                   list_insert,
  input  logic                   list_final,
  input  logic [SLOTS-1:0][19:0] slot_entry,
  input  logic [SLOTS-1:0]       slot_isolable,
  input  logic [SLOTS-1:0][11:0] slot_annulus,
  input  logic [SLOTS-1:0][17:0] slot_product,
  output logic [47:0]            best_et,
  output logic [3:0]             best_iso,
  output logic [15:0]            best_eta,
  output logic [15:0]            best_phi
);

  localparam int CANDIDATES = 4 + SLOTS;

  logic [3:0][20:0]                      kept;
  logic [3:0][20:0]                      kept_next;
  logic [3:0][20:0]                      best;
  logic [SLOTS-1:0][20:0]                slot_candidate;
  logic [CANDIDATES-1:0][20:0]           candidate;
  logic [CANDIDATES-1:0][19:0]           key;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0][2:0]            rank;

  // Entries are {et, iso, eta, phi}
  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic isolated;

    assign isolated          = slot_isolable[n] && (18'({slot_annulus[n], 4'b0000}) <= slot_product[n]);
    assign slot_candidate[n] = {slot_entry[n][19:8], isolated, slot_entry[n][7:0]};
  end

  assign candidate = {slot_candidate, kept};

  // Candidate j goes before candidate i when ahead[i][j] is set. The kept
  // entries are in order already.
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_order
    assign key[i] = {candidate[i][20:9], ~candidate[i][3:0], ~candidate[i][7:4]};

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_other
      if (j < i) begin : g_earlier
        assign ahead[i][j] = (i < 4) || (key[j] >= key[i]);
      end else if (j > i) begin : g_later
        assign ahead[i][j] = !((j < 4) || (key[i] >= key[j]));
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // Position of each candidate
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_rank
    logic [CANDIDATES-1:0] preceding;
    logic [2:0]            count;

    assign preceding = ahead[i];

    always_comb begin
      count = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        count = count + 3'(preceding[j]);
      end
    end

    assign rank[i] = count;
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [CANDIDATES-1:0][20:0] taken;
    logic [20:0]                 entry;

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
      assign taken[i] = {21{rank[i] == 3'(position)}} & candidate[i];
    end

    always_comb begin
      entry = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        entry = entry | taken[i];
      end
    end

    assign kept_next[position] = entry;
  end

  always_ff @(posedge clk) begin
    if (list_clear) begin
      kept <= '0;
    end else if (list_insert) begin
      kept <= kept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (list_final) begin
      best <= kept_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_best
    assign best_et[12 * i +: 12] = best[i][20:9];
    assign best_iso[i]           = best[i][8];
    assign best_eta[4 * i +: 4]  = best[i][7:4];
    assign best_phi[4 * i +: 4]  = best[i][3:0];
  end

endmodule
