// Count subsystem: link stage, four bank pipelines and the reissue network.
module dfe_count_unit
  import dfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_rst,        // core reset, asserted asynchronously

  // WEST EDGE: COUNT LINKS
  input  logic                               map_cnt0_valid,
  output logic                               map_cnt0_ready,
  input  logic [REGION_W-1:0]                map_cnt0_region,
  input  logic [SLOT_W-1:0]                  map_cnt0_slot,
  input  logic [1:0]                         map_cnt0_kind,
  input  logic                               map_cnt1_valid,
  output logic                               map_cnt1_ready,
  input  logic [REGION_W-1:0]                map_cnt1_region,
  input  logic [SLOT_W-1:0]                  map_cnt1_slot,
  input  logic [1:0]                         map_cnt1_kind,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0]                   ctx_valid,
  input  logic [CTX_N-1:0][REGION_W-1:0]     ctx_region,
  input  logic [CTX_N-1:0]                   ctx_acq_wait,
  input  logic [CTX_N-1:0]                   ctx_active,
  input  logic [CTX_N-1:0]                   ctx_rel_wait,
  input  logic [CTX_N-1:0][7:0]              ctx_commit_ptr,
  input  logic [CTX_N-1:0][CTX_W-1:0]        ctx_dest_id,
  output logic [CTX_N-1:0]                   ctx_busy,

  // MARKERS
  output logic [1:0]                         mk_valid,
  output logic [1:0]                         mk_release,
  output logic [1:0][CTX_W-1:0]              mk_ctx,
  output logic [1:0]                         mk_stray,

  // COMMITS
  input  logic                               cm_valid,
  output logic                               cm_ready,
  input  logic [CTX_W-1:0]                   cm_ctx,
  input  logic [SLOT_W-1:0]                  cm_slot,
  input  logic [CTX_W-1:0]                   cm_dctx,
  output logic                               cr_valid,
  output logic                               cr_live,
  output logic [SLOT_W-1:0]                  cr_dslot,
  output logic [7:0]                         cr_count,

  // INTERNAL OPERATIONS
  input  logic                               io_valid,
  output logic                               io_ready,
  input  logic [1:0]                         io_op,
  input  logic [CTX_W-1:0]                   io_ctx,
  input  logic [3:0]                         io_word,
  input  logic [63:0]                        io_data,
  output logic                               ir_valid,
  output logic [1:0]                         ir_op,
  output logic [CTX_W-1:0]                   ir_ctx,
  output logic [3:0]                         ir_word,
  output logic [63:0]                        ir_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PARK_DEPTH  = 4;                    // parked updates per bank
  localparam int QUEUE_W     = CTX_W + SLOT_W + 8;
  localparam int PARK_W      = CTX_W + 3 + SLOT_W + 8;
  localparam int REQUEST_N   = 3 * BANK_N + 2;   // queue heads, commit, parked updates, internal op, zeroing
  localparam int COMMIT_REQ  = BANK_N;
  localparam int PARK_REQ    = BANK_N + 1;
  localparam int IO_REQ      = 2 * BANK_N + 1;
  localparam int ZERO_REQ    = 2 * BANK_N + 2;

  localparam logic [REQUEST_N-1:0] PARK_FIRST = REQUEST_N'({BANK_N{1'b1}}) << PARK_REQ;
  // Internal ops and zeroing go ahead of commits and adds. The evacuator keeps them off the
  // streaming banks where it can, and a merge that waits delays the next source's data.
  localparam logic [REQUEST_N-1:0] OP_EARLY   = (REQUEST_N'(1) << IO_REQ) | (REQUEST_N'({BANK_N{1'b1}}) << ZERO_REQ);

  // LINK STAGE
  logic                               link_ready;
  logic [1:0]                         update_pending;
  logic [1:0][BANK_N-1:0]             update_bank;
  logic [1:0][CTX_W-1:0]              update_ctx;
  logic [1:0][SLOT_W-1:0]             update_slot;
  logic [1:0][7:0]                    update_addend;
  logic [1:0]                         update_taken;
  logic [1:0][CTX_W-1:0]              update_dest;
  logic [CTX_N-1:0]                   link_busy;

  // BANK STATE
  logic [BANK_N-1:0]                  bank_room;
  logic [BANK_N-1:0]                  bank_update_room;
  logic [BANK_N-1:0]                  room_next;
  logic [BANK_N-1:0]                  update_room_next;
  logic [BANK_N-1:0][1:0]             aimed;
  logic [BANK_N-1:0]                  bank_link;
  logic [BANK_N-1:0]                  bank_held;
  logic [1:0][BANK_N-1:0]             link_enter;

  // PARKED UPDATES
  logic [BANK_N-1:0][1:0]             park_push;
  logic [BANK_N-1:0][1:0][PARK_W-1:0] park_push_data;
  logic [BANK_N-1:0]                  park_valid;
  logic [BANK_N-1:0][PARK_W-1:0]      park_head;
  logic [BANK_N-1:0][2:0]             park_count;
  logic [BANK_N-1:0][PARK_DEPTH-1:0]  park_entry_valid;
  logic [BANK_N-1:0][PARK_DEPTH-1:0][PARK_W-1:0] park_entry;
  logic [BANK_N-1:0]                  park_ask;         // head is cleared and wants its bank
  logic [BANK_N-1:0]                  park_aged;

  // EXTERNAL UPDATE PER BANK
  logic [BANK_N-1:0]                  external_enter;
  logic [BANK_N-1:0][2:0]             external_ctx;
  logic [BANK_N-1:0][SLOT_W-1:0]      external_slot;
  logic [BANK_N-1:0][7:0]             external_addend;
  logic [BANK_N-1:0]                  external_redirect;
  logic [BANK_N-1:0][CTX_W-1:0]       external_dest;

  // INTERNAL REQUESTS
  logic [REQUEST_N-1:0][BANK_N-1:0]   request_target;
  logic [REQUEST_N-1:0]               request_blocked;
  logic [REQUEST_N-1:0]               request_urgent;
  logic [REQUEST_N-1:0]               grant;
  logic [REQUEST_N-1:0]               aged;
  logic [BANK_N-1:0][REQUEST_N-1:0]   bank_grant;

  // BANK PIPELINES
  logic [BANK_N-1:0]                  op_valid;
  logic [BANK_N-1:0][6:0]             op_address;
  logic [BANK_N-1:0][2:0]             op_lane;
  logic [BANK_N-1:0][7:0]             op_addend;
  logic [BANK_N-1:0]                  op_add;
  logic [BANK_N-1:0]                  op_merge;
  logic [BANK_N-1:0]                  op_zero;
  logic [BANK_N-1:0]                  op_commit;
  logic [BANK_N-1:0]                  op_redirect;
  logic [BANK_N-1:0][CTX_W-1:0]       op_ctx;
  logic [BANK_N-1:0][CTX_W-1:0]       op_dest;
  logic [BANK_N-1:0][63:0]            modify_word;
  logic [BANK_N-1:0][7:0]             modify_byte;
  logic [BANK_N-1:0]                  reissue_valid;
  logic [BANK_N-1:0][CTX_W-1:0]       reissue_ctx;
  logic [BANK_N-1:0][SLOT_W-1:0]      reissue_slot;
  logic [BANK_N-1:0][7:0]             reissue_addend;
  logic [BANK_N-1:0]                  read_may_reissue;
  logic [BANK_N-1:0]                  modify_may_reissue;
  logic [BANK_N-1:0][CTX_N-1:0]       pipe_busy;

  // REISSUE QUEUES
  logic [BANK_N-1:0]                  queue_valid;
  logic [BANK_N-1:0][QUEUE_W-1:0]     queue_head;
  logic [BANK_N-1:0][CTX_W-1:0]       queue_ctx;
  logic [BANK_N-1:0][SLOT_W-1:0]      queue_slot;
  logic [BANK_N-1:0][7:0]             queue_addend;
  logic [BANK_N-1:0][3:0]             queue_count;
  logic [BANK_N-1:0][QUEUE_DEPTH-1:0] queue_entry_valid;
  logic [BANK_N-1:0][QUEUE_DEPTH-1:0][QUEUE_W-1:0] queue_entry;

  // COMMIT TRACKING
  logic                               last_dest_valid;
  logic [CTX_W-1:0]                   last_dest;
  logic                               commit_read_valid;
  logic                               commit_read_same;
  logic [1:0]                         commit_read_bank;
  logic                               commit_modify_valid;
  logic                               commit_modify_same;
  logic [1:0]                         commit_modify_bank;
  logic [SLOT_W-1:0]                  previous_dslot;
  logic                               previous_live;
  logic [SLOT_W-1:0]                  commit_dslot;
  logic [7:0]                         commit_count;

  // INTERNAL OPERATION TRACKING
  logic                               io_read_valid;
  logic [1:0]                         io_read_op;
  logic [CTX_W-1:0]                   io_read_ctx;
  logic [3:0]                         io_read_word;
  logic [63:0]                        io_read_data;
  logic                               io_modify_valid;
  logic [1:0]                         io_modify_op;
  logic [CTX_W-1:0]                   io_modify_ctx;
  logic [3:0]                         io_modify_word;
  logic [63:0]                        io_modify_data;
  logic [1:0]                         io_read_bank;
  logic [BANK_N-1:0]                  io_modify_target;   // one-hot bank

  // INPUT BUFFERS
  logic [1:0]                         commit_held;
  logic [1:0][CTX_W-1:0]              commit_ctx;
  logic [1:0][SLOT_W-1:0]             commit_slot;
  logic [1:0][CTX_W-1:0]              commit_dest;
  logic [1:0][BANK_N-1:0]             commit_target;   // one-hot bank of the entry
  logic                               commit_write;    // entry taking the next commit
  logic                               commit_read;     // head entry
  logic                               commit_valid;
  logic [CTX_W-1:0]                   commit_head_ctx;
  logic [SLOT_W-1:0]                  commit_head_slot;
  logic [CTX_W-1:0]                   commit_head_dest;
  logic [1:0]                         io_held;
  logic [1:0][1:0]                    io_held_op;
  logic [1:0][CTX_W-1:0]              io_held_ctx;
  logic [1:0][3:0]                    io_held_word;
  logic [1:0][63:0]                   io_held_data;
  logic [1:0][BANK_N-1:0]             io_target;
  logic                               io_write;
  logic                               io_read;
  logic                               io_head_valid;
  logic [1:0]                         io_head_op;
  logic [CTX_W-1:0]                   io_head_ctx;
  logic [3:0]                         io_head_word;
  logic [63:0]                        io_head_data;
  logic                               io_head_zero;

  // CONTEXT ZEROING
  logic [BANK_N-1:0]                  zero_valid;      // words of the context still to clear
  logic [BANK_N-1:0][2:0]             zero_ctx;        // context [4:2]
  logic [BANK_N-1:0][3:0]             zero_word;
  logic [BANK_N-1:0]                  zero_finish;     // every word cleared, result not yet sent
  logic                               zero_take;
  logic [BANK_N-1:0]                  zero_start;
  logic [BANK_N-1:0]                  zero_emit;

  logic [CTX_N-1:0]                   cleared;         // ZERO done since the context was allocated
  logic [1:0]                         update_cleared;
  logic [CTX_N-1:0]                   busy_next;

  function automatic logic [CTX_N-1:0] decode_ctx(input logic valid, input logic [CTX_W-1:0] ctx);
    decode_ctx      = '0;
    decode_ctx[ctx] = valid;
  endfunction

  // LINK STAGE
  dfe_count_link u_link (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .link_valid       ({map_cnt1_valid, map_cnt0_valid}),
    .link_ready       (link_ready),
    .link_region      ({map_cnt1_region, map_cnt0_region}),
    .link_slot        ({map_cnt1_slot, map_cnt0_slot}),
    .link_kind        ({map_cnt1_kind, map_cnt0_kind}),
    .ctx_valid        (ctx_valid),
    .ctx_region       (ctx_region),
    .ctx_acq_wait     (ctx_acq_wait),
    .ctx_active       (ctx_active),
    .ctx_rel_wait     (ctx_rel_wait),
    .mk_valid         (mk_valid),
    .mk_release       (mk_release),
    .mk_ctx           (mk_ctx),
    .mk_stray         (mk_stray),
    .update_pending   (update_pending),
    .update_bank      (update_bank),
    .update_ctx       (update_ctx),
    .update_slot      (update_slot),
    .update_addend    (update_addend),
    .update_taken     (update_taken),
    .busy             (link_busy)
  );

  assign map_cnt0_ready = link_ready;
  assign map_cnt1_ready = link_ready;

  // INPUT BUFFERS
  // Commits and internal ops wait in two-entry buffers, so cm_ready and io_ready come from flops
  // and the bank arbitration stays inside the unit. An entry is granted from the cycle after it
  // is taken. A free entry under the write pointer loads the port every cycle, and a grant only
  // moves the read pointer, so the late grant drives no data enable.
  assign cm_ready = ~(commit_held[0] & commit_held[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_held  <= '0;
      commit_write <= 1'b0;
      commit_read  <= 1'b0;
    end else begin
      if (cm_valid & cm_ready) begin
        commit_held[commit_write] <= 1'b1;
        commit_write              <= ~commit_write;
      end
      if (grant[COMMIT_REQ]) begin
        commit_held[commit_read] <= 1'b0;
        commit_read              <= ~commit_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!commit_held[entry] && commit_write == 1'(entry)) begin
        commit_ctx[entry]  <= cm_ctx;
        commit_slot[entry] <= cm_slot;
        commit_dest[entry] <= cm_dctx;
        commit_target[entry] <= BANK_N'(1) << cm_ctx[1:0];
      end
    end
  end

  assign commit_valid     = commit_held[commit_read];
  assign commit_head_ctx  = commit_ctx[commit_read];
  assign commit_head_slot = commit_slot[commit_read];
  assign commit_head_dest = commit_dest[commit_read];

  assign io_ready = ~(io_held[0] & io_held[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      io_held  <= '0;
      io_write <= 1'b0;
      io_read  <= 1'b0;
    end else begin
      if (io_valid & io_ready) begin
        io_held[io_write] <= 1'b1;
        io_write          <= ~io_write;
      end
      if (grant[IO_REQ] | zero_take) begin
        io_held[io_read] <= 1'b0;
        io_read          <= ~io_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!io_held[entry] && io_write == 1'(entry)) begin
        io_held_op[entry]   <= io_op;
        io_held_ctx[entry]  <= io_ctx;
        io_held_word[entry] <= io_word;
        io_held_data[entry] <= io_data;
        io_target[entry]    <= BANK_N'(1) << io_ctx[1:0];
      end
    end
  end

  assign io_head_valid = io_held[io_read];
  assign io_head_op    = io_held_op[io_read];
  assign io_head_ctx   = io_held_ctx[io_read];
  assign io_head_word  = io_held_word[io_read];
  assign io_head_data  = io_held_data[io_read];
  assign io_head_zero  = io_head_op == IOP_ZERO;

  // CONTEXT ZEROING
  // A ZERO leaves the op buffer for the zeroing register of its bank, which clears the 16 words in
  // bank cycles that nothing else wants, so it takes one op slot instead of 16. Its result is sent
  // after the last word has entered R, in a cycle without another result.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      zero_start[bank] = io_head_valid & io_head_zero & io_target[io_read][bank] & ~zero_valid[bank] & ~zero_finish[bank];
    end
    zero_take = zero_start != '0;
    zero_emit = '0;
    if (!io_modify_valid) begin
      for (int bank = BANK_N - 1; bank >= 0; bank--) begin
        if (zero_finish[bank]) begin
          zero_emit = BANK_N'(1) << bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_valid  <= '0;
      zero_finish <= '0;
    end else begin
      for (int bank = 0; bank < BANK_N; bank++) begin
        if (zero_start[bank]) begin
          zero_valid[bank] <= 1'b1;
        end else if (grant[ZERO_REQ + bank] && zero_word[bank] == 4'd15) begin
          zero_valid[bank]  <= 1'b0;
          zero_finish[bank] <= 1'b1;
        end else if (zero_emit[bank]) begin
          zero_finish[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      if (zero_start[bank]) begin
        zero_ctx[bank]  <= io_head_ctx[4:2];
        zero_word[bank] <= '0;
      end else if (grant[ZERO_REQ + bank]) begin
        zero_word[bank] <= zero_word[bank] + 4'd1;
      end
    end
  end

  // CLEARED CONTEXTS
  // A destination is active from its grant, before its ZERO has run. Updates of a context wait in
  // their bank's park queue until the last word of its ZERO has entered R, so the ZERO cannot
  // overwrite them.
  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= '0;
    end else begin
      for (int c = 0; c < CTX_N; c++) begin
        if (!ctx_valid[c]) begin
          cleared[c] <= 1'b0;
        end else if (grant[ZERO_REQ + c % BANK_N] && zero_word[c % BANK_N] == 4'd15
                     && zero_ctx[c % BANK_N] == 3'(c / BANK_N)) begin
          cleared[c] <= 1'b1;
        end
      end
    end
  end

  // REISSUE ROOM
  // Queue room counts every op in R or M that may still push, so a push never finds the queue full.
  // Updates leave the last place to commits, which would otherwise starve behind redirected updates.
  // The room is registered from the claims of the next cycle, so the pipeline state of one bank
  // stays off the arbitration of the others.
  // The claims held now are summed early, and the push, the pop and the op entering R only pick the bound.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic [3:0] claimed;
      logic       op_may_reissue;
      logic [1:0] gain;

      claimed        = queue_count[bank] + {3'b000, read_may_reissue[bank]};
      op_may_reissue = bank_grant[bank][COMMIT_REQ] | (external_enter[bank] & external_redirect[bank]);
      gain           = 2'(reissue_valid[bank]) + 2'(op_may_reissue);
      if (grant[bank]) begin
        room_next[bank]        = claimed + 4'(gain) < 4'(QUEUE_DEPTH + 1);
        update_room_next[bank] = claimed + 4'(gain) < 4'(QUEUE_DEPTH);
      end else begin
        room_next[bank]        = claimed + 4'(gain) < 4'(QUEUE_DEPTH);
        update_room_next[bank] = claimed + 4'(gain) < 4'(QUEUE_DEPTH - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_room        <= '1;
      bank_update_room <= '1;
    end else begin
      bank_room        <= room_next;
      bank_update_room <= update_room_next;
    end
  end

  // PARKED UPDATE REQUESTS
  // Parked updates need two free places of the reissue queue and commits one. A parked head that
  // waits for room still ages, and once aged it keeps commits off its bank until the room is back,
  // so commits cannot starve it. A head that waits for its context's ZERO makes the bank's zeroing
  // urgent, because the links may be stalled behind it.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      park_ask[bank]  = park_valid[bank] & cleared[{park_head[bank][PARK_W-CTX_W-1 -: 3], 2'(bank)}];
      park_aged[bank] = aged[PARK_REQ + bank];
    end
    request_blocked = '0;
    request_urgent  = '0;
    for (int bank = 0; bank < BANK_N; bank++) begin
      request_blocked[PARK_REQ + bank] = park_ask[bank] & ~bank_update_room[bank];
      request_urgent[ZERO_REQ + bank]  = park_valid[bank] & ~park_ask[bank];
    end
  end

  // INTERNAL REQUESTS
  // Requests carry a one-hot bank, kept with each buffered entry, so the bank decode stays off the grant.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      for (int target = 0; target < BANK_N; target++) begin
        request_target[bank][target]          = queue_valid[bank] & (queue_ctx[bank][1:0] == 2'(target));
        request_target[PARK_REQ + bank][target] = 1'b0;
        request_target[ZERO_REQ + bank][target] = 1'b0;
      end
      request_target[PARK_REQ + bank][bank] = park_ask[bank] & bank_update_room[bank];
      request_target[ZERO_REQ + bank][bank] = zero_valid[bank];
      request_target[COMMIT_REQ][bank]      = commit_held[commit_read] & commit_target[commit_read][bank] & bank_room[bank]
                                            & ~park_aged[bank];
      request_target[IO_REQ][bank]          = io_held[io_read] & io_target[io_read][bank] & ~io_head_zero;
    end
  end

  dfe_count_arbiter #(
    .REQUEST_N  (REQUEST_N),
    .FIRST      (PARK_FIRST),
    .EARLY      (OP_EARLY),
    .WAIT_LIMIT (8)
  ) u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .request_target (request_target),
    .request_blocked (request_blocked),
    .request_urgent (request_urgent),
    .bank_link    (bank_link),
    .grant        (grant),
    .aged         (aged),
    .bank_grant   (bank_grant),
    .bank_held    (bank_held)
  );

  // LINK UPDATES
  // A link update enters R only while nothing is parked for its bank, so the updates of a bank enter
  // in the order of acceptance. Link 0 goes first, and an update that cannot enter parks. An update
  // of a context not yet cleared parks too, and link 1 parks behind it.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      update_cleared[l] = cleared[update_ctx[l]];
    end
    for (int bank = 0; bank < BANK_N; bank++) begin
      for (int l = 0; l < 2; l++) begin
        aimed[bank][l] = update_pending[l] & update_bank[l][bank];
      end
      bank_link[bank] = ((aimed[bank][0] & update_cleared[0]) | (~aimed[bank][0] & aimed[bank][1] & update_cleared[1]))
                      & ~park_valid[bank] & bank_update_room[bank];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      update_dest[l] = ctx_dest_id[update_ctx[l]];
    end

    update_taken = '0;
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic [1:0] held;
      logic [1:0] parked;
      logic       space_one;
      logic       space_two;

      for (int l = 0; l < 2; l++) begin
        park_push_data[bank][l] = {update_dest[l], update_ctx[l][4:2], update_slot[l], update_addend[l]};
      end
      link_enter[0][bank] = aimed[bank][0] & update_cleared[0] & bank_link[bank] & ~bank_held[bank];
      link_enter[1][bank] = aimed[bank][1] & update_cleared[1] & bank_link[bank] & ~bank_held[bank] & ~aimed[bank][0];

      space_one = park_count[bank] <= 3'(PARK_DEPTH - 1);
      space_two = park_count[bank] <= 3'(PARK_DEPTH - 2);
      held[0]   = aimed[bank][0] & ~link_enter[0][bank];
      held[1]   = aimed[bank][1] & ~link_enter[1][bank];
      parked[0] = held[0] & space_one;
      parked[1] = held[1] & (held[0] ? parked[0] & space_two : space_one);

      park_push[bank][0] = parked[0] | parked[1];
      park_push[bank][1] = parked[0] & parked[1];
      if (!parked[0]) begin
        park_push_data[bank][0] = park_push_data[bank][1];
      end
      update_taken = update_taken | {link_enter[1][bank] | parked[1], link_enter[0][bank] | parked[0]};
    end
  end

  // EXTERNAL UPDATE PER BANK
  // The commit pointer is read in the cycle the update enters R, so a commit one cycle ahead is seen.
  // The context table moves the pointer when a commit is taken into the buffer, so while the commit
  // waits there its own slot bounds the redirect range: the field below it is not yet written.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic [CTX_W-1:0] ctx;
      logic [7:0]       pointer;

      if (park_valid[bank]) begin
        {external_ctx[bank], external_slot[bank], external_addend[bank]} = park_head[bank][PARK_W-CTX_W-1:0];
      end else if (update_pending[0] && update_bank[0][bank]) begin
        external_ctx[bank]    = update_ctx[0][4:2];
        external_slot[bank]   = update_slot[0];
        external_addend[bank] = update_addend[0];
      end else begin
        external_ctx[bank]    = update_ctx[1][4:2];
        external_slot[bank]   = update_slot[1];
        external_addend[bank] = update_addend[1];
      end
      ctx = {external_ctx[bank], 2'(bank)};
      if (commit_valid && commit_head_ctx == ctx) begin
        pointer = {1'b0, commit_head_slot};
      end else if (commit_held[~commit_read] && commit_ctx[~commit_read] == ctx) begin
        pointer = {1'b0, commit_slot[~commit_read]};
      end else begin
        pointer = ctx_commit_ptr[ctx];
      end
      external_redirect[bank] = {1'b0, external_slot[bank]} < pointer;
      external_dest[bank]     = ctx_dest_id[ctx];
      external_enter[bank]    = grant[PARK_REQ + bank] | link_enter[0][bank] | link_enter[1][bank];
    end
  end

  // OPERATIONS ENTERING R
  // The low context bits of an op are its bank number, given as constants to keep the busy decode small.
  // At most one source enters a bank in a cycle, so the fields are an AND-OR of the one-hot selects
  // rather than a priority chain behind the late grant.
  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic       take_external;
      logic       take_commit;
      logic       take_io;
      logic       take_zero;

      take_external = external_enter[bank];
      take_commit   = bank_grant[bank][COMMIT_REQ];
      take_io       = bank_grant[bank][IO_REQ];
      take_zero     = bank_grant[bank][ZERO_REQ + bank];

      op_valid[bank]    = take_external | take_commit | take_io | take_zero;
      op_address[bank]  = ({7{take_external}} & {external_ctx[bank], external_slot[bank][6:3]})
                        | ({7{take_commit}} & {commit_head_ctx[4:2], commit_head_slot[6:3]})
                        | ({7{take_io}} & {io_head_ctx[4:2], io_head_word})
                        | ({7{take_zero}} & {zero_ctx[bank], zero_word[bank]});
      op_lane[bank]     = ({3{take_external}} & external_slot[bank][2:0])
                        | ({3{take_commit}} & commit_head_slot[2:0]);
      op_addend[bank]   = {8{take_external}} & external_addend[bank];
      op_add[bank]      = take_external & ~external_redirect[bank];
      op_merge[bank]    = take_io & (io_head_op == IOP_MERGE);
      op_zero[bank]     = take_zero;
      op_commit[bank]   = take_commit;
      op_redirect[bank] = take_external & external_redirect[bank];
      op_dest[bank]     = ({CTX_W{take_external}} & external_dest[bank])
                        | ({CTX_W{take_commit}} & commit_head_dest);

      for (int source = 0; source < BANK_N; source++) begin
        op_valid[bank]   = op_valid[bank] | bank_grant[bank][source];
        op_address[bank] = op_address[bank] | ({7{bank_grant[bank][source]}} & {queue_ctx[source][4:2], queue_slot[source][6:3]});
        op_lane[bank]    = op_lane[bank] | ({3{bank_grant[bank][source]}} & queue_slot[source][2:0]);
        op_addend[bank]  = op_addend[bank] | ({8{bank_grant[bank][source]}} & queue_addend[source]);
        op_add[bank]     = op_add[bank] | bank_grant[bank][source];
      end
      op_ctx[bank] = {op_address[bank][6:4], 2'(bank)};
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANK_N; bank++) begin : g_bank
    dfe_count_pipe u_pipe (
      .clk                (clk),
      .rst                (rst),
      .op_valid           (op_valid[bank]),
      .op_address         (op_address[bank]),
      .op_lane            (op_lane[bank]),
      .op_addend          (op_addend[bank]),
      .op_add             (op_add[bank]),
      .op_merge           (op_merge[bank]),
      .op_zero            (op_zero[bank]),
      .op_commit          (op_commit[bank]),
      .op_redirect        (op_redirect[bank]),
      .op_ctx             (op_ctx[bank]),
      .op_dest            (op_dest[bank]),
      .merge_data         (io_modify_data),
      .commit_slot        (commit_dslot),
      .modify_word        (modify_word[bank]),
      .modify_byte        (modify_byte[bank]),
      .reissue_valid      (reissue_valid[bank]),
      .reissue_ctx        (reissue_ctx[bank]),
      .reissue_slot       (reissue_slot[bank]),
      .reissue_addend     (reissue_addend[bank]),
      .read_may_reissue   (read_may_reissue[bank]),
      .modify_may_reissue (modify_may_reissue[bank]),
      .busy               (pipe_busy[bank])
    );

    dfe_count_queue #(
      .DEPTH  (QUEUE_DEPTH),
      .DATA_W (QUEUE_W)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .push        ({1'b0, reissue_valid[bank]}),
      .push_data   ({{QUEUE_W{1'b0}}, reissue_ctx[bank], reissue_slot[bank], reissue_addend[bank]}),
      .head_valid  (queue_valid[bank]),
      .head_data   (queue_head[bank]),
      .pop         (grant[bank]),
      .count       (queue_count[bank]),
      .entry_valid (queue_entry_valid[bank]),
      .entry_data  (queue_entry[bank])
    );

    assign {queue_ctx[bank], queue_slot[bank], queue_addend[bank]} = queue_head[bank];

    // Updates of this bank that could not enter R in their cycle
    dfe_count_queue #(
      .DEPTH  (PARK_DEPTH),
      .DATA_W (PARK_W)
    ) u_park (
      .clk         (clk),
      .rst         (rst),
      .push        (park_push[bank]),
      .push_data   (park_push_data[bank]),
      .head_valid  (park_valid[bank]),
      .head_data   (park_head[bank]),
      .pop         (grant[PARK_REQ + bank]),
      .count       (park_count[bank]),
      .entry_valid (park_entry_valid[bank]),
      .entry_data  (park_entry[bank])
    );
  end

  // DESTINATION SLOT COUNTER
  // The count restarts at 0 when the destination changes. A ZERO of the last destination also
  // restarts it, because a context id that comes back as a new destination is zeroed first.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_dest_valid <= 1'b0;
    end else if (grant[COMMIT_REQ]) begin
      last_dest_valid <= 1'b1;
    end else if (zero_take && io_head_ctx == last_dest) begin
      last_dest_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[COMMIT_REQ]) begin
      last_dest <= commit_head_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_read_valid   <= 1'b0;
      commit_modify_valid <= 1'b0;
    end else begin
      commit_read_valid   <= grant[COMMIT_REQ];
      commit_modify_valid <= commit_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[COMMIT_REQ]) begin
      commit_read_same <= last_dest_valid & (commit_head_dest == last_dest);
      commit_read_bank <= commit_head_ctx[1:0];
    end
    commit_modify_same <= commit_read_same;
    commit_modify_bank <= commit_read_bank;
  end

  assign commit_dslot = commit_modify_same ? previous_dslot + SLOT_W'(previous_live) : '0;
  assign commit_count = modify_byte[commit_modify_bank];

  always_ff @(posedge clk) begin
    if (commit_modify_valid) begin
      previous_dslot <= commit_dslot;
      previous_live  <= commit_count != 8'h00;
    end
  end

  // COMMIT RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= commit_modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    cr_live  <= commit_count != 8'h00;
    cr_dslot <= commit_dslot;
    cr_count <= commit_count;
  end

  // INTERNAL OPERATION TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      io_read_valid   <= 1'b0;
      io_modify_valid <= 1'b0;
    end else begin
      io_read_valid   <= grant[IO_REQ];
      io_modify_valid <= io_read_valid;
    end
  end

  // The head is copied every cycle and io_read_valid marks the granted one, so the grant stays off
  // the enables of these flops.
  always_ff @(posedge clk) begin
    io_read_op     <= io_head_op;
    io_read_ctx    <= io_head_ctx;
    io_read_word   <= io_head_word;
    io_read_data   <= io_head_data;
    io_read_bank   <= io_head_ctx[1:0];
    io_modify_op   <= io_read_op;
    io_modify_ctx  <= io_read_ctx;
    io_modify_word <= io_read_word;
    io_modify_data <= io_read_data;
    io_modify_target <= BANK_N'(1) << io_read_bank;
  end

  // INTERNAL OPERATION RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= io_modify_valid | (zero_emit != '0);
    end
  end

  always_ff @(posedge clk) begin
    ir_op   <= io_modify_op;
    ir_ctx  <= io_modify_ctx;
    ir_word <= io_modify_word;
    ir_data <= '0;
    for (int bank = 0; bank < BANK_N; bank++) begin
      if (io_modify_target[bank]) begin
        ir_data <= modify_word[bank];
      end
      if (zero_emit[bank]) begin
        ir_op  <= IOP_ZERO;
        ir_ctx <= {zero_ctx[bank], 2'(bank)};
      end
    end
  end

  // CONTEXTS IN FLIGHT
  // The flag is one cycle behind the stages. Every op moves between tracked places, and a marker
  // output comes with the same delay, so a drain never sees a false clear. A parked update also
  // holds the destination it may be reissued to, and so does a buffered commit.
  always_comb begin
    busy_next = link_busy;
    for (int entry = 0; entry < 2; entry++) begin
      busy_next = busy_next
                | decode_ctx(commit_held[entry], commit_ctx[entry])
                | decode_ctx(commit_held[entry], commit_dest[entry])
                | decode_ctx(io_held[entry], io_held_ctx[entry]);
    end
    for (int bank = 0; bank < BANK_N; bank++) begin
      busy_next = busy_next
                | pipe_busy[bank]
                | decode_ctx(zero_valid[bank] | zero_finish[bank], {zero_ctx[bank], 2'(bank)});
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        busy_next = busy_next | decode_ctx(queue_entry_valid[bank][entry], queue_entry[bank][entry][QUEUE_W-1 -: CTX_W]);
      end
      for (int entry = 0; entry < PARK_DEPTH; entry++) begin
        busy_next = busy_next
                  | decode_ctx(park_entry_valid[bank][entry], {park_entry[bank][entry][PARK_W-CTX_W-1 -: 3], 2'(bank)})
                  | decode_ctx(park_entry_valid[bank][entry], park_entry[bank][entry][PARK_W-1 -: CTX_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy <= '0;
    end else begin
      ctx_busy <= busy_next;
    end
  end

endmodule
