// DRAM write channel of the evacuator: destination drain, header writes and write responses.
module dfe_evac_dram_write
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           port_rst,          // core reset, asserted asynchronously
  input  logic [15:0]                    cfg_zone_base,
  input  logic [CTX_N-1:0][REGION_W-1:0] ctx_region,

  // WRITE CHANNEL
  output logic                           dram_aw_valid,
  input  logic                           dram_aw_ready,
  output logic [BEAT_ADDR_W-1:0]         dram_aw_addr,
  output logic [5:0]                     dram_aw_len,
  output logic                           dram_w_valid,
  input  logic                           dram_w_ready,
  output logic [BEAT_W-1:0]              dram_w_data,
  output logic                           dram_w_last,
  input  logic                           dram_b_valid,
  output logic                           dram_b_ready,
  input  logic                           dram_b_err,

  // DESTINATION DRAIN
  input  logic                           dc_valid,
  output logic                           dc_ready,
  input  logic [CTX_W-1:0]               dc_dctx,
  input  logic [5:0]                     dc_nbeats,
  input  logic [8:0]                     dc_granules,
  input  logic                           dw_valid,
  output logic                           dw_ready,
  input  logic [BEAT_W-1:0]              dw_data,

  // HEADER WRITERS (0 move map, 1 count write-back): beats 1 and 2 assembled word by word
  input  logic [1:0]                     hw_req,
  input  logic [1:0][REGION_W-1:0]       hw_region,
  input  logic [1:0][CTX_W-1:0]          hw_ctx,
  output logic [1:0]                     hw_grant,
  output logic                           hw_free,        // both beat slots empty and owned by the move map
  input  logic                           hw_beat_load,   // a whole move map beat
  input  logic [BEAT_W-1:0]              hw_beat_data,
  input  logic                           hw_word_valid,
  input  logic [2:0]                     hw_word_index,
  input  logic [63:0]                    hw_word_data,
  input  logic                           hw_beat_end,
  input  logic                           hw_beat_last,

  // RESPONSES AND DURABILITY
  output logic                           map_written_valid,
  output logic [CTX_W-1:0]               map_written_ctx,
  output logic                           writeback_written,
  output logic                           live_req,
  output logic [REGION_W-1:0]            live_region,
  output logic [LIVE_W-1:0]              live_data,
  input  logic                           live_grant,
  output logic                           durable_valid,
  output logic [CTX_W-1:0]               durable_dctx,

  output logic                           ev_write_error
);

  localparam logic [1:0] OWNER_NONE  = 2'd0;
  localparam logic [1:0] OWNER_DRAIN = 2'd1;
  localparam logic [1:0] OWNER_MAP   = 2'd2;
  localparam logic [1:0] OWNER_BACK  = 2'd3;

  localparam logic [1:0] RESP_DATA   = 2'd0;
  localparam logic [1:0] RESP_BEAT0  = 2'd1;
  localparam logic [1:0] RESP_MAP    = 2'd2;
  localparam logic [1:0] RESP_BACK   = 2'd3;

  localparam int RESP_DEPTH = 8;

  // ==========================================================================
  // DRAIN SEQUENCE
  // ==========================================================================

  typedef enum logic [2:0] {
    D_IDLE,
    D_DATA_OWN,
    D_DATA_W,
    D_DATA_B,
    D_BEAT0_OWN,
    D_BEAT0_W,
    D_BEAT0_B,
    D_LIVE
  } drain_state_t;

  drain_state_t     drain_state;
  drain_state_t     drain_next;
  logic [CTX_W-1:0] drain_ctx;
  logic [5:0]       drain_nbeats;
  logic [8:0]       drain_granules;
  logic [6:0]       drain_taken;
  logic [6:0]       drain_taken_next;
  logic [6:0]       drain_total;
  logic             drain_resp;        // response of the drain's last burst seen
  logic             dc_ready_q;
  logic             dw_ready_q;
  logic             dw_in;
  logic             dc_in;

  // WRITE OWNERSHIP
  logic [1:0] owner;
  logic       own_free;
  logic       grant_drain;
  logic       aw_valid_q;
  logic [3:0] resp_count;

  // BEAT REGISTERS
  logic                    port_valid;
  logic                    port_last;
  logic [BEAT_W-1:0]       port_data;
  logic                    spare_valid;
  logic                    spare_last;
  logic [BEAT_W-1:0]       spare_data;
  logic                    write_spare;       // the next beat goes to the spare register
  logic                    gathering;         // header words gathered, beat not ended
  logic                    head_pop;
  logic                    spare_down;
  logic                    slot_load;
  logic                    beat_write;
  logic                    beat_last;
  logic                    write_port;
  logic [1:0]              fill_next;

  // B INPUT REGISTER
  logic                   b_ready_q;
  logic                   b_valid_q;
  logic                   b_err_q;
  logic [RESP_DEPTH-1:0][1:0]       resp_kind;
  logic [RESP_DEPTH-1:0][CTX_W-1:0] resp_ctx;
  logic [2:0]             resp_write;
  logic [2:0]             resp_read;
  logic                   resp_push;
  logic [1:0]             resp_push_kind;
  logic [CTX_W-1:0]       resp_push_ctx;

  assign dc_in = dc_valid & dc_ready_q;
  assign dw_in = dw_valid & dw_ready_q;
  assign dc_ready = dc_ready_q;
  assign dw_ready = dw_ready_q;
  assign drain_taken_next = drain_taken + 7'(dw_in);

  always_comb begin
    drain_next = drain_state;
    case (drain_state)
      D_IDLE:      if (dc_in) drain_next = (dc_nbeats != 6'd0) ? D_DATA_OWN : D_BEAT0_OWN;
      D_DATA_OWN:  if (grant_drain) drain_next = D_DATA_W;
      D_DATA_W:    if (drain_taken_next == drain_total) drain_next = D_DATA_B;
      D_DATA_B:    if (drain_resp) drain_next = D_BEAT0_OWN;
      D_BEAT0_OWN: if (grant_drain) drain_next = D_BEAT0_W;
      D_BEAT0_W:   if (drain_taken_next == drain_total) drain_next = D_BEAT0_B;
      D_BEAT0_B:   if (drain_resp) drain_next = D_LIVE;
      D_LIVE:      if (live_grant) drain_next = D_IDLE;
      default:     drain_next = D_IDLE;
    endcase
  end

  assign live_req = drain_state == D_LIVE;
  assign live_region = ctx_region[drain_ctx];
  assign live_data = {1'b1, 6'd0, drain_granules};
  assign durable_valid = (drain_state == D_LIVE) && live_grant;
  assign durable_dctx = drain_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state <= D_IDLE;
      drain_ctx <= '0;
      drain_nbeats <= '0;
      drain_granules <= '0;
      drain_taken <= '0;
      drain_total <= '0;
      dc_ready_q <= 1'b0;
      dw_ready_q <= 1'b0;
    end else begin
      drain_state <= drain_next;
      dc_ready_q <= drain_next == D_IDLE;
      if (dc_in) begin
        drain_ctx <= dc_dctx;
        drain_nbeats <= dc_nbeats;
        drain_granules <= dc_granules;
      end
      if (grant_drain) begin
        drain_taken <= '0;
        drain_total <= (drain_state == D_DATA_OWN) ? {1'b0, drain_nbeats} : 7'd1;
      end else begin
        drain_taken <= drain_taken_next;
      end
      dw_ready_q <= (drain_next == D_DATA_W || drain_next == D_BEAT0_W)
                 && (grant_drain || drain_taken_next < drain_total)
                 && fill_next <= 2'd1;
    end
  end

  // ==========================================================================
  // WRITE OWNERSHIP AND ADDRESS REGISTER
  // ==========================================================================

  // A new burst starts only on an empty beat path, so beats of two bursts never mix.
  assign own_free = owner == OWNER_NONE && !port_valid && !spare_valid && !aw_valid_q
                 && resp_count < 4'(RESP_DEPTH);
  // Move maps go first: each is staged whole, so it holds the channel for two beats only.
  assign hw_grant[0] = own_free && hw_req[0];
  assign grant_drain = own_free && !hw_req[0] && (drain_state == D_DATA_OWN || drain_state == D_BEAT0_OWN);
  assign hw_grant[1] = own_free && !hw_req[0] && !grant_drain && hw_req[1];
  assign hw_free = owner == OWNER_MAP && !port_valid && !spare_valid;

  always_comb begin
    resp_push = 1'b1;
    resp_push_kind = RESP_DATA;
    resp_push_ctx = drain_ctx;
    if (hw_grant[0]) begin
      resp_push_kind = RESP_MAP;
      resp_push_ctx = hw_ctx[0];
    end else if (grant_drain) begin
      resp_push_kind = (drain_state == D_DATA_OWN) ? RESP_DATA : RESP_BEAT0;
    end else if (hw_grant[1]) begin
      resp_push_kind = RESP_BACK;
      resp_push_ctx = hw_ctx[1];
    end else begin
      resp_push = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      aw_valid_q <= 1'b0;
    end else if (rst) begin
      aw_valid_q <= 1'b0;
    end else if (hw_grant[0] || grant_drain || hw_grant[1]) begin
      aw_valid_q <= 1'b1;
    end else if (dram_aw_ready) begin
      aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
      dram_aw_addr <= '0;
      dram_aw_len <= '0;
    end else begin
      if (hw_grant[0]) begin
        owner <= OWNER_MAP;
        dram_aw_addr <= {cfg_zone_base, hw_region[0], 6'd1};
        dram_aw_len <= 6'd1;
      end else if (grant_drain) begin
        owner <= OWNER_DRAIN;
        if (drain_state == D_DATA_OWN) begin
          dram_aw_addr <= {cfg_zone_base, ctx_region[drain_ctx], 6'd3};
          dram_aw_len <= drain_nbeats - 6'd1;
        end else begin
          dram_aw_addr <= {cfg_zone_base, ctx_region[drain_ctx], 6'd0};
          dram_aw_len <= 6'd0;
        end
      end else if (hw_grant[1]) begin
        owner <= OWNER_BACK;
        dram_aw_addr <= {cfg_zone_base, hw_region[1], 6'd1};
        dram_aw_len <= 6'd1;
      end else if (head_pop && port_last) begin
        owner <= OWNER_NONE;
      end
    end
  end

  assign dram_aw_valid = aw_valid_q;

  // ==========================================================================
  // WRITE BEATS
  // ==========================================================================

  // The port register drives the channel and a spare register stands behind it, which moves
  // down as the port register empties. A beat goes to the port register when that is empty or
  // leaving and the spare is empty, else to the spare. Header words are gathered in the register
  // that write_spare names, which holds until the beat ends, and dw_ready keeps one register
  // free for every drain beat.
  assign head_pop = port_valid & dram_w_ready;
  assign spare_down = spare_valid & (!port_valid | dram_w_ready);
  assign slot_load = dw_in || hw_beat_end;
  assign beat_write = dw_in || hw_beat_load || hw_word_valid;
  assign beat_last = dw_in ? drain_taken_next == drain_total : hw_beat_last;
  assign write_port = !write_spare || (head_pop && !spare_valid && !gathering);
  assign fill_next = 2'(port_valid) + 2'(spare_valid) + 2'(dw_in) - 2'(head_pop);

  logic [BEAT_W-1:0] port_next;
  logic [BEAT_W-1:0] spare_next;
  logic              port_valid_next;
  logic              spare_valid_next;

  always_comb begin
    port_next = port_data;
    spare_next = spare_data;
    if (dw_in) begin
      port_next = dw_data;
      spare_next = dw_data;
    end else if (hw_beat_load) begin
      port_next = hw_beat_data;
      spare_next = hw_beat_data;
    end else if (hw_word_valid) begin
      for (int word = 0; word < 8; word++) begin
        if (hw_word_index == 3'(word)) begin
          port_next[64*word +: 64] = hw_word_data;
          spare_next[64*word +: 64] = hw_word_data;
        end
      end
    end
    if (spare_valid) begin
      port_next = spare_data;
    end
  end

  assign port_valid_next = spare_down || (slot_load && write_port) || (port_valid && !head_pop);
  assign spare_valid_next = (slot_load && !write_port) || (spare_valid && !spare_down);

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      port_valid <= 1'b0;
    end else if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      write_spare <= 1'b0;
      gathering <= 1'b0;
    end else begin
      if (spare_down) begin
        port_last <= spare_last;
      end else if (slot_load && write_port) begin
        port_last <= beat_last;
      end
      spare_valid <= spare_valid_next;
      if (slot_load && !write_port) begin
        spare_last <= beat_last;
      end
      gathering <= !slot_load && (gathering || hw_word_valid);
      if (slot_load) begin
        write_spare <= 1'b1;
      end else if (hw_word_valid) begin
        write_spare <= !write_port;
      end else if (!gathering && !port_valid_next && !spare_valid_next) begin
        write_spare <= 1'b0;
      end
    end
  end

  // The port register loads through a clock gate, so that dram_w_ready reaches the gate's
  // enable and not the 512 data enables. With the spare full, a load is always a move down.
  logic port_clk;

  dfe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (spare_down || (write_port && beat_write)),
    .test_enable (1'b0),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= port_next;
  end

  always_ff @(posedge clk) begin
    if (write_spare && beat_write) begin
      spare_data <= spare_next;
    end
  end

  assign dram_w_valid = port_valid;
  assign dram_w_data = port_data;
  assign dram_w_last = port_last;

  // ==========================================================================
  // WRITE RESPONSES
  // ==========================================================================

  logic             resp_pop;
  logic [1:0]       resp_head_kind;
  logic [CTX_W-1:0] resp_head_ctx;

  assign resp_pop = b_valid_q && resp_count != 4'd0;
  assign resp_head_kind = resp_kind[resp_read];
  assign resp_head_ctx = resp_ctx[resp_read];

  // The ready flop is kept apart from the acknowledge ready, which has the same function, so
  // that each stays at its own pin.
  (* keep *)
  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      b_ready_q <= 1'b0;
    end else if (rst) begin
      b_ready_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      b_err_q <= 1'b0;
      resp_write <= '0;
      resp_read <= '0;
      resp_count <= '0;
      drain_resp <= 1'b0;
      map_written_valid <= 1'b0;
      map_written_ctx <= '0;
      writeback_written <= 1'b0;
      ev_write_error <= 1'b0;
    end else begin
      b_valid_q <= dram_b_valid & b_ready_q;
      b_err_q <= dram_b_err;
      if (resp_push) begin
        resp_write <= resp_write + 3'd1;
      end
      if (resp_pop) begin
        resp_read <= resp_read + 3'd1;
      end
      resp_count <= resp_count + 4'(resp_push) - 4'(resp_pop);

      ev_write_error <= b_valid_q & b_err_q;
      map_written_valid <= resp_pop && resp_head_kind == RESP_MAP;
      map_written_ctx <= resp_head_ctx;
      writeback_written <= resp_pop && resp_head_kind == RESP_BACK;
      if (grant_drain) begin
        drain_resp <= 1'b0;
      end else if (resp_pop && (resp_head_kind == RESP_DATA || resp_head_kind == RESP_BEAT0)) begin
        drain_resp <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resp_push) begin
      resp_kind[resp_write] <= resp_push_kind;
      resp_ctx[resp_write] <= resp_push_ctx;
    end
  end

  assign dram_b_ready = b_ready_q;

endmodule
