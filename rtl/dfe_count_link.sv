// Count-link input registers, context match, markers and bank steering.
module dfe_count_link
  import dfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_rst,        // core reset, asserted asynchronously

  // WEST EDGE, BOTH LINKS
  input  logic [1:0]                         link_valid,
  output logic                               link_ready,
  input  logic [1:0][REGION_W-1:0]           link_region,
  input  logic [1:0][SLOT_W-1:0]             link_slot,
  input  logic [1:0][1:0]                    link_kind,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0]                   ctx_valid,
  input  logic [CTX_N-1:0][REGION_W-1:0]     ctx_region,
  input  logic [CTX_N-1:0]                   ctx_acq_wait,
  input  logic [CTX_N-1:0]                   ctx_active,
  input  logic [CTX_N-1:0]                   ctx_rel_wait,

  // MARKERS
  output logic [1:0]                         mk_valid,
  output logic [1:0]                         mk_release,
  output logic [1:0][CTX_W-1:0]              mk_ctx,
  output logic [1:0]                         mk_stray,        // per link, a marker that matched no waiting context

  // STEERED UPDATES
  output logic [1:0]                         update_pending,
  output logic [1:0][BANK_N-1:0]             update_bank,
  output logic [1:0][CTX_W-1:0]              update_ctx,
  output logic [1:0][SLOT_W-1:0]             update_slot,
  output logic [1:0][7:0]                    update_addend,
  input  logic [1:0]                         update_taken,      // entered R or parked

  output logic [CTX_N-1:0]                   busy
);

  // INPUT SKID
  logic                                      ready_q;
  logic                                      accept;            // a pair is taken at this edge
  logic [1:0]                                skid_held;         // entry 0 is the older
  logic [1:0][1:0]                           skid_valid;
  logic [1:0][1:0][REGION_W-1:0]             skid_region;
  logic [1:0][1:0][SLOT_W-1:0]               skid_slot;
  logic [1:0][1:0][1:0]                      skid_kind;
  logic                                      skid_pop;
  logic                                      skid_push;
  logic [1:0]                                skid_held_next;
  logic [2:0]                                occupancy;

  // INPUT REGISTERS
  logic                                      input_load;
  logic [1:0]                                input_valid;
  logic [1:0][REGION_W-1:0]                  input_region;
  logic [1:0][SLOT_W-1:0]                    input_slot;
  logic [1:0][1:0]                           input_kind;

  // CONTEXT MATCH
  logic [1:0][CTX_N-1:0]                     region_hit;
  logic [1:0][CTX_N-1:0]                     acquire_hit;
  logic [1:0][CTX_N-1:0]                     release_hit;
  logic [1:0][CTX_N-1:0]                     update_hit;
  logic [CTX_N-1:0]                          acquire_pending;   // marker passed on, table not yet active
  logic [1:0][BANK_N-1:0]                    hit_bank;
  logic [1:0][CTX_W-1:0]                     hit_ctx;
  logic [1:0][CTX_W-1:0]                     marker_ctx;

  // STEERING REGISTERS
  logic [1:0]                                steer_pending;
  logic [1:0][BANK_N-1:0]                    steer_bank;
  logic [1:0][CTX_W-1:0]                     steer_ctx;
  logic [1:0][SLOT_W-1:0]                    steer_slot;
  logic [1:0][7:0]                           steer_addend;
  logic                                      steer_done;
  logic                                      same_slot;         // both links name one slot
  logic [1:0]                                next_pending;
  logic [1:0][BANK_N-1:0]                    next_bank;

  assign link_ready = ready_q;

  // INPUT SKID
  // Ready comes from a flop that sees only the occupancy and this cycle's transfer, so the context
  // match and the bank arbitration stay off it. The input registers and two skid entries hold the
  // three pairs that can be accepted before a stall reaches ready.
  assign accept     = ready_q & (link_valid != '0);
  assign input_load = steer_done | (input_valid == '0);
  assign skid_pop   = input_load & skid_held[0];
  assign skid_push  = accept & (skid_held[0] | ~input_load);
  assign occupancy  = 3'(input_valid != '0) + 3'(skid_held[0]) + 3'(skid_held[1]) + 3'(accept);

  always_comb begin
    if (skid_pop) begin
      skid_held_next[0] = skid_held[1] | skid_push;
      skid_held_next[1] = skid_held[1] & skid_push;
    end else begin
      skid_held_next[0] = skid_held[0] | skid_push;
      skid_held_next[1] = skid_held[1] | (skid_held[0] & skid_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_held <= '0;
    end else begin
      skid_held <= skid_held_next;
    end
  end

  // The ready flop drives both link pins and is also cleared at once by the core reset.
  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= occupancy <= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop ? skid_held[1] : skid_held[0]) begin
      skid_valid[0]  <= skid_pop ? skid_valid[1] : skid_valid[0];
      skid_region[0] <= skid_pop ? skid_region[1] : skid_region[0];
      skid_slot[0]   <= skid_pop ? skid_slot[1] : skid_slot[0];
      skid_kind[0]   <= skid_pop ? skid_kind[1] : skid_kind[0];
    end else begin
      skid_valid[0]  <= link_valid;
      skid_region[0] <= link_region;
      skid_slot[0]   <= link_slot;
      skid_kind[0]   <= link_kind;
    end
    if (!skid_held[1] || skid_pop) begin
      skid_valid[1]  <= link_valid;
      skid_region[1] <= link_region;
      skid_slot[1]   <= link_slot;
      skid_kind[1]   <= link_kind;
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else if (input_load) begin
      if (skid_held[0]) begin
        input_valid <= skid_valid[0];
      end else begin
        input_valid <= accept ? link_valid : 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_region <= skid_held[0] ? skid_region[0] : link_region;
      input_slot   <= skid_held[0] ? skid_slot[0] : link_slot;
      input_kind   <= skid_held[0] ? skid_kind[0] : link_kind;
    end
  end

  // CONTEXT MATCH
  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      acquire_pending[c] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        acquire_pending[c] = acquire_pending[c] | (mk_valid[l] & ~mk_release[l] & (mk_ctx[l] == CTX_W'(c)));
      end
    end

    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < CTX_N; c++) begin
        region_hit[l][c]  = ctx_valid[c] & (ctx_region[c] == input_region[l]);
        acquire_hit[l][c] = input_valid[l] & (input_kind[l] == UPD_ACQ) & region_hit[l][c] & ctx_acq_wait[c];
        release_hit[l][c] = input_valid[l] & (input_kind[l] == UPD_REL) & region_hit[l][c] & ctx_rel_wait[c];
      end
    end

    // An acquire marker on the other link opens the region to an update of the same cycle
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < CTX_N; c++) begin
        update_hit[l][c] = input_valid[l] & ~input_kind[l][1] & region_hit[l][c]
                         & (ctx_active[c] | acquire_pending[c] | acquire_hit[1-l][c]);
      end
    end

    for (int l = 0; l < 2; l++) begin
      hit_bank[l]   = '0;
      hit_ctx[l]    = '0;
      marker_ctx[l] = '0;
      for (int c = 0; c < CTX_N; c++) begin
        if (update_hit[l][c]) begin
          hit_bank[l][c % BANK_N] = 1'b1;
          hit_ctx[l]              = hit_ctx[l] | CTX_W'(c);
        end
        if (acquire_hit[l][c] || release_hit[l][c]) begin
          marker_ctx[l] = marker_ctx[l] | CTX_W'(c);
        end
      end
    end
  end

  // MARKERS
  always_ff @(posedge clk) begin
    if (rst) begin
      mk_valid <= '0;
      mk_stray <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        mk_valid[l] <= steer_done & ((acquire_hit[l] | release_hit[l]) != '0);
        mk_stray[l] <= steer_done & input_valid[l] & input_kind[l][1] & ((acquire_hit[l] | release_hit[l]) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      mk_release[l] <= input_kind[l] == UPD_REL;
      mk_ctx[l]     <= marker_ctx[l];
    end
  end

  // STEERED UPDATES
  assign update_pending = steer_pending;
  assign update_bank    = steer_bank;
  assign update_ctx     = steer_ctx;
  assign update_slot    = steer_slot;
  assign update_addend  = steer_addend;
  assign steer_done     = (steer_pending & ~update_taken) == '0;

  // SAME-SLOT PAIR
  // Two updates to one slot in one cycle travel as one op of +2, -2 or nothing, so a commit can never
  // fall between them and see a count that neither order of the pair passes through.
  assign same_slot = update_hit[0] != '0 && update_hit[1] != '0
                  && input_region[0] == input_region[1] && input_slot[0] == input_slot[1];

  // STEERING REGISTERS
  always_comb begin
    if (steer_done) begin
      next_pending[0] = (update_hit[0] != '0) & ~(same_slot & (input_kind[0][0] != input_kind[1][0]));
      next_pending[1] = (update_hit[1] != '0) & ~same_slot;
      next_bank       = hit_bank;
    end else begin
      next_pending = steer_pending & ~update_taken;
      next_bank    = steer_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_pending <= '0;
    end else begin
      steer_pending <= next_pending;
    end
  end

  always_ff @(posedge clk) begin
    steer_bank <= next_bank;
    if (steer_done) begin
      steer_ctx  <= hit_ctx;
      steer_slot <= input_slot;
      for (int l = 0; l < 2; l++) begin
        steer_addend[l] <= input_kind[l][0] ? 8'hFF : 8'h01;
      end
      if (same_slot) begin
        steer_addend[0] <= input_kind[0][0] ? 8'hFE : 8'h02;
      end
    end
  end

  // CONTEXTS IN FLIGHT
  always_comb begin
    busy = update_hit[0] | update_hit[1];
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < CTX_N; c++) begin
        if (steer_pending[l] && steer_ctx[l] == CTX_W'(c)) begin
          busy[c] = 1'b1;
        end
      end
    end
  end

endmodule
