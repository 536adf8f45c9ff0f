// Memory test sequencer driving the BIST bus of every bank in parallel.
// A start pulse runs March C- over the 64 words, or a single write or read-compare at one word.
// Each step is one access, with a write taking the background pattern or its inverse and a read
// asking the banks to compare against the pattern or its inverse. After the last access we stay
// busy for a few idle cycles, so the banks' fail bits are final when done is set.
module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  command,
  input  logic [15:0] pattern,
  input  logic [5:0]  address,
  output logic        busy,
  output logic        done,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [5:0]  bist_addr,
  output logic [15:0] bist_pattern,
  output logic        bist_din_invert,
  output logic        bist_compare,
  output logic        bist_expect_invert
);

  localparam logic [1:0] COMMAND_MARCH = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_READ  = 2'd3;
  localparam logic [2:0] TAIL_CYCLES   = 3'd5;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_MARCH,
    TEST_SINGLE,
    TEST_TAIL
  } test_state_t;

  test_state_t test_state;
  logic [2:0]  element;
  logic [5:0]  word;
  logic        write_phase;
  logic        single_write;
  logic [2:0]  tail_count;

  logic        step_read;
  logic        step_write;
  logic        step_invert;
  logic        element_down;
  logic        element_has_read;
  logic        element_has_write;
  logic        element_last_word;
  logic        launch;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_down      = (element == 3'd3) || (element == 3'd4);
  assign element_has_read  = (element != 3'd0);
  assign element_has_write = (element != 3'd5);
  assign element_last_word = element_down ? (word == 6'd0) : (word == 6'd63);

  assign launch = start && (test_state == TEST_IDLE) &&
                  (command == COMMAND_MARCH || command == COMMAND_WRITE || command == COMMAND_READ);

  // Current access of the march
  always_comb begin
    step_read   = 1'b0;
    step_write  = 1'b0;
    step_invert = 1'b0;
    if (test_state == TEST_MARCH) begin
      if (element_has_read && !write_phase) begin
        step_read   = 1'b1;
        step_invert = (element == 3'd2) || (element == 3'd4);
      end else begin
        step_write  = 1'b1;
        step_invert = (element == 3'd1) || (element == 3'd3);
      end
    end else if (test_state == TEST_SINGLE) begin
      step_read  = !single_write;
      step_write = single_write;
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_state   <= TEST_IDLE;
      element      <= 3'd0;
      word         <= 6'd0;
      write_phase  <= 1'b0;
      single_write <= 1'b0;
      tail_count   <= 3'd0;
      done         <= 1'b0;
    end else begin
      case (test_state)
        TEST_IDLE: begin
          if (launch) begin
            done        <= 1'b0;
            element     <= 3'd0;
            write_phase <= 1'b0;
            if (command == COMMAND_MARCH) begin
              test_state <= TEST_MARCH;
              word       <= 6'd0;
            end else begin
              test_state   <= TEST_SINGLE;
              word         <= address;
              single_write <= (command == COMMAND_WRITE);
            end
          end
        end
        TEST_MARCH: begin
          if (element_has_read && element_has_write && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!element_last_word) begin
              word <= element_down ? word - 6'd1 : word + 6'd1;
            end else if (element == 3'd5) begin
              test_state <= TEST_TAIL;
              tail_count <= 3'd0;
            end else begin
              element <= element + 3'd1;
              word    <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
            end
          end
        end
        TEST_SINGLE: begin
          test_state <= TEST_TAIL;
          tail_count <= 3'd0;
        end
        default: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == TAIL_CYCLES - 3'd1) begin
            test_state <= TEST_IDLE;
            done       <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (test_state != TEST_IDLE);

  // Registered BIST bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men           <= 1'b0;
      bist_wen           <= 1'b0;
      bist_ren           <= 1'b0;
      bist_addr          <= 6'd0;
      bist_din_invert    <= 1'b0;
      bist_compare       <= 1'b0;
      bist_expect_invert <= 1'b0;
    end else begin
      bist_men           <= step_read || step_write;
      bist_wen           <= step_write;
      bist_ren           <= step_read;
      bist_addr          <= word;
      bist_din_invert    <= step_write && step_invert;
      bist_compare       <= step_read;
      bist_expect_invert <= step_read && step_invert;
    end
  end

  // Pattern copy, taken at the start so that a BIST_PATTERN write cannot change a running test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pattern <= 16'h0000;
    end else if (launch) begin
      bist_pattern <= pattern;
    end
  end

endmodule
