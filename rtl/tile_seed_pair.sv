// Lane pair: window sums and kept-list slot of two neighbouring seed positions
//
// The pair covers sums positions 2*PAIR and 2*PAIR+1, which hold a different
// pair of seed positions in each phase. Two horizontal neighbours can never
// both be local maxima, so the seed flags pick the 5x5 window first and one
// set of adders serves both lanes. The slot stage forms R * core and the
// annulus, and the kept list completes the isolation test.
module tile_seed_pair #(
  parameter int PAIR       = 0,
  parameter int SEED_LANES = 6
) (
  input  logic                     clk,
  input  logic [12/SEED_LANES-1:0] phase_token,
  input  logic                     window_valid,
  input  logic [3:0]               window_eta,
  input  logic [15:0][9:0]         sum_core,
  input  logic [15:0][10:0]        sum_box,
  input  logic [15:0]              saturated_core,
  input  logic [15:0]              saturated_box,
  input  logic [11:0]              seed_flag,
  input  logic [5:0]               ratio,
  output logic [19:0]              slot_entry,
  output logic                     slot_isolable,
  output logic [11:0]              slot_annulus,
  output logic [17:0]              slot_product
);

  localparam int PHASES = 12 / SEED_LANES;
  localparam int EVEN   = 2 * PAIR;

  logic             odd;
  logic [2:0][9:0]  column_core;
  logic [4:0][10:0] column_box;
  logic [2:0]       column_saturated_core;
  logic [4:0]       column_saturated_box;
  logic [11:0]      core;
  logic [11:0]      box;
  logic [3:0]       even_phi;
  logic             window_found;
  logic [11:0]      window_et;
  logic [11:0]      window_box;
  logic             window_box_saturated;
  logic [3:0]       window_phi;

  // Window of the seed, or of the odd position when neither is one
  assign odd = !seed_flag[EVEN];

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      column_box[offset]           = odd ? sum_box[EVEN + 1 + offset] : sum_box[EVEN + offset];
      column_saturated_box[offset] = odd ? saturated_box[EVEN + 1 + offset] : saturated_box[EVEN + offset];
    end
    for (int offset = 0; offset < 3; offset++) begin
      column_core[offset]           = odd ? sum_core[EVEN + 2 + offset] : sum_core[EVEN + 1 + offset];
      column_saturated_core[offset] = odd ? saturated_core[EVEN + 2 + offset] : saturated_core[EVEN + 1 + offset];
    end
  end

  // Core and box sums. The box is kept modulo 4096 because only box - core is
  // used, and that is below 4096 whenever the box is unsaturated.
  assign core = 12'(column_core[0]) + 12'(column_core[1]) + 12'(column_core[2]);
  assign box  = 12'(column_box[0]) + 12'(column_box[1]) + 12'(column_box[2])
              + 12'(column_box[3]) + 12'(column_box[4]);

  // Local phi of the even position in the current phase
  always_comb begin
    even_phi = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      even_phi |= {4{phase_token[phase]}} & 4'(phase * SEED_LANES + EVEN);
    end
  end

  // Window stage
  always_ff @(posedge clk) begin
    if (|phase_token) begin
      window_found         <= seed_flag[EVEN] | seed_flag[EVEN + 1];
      window_et            <= (|column_saturated_core) ? 12'hfff : core;
      window_box           <= box;
      window_box_saturated <= |column_saturated_box;
      window_phi           <= even_phi | {3'b000, odd};
    end
  end

  // Slot stage. The entry is all zeros without a seed, and the product and
  // annulus only count with an unsaturated box, which implies an unsaturated core.
  always_ff @(posedge clk) begin
    if (window_valid) begin
      slot_entry    <= {window_et, window_eta, window_phi} & {20{window_found}};
      slot_isolable <= window_found & !window_box_saturated;
      slot_annulus  <= window_box - window_et;
      slot_product  <= 18'(ratio) * 18'(window_et);
    end
  end

endmodule
