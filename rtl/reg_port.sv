// Four-phase register port from sc_clk to the clk-domain registers.
// The sc_clk side holds the request in registers without reset and raises a request level that
// crosses to clk through a synchroniser, and the clk side answers with an acknowledge level that
// crosses back the same way. Address, data and read data are held while those levels are up, so
// they cross as qualified data. A third synchroniser, cleared by the clk-domain reset, keeps
// reg_ack from rising while the clk side is in reset or has just left it.
module reg_port (
  input  logic        sc_clk,
  input  logic        sc_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        request_sync;
  logic        request_dropped;
  logic        ack_level;
  logic        request_level;
  logic        ack_sync;
  logic        clk_ready;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] read_data;
  logic        transfer_start;
  logic        transfer_capture;

  // sc_clk side
  assign transfer_start   = reg_req && !request_level && !reg_ack && !ack_sync;
  assign transfer_capture = request_level && !reg_ack && ack_sync && clk_ready;

  // Held request, no reset so that an sc_clk reset cannot change it under the clk side
  always_ff @(posedge sc_clk) begin
    if (transfer_start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge sc_clk or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= 16'h0000;
    end else begin
      if (transfer_start) begin
        request_level <= 1'b1;
      end else if (request_level && reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end

      if (transfer_capture) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_data;
      end else if (reg_ack && !request_level && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  sync_2ff u_sync_ack (
    .clk   (sc_clk),
    .rst_n (sc_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Cleared at once by the clk-domain reset and released two sc_clk edges after it
  sync_2ff u_sync_clk_ready (
    .clk   (sc_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_ready)
  );

  // clk side
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // An access whose request fell before it finished (sc_clk reset) is not acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state      <= PORT_IDLE;
      access_valid    <= 1'b0;
      request_dropped <= 1'b0;
      ack_level       <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (request_sync) begin
            port_state      <= PORT_ACCESS;
            access_valid    <= 1'b1;
            request_dropped <= 1'b0;
          end
        end
        PORT_ACCESS: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (access_done) begin
            if (request_dropped || !request_sync) begin
              port_state <= PORT_IDLE;
            end else begin
              port_state <= PORT_ACK;
              ack_level  <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            port_state <= PORT_IDLE;
            ack_level  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data, no reset so that a clk reset cannot change it while sc_clk takes it
  always_ff @(posedge clk) begin
    if (access_done && port_state == PORT_ACCESS) begin
      read_data <= access_rdata;
    end
  end

  assign access_write = held_write;
  assign access_addr  = held_addr;
  assign access_wdata = held_wdata;

endmodule
