// ============================================================================
// rsic_reg_bridge.sv
// Register port and its crossing into clk_core
// ============================================================================

module rsic_reg_bridge (
  // Register port
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core access
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t port_state;
  logic        reg_req_q;
  logic        cross_request;
  logic        ack_sync;
  logic        take_fields;
  logic        start_access;
  logic        finish_access;
  logic        request_sync;
  logic        request_seen;
  logic        request_rise;
  logic        core_ack;

  // Holding registers, no reset
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  // Request port register
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
    end
  end

  // Handshake
  assign start_access  = !rst_reg && port_state == PORT_IDLE && reg_req_q && !ack_sync;
  assign finish_access = !rst_reg && port_state == PORT_REQUEST && ack_sync;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      port_state    <= PORT_IDLE;
      cross_request <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start_access) begin
            cross_request <= 1'b1;
            port_state    <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (finish_access) begin
            cross_request <= 1'b0;
            reg_ack       <= 1'b1;
            port_state    <= PORT_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!reg_req_q) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Request holding and read data
  // The holding registers take the bus on every edge at which reg_req_q
  // takes reg_req while no request is seen and none is crossing, so they
  // hold the fields of the very sample that first finds reg_req high, and
  // nothing that the master drives after it lowers reg_req in a register
  // reset. They stay unchanged while the request crosses (PORT_REQUEST).
  assign take_fields = !reg_req_q && port_state != PORT_REQUEST;

  always_ff @(posedge clk_reg) begin
    if (take_fields) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (finish_access) begin
      reg_rdata <= hold_rdata;
    end
  end

  rsic_sync u_ack_sync (
    .clk       (clk_reg),
    .in_level  (core_ack),
    .out_level (ack_sync)
  );

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  rsic_sync u_request_sync (
    .clk       (clk_core),
    .in_level  (cross_request),
    .out_level (request_sync)
  );

  // Request edge and acknowledge level
  // A request still high when the core leaves reset is seen as a new edge,
  // so an access that waited through a core reset is made then.
  assign request_rise = !rst_core && request_sync && !request_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_rise;
      if (access_done) begin
        core_ack <= request_sync;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Access fields and read-data holding
  always_ff @(posedge clk_core) begin
    if (request_rise) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
    if (!rst_core && access_done) begin
      hold_rdata <= access_rdata;
    end
  end

endmodule
