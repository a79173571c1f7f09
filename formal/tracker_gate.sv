// Race-tracker clock gates against the head line, with the beat planner in front of the tracker.
module tracker_gate
  import dfe_pkg::*;
#(
  parameter int RT_ENTRIES = 16,
  parameter bit INVARIANTS = 1'b1     // 0 leaves only the property, for a bounded search
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     si_valid,
  input  logic                     si_close,
  input  logic [CTX_W-1:0]         si_ctx,
  input  logic [CTX_W-1:0]         si_dctx,
  input  logic [MAX_GRANULES-1:0]  si_bitmap,
  input  logic [9:0]               si_first_free,
  input  logic [SLOT_N-1:0]        si_live,
  input  logic                     bt_valid,
  input  logic [BEAT_W-1:0]        bt_data,
  input  logic                     bt_err,
  input  logic                     cm_ready,
  input  logic                     cr_valid,
  input  logic                     cr_live,
  input  logic                     pk_ready
);

  logic                   si_ready;
  logic                   pl_valid;
  logic                   pl_pop;
  logic                   pl_close;
  logic                   pl_last;
  logic [CTX_W-1:0]       pl_ctx;
  logic [CTX_W-1:0]       pl_dctx;
  logic [7:0]             pl_start;
  logic [7:0]             pl_end;
  logic [7:0]             pl_live;
  logic [7:0][SLOT_W-1:0] pl_slot;
  logic [7:0][3:0]        pl_rank;
  logic                   nx_valid;
  logic                   nx_close;
  logic                   nx_last;
  logic [7:0]             nx_live;
  logic [7:0][3:0]        nx_rank;

  // REGION FORMAT
  // The first data granule of a region starts slot 0. A header that breaks this would let the
  // first beat of a source continue the newest line of the source before it.
  always_comb begin
    if (si_valid && !si_close) begin
      assume (si_first_free >= 10'(FIRST_DATA_GRANULE));
      assume (si_first_free <= 10'(FIRST_DATA_GRANULE + MAX_GRANULES));
      assume (si_first_free == 10'(FIRST_DATA_GRANULE) || si_bitmap[0]);
    end
  end

  // PLANNER AND TRACKER
  dfe_beat_plan u_plan (
    .clk           (clk),
    .rst           (rst),
    .si_valid      (si_valid),
    .si_ready      (si_ready),
    .si_close      (si_close),
    .si_ctx        (si_ctx),
    .si_dctx       (si_dctx),
    .si_bitmap     (si_bitmap),
    .si_first_free (si_first_free),
    .si_live       (si_live),
    .pl_valid      (pl_valid),
    .pl_pop        (pl_pop),
    .pl_close      (pl_close),
    .pl_last       (pl_last),
    .pl_ctx        (pl_ctx),
    .pl_dctx       (pl_dctx),
    .pl_start      (pl_start),
    .pl_end        (pl_end),
    .pl_live       (pl_live),
    .pl_slot       (pl_slot),
    .pl_rank       (pl_rank),
    .nx_valid      (nx_valid),
    .nx_close      (nx_close),
    .nx_last       (nx_last),
    .nx_live       (nx_live),
    .nx_rank       (nx_rank)
  );

  dfe_race_tracker #(
    .RT_ENTRIES (RT_ENTRIES)
  ) u_tracker (
    .clk      (clk),
    .rst      (rst),
    .pl_valid (pl_valid),
    .pl_pop   (pl_pop),
    .pl_close (pl_close),
    .pl_last  (pl_last),
    .pl_ctx   (pl_ctx),
    .pl_dctx  (pl_dctx),
    .pl_start (pl_start),
    .pl_end   (pl_end),
    .pl_live  (pl_live),
    .pl_slot  (pl_slot),
    .pl_rank  (pl_rank),
    .nx_valid (nx_valid),
    .nx_close (nx_close),
    .nx_last  (nx_last),
    .nx_live  (nx_live),
    .nx_rank  (nx_rank),
    .bt_valid (bt_valid),
    .bt_ready (),
    .bt_data  (bt_data),
    .bt_err   (bt_err),
    .sd_valid (),
    .sd_ctx   (),
    .sd_err   (),
    .cm_valid (),
    .cm_ready (cm_ready),
    .cm_ctx   (),
    .cm_slot  (),
    .cm_dctx  (),
    .cr_valid (cr_valid),
    .cr_live  (cr_live),
    .pk_valid (),
    .pk_ready (pk_ready),
    .pk_close (),
    .pk_dctx  (),
    .pk_data  (),
    .pk_first (),
    .pk_span  ()
  );

  // RESET FIRST
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // NO GATE OPEN ON THE HEAD LINE
  // The packer keeps pk_data, which is the head entry's, only while a line is offered, and a line
  // is offered only from between the head and issue pointers. A gate that is open in such a cycle
  // would let a capture on the falling edge reach the packer, so none may be.
  always_comb begin
    if (started) begin
      for (int entry = 0; entry < RT_ENTRIES; entry++) begin
        assert (!(u_tracker.head_select[entry] && u_tracker.head_pending && u_tracker.gate_q[entry] != '0));
        assert (!(u_tracker.head_select[entry] && u_tracker.pk_valid && !u_tracker.pk_close && u_tracker.gate_q[entry] != '0));
      end
    end
  end

  // INDUCTION INVARIANTS
  localparam int IW = $clog2(RT_ENTRIES);

  typedef logic [IW:0] pointer_t;

  function automatic logic [IW:0] span(pointer_t from, pointer_t to);
    if (from[IW] == to[IW]) begin
      span = (IW+1)'(to[IW-1:0]) - (IW+1)'(from[IW-1:0]);
    end else begin
      span = (IW+1)'(to[IW-1:0]) + (IW+1)'(RT_ENTRIES) - (IW+1)'(from[IW-1:0]);
    end
  endfunction

  function automatic logic [IW:0] offset(logic [IW-1:0] from, int to);
    if (IW'(to) >= from) begin
      offset = (IW+1)'(to) - (IW+1)'(from);
    end else begin
      offset = (IW+1)'(to + RT_ENTRIES) - (IW+1)'(from);
    end
  endfunction

  // A plan continues the newest line when it has a live granule before its first live start.
  function automatic logic continues(logic [7:0] live, logic [7:0][3:0] rank);
    continues = 1'b0;
    for (int j = 0; j < 8; j++) begin
      continues = continues | (live[j] & (rank[j] == 4'd0));
    end
  endfunction

  // No plan of the current source pushed yet
  logic source_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_first <= 1'b0;
    end else if (u_plan.si_take) begin
      source_first <= 1'b1;
    end else if (u_plan.push) begin
      source_first <= 1'b0;
    end
  end

  logic [IW:0] used;
  logic [IW:0] issued;
  logic        newest_open;
  logic        head_continues;
  logic        spare_continues;
  logic        source_continues;
  logic        head_leaves_open;
  logic        spare_leaves_open;

  assign used = span(u_tracker.head_ptr, u_tracker.tail_ptr);
  assign issued = span(u_tracker.head_ptr, u_tracker.issue_ptr);
  assign newest_open = used != '0 && !u_tracker.entry_done[u_tracker.last_index];
  assign head_continues = continues(u_plan.head_plan.live, u_plan.head_plan.rank);
  assign spare_continues = continues(u_plan.spare_plan.live, u_plan.spare_plan.rank);
  assign source_continues = u_plan.src_mask[0] && !u_plan.src_bitmap[0] && u_plan.src_window[0];
  assign head_leaves_open = !u_plan.head_plan.close && u_plan.head_plan.live[7] && !u_plan.head_plan.line_end[7];
  assign spare_leaves_open = !u_plan.spare_plan.close && u_plan.spare_plan.live[7] && !u_plan.spare_plan.line_end[7];

  // Tracker pointers and the registered ready and gates
  always_comb begin
    if (started && INVARIANTS) begin
      assert (u_tracker.last_index == IW'(u_tracker.tail_ptr[IW-1:0] + IW'(RT_ENTRIES - 1)));
      assert (u_tracker.free_count == (IW+1)'(RT_ENTRIES) - used);
      assert (used <= (IW+1)'(RT_ENTRIES));
      assert (issued <= used);
      assert (u_tracker.record_count <= 3'(u_tracker.RECORD_DEPTH));
      assert (u_tracker.head_select == RT_ENTRIES'(1) << u_tracker.head_ptr[IW-1:0]);
      for (int entry = 0; entry < RT_ENTRIES; entry++) begin
        logic [IW:0] distance;

        if (offset(u_tracker.head_ptr[IW-1:0], entry) < issued) begin
          assert (u_tracker.entry_done[entry]);
        end
        distance = offset(u_tracker.last_index, entry);
        for (int j = 0; j < 8; j++) begin
          assert (u_tracker.gate_q[entry][j] == (u_plan.head_valid && !u_plan.head_plan.close && !u_tracker.err_mode
                  && distance <= u_tracker.free_count && u_plan.head_plan.live[j]
                  && (IW+1)'(u_plan.head_plan.rank[j]) == distance));
        end
      end
      assert (u_tracker.ready_q == (u_plan.head_valid && !u_plan.head_plan.close
              && (IW+1)'(u_plan.head_plan.rank[7]) <= u_tracker.free_count
              && (!u_plan.head_plan.last || u_tracker.record_room)));
    end
  end

  // Each queued plan is consistent in itself
  always_comb begin
    if (started && INVARIANTS) begin
      assert (!u_plan.spare_valid || u_plan.head_valid);
      for (int j = 0; j < 8; j++) begin
        logic [3:0] head_starts;
        logic [3:0] spare_starts;

        head_starts = '0;
        spare_starts = '0;
        for (int k = 0; k <= j; k++) begin
          head_starts = head_starts + 4'(u_plan.head_plan.start[k] & u_plan.head_plan.live[k]);
          spare_starts = spare_starts + 4'(u_plan.spare_plan.start[k] & u_plan.spare_plan.live[k]);
        end
        assert (!u_plan.head_valid || u_plan.head_plan.rank[j] == head_starts);
        assert (!u_plan.spare_valid || u_plan.spare_plan.rank[j] == spare_starts);
        assert (!u_plan.head_plan.line_end[j] || u_plan.head_plan.live[j]);
        assert (!u_plan.spare_plan.line_end[j] || u_plan.spare_plan.live[j]);
        if (j > 0) begin
          assert (!u_plan.head_plan.live[j] || u_plan.head_plan.start[j] || u_plan.head_plan.live[j-1]);
          assert (!u_plan.spare_plan.live[j] || u_plan.spare_plan.start[j] || u_plan.spare_plan.live[j-1]);
        end
        if (j < 7) begin
          assert (!u_plan.head_plan.line_end[j] || !u_plan.head_plan.live[j+1] || u_plan.head_plan.start[j+1]);
          assert (!u_plan.spare_plan.line_end[j] || !u_plan.spare_plan.live[j+1] || u_plan.spare_plan.start[j+1]);
        end
      end
      assert (!u_plan.head_plan.last || !u_plan.head_plan.live[7] || u_plan.head_plan.line_end[7]);
      assert (!u_plan.spare_plan.last || !u_plan.spare_plan.live[7] || u_plan.spare_plan.line_end[7]);
    end
  end

  // The current source's registers
  always_comb begin
    if (started && INVARIANTS && u_plan.src_valid) begin
      for (int j = 0; j < 8; j++) begin
        assert (u_plan.src_mask[j] == (u_plan.src_left > 9'(j)));
      end
      assert (u_plan.src_more == (u_plan.src_left > 9'd8));
      assert (u_plan.src_starts == 4'($countones(u_plan.src_bitmap[7:0] & u_plan.src_mask)));
      if (source_first && !u_plan.src_close && u_plan.src_mask[0]) begin
        assert (u_plan.src_bitmap[0]);
      end
    end
  end

  // A plan that continues the newest line follows one that leaves it open
  always_comb begin
    if (started && INVARIANTS) begin
      if (u_plan.head_valid && !u_plan.head_plan.close && !u_tracker.err_mode && head_continues) begin
        assert (newest_open);
      end
      if (u_plan.spare_valid && !u_plan.spare_plan.close && spare_continues) begin
        assert (head_leaves_open);
      end
      if (u_plan.src_valid && !u_plan.src_close && !source_first && source_continues) begin
        if (u_plan.spare_valid) begin
          assert (spare_leaves_open);
        end else if (u_plan.head_valid) begin
          assert (head_leaves_open);
        end else begin
          assert (u_tracker.err_mode || newest_open);
        end
      end
    end
  end

endmodule
