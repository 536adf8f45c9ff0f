// Configuration and status registers, BIST mode control and the memory test sequencer.
// Every access from the register port is answered two cycles after access_valid with the
// register's value, which after a write is the new value. A BIST_MODE write that changes the mode
// is answered only when the change is complete: entering waits for the engine to drain, and
// bist_enable changes only while the bank gates are forced open and no access is in progress.
module reg_block #(
  parameter int SEED_LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic [7:0]  threshold,
  output logic [5:0]  ratio,
  input  logic        count_beat_dropped,
  input  logic        count_event_dropped,
  input  logic        count_event_overrun,
  input  logic        engine_idle,
  output logic        bist_request,
  output logic        bist_enable,
  output logic        bank_gate_force,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [5:0]  bist_addr,
  output logic [15:0] bist_pattern,
  output logic        bist_din_invert,
  output logic        bist_compare,
  output logic        bist_expect_invert,
  input  logic [11:0] bist_fail,
  output logic        bist_fail_clear
);

  // Register map
  localparam logic [3:0] ADDR_THRESHOLD      = 4'h0;
  localparam logic [3:0] ADDR_RATIO          = 4'h1;
  localparam logic [3:0] ADDR_STATUS         = 4'h2;
  localparam logic [3:0] ADDR_BEATS_DROPPED  = 4'h3;
  localparam logic [3:0] ADDR_EVENTS_DROPPED = 4'h4;
  localparam logic [3:0] ADDR_EVENTS_OVERRUN = 4'h5;
  localparam logic [3:0] ADDR_BIST_MODE      = 4'h6;
  localparam logic [3:0] ADDR_BIST_COMMAND   = 4'h7;
  localparam logic [3:0] ADDR_BIST_PATTERN   = 4'h8;
  localparam logic [3:0] ADDR_BIST_ADDRESS   = 4'h9;
  localparam logic [3:0] ADDR_BIST_FAIL      = 4'hA;

  typedef enum logic [2:0] {
    MODE_OFF,
    MODE_DRAIN,
    MODE_SWITCH_ON,
    MODE_ON,
    MODE_FINISH,
    MODE_SWITCH_OFF
  } mode_state_t;

  mode_state_t mode_state;
  logic [2:0]  mode_step;
  logic        mode_done;
  logic        mode_active;
  logic        mode_write;
  logic        mode_enter;
  logic        mode_leave;

  logic        write_access;
  logic [1:0]  response;
  logic [15:0] counter [3];
  logic [2:0]  counter_event;
  logic [2:0]  counter_clear;
  logic [15:0] pattern_reg;
  logic [5:0]  address_reg;

  logic        test_start;
  logic        test_busy;
  logic        test_done;
  logic        test_men;

  // Access decode
  assign write_access = access_valid && access_write;
  assign mode_active  = (mode_state == MODE_ON);
  assign mode_write   = write_access && (access_addr == ADDR_BIST_MODE);
  assign mode_enter   = mode_write && access_wdata[0] && (mode_state == MODE_OFF);
  assign mode_leave   = mode_write && !access_wdata[0] && mode_active;
  assign test_start   = write_access && (access_addr == ADDR_BIST_COMMAND) && mode_active && !test_busy;

  // Response two cycles after the access, or at the end of a mode change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 2'b00;
    end else begin
      response <= {response[0], access_valid && !mode_enter && !mode_leave};
    end
  end

  assign access_done = response[1] || mode_done;

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold   <= 8'h10;
      ratio       <= 6'h04;
      pattern_reg <= 16'h0000;
      address_reg <= 6'd0;
    end else if (write_access) begin
      case (access_addr)
        ADDR_THRESHOLD:    threshold   <= access_wdata[7:0];
        ADDR_RATIO:        ratio       <= access_wdata[5:0];
        ADDR_BIST_PATTERN: pattern_reg <= access_wdata;
        ADDR_BIST_ADDRESS: address_reg <= access_wdata[5:0];
        default: ;
      endcase
    end
  end

  // Drop and overrun counters, saturating, cleared by any write
  assign counter_event = {count_event_overrun, count_event_dropped, count_beat_dropped};
  assign counter_clear = {write_access && (access_addr == ADDR_EVENTS_OVERRUN),
                          write_access && (access_addr == ADDR_EVENTS_DROPPED),
                          write_access && (access_addr == ADDR_BEATS_DROPPED)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        counter[i] <= 16'h0000;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= 16'h0000;
        end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'h0001;
        end
      end
    end
  end

  // Fail bits live in the banks, we only send the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_clear <= 1'b0;
    end else begin
      bist_fail_clear <= write_access && (access_addr == ADDR_BIST_FAIL);
    end
  end

  // Read mux
  always_comb begin
    case (access_addr)
      ADDR_THRESHOLD:      access_rdata = {8'h00, threshold};
      ADDR_RATIO:          access_rdata = {10'h000, ratio};
      ADDR_STATUS:         access_rdata = {12'h000, engine_idle, test_done, test_busy, mode_active};
      ADDR_BEATS_DROPPED:  access_rdata = counter[0];
      ADDR_EVENTS_DROPPED: access_rdata = counter[1];
      ADDR_EVENTS_OVERRUN: access_rdata = counter[2];
      ADDR_BIST_MODE:      access_rdata = {15'h0000, mode_active};
      ADDR_BIST_PATTERN:   access_rdata = pattern_reg;
      ADDR_BIST_ADDRESS:   access_rdata = {10'h000, address_reg};
      ADDR_BIST_FAIL:      access_rdata = {4'h0, bist_fail};
      default:             access_rdata = 16'h0000;
    endcase
  end

  // BIST mode sequence
  // bist_enable changes at the edge that ends step 1 of a switch. The gates are forced open two
  // cycles before and three after, so a quiet, clocked edge lies on either side of the change
  // whether the bank gate enable takes bank_gate_force directly or through a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_state      <= MODE_OFF;
      mode_step       <= 3'd0;
      mode_done       <= 1'b0;
      bist_request    <= 1'b0;
      bank_gate_force <= 1'b1;
    end else begin
      mode_done <= 1'b0;
      case (mode_state)
        MODE_OFF: begin
          bank_gate_force <= 1'b0;
          if (mode_done) begin
            bist_request <= 1'b0;
          end
          if (mode_enter) begin
            mode_state   <= MODE_DRAIN;
            mode_step    <= 3'd0;
            bist_request <= 1'b1;
          end
        end
        MODE_DRAIN: begin
          // Wait two cycles so that engine_idle reflects the refused beats
          if (mode_step != 3'd2) begin
            mode_step <= mode_step + 3'd1;
          end else if (engine_idle) begin
            mode_state      <= MODE_SWITCH_ON;
            mode_step       <= 3'd0;
            bank_gate_force <= 1'b1;
          end
        end
        MODE_SWITCH_ON: begin
          mode_step <= mode_step + 3'd1;
          if (mode_step == 3'd4) begin
            mode_state <= MODE_ON;
            mode_done  <= 1'b1;
          end
        end
        MODE_ON: begin
          if (mode_leave) begin
            mode_state <= MODE_FINISH;
          end
        end
        MODE_FINISH: begin
          if (!test_busy) begin
            mode_state <= MODE_SWITCH_OFF;
            mode_step  <= 3'd0;
          end
        end
        default: begin
          mode_step <= mode_step + 3'd1;
          if (mode_step == 3'd4) begin
            mode_state      <= MODE_OFF;
            mode_done       <= 1'b1;
            bank_gate_force <= 1'b0;
          end
        end
      endcase
    end
  end

  // No asynchronous reset here. The flop is cleared at the first edge in reset, when the memory
  // enables are already low and the gates forced open, because an asynchronous clear would change
  // A_BIST_EN without a quiet edge before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (mode_step == 3'd1 && mode_state == MODE_SWITCH_ON) begin
      bist_enable <= 1'b1;
    end else if (mode_step == 3'd1 && mode_state == MODE_SWITCH_OFF) begin
      bist_enable <= 1'b0;
    end
  end

  // Memory test sequencer
  bist_sequencer u_bist_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (test_start),
    .command            (access_wdata[1:0]),
    .pattern            (pattern_reg),
    .address            (address_reg),
    .busy               (test_busy),
    .done               (test_done),
    .bist_men           (test_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_din_invert    (bist_din_invert),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert)
  );

  assign bist_men = test_men && !test_mode;

endmodule
