// Lines in flight from the data beats to the packer, committed in slot order.
module dfe_race_tracker
  import dfe_pkg::*;
#(
  parameter int RT_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // PLANS
  input  logic                    pl_valid,
  output logic                    pl_pop,
  input  logic                    pl_close,
  input  logic                    pl_last,
  input  logic [CTX_W-1:0]        pl_ctx,
  input  logic [CTX_W-1:0]        pl_dctx,
  input  logic [7:0]              pl_start,
  input  logic [7:0]              pl_end,
  input  logic [7:0]              pl_live,
  input  logic [7:0][SLOT_W-1:0]  pl_slot,
  input  logic [7:0][3:0]         pl_rank,      // live line starts at or before each granule
  input  logic                    nx_valid,     // head plan of the next cycle
  input  logic                    nx_close,
  input  logic                    nx_last,
  input  logic [7:0]              nx_live,
  input  logic [7:0][3:0]         nx_rank,

  // DATA BEATS
  input  logic                    bt_valid,
  output logic                    bt_ready,
  input  logic [BEAT_W-1:0]       bt_data,
  input  logic                    bt_err,

  // SOURCE DONE
  output logic                    sd_valid,
  output logic [CTX_W-1:0]        sd_ctx,
  output logic                    sd_err,

  // COMMITS
  output logic                    cm_valid,
  input  logic                    cm_ready,
  output logic [CTX_W-1:0]        cm_ctx,
  output logic [SLOT_W-1:0]       cm_slot,
  output logic [CTX_W-1:0]        cm_dctx,
  input  logic                    cr_valid,
  input  logic                    cr_live,

  // LINES TO THE PACKER
  output logic                    pk_valid,
  input  logic                    pk_ready,
  output logic                    pk_close,
  output logic [CTX_W-1:0]        pk_dctx,
  output logic [7:0][GRAN_W-1:0]  pk_data,
  output logic [2:0]              pk_first,
  output logic [2:0]              pk_span       // granules of the line minus one
);

  localparam int IW = $clog2(RT_ENTRIES);
  localparam int PW = IW + 1;                   // entry pointer with a wrap bit
  localparam int RESULT_DEPTH = 8;
  localparam int RECORD_DEPTH = 4;

  typedef logic [PW-1:0] pointer_t;

  function automatic pointer_t advance(pointer_t ptr, logic [3:0] step);
    logic [IW:0] sum;
    sum = {1'b0, ptr[IW-1:0]} + (IW+1)'(step);
    if (sum >= (IW+1)'(RT_ENTRIES)) begin
      advance = {~ptr[IW], IW'(sum - (IW+1)'(RT_ENTRIES))};
    end else begin
      advance = {ptr[IW], sum[IW-1:0]};
    end
  endfunction

  function automatic logic [IW-1:0] entry_index(logic [IW-1:0] base, logic [3:0] step);
    logic [IW:0] sum;
    sum = {1'b0, base} + (IW+1)'(step);
    if (sum >= (IW+1)'(RT_ENTRIES)) begin
      entry_index = IW'(sum - (IW+1)'(RT_ENTRIES));
    end else begin
      entry_index = sum[IW-1:0];
    end
  endfunction

  pointer_t        tail_ptr;     // next entry to allocate
  pointer_t        issue_ptr;    // next entry to commit
  pointer_t        head_ptr;     // oldest entry
  logic [IW-1:0]   last_index;   // newest entry, holds the line still open at the end of a beat
  logic            err_mode;     // the current source had a read error

  // ALLOCATION
  logic [3:0]      need;
  logic [IW:0]     free_count;   // entries not between head and tail
  logic [IW:0]     free_next;
  logic            record_room;
  logic            beat_take;
  logic            close_take;
  logic            err_now;
  logic            write_take;
  logic [3:0]      alloc;
  pointer_t        tail_next;
  logic [7:0][IW-1:0] granule_entry;

  assign need = pl_rank[7];

  // READY AND GATE ENABLES
  // The ready and the clock-gate enables are computed a cycle ahead from the next head plan and the
  // next pointers, so they leave flops. A gate opens whether or not the beat is taken: it then
  // writes granule positions that the same plan writes again when its beat comes. The gates stay
  // shut for the beats after a read error, whose plans may point at a complete entry.
  logic                       ready_q;
  logic [RT_ENTRIES-1:0][7:0] gate_q;
  logic                       ready_next;
  logic                       room_next;
  logic                       record_room_next;
  logic                       err_mode_next;
  logic [IW-1:0]              last_index_next;
  logic [RT_ENTRIES-1:0][7:0] gate_next;

  assign bt_ready = ready_q;
  assign beat_take = bt_valid & bt_ready;
  assign close_take = pl_valid & pl_close & record_room;
  assign pl_pop = beat_take | close_take;

  // An errored beat and every later beat of its source allocate nothing.
  assign err_now = bt_err | err_mode;
  assign write_take = beat_take & ~err_now;
  assign alloc = err_now ? 4'd0 : need;
  assign tail_next = advance(tail_ptr, alloc);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      granule_entry[j] = entry_index(last_index, pl_rank[j]);
    end
  end

  assign err_mode_next = beat_take ? ~pl_last & err_now : err_mode;
  assign last_index_next = beat_take ? entry_index(last_index, alloc) : last_index;
  assign ready_next = nx_valid & ~nx_close & room_next & (~nx_last | record_room_next);

  // Each entry's distance from the newest entry is formed first, so the late rank of the next plan
  // meets an equality compare and no adder. A gate needs no ready, only an entry that is free or
  // the open line, which keeps the room check of the next plan off the enables.
  // At 8 entries the eighth new line of a beat wraps onto the newest entry, at distance 0 rather
  // than 8. Its gate opens only while every entry is free, so the line held there is never hit.
  logic [RT_ENTRIES-1:0][IW:0] entry_distance;
  logic [RT_ENTRIES-1:0]       entry_open;      // free next cycle, or the newest entry
  logic                        all_free_next;
  logic [RT_ENTRIES-1:0]       entry_wrap;      // newest entry, taken by a rank of RT_ENTRIES

  assign all_free_next = free_next == (IW+1)'(RT_ENTRIES);

  always_comb begin
    for (int e = 0; e < RT_ENTRIES; e++) begin
      if (IW'(e) >= last_index_next) begin
        entry_distance[e] = (IW+1)'(e) - {1'b0, last_index_next};
      end else begin
        entry_distance[e] = (IW+1)'(e + RT_ENTRIES) - {1'b0, last_index_next};
      end
      entry_open[e] = nx_valid & ~nx_close & ~err_mode_next & (entry_distance[e] <= free_next);
      entry_wrap[e] = entry_open[e] & all_free_next & (entry_distance[e] == '0);
      for (int j = 0; j < 8; j++) begin
        gate_next[e][j] = entry_open[e] & nx_live[j] & ((IW+1)'(nx_rank[j]) == entry_distance[e]);
        if (RT_ENTRIES <= 8) begin
          gate_next[e][j] = gate_next[e][j] | (entry_wrap[e] & nx_live[j] & (5'(nx_rank[j]) == 5'(RT_ENTRIES)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      gate_q <= '0;
    end else begin
      ready_q <= ready_next;
      gate_q <= gate_next;
    end
  end

  // ENTRY DATA
  // Granule j of a line is held at position j of its entry, so the beat is written without a crossbar.
  logic [RT_ENTRIES-1:0][7:0] entry_select;   // granule j of the beat goes to entry e if taken
  wire  [GRAN_W-1:0]          entry_data [RT_ENTRIES][8];

  always_comb begin
    for (int e = 0; e < RT_ENTRIES; e++) begin
      for (int j = 0; j < 8; j++) begin
        entry_select[e][j] = pl_live[j] & (granule_entry[j] == IW'(e));
      end
    end
  end

  for (genvar e = 0; e < RT_ENTRIES; e++) begin : g_entry
    for (genvar j = 0; j < 8; j++) begin : g_granule
      logic              granule_clk;
      logic [GRAN_W-1:0] granule_q;

      dfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_q[e][j]),
        .test_enable (1'b0),
        .gclk        (granule_clk)
      );

      always_ff @(posedge granule_clk) begin
        granule_q <= bt_data[GRAN_W*j +: GRAN_W];
      end

      assign entry_data[e][j] = granule_q;
    end
  end

  // ENTRY STATE
  logic [RT_ENTRIES-1:0]              start_select;
  logic [RT_ENTRIES-1:0]              end_select;
  logic [RT_ENTRIES-1:0]              start_hit;
  logic [RT_ENTRIES-1:0]              end_hit;
  logic [RT_ENTRIES-1:0]              abort_hit;
  logic [RT_ENTRIES-1:0][SLOT_W-1:0]  hit_slot;
  logic [RT_ENTRIES-1:0][2:0]         hit_first;
  logic [RT_ENTRIES-1:0][2:0]         hit_final;
  logic [RT_ENTRIES-1:0][SLOT_W-1:0]  entry_slot;
  logic [RT_ENTRIES-1:0][2:0]         entry_first;   // position of the first granule
  logic [RT_ENTRIES-1:0][2:0]         entry_final;   // position of the last granule
  logic [RT_ENTRIES-1:0][CTX_W-1:0]   entry_ctx;
  logic [RT_ENTRIES-1:0][CTX_W-1:0]   entry_dctx;
  logic [RT_ENTRIES-1:0]              entry_done;    // every granule written
  logic [RT_ENTRIES-1:0]              entry_drop;    // discarded after a read error

  always_comb begin
    for (int e = 0; e < RT_ENTRIES; e++) begin
      start_select[e] = 1'b0;
      end_select[e] = 1'b0;
      hit_slot[e] = '0;
      hit_first[e] = '0;
      hit_final[e] = '0;
      for (int j = 0; j < 8; j++) begin
        if (entry_select[e][j] & pl_start[j]) begin
          start_select[e] = 1'b1;
          hit_slot[e] = hit_slot[e] | pl_slot[j];
          hit_first[e] = hit_first[e] | 3'(j);
        end
        if (entry_select[e][j] & pl_end[j]) begin
          end_select[e] = 1'b1;
          hit_final[e] = hit_final[e] | 3'(j);
        end
      end
      start_hit[e] = write_take & start_select[e];
      end_hit[e] = write_take & end_select[e];

      // The line open from the previous beat touches an errored beat.
      abort_hit[e] = beat_take & bt_err & ~err_mode & pl_live[0] & ~pl_start[0] & (last_index == IW'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RT_ENTRIES; e++) begin
      if (start_hit[e]) begin
        entry_slot[e] <= hit_slot[e];
        entry_first[e] <= hit_first[e];
        entry_ctx[e] <= pl_ctx;
        entry_dctx[e] <= pl_dctx;
      end
      if (end_hit[e]) begin
        entry_final[e] <= hit_final[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_done <= '0;
      entry_drop <= '0;
    end else begin
      for (int e = 0; e < RT_ENTRIES; e++) begin
        if (start_hit[e]) begin
          entry_done[e] <= end_hit[e];
          entry_drop[e] <= 1'b0;
        end else if (end_hit[e] | abort_hit[e]) begin
          entry_done[e] <= 1'b1;
          entry_drop[e] <= abort_hit[e];
        end
      end
    end
  end

  // COMMIT ISSUE
  // The commit is offered straight from the entry flops, and the count unit's ready comes from its
  // own buffer flops, so no register is needed between them. A line that the beat now taken
  // completes is offered in the same cycle, with its slot and contexts taken from the plan when
  // it also starts in this beat.
  logic [IW-1:0]     issue_index;
  logic              issue_held;    // the issue entry is allocated
  logic              issue_ready;
  logic              issue_now;     // completed by the beat now taken
  logic              issue_skip;
  logic              issue_take;
  logic [3:0]        outstanding;   // commits issued whose result the head has not taken

  assign issue_index = issue_ptr[IW-1:0];
  assign issue_held = issue_ptr != tail_ptr;
  assign issue_ready = issue_held & entry_done[issue_index];
  assign issue_now = end_hit[issue_index] & (issue_held | start_hit[issue_index]);
  assign issue_skip = issue_ready & entry_drop[issue_index];
  assign cm_valid = ((issue_ready & ~entry_drop[issue_index]) | issue_now) & (outstanding != 4'(RESULT_DEPTH));
  assign issue_take = cm_valid & cm_ready;
  assign cm_ctx = start_hit[issue_index] ? pl_ctx : entry_ctx[issue_index];
  assign cm_slot = start_hit[issue_index] ? hit_slot[issue_index] : entry_slot[issue_index];
  assign cm_dctx = start_hit[issue_index] ? pl_dctx : entry_dctx[issue_index];

  // COMMIT RESULTS
  logic [RESULT_DEPTH-1:0] result_live;
  logic [2:0]              result_wr;
  logic [2:0]              result_rd;
  logic [3:0]              result_count;
  logic                    result_pop;

  always_ff @(posedge clk) begin
    if (cr_valid) begin
      result_live[result_wr] <= cr_live;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_wr <= '0;
      result_rd <= '0;
      result_count <= '0;
    end else begin
      if (cr_valid) begin
        result_wr <= result_wr + 3'd1;
      end
      if (result_pop) begin
        result_rd <= result_rd + 3'd1;
      end
      result_count <= result_count + {3'b000, cr_valid} - {3'b000, result_pop};
    end
  end

  // SOURCE END AND CLOSE RECORDS
  // A record falls due when every entry allocated before it has left the tracker.
  logic [RECORD_DEPTH-1:0]           record_close;
  logic [RECORD_DEPTH-1:0]           record_err;
  logic [RECORD_DEPTH-1:0][PW-1:0]   record_tail;
  logic [RECORD_DEPTH-1:0][CTX_W-1:0] record_ctx;
  logic [1:0]                        record_wr;
  logic [1:0]                        record_rd;
  logic [2:0]                        record_count;
  logic                              record_push;
  logic                              record_due;
  logic                              record_pop;

  assign record_room = record_count != 3'(RECORD_DEPTH);

  always_comb begin
    case ({record_push, record_pop})
      2'b10:   record_room_next = record_count != 3'(RECORD_DEPTH - 1);
      2'b01:   record_room_next = 1'b1;
      default: record_room_next = record_room;
    endcase
  end

  assign record_push = (beat_take & pl_last) | close_take;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_close[record_wr] <= close_take;
      record_err[record_wr] <= ~close_take & err_now;
      record_tail[record_wr] <= close_take ? tail_ptr : tail_next;
      record_ctx[record_wr] <= close_take ? pl_dctx : pl_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_wr <= '0;
      record_rd <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_wr <= record_wr + 2'd1;
      end
      if (record_pop) begin
        record_rd <= record_rd + 2'd1;
      end
      record_count <= record_count + {2'b00, record_push} - {2'b00, record_pop};
    end
  end

  // HEAD
  logic [IW-1:0] head_index;
  logic [RT_ENTRIES-1:0] head_select;   // one-hot head_index
  logic          head_pending;
  logic          head_drop;
  logic          head_free;
  logic          result_ready;
  logic          result_is_live;
  logic          line_offer;

  assign head_index = head_ptr[IW-1:0];
  assign head_pending = head_ptr != issue_ptr;
  assign head_drop = entry_drop[head_index];
  // A result that arrives while none waits goes to the head in the same cycle.
  assign result_ready = (result_count != 4'd0) | cr_valid;
  assign result_is_live = (result_count != 4'd0) ? result_live[result_rd] : cr_live;
  assign record_due = (record_count != 3'd0) & (record_tail[record_rd] == head_ptr);

  // A due record goes first, so a close reaches the packer behind the last line of its destination.
  assign line_offer = ~record_due & head_pending & ~head_drop & result_ready & result_is_live;
  assign result_pop = ~record_due & head_pending & ~head_drop & result_ready & (~result_is_live | pk_ready);
  assign head_free = result_pop | (~record_due & head_pending & head_drop);
  assign record_pop = record_due & (~record_close[record_rd] | pk_ready);

  assign pk_valid = line_offer | (record_due & record_close[record_rd]);
  assign pk_close = record_due;
  assign pk_dctx = record_ctx[record_rd];
  assign pk_first = entry_first[head_index];
  assign pk_span = entry_final[head_index] - entry_first[head_index];

  // The line data is selected by a one-hot copy of the head, which keeps the wide multiplexer off head_ptr.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pk_data[j] = '0;
      for (int e = 0; e < RT_ENTRIES; e++) begin
        pk_data[j] = pk_data[j] | (entry_data[e][j] & {GRAN_W{head_select[e]}});
      end
    end
  end

  // SOURCE DONE
  logic             sd_valid_q;
  logic [CTX_W-1:0] sd_ctx_q;
  logic             sd_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_valid_q <= 1'b0;
    end else begin
      sd_valid_q <= record_pop & ~record_close[record_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      sd_ctx_q <= record_ctx[record_rd];
      sd_err_q <= record_err[record_rd];
    end
  end

  assign sd_valid = sd_valid_q;
  assign sd_ctx = sd_ctx_q;
  assign sd_err = sd_err_q;

  // POINTERS
  // The sums are formed from the registers alone, and the late take and free signals only select one.
  logic [3:0]  outstanding_next;
  logic [IW:0] free_less;       // free entries after this beat's allocation

  assign free_less = free_count - (IW+1)'(need);

  always_comb begin
    logic [IW:0] need_next;

    need_next = (IW+1)'(nx_rank[7]);
    case ({write_take, head_free})
      2'b11:   room_next = need_next <= free_less + (IW+1)'(1);
      2'b10:   room_next = need_next <= free_less;
      2'b01:   room_next = need_next <= free_count + (IW+1)'(1);
      default: room_next = need_next <= free_count;
    endcase
  end

  always_comb begin
    case ({issue_take, result_pop})
      2'b10:   outstanding_next = outstanding + 4'd1;
      2'b01:   outstanding_next = outstanding - 4'd1;
      default: outstanding_next = outstanding;
    endcase

    case ({write_take, head_free})
      2'b11:   free_next = free_less + (IW+1)'(1);
      2'b10:   free_next = free_less;
      2'b01:   free_next = free_count + (IW+1)'(1);
      default: free_next = free_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr <= '0;
      issue_ptr <= '0;
      head_ptr <= '0;
      head_select <= RT_ENTRIES'(1);
      last_index <= IW'(RT_ENTRIES - 1);
      err_mode <= 1'b0;
      outstanding <= '0;
      free_count <= (IW+1)'(RT_ENTRIES);
    end else begin
      if (beat_take) begin
        tail_ptr <= tail_next;
        last_index <= entry_index(last_index, alloc);
        err_mode <= ~pl_last & err_now;
      end
      if (issue_skip | issue_take) begin
        issue_ptr <= advance(issue_ptr, 4'd1);
      end
      if (head_free) begin
        head_ptr <= advance(head_ptr, 4'd1);
        head_select <= {head_select[RT_ENTRIES-2:0], head_select[RT_ENTRIES-1]};
      end
      outstanding <= outstanding_next;
      free_count <= free_next;
    end
  end

endmodule
