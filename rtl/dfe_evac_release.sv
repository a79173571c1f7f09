// Release of contexts: count write-back and recount, way clearing and FREED or KEPT completions.
module dfe_evac_release
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0][REGION_W-1:0] ctx_region,
  input  logic [CTX_N-1:0][7:0]          ctx_commit_ptr,
  input  logic [CTX_N-1:0][CTX_W-1:0]    ctx_dest_id,
  input  logic [CTX_N-1:0][1:0]          ctx_way,
  input  logic [CTX_N-1:0]               ctx_kept,
  input  logic [CTX_N-1:0]               writeback_req,
  input  logic [CTX_N-1:0]               tail_req,
  output logic                           writeback_done_valid,
  output logic [CTX_W-1:0]               writeback_done_ctx,
  output logic                           hidden_valid,
  output logic [CTX_W-1:0]               hidden_ctx,
  output logic                           free_valid,
  output logic [CTX_W-1:0]               free_ctx,
  output logic [CTX_W-1:0]               free_dctx,

  // WRITE-BACK READS
  output logic                           op_req,
  output logic [CTX_W-1:0]               op_ctx,
  output logic [3:0]                     op_word,
  input  logic                           op_grant,
  input  logic                           op_result,
  input  logic [3:0]                     ir_word,
  input  logic [63:0]                    ir_data,

  // WRITE CHANNEL
  output logic                           hw_req,
  output logic [REGION_W-1:0]            hw_region,
  input  logic                           hw_grant,
  output logic                           hw_word_valid,
  output logic [2:0]                     hw_word_index,
  output logic [63:0]                    hw_word_data,
  output logic                           hw_beat_end,
  output logic                           hw_beat_last,
  input  logic                           writeback_written,

  // BEAT 0 READ-BACK
  output logic                           recount_read_req,
  output logic [REGION_W-1:0]            recount_read_region,
  input  logic                           recount_read_grant,
  input  logic                           recount_beat_valid,
  input  logic [MAX_GRANULES-1:0]        recount_bitmap,
  input  logic [9:0]                     recount_first_free,
  input  logic                           recount_beat_err,

  // BEAT 0 OF A CLOSED DESTINATION
  input  logic                           hb_valid,
  input  logic [CTX_W-1:0]               hb_dctx,
  input  logic [MAX_GRANULES-1:0]        hb_bitmap,
  input  logic [9:0]                     hb_first_free,

  // FORWARDING WAY CLEAR
  output logic                           fc_valid,
  output logic [1:0]                     fc_way,
  output logic                           fc_parity,
  output logic                           way_release_valid,
  output logic                           way_release_parity,
  output logic [1:0]                     way_release_way,

  // LIVE COUNT AND COMPLETION
  output logic                           live_req,
  output logic [REGION_W-1:0]            live_region,
  output logic [LIVE_W-1:0]              live_data,
  input  logic                           live_grant,
  output logic                           done_req,
  output logic [1:0]                     done_kind,
  output logic [REGION_W-1:0]            done_region,
  output logic [REGION_W-1:0]            done_dest,
  input  logic                           done_grant,
  input  logic                           done_taken         // a FREED or KEPT was transferred at the last edge
);

  localparam logic [9:0] FIRST_FREE_MAX = 10'd512;
  // One start in every granule up to the last slot, so the recount gives the live slots.
  localparam logic [9:0] SLOT_END       = 10'(FIRST_DATA_GRANULE + SLOT_N);
  // Cycles between hiding a source from lookups and clearing its way, so that lookups in
  // flight finish with the entries still valid.
  localparam logic [2:0] LOOKUP_DRAIN = 3'd5;
  // Four kept headers, not eight: eight took 4,000 flip-flops and the outline past the specification's
  // die area, and four leave about 11 read-backs in the workload window against none.
  localparam int         KEPT_HEADERS = 4;

  function automatic logic [CTX_W-1:0] first_index(input logic [CTX_N-1:0] vector);
    first_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_index = CTX_W'(i);
      end
    end
  endfunction

  // ==========================================================================
  // COUNT WRITE-BACK AND RECOUNT
  // ==========================================================================

  typedef enum logic [3:0] {
    W_IDLE,
    W_WRITE,
    W_READ,
    W_BEAT,
    W_KEPT,
    W_LINES,
    W_COUNT,
    W_LIVE,
    W_RESPONSE
  } back_state_t;

  back_state_t      back_state;
  logic [CTX_W-1:0] back_ctx;
  logic [CTX_W-1:0] back_pick;
  logic             back_start;
  logic             back_seen;          // write response of beats 1 and 2
  logic             writer_finished;
  logic [SLOT_N-1:0] writer_live;
  logic [9:0]       read_first_free;
  logic [MAX_GRANULES-1:0] read_bitmap;
  logic             count_done;
  logic [8:0]       count_granules;

  assign back_pick = first_index(writeback_req);
  assign back_start = back_state == W_IDLE && (|writeback_req);

  // KEPT DESTINATION HEADERS
  // The bitmap and first free granule of a closed destination are kept until its release, so
  // the recount reads no beat 0. A destination that closes while every entry is taken is read
  // back from DRAM as before.
  logic [KEPT_HEADERS-1:0]                       kept_valid;
  logic [KEPT_HEADERS-1:0][CTX_W-1:0]            kept_dctx;
  logic [KEPT_HEADERS-1:0][MAX_GRANULES-1:0]     kept_bitmap;
  logic [KEPT_HEADERS-1:0][9:0]                  kept_first_free;
  logic [KEPT_HEADERS-1:0]                       kept_hit;
  logic [KEPT_HEADERS-1:0]                       kept_fill;
  logic                                          kept_any;
  logic [MAX_GRANULES-1:0]                       kept_hit_bitmap;
  logic [9:0]                                    kept_hit_first_free;

  always_comb begin
    kept_fill = '0;
    for (int k = KEPT_HEADERS - 1; k >= 0; k--) begin
      if (!kept_valid[k]) begin
        kept_fill = KEPT_HEADERS'(1) << k;
      end
    end
    kept_fill = kept_fill & {KEPT_HEADERS{hb_valid}};
    kept_hit_bitmap = '0;
    kept_hit_first_free = '0;
    for (int k = 0; k < KEPT_HEADERS; k++) begin
      kept_hit[k] = kept_valid[k] && kept_dctx[k] == back_ctx;
      kept_hit_bitmap = kept_hit_bitmap | ({MAX_GRANULES{kept_hit[k]}} & kept_bitmap[k]);
      kept_hit_first_free = kept_hit_first_free | ({10{kept_hit[k]}} & kept_first_free[k]);
    end
    kept_any = |kept_hit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid <= '0;
    end else begin
      for (int k = 0; k < KEPT_HEADERS; k++) begin
        if (kept_fill[k]) begin
          kept_valid[k] <= 1'b1;
        end else if (back_state == W_KEPT && kept_hit[k]) begin
          kept_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEPT_HEADERS; k++) begin
      if (kept_fill[k]) begin
        kept_dctx[k] <= hb_dctx;
        kept_bitmap[k] <= hb_bitmap;
        kept_first_free[k] <= hb_first_free;
      end
    end
  end

  // Destinations have a commit pointer of 0, so every count is written back.
  dfe_evac_header_writer #(
    .WRITE_BACK (1'b1)
  ) u_back_writer (
    .clk           (clk),
    .rst           (rst),
    .start         (back_start),
    .start_ctx     (back_pick),
    .start_region  (ctx_region[back_pick]),
    .start_ptr     (ctx_commit_ptr[back_pick]),
    .busy          (),
    .finished      (writer_finished),
    .live          (writer_live),
    .op_req        (op_req),
    .op_ctx        (op_ctx),
    .op_word       (op_word),
    .op_grant      (op_grant),
    .op_result     (op_result),
    .ir_word       (ir_word),
    .ir_data       (ir_data),
    .hw_req        (hw_req),
    .hw_region     (hw_region),
    .hw_grant      (hw_grant),
    .hw_word_valid (hw_word_valid),
    .hw_word_index (hw_word_index),
    .hw_word_data  (hw_word_data),
    .hw_beat_end   (hw_beat_end),
    .hw_beat_last  (hw_beat_last)
  );

  assign read_first_free = (back_state == W_KEPT) ? kept_hit_first_free
                         : (back_state == W_LINES) ? SLOT_END
                         : (recount_first_free > FIRST_FREE_MAX) ? FIRST_FREE_MAX : recount_first_free;

  always_comb begin
    case (back_state)
      W_KEPT:  read_bitmap = kept_hit_bitmap;
      W_LINES: read_bitmap = '1;
      default: read_bitmap = recount_bitmap;
    endcase
  end

  dfe_evac_live_count u_recount (
    .clk             (clk),
    .rst             (rst),
    .load            ((back_state == W_BEAT && recount_beat_valid && !recount_beat_err) || back_state == W_KEPT
                      || back_state == W_LINES),
    .load_bitmap     (read_bitmap),
    .load_first_free (read_first_free),
    .load_live       (writer_live),
    .busy            (),
    .done            (count_done),
    .bitmap          (),
    .first_free      (),
    .live            (),
    .granules        (count_granules),
    .lines           ()
  );

  assign recount_read_req = back_state == W_READ;
  assign recount_read_region = ctx_region[back_ctx];
  assign writeback_done_valid = back_state == W_RESPONSE && back_seen;
  assign writeback_done_ctx = back_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= W_IDLE;
      back_ctx <= '0;
      back_seen <= 1'b0;
    end else begin
      if (writeback_written) begin
        back_seen <= 1'b1;
      end

      case (back_state)
        W_IDLE: begin
          if (back_start) begin
            back_ctx <= back_pick;
            back_seen <= 1'b0;
            back_state <= W_WRITE;
          end
        end

        W_WRITE: begin
          if (writer_finished) begin
            back_state <= kept_any ? W_KEPT : W_READ;
          end
        end

        W_KEPT: begin
          back_state <= W_COUNT;
        end

        W_READ: begin
          if (recount_read_grant) begin
            back_state <= W_BEAT;
          end
        end

        // A destination's live count written at durability already holds its packed granules,
        // so a beat 0 with a read error leaves that word in place. A kept source has no such
        // word, so it counts one granule for each live kept line instead.
        W_BEAT: begin
          if (recount_beat_valid && !recount_beat_err) begin
            back_state <= W_COUNT;
          end else if (recount_beat_valid) begin
            back_state <= ctx_kept[back_ctx] ? W_LINES : W_RESPONSE;
          end
        end

        W_LINES: begin
          back_state <= W_COUNT;
        end

        W_COUNT: begin
          if (count_done) begin
            back_state <= W_LIVE;
          end
        end

        W_LIVE: begin
          if (live_grant) begin
            back_state <= W_RESPONSE;
          end
        end

        W_RESPONSE: begin
          if (back_seen) begin
            back_state <= W_IDLE;
          end
        end

        default: back_state <= W_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // TAIL OF A SOURCE
  // ==========================================================================

  typedef enum logic [2:0] {
    T_IDLE,
    T_HIDE,
    T_WAIT,
    T_CLEAR,
    T_DONE,
    T_SENT
  } tail_state_t;

  tail_state_t      tail_state;
  logic [CTX_W-1:0] tail_ctx;
  logic [CTX_W-1:0] tail_pick;
  logic [2:0]       tail_wait;
  logic             tail_kept;

  assign tail_pick = first_index(tail_req);
  assign hidden_valid = tail_state == T_HIDE;
  assign hidden_ctx = tail_ctx;
  assign way_release_valid = tail_state == T_CLEAR;
  assign way_release_parity = ctx_region[tail_ctx][0];
  assign way_release_way = ctx_way[tail_ctx];
  assign done_req = tail_state == T_DONE;
  assign done_kind = tail_kept ? DONE_KEPT : DONE_FREED;
  assign done_region = ctx_region[tail_ctx];
  assign done_dest = ctx_region[ctx_dest_id[tail_ctx]];
  assign free_valid = tail_state == T_SENT && done_taken;
  assign free_ctx = tail_ctx;
  assign free_dctx = ctx_dest_id[tail_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_state <= T_IDLE;
      tail_ctx <= '0;
      tail_wait <= '0;
      tail_kept <= 1'b0;
      fc_valid <= 1'b0;
      fc_way <= '0;
      fc_parity <= 1'b0;
    end else begin
      fc_valid <= 1'b0;
      case (tail_state)
        T_IDLE: begin
          if (|tail_req) begin
            tail_ctx <= tail_pick;
            tail_kept <= ctx_kept[tail_pick];
            tail_state <= T_HIDE;
          end
        end

        T_HIDE: begin
          tail_wait <= '0;
          tail_state <= T_WAIT;
        end

        T_WAIT: begin
          tail_wait <= tail_wait + 3'd1;
          if (tail_wait == LOOKUP_DRAIN - 3'd1) begin
            tail_state <= T_CLEAR;
          end
        end

        T_CLEAR: begin
          fc_valid <= 1'b1;
          fc_way <= ctx_way[tail_ctx];
          fc_parity <= ctx_region[tail_ctx][0];
          tail_state <= T_DONE;
        end

        T_DONE: begin
          if (done_grant) begin
            tail_state <= T_SENT;
          end
        end

        T_SENT: begin
          if (done_taken) begin
            tail_state <= T_IDLE;
          end
        end

        default: tail_state <= T_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // LIVE COUNT WRITE
  // ==========================================================================

  // Recounted regions keep the built-as-destination flag, so they are not evacuated again in this zone pass.
  assign live_req = back_state == W_LIVE;
  assign live_region = ctx_region[back_ctx];
  assign live_data = {1'b1, 6'd0, count_granules};

endmodule
