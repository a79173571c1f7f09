// Clock-domain crossing of configuration and core register accesses.
module dfe_crossing (
  // REGISTER DOMAIN
  input  logic        clk_reg,
  input  logic        reg_rst,         // asserted at a clk_reg edge
  input  logic        rg_enable,
  input  logic [8:0]  rg_threshold,
  input  logic [15:0] rg_zone_base,
  input  logic        rg_core_req,
  input  logic        rg_core_we,
  input  logic [15:0] rg_core_addr,
  input  logic [31:0] rg_core_wdata,
  output logic        rg_core_ack,
  output logic [31:0] rg_core_rdata,

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        core_rst,        // asserted at once
  input  logic        core_rst_sync,   // asserted at a clk_core edge
  input  logic        core_reg_rst,    // asserted at a clk_core edge
  output logic        cfg_enable,
  output logic [8:0]  cfg_threshold,
  output logic [15:0] cfg_zone_base,
  input  logic        st_idle,
  input  logic        ev_moved,
  input  logic        ev_freed,
  input  logic        ev_kept,
  input  logic        ev_read_error,
  input  logic        ev_write_error,
  input  logic [1:0]  ev_protocol_error,   // errors of one cycle, 0 to 3

  // LIVE-COUNT WINDOW
  output logic        wn_valid,
  input  logic        wn_ready,
  output logic        wn_we,
  output logic [11:0] wn_region,
  output logic [15:0] wn_wdata,
  input  logic        wn_rvalid,
  input  logic [15:0] wn_rdata
);

  // Both channels are four-phase handshakes. The request level comes from clk_reg and the
  // acknowledge level from clk_core, each through a synchronizer. The data beside a request
  // is held from one clk_reg cycle before it rises until the acknowledge is seen, and the
  // data returned with an acknowledge is held until the next request.

  // CORE RESET SEEN IN CLK_REG
  logic core_rst_seen;

  dfe_reset_sync u_core_reset_in_reg (
    .clk       (clk_reg),
    .rst_n     (~core_rst),
    .test_mode (1'b0),
    .rst       (),
    .rst_sync  (core_rst_seen)
  );

  // REGISTER SIDE: CONFIGURATION
  // The configuration is sent again and again. A core reset abandons the handshake in flight,
  // so the first values that the core takes after its reset are captured after it.
  typedef enum logic [1:0] {
    CONFIG_WAIT,    // acknowledge still high
    CONFIG_LOAD,
    CONFIG_SEND
  } config_state_t;

  config_state_t config_state;
  logic          config_req;
  logic          config_ack_seen;
  logic          held_enable;
  logic [8:0]    held_threshold;
  logic [15:0]   held_zone_base;

  always_ff @(posedge clk_reg) begin
    if (reg_rst || core_rst_seen) begin
      config_state <= CONFIG_WAIT;
      config_req   <= 1'b0;
    end else begin
      case (config_state)
        CONFIG_WAIT: begin
          if (!config_ack_seen) begin
            config_state <= CONFIG_LOAD;
          end
        end
        CONFIG_LOAD: begin
          config_req   <= 1'b1;
          config_state <= CONFIG_SEND;
        end
        default: begin
          if (config_ack_seen) begin
            config_req   <= 1'b0;
            config_state <= CONFIG_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (config_state == CONFIG_WAIT && !config_ack_seen) begin
      held_enable    <= rg_enable;
      held_threshold <= rg_threshold;
      held_zone_base <= rg_zone_base;
    end
  end

  // REGISTER SIDE: CORE ACCESS
  // The request stays up until the register block withdraws it. The acknowledge level is
  // masked from the clk_reg edge that sees the core reset, so an access that the core had not
  // yet acknowledged then is performed again after the reset.
  logic access_req;
  logic access_ack_seen;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      access_req <= 1'b0;
    end else if (access_req) begin
      access_req <= rg_core_req;
    end else begin
      access_req <= rg_core_req & ~access_ack_seen;
    end
  end

  assign rg_core_ack = access_req & access_ack_seen & ~core_rst_seen;

  // SYNCHRONIZERS
  logic config_ack;
  logic access_ack;
  logic config_req_seen;
  logic access_req_seen;

  dfe_sync #(
    .WIDTH (2)
  ) u_sync_to_reg (
    .clk (clk_reg),
    .rst (reg_rst),
    .d   ({config_ack, access_ack}),
    .q   ({config_ack_seen, access_ack_seen})
  );

  dfe_sync #(
    .WIDTH (2)
  ) u_sync_to_core (
    .clk (clk_core),
    .rst (core_rst_sync),
    .d   ({config_req, access_req}),
    .q   ({config_req_seen, access_req_seen})
  );

  // CORE SIDE: CONFIGURATION
  // A register-domain reset drops the acknowledge and ignores the request, so no value is
  // taken while the register side resets.
  logic core_enable;
  logic config_taken;    // since the core reset

  always_ff @(posedge clk_core) begin
    if (core_rst_sync) begin
      config_ack    <= 1'b0;
      config_taken  <= 1'b0;
      core_enable   <= 1'b0;
      cfg_threshold <= 9'd128;
      cfg_zone_base <= 16'd0;
    end else if (core_reg_rst) begin
      config_ack  <= 1'b0;
      core_enable <= 1'b0;
    end else if (config_req_seen && !config_ack) begin
      config_ack    <= 1'b1;
      config_taken  <= 1'b1;
      core_enable   <= held_enable;
      cfg_threshold <= held_threshold;
      cfg_zone_base <= held_zone_base;
    end else if (!config_req_seen) begin
      config_ack <= 1'b0;
    end
  end

  assign cfg_enable = core_enable & ~core_reg_rst;

  // CORE SIDE: EVENT COUNTERS
  localparam int COUNTER_N = 6;

  logic [COUNTER_N-1:0][1:0]  counter_event;
  logic [COUNTER_N-1:0][31:0] counter;

  assign counter_event = {ev_protocol_error, {1'b0, ev_write_error}, {1'b0, ev_read_error}, {1'b0, ev_kept},
                          {1'b0, ev_freed}, {1'b0, ev_moved}};

  always_ff @(posedge clk_core) begin
    if (core_rst_sync) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTER_N; i++) begin
        if (counter_event[i] != 2'd0) begin
          counter[i] <= counter[i] + 32'(counter_event[i]);
        end
      end
    end
  end

  // CORE SIDE: ACCESS
  localparam logic [4:0] INDEX_STATUS      = 5'h03;   // address bits [6:2]
  localparam logic [4:0] INDEX_MOVED       = 5'h04;
  localparam logic [4:0] INDEX_WINDOW_DATA = 5'h11;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WINDOW,   // window request to the scanner
    ACCESS_WAIT,     // waiting for the window to complete
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          access_we;
  logic [4:0]    access_index;
  logic [27:0]   access_wdata;
  logic [31:0]   access_rdata;

  // A register-domain reset only drops the request. The access in progress finishes and
  // the acknowledge falls again well within the minimum reset length, while the
  // register-side synchronizer is still held in reset. After a core reset no access is
  // served before the configuration, so STATUS never shows the reset value of enable.
  always_ff @(posedge clk_core) begin
    if (core_rst_sync) begin
      access_state <= ACCESS_IDLE;
      access_ack   <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_req_seen && config_taken) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (access_index == INDEX_WINDOW_DATA) begin
            access_state <= ACCESS_WINDOW;
          end else begin
            access_ack   <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_WINDOW: begin
          if (wn_ready) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (wn_rvalid) begin
            access_ack   <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        default: begin
          if (!access_req_seen) begin
            access_ack   <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Taken once per request from the held register-side values
  always_ff @(posedge clk_core) begin
    if (access_state == ACCESS_IDLE && access_req_seen && config_taken) begin
      access_we    <= rg_core_we;
      access_index <= rg_core_addr[6:2];
      access_wdata <= rg_core_wdata[27:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_state == ACCESS_DECODE) begin
      if (access_index == INDEX_STATUS) begin
        access_rdata <= {31'd0, st_idle};
      end else if (access_index >= INDEX_MOVED && access_index < INDEX_MOVED + 5'(COUNTER_N)) begin
        access_rdata <= counter[access_index - INDEX_MOVED];
      end else begin
        access_rdata <= 32'd0;
      end
    end else if (access_state == ACCESS_WAIT && wn_rvalid && !access_we) begin
      access_rdata <= {16'd0, wn_rdata};
    end
  end

  assign rg_core_rdata = access_rdata;

  // WINDOW REQUEST
  assign wn_valid  = (access_state == ACCESS_WINDOW);
  assign wn_we     = access_we;
  assign wn_region = access_wdata[27:16];
  assign wn_wdata  = access_wdata[15:0];

endmodule
