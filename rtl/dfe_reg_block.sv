// Register block of the register port in clk_reg.
module dfe_reg_block (
  input  logic        clk,
  input  logic        rst,              // asserted at a clock edge
  input  logic        port_rst,         // asserted at once

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CONFIGURATION
  output logic        rg_enable,
  output logic [8:0]  rg_threshold,
  output logic [15:0] rg_zone_base,

  // CORE RESOURCES
  output logic        rg_core_req,
  output logic        rg_core_we,
  output logic [15:0] rg_core_addr,
  output logic [31:0] rg_core_wdata,
  input  logic        rg_core_ack,
  input  logic [31:0] rg_core_rdata
);

  import dfe_pkg::THRESHOLD_CAP;

  // ADDRESS MAP
  localparam logic [15:0] ADDR_CTRL            = 16'h0000;
  localparam logic [15:0] ADDR_THRESHOLD       = 16'h0004;
  localparam logic [15:0] ADDR_ZONE_BASE       = 16'h0008;
  localparam logic [15:0] ADDR_STATUS          = 16'h000C;
  localparam logic [15:0] ADDR_MOVED           = 16'h0010;
  localparam logic [15:0] ADDR_FREED           = 16'h0014;
  localparam logic [15:0] ADDR_KEPT            = 16'h0018;
  localparam logic [15:0] ADDR_READ_ERRORS     = 16'h001C;
  localparam logic [15:0] ADDR_WRITE_ERRORS    = 16'h0020;
  localparam logic [15:0] ADDR_PROTOCOL_ERRORS = 16'h0024;
  localparam logic [15:0] ADDR_WINDOW_REGION   = 16'h0040;
  localparam logic [15:0] ADDR_WINDOW_DATA     = 16'h0044;
  localparam logic [15:0] ADDR_ID              = 16'h00FC;

  localparam logic [31:0] ID_VALUE          = 32'h44464531;
  localparam logic [8:0]  THRESHOLD_RESET   = 9'd128;
  localparam logic [8:0]  THRESHOLD_LIMIT   = 9'(THRESHOLD_CAP);

  // PORT REGISTERS
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we    <= reg_we;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // DECODE
  logic        core_access;
  logic        write_threshold;
  logic [11:0] window_region;

  always_comb begin
    case (request_addr)
      ADDR_STATUS,
      ADDR_MOVED,
      ADDR_FREED,
      ADDR_KEPT,
      ADDR_READ_ERRORS,
      ADDR_WRITE_ERRORS,
      ADDR_PROTOCOL_ERRORS,
      ADDR_WINDOW_DATA:     core_access = 1'b1;
      default:              core_access = 1'b0;
    endcase
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,      // waiting for the core side
    PORT_DONE       // acknowledged, waiting for the request to drop
  } port_state_t;

  port_state_t port_state;
  logic        local_access;

  assign local_access = (port_state == PORT_IDLE) & request & ~core_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_state  <= PORT_IDLE;
      rg_core_req <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request && core_access) begin
            rg_core_req <= 1'b1;
            port_state  <= PORT_CORE;
          end else if (request) begin
            port_state <= PORT_DONE;
          end
        end
        PORT_CORE: begin
          if (rg_core_ack) begin
            rg_core_req <= 1'b0;
            port_state  <= PORT_DONE;
          end
        end
        default: begin
          if (!request) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // Only the register reset clears the acknowledge between edges. A core reset never shortens
  // it, because the access that it ends is complete on both sides.
  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      reg_ack <= 1'b0;
    end else if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_access | (port_state == PORT_CORE & rg_core_ack);
    end
  end

  // The crossing samples these in clk_core, so they are held for the whole core access.
  // A window access carries the window region in write data bits [27:16].
  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && request && core_access) begin
      rg_core_we   <= request_we;
      rg_core_addr <= request_addr;
      if (request_addr == ADDR_WINDOW_DATA) begin
        rg_core_wdata <= {4'd0, window_region, request_wdata[15:0]};
      end else begin
        rg_core_wdata <= request_wdata;
      end
    end
  end

  // CONFIGURATION REGISTERS
  assign write_threshold = local_access & request_we & (request_addr == ADDR_THRESHOLD);

  always_ff @(posedge clk) begin
    if (rst) begin
      rg_enable     <= 1'b0;
      rg_threshold  <= THRESHOLD_RESET;
      rg_zone_base  <= 16'd0;
      window_region <= 12'd0;
    end else if (local_access && request_we) begin
      if (request_addr == ADDR_CTRL) begin
        rg_enable <= request_wdata[0];
      end
      if (write_threshold) begin
        rg_threshold <= (request_wdata[8:0] > THRESHOLD_LIMIT) ? THRESHOLD_LIMIT : request_wdata[8:0];
      end
      if (request_addr == ADDR_ZONE_BASE) begin
        rg_zone_base <= request_wdata[15:0];
      end
      if (request_addr == ADDR_WINDOW_REGION) begin
        window_region <= request_wdata[11:0];
      end
    end
  end

  // READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    case (request_addr)
      ADDR_CTRL:          local_rdata = {31'd0, rg_enable};
      ADDR_THRESHOLD:     local_rdata = {23'd0, rg_threshold};
      ADDR_ZONE_BASE:     local_rdata = {16'd0, rg_zone_base};
      ADDR_WINDOW_REGION: local_rdata = {20'd0, window_region};
      ADDR_ID:            local_rdata = ID_VALUE;
      default:            local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (local_access) begin
      reg_rdata <= local_rdata;
    end else if (port_state == PORT_CORE && rg_core_ack) begin
      reg_rdata <= rg_core_rdata;
    end
  end

endmodule
