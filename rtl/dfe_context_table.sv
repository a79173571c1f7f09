// Context table of the open regions with allocation, markers, acknowledges and ownership messages.
module dfe_context_table
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           port_rst,          // core reset, asserted asynchronously

  // EXPORTS
  output logic [CTX_N-1:0]               ctx_valid,
  output logic [CTX_N-1:0][REGION_W-1:0] ctx_region,
  output logic [CTX_N-1:0]               ctx_acq_wait,
  output logic [CTX_N-1:0]               ctx_active,
  output logic [CTX_N-1:0]               ctx_rel_wait,
  output logic [CTX_N-1:0][7:0]          ctx_commit_ptr,
  output logic [CTX_N-1:0][CTX_W-1:0]    ctx_dest_id,
  output logic [CTX_N-1:0]               ctx_visible,
  output logic [CTX_N-1:0][1:0]          ctx_way,
  output logic [CTX_N-1:0]               ctx_kept,
  input  logic [CTX_N-1:0]               ctx_busy,

  // MARKERS, COMMITS AND FINISHED SOURCES
  input  logic [1:0]                     mk_valid,
  input  logic [1:0]                     mk_release,
  input  logic [1:0][CTX_W-1:0]          mk_ctx,
  input  logic [1:0]                     mk_stray,          // per link, a marker that matched no waiting context
  input  logic                           cm_valid,
  input  logic                           cm_ready,
  input  logic [CTX_W-1:0]               cm_ctx,
  input  logic [SLOT_W-1:0]              cm_slot,
  input  logic                           sd_valid,
  input  logic [CTX_W-1:0]               sd_ctx,
  input  logic                           sd_err,

  // ACKNOWLEDGES
  input  logic                           cmp_ack_valid,
  output logic                           cmp_ack_ready,
  input  logic [REGION_W-1:0]            cmp_ack_region,

  // OWNERSHIP MESSAGES
  output logic                           map_own_valid,
  input  logic                           map_own_ready,
  output logic [1:0]                     map_own_op,
  output logic [REGION_W-1:0]            map_own_region,

  // ALLOCATION
  output logic [CTX_W-1:0]               alloc_ctx,
  output logic                           alloc_ok,
  output logic [5:0]                     free_count,
  input  logic [BANK_N-1:0]              alloc_avoid,       // banks to keep the next context out of
  input  logic [BANK_N-1:0]              alloc_spare,       // banks to spare where another is free
  input  logic                           alloc_source,
  input  logic                           alloc_dest,
  input  logic [REGION_W-1:0]            alloc_region,

  // PHASE EVENTS
  input  logic                           zero_done_valid,
  input  logic [CTX_W-1:0]               zero_done_ctx,
  input  logic                           zero_dest_valid,
  input  logic [CTX_W-1:0]               zero_dest_ctx,
  input  logic                           header_take_valid,
  input  logic [CTX_W-1:0]               header_take_ctx,
  input  logic                           assign_valid,
  input  logic [CTX_W-1:0]               assign_ctx,
  input  logic [CTX_W-1:0]               assign_dctx,
  input  logic                           assign_empty,
  input  logic                           assign_kept,
  input  logic                           close_valid,
  input  logic [CTX_W-1:0]               close_dctx,
  input  logic                           durable_valid,
  input  logic [CTX_W-1:0]               durable_dctx,
  input  logic                           map_sent_valid,
  input  logic [CTX_W-1:0]               map_sent_ctx,
  input  logic                           map_written_valid,
  input  logic [CTX_W-1:0]               map_written_ctx,
  input  logic                           claim_valid,
  input  logic [CTX_W-1:0]               claim_ctx,
  input  logic [1:0]                     claim_way,
  input  logic                           visible_valid,
  input  logic [CTX_W-1:0]               visible_ctx,
  input  logic                           moved_valid,
  input  logic [CTX_W-1:0]               moved_ctx,
  input  logic                           writeback_done_valid,
  input  logic [CTX_W-1:0]               writeback_done_ctx,
  input  logic                           hidden_valid,
  input  logic [CTX_W-1:0]               hidden_ctx,
  input  logic                           free_valid,
  input  logic [CTX_W-1:0]               free_ctx,
  input  logic [CTX_W-1:0]               free_dctx,

  // REQUESTS TO THE ENGINES
  output logic [CTX_N-1:0]               header_req,
  output logic [CTX_N-1:0]               map_req,
  output logic [CTX_N-1:0]               insert_req,
  output logic [CTX_N-1:0]               writeback_req,
  output logic [CTX_N-1:0]               tail_req,
  output logic [2:0]                     waiting_sources,   // admitted, header not yet read
  output logic                           front_busy,        // some source not yet given a destination
  output logic [BANK_N-1:0]              front_banks,       // banks of the sources not yet given a destination

  output logic [1:0]                     ev_protocol_error  // protocol errors of the cycle, 0 to 3
);

  // PHASES
  localparam logic [4:0] PH_FREE      = 5'd0;
  localparam logic [4:0] PH_SRC_ZERO  = 5'd1;
  localparam logic [4:0] PH_ACQ_REQ   = 5'd2;
  localparam logic [4:0] PH_ACQ_SENT  = 5'd3;
  localparam logic [4:0] PH_ACQ_WAIT  = 5'd4;
  localparam logic [4:0] PH_HDR_REQ   = 5'd5;
  localparam logic [4:0] PH_FRONT     = 5'd6;
  localparam logic [4:0] PH_STREAM    = 5'd7;
  localparam logic [4:0] PH_MAP_REQ   = 5'd8;
  localparam logic [4:0] PH_MAP_WAIT  = 5'd9;
  localparam logic [4:0] PH_INS_REQ   = 5'd10;
  localparam logic [4:0] PH_MOVED     = 5'd11;
  localparam logic [4:0] PH_DST_ZERO  = 5'd12;
  localparam logic [4:0] PH_OPEN      = 5'd13;
  localparam logic [4:0] PH_CLOSED    = 5'd14;
  localparam logic [4:0] PH_DURABLE   = 5'd15;
  localparam logic [4:0] PH_REL_REQ   = 5'd16;
  localparam logic [4:0] PH_REL_SENT  = 5'd17;
  localparam logic [4:0] PH_REL_WAIT  = 5'd18;
  localparam logic [4:0] PH_DRAIN     = 5'd19;
  localparam logic [4:0] PH_WB_REQ    = 5'd20;
  localparam logic [4:0] PH_DONE_REQ  = 5'd21;
  localparam logic [4:0] PH_DONE_SENT = 5'd22;
  localparam logic [4:0] PH_TAIL      = 5'd23;

  logic [CTX_N-1:0][4:0] phase;
  logic [CTX_N-1:0]      stream_done;     // every line of the source committed or discarded
  logic [CTX_N-1:0]      dest_durable;
  logic [CTX_N-1:0]      assigned;        // source has a destination
  logic [CTX_N-1:0]      drain_idle;      // no operation in flight in the previous cycle
  logic [CTX_N-1:0]      ctx_is_dest;

  function automatic logic [CTX_W-1:0] first_index(input logic [CTX_N-1:0] vector);
    first_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_index = CTX_W'(i);
      end
    end
  endfunction

  // REQUEST VECTORS
  logic [CTX_N-1:0] acquire_req;
  logic [CTX_N-1:0] release_req;
  logic [CTX_N-1:0] done_req;
  logic [CTX_N-1:0] waiting_vector;
  logic [CTX_N-1:0] front_vector;

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      ctx_valid[c] = phase[c] != PH_FREE;
      acquire_req[c] = phase[c] == PH_ACQ_REQ;
      release_req[c] = phase[c] == PH_REL_REQ;
      done_req[c] = phase[c] == PH_DONE_REQ;
      header_req[c] = phase[c] == PH_HDR_REQ;
      map_req[c] = phase[c] == PH_MAP_REQ;
      insert_req[c] = phase[c] == PH_INS_REQ;
      writeback_req[c] = phase[c] == PH_WB_REQ;
      tail_req[c] = phase[c] == PH_TAIL;
      waiting_vector[c] = (phase[c] >= PH_SRC_ZERO) && (phase[c] <= PH_HDR_REQ);
      front_vector[c] = (phase[c] >= PH_SRC_ZERO) && (phase[c] <= PH_FRONT);
    end
  end

  logic [5:0] waiting_total;

  always_comb begin
    waiting_total = '0;
    for (int c = 0; c < CTX_N; c++) begin
      waiting_total = waiting_total + 6'(waiting_vector[c]);
    end
    waiting_sources = (waiting_total > 6'd7) ? 3'd7 : waiting_total[2:0];
  end

  assign front_busy = |front_vector;

  always_comb begin
    front_banks = '0;
    for (int c = 0; c < CTX_N; c++) begin
      front_banks[c % BANK_N] = front_banks[c % BANK_N] | front_vector[c];
    end
  end

  // ALLOCATION CANDIDATE
  // The bank with the fewest open contexts is chosen among those with a free context, first away
  // from both the avoided and the spared banks, then away from the avoided banks alone. Only when
  // every bank outside the avoided ones is full does the candidate fall back to any bank, which
  // keeps allocation from waiting on contexts that need the new one to finish. The candidate is
  // registered, so an allocation blocks the next one for a cycle while the candidate is recomputed.
  logic [BANK_N-1:0][3:0] bank_used;
  logic [BANK_N-1:0]      bank_open;                // bank has a free context
  logic [BANK_N-1:0]      allowed;
  logic [BANK_N-1:0]      best_hot;
  logic [1:0]             best_bank;
  logic [BANK_N-1:0][2:0] bank_first;              // first free context of each bank
  logic [BANK_N-1:0]      bank_any;
  logic [5:0]             free_total;

  always_comb begin
    for (int b = 0; b < BANK_N; b++) begin
      bank_used[b] = '0;
      for (int i = 0; i < CTX_N / BANK_N; i++) begin
        bank_used[b] = bank_used[b] + 4'(ctx_valid[4 * i + b]);
      end
      bank_open[b] = bank_used[b] != 4'(CTX_N / BANK_N);
    end
    if ((bank_open & ~alloc_avoid & ~alloc_spare) != '0) begin
      allowed = bank_open & ~alloc_avoid & ~alloc_spare;
    end else if ((bank_open & ~alloc_avoid) != '0) begin
      allowed = bank_open & ~alloc_avoid;
    end else begin
      allowed = bank_open;
    end
    best_hot = '0;
    for (int b = BANK_N - 1; b >= 0; b--) begin
      logic fewest;
      fewest = allowed[b];
      for (int a = 0; a < BANK_N; a++) begin
        if (a != b && allowed[a] && bank_used[a] < bank_used[b]) begin
          fewest = 1'b0;
        end
      end
      if (fewest) begin
        best_hot = BANK_N'(1) << b;
      end
    end
    best_bank = '0;
    for (int b = 0; b < BANK_N; b++) begin
      best_bank = best_bank | ({2{best_hot[b]}} & 2'(b));
    end
    for (int b = 0; b < BANK_N; b++) begin
      bank_first[b] = '0;
      bank_any[b] = 1'b0;
      for (int i = CTX_N / BANK_N - 1; i >= 0; i--) begin
        if (!ctx_valid[4 * i + b]) begin
          bank_first[b] = 3'(i);
          bank_any[b] = 1'b1;
        end
      end
    end
    free_total = '0;
    for (int c = 0; c < CTX_N; c++) begin
      free_total = free_total + 6'(~ctx_valid[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ctx <= '0;
      alloc_ok <= 1'b0;
      free_count <= '0;
    end else begin
      alloc_ctx <= bank_any[best_bank] ? {bank_first[best_bank], best_bank} : '0;
      alloc_ok <= bank_any[best_bank] & ~alloc_source & ~alloc_dest;
      free_count <= free_total;
    end
  end

  // MARKER DECODE
  // Two markers of one kind for one context in one cycle act as one, and the one on link 1 is
  // counted as an error.
  logic [CTX_N-1:0] acquire_marker;
  logic [CTX_N-1:0] release_marker;
  logic [1:0]       marker_error;
  logic             marker_twice;

  assign marker_twice = mk_valid[0] && mk_valid[1] && mk_ctx[0] == mk_ctx[1] && mk_release[0] == mk_release[1];

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      acquire_marker[c] = 1'b0;
      release_marker[c] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        if (mk_valid[l] && mk_ctx[l] == CTX_W'(c)) begin
          if (mk_release[l]) begin
            release_marker[c] = 1'b1;
          end else begin
            acquire_marker[c] = 1'b1;
          end
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      marker_error[l] = mk_valid[l] && phase[mk_ctx[l]] != (mk_release[l] ? PH_REL_WAIT : PH_ACQ_WAIT);
    end
    marker_error[1] = marker_error[1] | marker_twice;
  end

  // ACKNOWLEDGE MATCH
  logic                ack_ready_q;
  logic                ack_valid_q;
  logic [REGION_W-1:0] ack_region_q;
  logic [CTX_N-1:0]    ack_match;

  // The ready flop is kept apart from the write channel's response ready, which has the same
  // function, so that each stays at its own pin.
  (* keep *)
  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      ack_ready_q <= 1'b0;
    end else if (rst) begin
      ack_ready_q <= 1'b0;
    end else begin
      ack_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 1'b0;
      ack_region_q <= '0;
    end else begin
      ack_valid_q <= cmp_ack_valid & ack_ready_q;
      ack_region_q <= cmp_ack_region;
    end
  end

  assign cmp_ack_ready = ack_ready_q;

  // PH_MOVED begins in the cycle after the MOVED transfer, so an ack taken in the edge of that
  // transfer or earlier matches nothing.
  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      ack_match[c] = ack_valid_q && phase[c] == PH_MOVED && ctx_region[c] == ack_region_q;
    end
  end

  // OWNERSHIP MESSAGE REGISTER
  // The register is loaded only while empty, so the ready input drives nothing but its valid flop.
  // A transfer is seen a cycle later as the fall of that flop, and the context of the message
  // moves on only then.
  logic                own_valid_q;
  logic                own_valid_last;
  logic                own_taken;
  logic                own_load_done;
  logic                own_load_release;
  logic                own_load_acquire;
  logic [CTX_W-1:0]    own_pick;

  always_comb begin
    own_load_done = 1'b0;
    own_load_release = 1'b0;
    own_load_acquire = 1'b0;
    own_pick = '0;
    if (!own_valid_q) begin
      if (|done_req) begin
        own_load_done = 1'b1;
        own_pick = first_index(done_req);
      end else if (|release_req) begin
        own_load_release = 1'b1;
        own_pick = first_index(release_req);
      end else if (|acquire_req) begin
        own_load_acquire = 1'b1;
        own_pick = first_index(acquire_req);
      end
    end
  end

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      own_valid_q <= 1'b0;
    end else if (rst) begin
      own_valid_q <= 1'b0;
    end else if (own_load_done || own_load_release || own_load_acquire) begin
      own_valid_q <= 1'b1;
    end else if (map_own_ready) begin
      own_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_own_op <= '0;
      map_own_region <= '0;
    end else if (own_load_done || own_load_release || own_load_acquire) begin
      map_own_region <= ctx_region[own_pick];
      map_own_op <= own_load_done ? OWN_RELEASE_DONE : (own_load_release ? OWN_RELEASE : OWN_ACQUIRE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid_last <= 1'b0;
    end else begin
      own_valid_last <= own_valid_q;
    end
  end

  assign own_taken = own_valid_last & ~own_valid_q;
  assign map_own_valid = own_valid_q;

  // DESTINATION RELEASE CHECK
  // A destination is released once the last of its sources has been freed.
  logic [CTX_N-1:0] other_sources;

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      other_sources[c] = assigned[c] && ~ctx_is_dest[c] && (ctx_dest_id[c] == free_dctx) && (CTX_W'(c) != free_ctx);
    end
  end

  // EVENT DECODE
  function automatic logic [CTX_N-1:0] decode(input logic valid, input logic [CTX_W-1:0] ctx);
    decode = '0;
    decode[ctx] = valid;
  endfunction

  function automatic logic [CTX_N-1:0] lowest_one(input logic [CTX_N-1:0] vector);
    lowest_one = vector & (~vector + CTX_N'(1));
  endfunction

  logic [CTX_N-1:0] alloc_hit;
  logic [CTX_N-1:0] zero_hit;
  logic [CTX_N-1:0] zero_dest_hit;
  logic [CTX_N-1:0] acquire_load_hit;
  logic [CTX_N-1:0] release_load_hit;
  logic [CTX_N-1:0] done_load_hit;
  logic [CTX_N-1:0] take_hit;
  logic [CTX_N-1:0] assign_hit;
  logic [CTX_N-1:0] close_hit;
  logic [CTX_N-1:0] durable_hit;
  logic [CTX_N-1:0] map_sent_hit;
  logic [CTX_N-1:0] map_written_hit;
  logic [CTX_N-1:0] claim_hit;
  logic [CTX_N-1:0] visible_hit;
  logic [CTX_N-1:0] moved_hit;
  logic [CTX_N-1:0] writeback_hit;
  logic [CTX_N-1:0] hidden_hit;
  logic [CTX_N-1:0] free_hit;
  logic [CTX_N-1:0] free_dest_hit;
  logic [CTX_N-1:0] stream_hit;
  logic [CTX_N-1:0] commit_hit;
  logic [7:0]       commit_next;

  assign alloc_hit = decode(alloc_source | alloc_dest, alloc_ctx);
  assign zero_hit = decode(zero_done_valid, zero_done_ctx);
  assign zero_dest_hit = decode(zero_dest_valid, zero_dest_ctx);
  // The load hits take the lowest request as a one-hot vector, which keeps the encode and decode
  // of the pick off the phase registers.
  assign acquire_load_hit = {CTX_N{own_load_acquire}} & lowest_one(acquire_req);
  assign release_load_hit = {CTX_N{own_load_release}} & lowest_one(release_req);
  assign done_load_hit = {CTX_N{own_load_done}} & lowest_one(done_req);
  assign take_hit = decode(header_take_valid, header_take_ctx);
  assign assign_hit = decode(assign_valid, assign_ctx);
  assign close_hit = decode(close_valid, close_dctx);
  assign durable_hit = decode(durable_valid, durable_dctx);
  assign map_sent_hit = decode(map_sent_valid, map_sent_ctx);
  assign map_written_hit = decode(map_written_valid, map_written_ctx);
  assign claim_hit = decode(claim_valid, claim_ctx);
  assign visible_hit = decode(visible_valid, visible_ctx);
  assign moved_hit = decode(moved_valid, moved_ctx);
  assign writeback_hit = decode(writeback_done_valid, writeback_done_ctx);
  assign hidden_hit = decode(hidden_valid, hidden_ctx);
  assign free_hit = decode(free_valid, free_ctx);
  assign free_dest_hit = decode(free_valid & ~(|other_sources), free_dctx);
  assign stream_hit = decode(sd_valid, sd_ctx);
  assign commit_hit = decode(cm_valid & cm_ready, cm_ctx);
  assign commit_next = {1'b0, cm_slot} + 8'd1;

  // NEXT PHASE
  // Each phase is left by exactly one event, so the transitions form one case per context. Only
  // one context at a time is in a SENT phase, the one whose message the register holds.
  logic [CTX_N-1:0][4:0] phase_next;

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      phase_next[c] = phase[c];
      case (phase[c])
        PH_FREE:     if (alloc_hit[c]) phase_next[c] = alloc_dest ? PH_DST_ZERO : PH_SRC_ZERO;
        PH_SRC_ZERO: if (zero_hit[c]) phase_next[c] = PH_ACQ_REQ;
        PH_ACQ_REQ:  if (acquire_load_hit[c]) phase_next[c] = PH_ACQ_SENT;
        PH_ACQ_SENT: if (own_taken) phase_next[c] = PH_ACQ_WAIT;
        PH_ACQ_WAIT: if (acquire_marker[c]) phase_next[c] = PH_HDR_REQ;
        PH_HDR_REQ:  if (take_hit[c]) phase_next[c] = PH_FRONT;
        PH_FRONT:    if (assign_hit[c]) phase_next[c] = PH_STREAM;
        PH_STREAM:   if (stream_done[c] && dest_durable[c]) phase_next[c] = PH_MAP_REQ;
        PH_MAP_REQ:  if (map_sent_hit[c]) phase_next[c] = PH_MAP_WAIT;
        PH_MAP_WAIT: if (map_written_hit[c]) phase_next[c] = PH_INS_REQ;
        PH_INS_REQ:  if (moved_hit[c]) phase_next[c] = PH_MOVED;
        PH_MOVED:    if (ack_match[c]) phase_next[c] = PH_REL_REQ;
        PH_DST_ZERO: if (zero_dest_hit[c]) phase_next[c] = PH_OPEN;
        PH_OPEN:     if (close_hit[c]) phase_next[c] = PH_CLOSED;
        PH_CLOSED:   if (durable_hit[c]) phase_next[c] = PH_DURABLE;
        PH_DURABLE:  if (free_dest_hit[c]) phase_next[c] = PH_REL_REQ;
        PH_REL_REQ:  if (release_load_hit[c]) phase_next[c] = PH_REL_SENT;
        PH_REL_SENT: if (own_taken) phase_next[c] = PH_REL_WAIT;
        PH_REL_WAIT: if (release_marker[c]) phase_next[c] = PH_DRAIN;
        PH_DRAIN:    if (drain_idle[c] && !ctx_busy[c]) phase_next[c] = (ctx_is_dest[c] || ctx_kept[c]) ? PH_WB_REQ : PH_DONE_REQ;
        PH_WB_REQ:   if (writeback_hit[c]) phase_next[c] = PH_DONE_REQ;
        PH_DONE_REQ: if (done_load_hit[c]) phase_next[c] = PH_DONE_SENT;
        PH_DONE_SENT: if (own_taken) phase_next[c] = ctx_is_dest[c] ? PH_FREE : PH_TAIL;
        PH_TAIL:     if (free_hit[c]) phase_next[c] = PH_FREE;
        default:     phase_next[c] = PH_FREE;
      endcase
    end
  end

  // PROTOCOL ERRORS
  // Each link and the ack port give at most one error a cycle.
  logic [2:0] error_source;

  assign error_source[0] = marker_error[0] | mk_stray[0];
  assign error_source[1] = marker_error[1] | mk_stray[1];
  assign error_source[2] = ack_valid_q & ~(|ack_match);

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      ctx_region <= '0;
      ctx_acq_wait <= '0;
      ctx_active <= '0;
      ctx_rel_wait <= '0;
      ctx_commit_ptr <= '0;
      ctx_dest_id <= '0;
      ctx_visible <= '0;
      ctx_way <= '0;
      ctx_is_dest <= '0;
      ctx_kept <= '0;
      stream_done <= '0;
      dest_durable <= '0;
      assigned <= '0;
      drain_idle <= '0;
      ev_protocol_error <= '0;
    end else begin
      ev_protocol_error <= 2'(error_source[0]) + 2'(error_source[1]) + 2'(error_source[2]);
      phase <= phase_next;

      for (int c = 0; c < CTX_N; c++) begin
        if (alloc_hit[c]) begin
          ctx_region[c] <= alloc_region;
          ctx_is_dest[c] <= alloc_dest;
        end

        // ownership flags
        if (alloc_hit[c]) begin
          ctx_active[c] <= alloc_dest;
        end else if (phase[c] == PH_ACQ_WAIT && acquire_marker[c]) begin
          ctx_active[c] <= 1'b1;
        end else if (phase[c] == PH_REL_WAIT && release_marker[c]) begin
          ctx_active[c] <= 1'b0;
        end
        if (phase[c] == PH_ACQ_SENT && own_taken) begin
          ctx_acq_wait[c] <= 1'b1;
        end else if (phase[c] == PH_ACQ_WAIT && acquire_marker[c]) begin
          ctx_acq_wait[c] <= 1'b0;
        end
        if (phase[c] == PH_REL_SENT && own_taken) begin
          ctx_rel_wait[c] <= 1'b1;
        end else if (phase[c] == PH_REL_WAIT && release_marker[c]) begin
          ctx_rel_wait[c] <= 1'b0;
        end
        drain_idle[c] <= (phase[c] == PH_DRAIN) && !ctx_busy[c];

        // source progress
        if (alloc_hit[c]) begin
          ctx_commit_ptr[c] <= '0;
        end else if (commit_hit[c]) begin
          ctx_commit_ptr[c] <= commit_next;
        end
        // A new context names itself until a destination is assigned. A stale id would let updates
        // parked for a destination hold the drain of the source that last used the context.
        if (alloc_hit[c]) begin
          ctx_dest_id[c] <= CTX_W'(c);
        end else if (phase[c] == PH_FRONT && assign_hit[c]) begin
          ctx_dest_id[c] <= assign_dctx;
        end
        if (alloc_hit[c]) begin
          assigned[c] <= 1'b0;
        end else if (phase[c] == PH_FRONT && assign_hit[c]) begin
          assigned[c] <= 1'b1;
        end else if (phase[c] == PH_TAIL && free_hit[c]) begin
          assigned[c] <= 1'b0;
        end
        if (alloc_hit[c]) begin
          stream_done[c] <= 1'b0;
        end else if (phase[c] == PH_FRONT && assign_hit[c]) begin
          stream_done[c] <= assign_empty;
        end else if (stream_hit[c]) begin
          stream_done[c] <= 1'b1;
        end
        if (alloc_hit[c]) begin
          ctx_kept[c] <= 1'b0;
        end else if (phase[c] == PH_FRONT && assign_hit[c]) begin
          ctx_kept[c] <= assign_kept;
        end else if (stream_hit[c] && sd_err) begin
          ctx_kept[c] <= 1'b1;
        end
        if (alloc_hit[c]) begin
          dest_durable[c] <= 1'b0;
        end else if (durable_valid && assigned[c] && !ctx_is_dest[c] && ctx_dest_id[c] == durable_dctx) begin
          dest_durable[c] <= 1'b1;
        end

        // lookup visibility
        if (alloc_hit[c] || hidden_hit[c]) begin
          ctx_visible[c] <= 1'b0;
        end else if (visible_hit[c]) begin
          ctx_visible[c] <= 1'b1;
        end
        if (claim_hit[c]) begin
          ctx_way[c] <= claim_way;
        end
      end
    end
  end

endmodule
