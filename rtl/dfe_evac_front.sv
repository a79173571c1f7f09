// Source front end: header read and merge, live count, destination fit and grant, source items to the beat path.
module dfe_evac_front
  import dfe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            port_rst,          // core reset, asserted asynchronously
  input  logic                            enabled,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0][REGION_W-1:0]  ctx_region,
  input  logic [CTX_N-1:0]                header_req,
  input  logic                            front_busy,
  input  logic [BANK_N-1:0]               front_banks,
  output logic                            header_take_valid,
  output logic [CTX_W-1:0]                header_take_ctx,
  output logic                            assign_valid,
  output logic [CTX_W-1:0]                assign_ctx,
  output logic [CTX_W-1:0]                assign_dctx,
  output logic                            assign_empty,
  output logic                            assign_kept,
  output logic                            close_valid,
  output logic [CTX_W-1:0]                close_dctx,
  output logic                            zero_dest_valid,
  output logic [CTX_W-1:0]                zero_dest_ctx,

  // DESTINATION ALLOCATION
  input  logic [CTX_W-1:0]                alloc_ctx,
  input  logic                            alloc_ok,
  input  logic [5:0]                      free_count,
  input  logic                            source_alloc_busy,
  output logic                            dest_alloc_busy,
  output logic                            alloc_dest,
  output logic [REGION_W-1:0]             alloc_region,
  output logic [BANK_N-1:0]               alloc_avoid,
  input  logic                            cmp_grant_valid,
  output logic                            cmp_grant_ready,
  input  logic [REGION_W-1:0]             cmp_grant_region,

  // HEADER READ
  output logic                            header_read_req,
  output logic [REGION_W-1:0]             header_read_region,
  input  logic                            header_read_grant,
  output logic                            header_beat_ready,
  input  logic                            header_beat_valid,
  input  logic [1:0]                      header_beat_index,
  input  logic [MAX_GRANULES-1:0]         header_bitmap,
  input  logic [9:0]                      header_first_free,
  input  logic [BEAT_W-1:0]               header_counts_data,
  input  logic                            header_beat_err,

  // DATA READ
  output logic                            data_read_req,
  output logic [REGION_W-1:0]             data_read_region,
  output logic [5:0]                      data_read_last_beat,
  input  logic                            data_read_grant,

  // MERGE AND ZERO OPERATIONS
  output logic                            merge_req,
  output logic [CTX_W-1:0]                merge_ctx,
  output logic [3:0]                      merge_word,
  output logic [63:0]                     merge_data,
  input  logic                            merge_grant,
  input  logic                            merge_result,
  output logic                            zero_req,
  output logic [CTX_W-1:0]                zero_ctx,
  output logic [3:0]                      zero_word,
  input  logic                            zero_grant,
  input  logic                            zero_result,
  input  logic [3:0]                      ir_word,
  input  logic [63:0]                     ir_data,

  // SOURCE ITEMS
  output logic                            si_valid,
  input  logic                            si_ready,
  output logic                            si_close,
  output logic [CTX_W-1:0]                si_ctx,
  output logic [CTX_W-1:0]                si_dctx,
  output logic [MAX_GRANULES-1:0]         si_bitmap,
  output logic [9:0]                      si_first_free,
  output logic [SLOT_N-1:0]               si_live,
  output logic                            si_source_taken
);

  localparam logic [9:0] FIRST_FREE_MAX = 10'd512;
  localparam logic [8:0] IDLE_LIMIT     = 9'd511;

  function automatic logic [CTX_W-1:0] first_index(input logic [CTX_N-1:0] vector);
    first_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_index = CTX_W'(i);
      end
    end
  endfunction

  // ==========================================================================
  // HEADER READ AND MERGE
  // ==========================================================================

  typedef enum logic [2:0] {
    H_IDLE,
    H_READ,
    H_BEATS,
    H_MERGE,
    H_HOLD
  } header_state_t;

  header_state_t            header_state;
  logic [CTX_W-1:0]         header_ctx;
  logic [MAX_GRANULES-1:0]  header_beat_bitmap;
  logic [9:0]               header_beat_first_free;
  logic [2*BEAT_W-1:0]      header_counts;      // beats 1 and 2, one word per merge
  logic                     header_err;
  logic [SLOT_N-1:0]        header_live;
  logic [4:0]               merge_issued;
  logic [4:0]               merge_returned;
  logic                     header_to_count;
  logic [9:0]               header_clamped_free;

  // The next source's header is read while the current one merges. Its beats wait in the
  // read queue until the buffer is free.
  logic             next_valid;
  logic             next_read;
  logic [CTX_W-1:0] next_ctx;

  assign header_take_valid = (header_state == H_IDLE
                            || ((header_state == H_MERGE || (header_state == H_HOLD && !header_to_count)) && !next_valid))
                          && (|header_req);
  assign header_take_ctx = first_index(header_req);
  assign header_read_req = header_state == H_READ || (next_valid && !next_read);
  assign header_read_region = ctx_region[(header_state == H_READ) ? header_ctx : next_ctx];
  assign header_beat_ready = header_state == H_BEATS;
  assign merge_req = (header_state == H_MERGE) && (merge_issued != 5'd16);
  assign merge_ctx = header_ctx;
  assign merge_word = merge_issued[3:0];
  assign merge_data = header_counts[64*merge_issued[3:0] +: 64];
  assign header_clamped_free = (header_beat_first_free > FIRST_FREE_MAX) ? FIRST_FREE_MAX : header_beat_first_free;

  logic count_busy;
  logic count_done;
  logic count_held;          // a counted source waits for its destination

  assign header_to_count = (header_state == H_HOLD) && !count_busy && !count_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_state <= H_IDLE;
      header_ctx <= '0;
      next_valid <= 1'b0;
      next_read <= 1'b0;
      next_ctx <= '0;
      header_err <= 1'b0;
      merge_issued <= '0;
      merge_returned <= '0;
    end else begin
      if (header_take_valid && header_state != H_IDLE) begin
        next_valid <= 1'b1;
        next_read <= 1'b0;
        next_ctx <= header_take_ctx;
      end else if (header_read_grant && header_state != H_READ) begin
        next_read <= 1'b1;
      end

      case (header_state)
        H_IDLE: begin
          if (header_take_valid) begin
            header_ctx <= header_take_ctx;
            header_err <= 1'b0;
            header_state <= H_READ;
          end
        end

        H_READ: begin
          if (header_read_grant) begin
            header_state <= H_BEATS;
          end
        end

        H_BEATS: begin
          if (header_beat_valid) begin
            header_err <= header_err | header_beat_err;
            if (header_beat_index == 2'd2) begin
              merge_issued <= '0;
              merge_returned <= '0;
              header_state <= H_MERGE;
            end
          end
        end

        H_MERGE: begin
          if (merge_grant) begin
            merge_issued <= merge_issued + 5'd1;
          end
          if (merge_result) begin
            merge_returned <= merge_returned + 5'd1;
            if (merge_returned == 5'd15) begin
              header_state <= H_HOLD;
            end
          end
        end

        H_HOLD: begin
          if (header_to_count) begin
            header_err <= 1'b0;
            if (next_valid) begin
              header_ctx <= next_ctx;
              next_valid <= 1'b0;
              header_state <= (next_read || header_read_grant) ? H_BEATS : H_READ;
            end else begin
              header_state <= H_IDLE;
            end
          end
        end

        default: header_state <= H_IDLE;
      endcase
    end
  end

  // Header buffer. The merge word is selected by the issue count, so the late operation grant
  // drives no enable of these flops.
  always_ff @(posedge clk) begin
    if (header_beat_valid && header_state == H_BEATS) begin
      case (header_beat_index)
        2'd0: begin
          header_beat_bitmap <= header_bitmap;
          header_beat_first_free <= header_first_free;
        end
        2'd1: header_counts[BEAT_W-1:0] <= header_counts_data;
        default: header_counts[2*BEAT_W-1:BEAT_W] <= header_counts_data;
      endcase
    end
  end

  // Live vector from the merged counts
  always_ff @(posedge clk) begin
    if (merge_result) begin
      for (int j = 0; j < 8; j++) begin
        header_live[{ir_word, 3'(j)}] <= |ir_data[8*j +: 8];
      end
    end
  end

  // ==========================================================================
  // LIVE COUNT
  // ==========================================================================

  logic [CTX_W-1:0]         count_ctx;
  logic                     count_kept;
  logic [MAX_GRANULES-1:0]  count_bitmap;
  logic [9:0]               count_first_free;
  logic [SLOT_N-1:0]        count_live;
  logic [8:0]               count_granules;
  logic [7:0]               count_lines;
  logic                     count_release;

  // A header with a read error keeps every line in place: no live line, no data read.
  dfe_evac_live_count u_live_count (
    .clk             (clk),
    .rst             (rst),
    .load            (header_to_count),
    .load_bitmap     (header_beat_bitmap),
    .load_first_free (header_clamped_free),
    .load_live       (header_err ? '0 : header_live),
    .busy            (count_busy),
    .done            (count_done),
    .bitmap          (count_bitmap),
    .first_free      (count_first_free),
    .live            (count_live),
    .granules        (count_granules),
    .lines           (count_lines)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count_held <= 1'b0;
      count_ctx <= '0;
      count_kept <= 1'b0;
    end else begin
      if (header_to_count) begin
        count_ctx <= header_ctx;
        count_kept <= header_err;
      end
      if (count_done) begin
        count_held <= 1'b1;
      end else if (count_release) begin
        count_held <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // DESTINATION FIT AND GRANT
  // ==========================================================================

  // The next destination is granted and zeroed as soon as a counted source needs it, while the
  // open one still takes items. A source that does not fit then closes the open destination and
  // joins the new one in the same item.
  typedef enum logic [2:0] {
    G_IDLE,
    G_OFFER,
    G_TAKEN,
    G_ZERO,
    G_RESULTS,
    G_READY
  } grant_state_t;

  grant_state_t     grant_state;
  logic             dest_open;
  logic [CTX_W-1:0] dest_ctx;
  logic [CTX_W-1:0] new_dest_ctx;
  logic [8:0]       dest_granules;
  logic [7:0]       dest_lines;
  logic [8:0]       idle_cycles;
  logic             fits;
  logic             need_dest;
  logic             close_now;
  logic             item_free;
  logic             fresh_ready;
  logic             place_here;       // joins the open destination
  logic             place_fresh;      // opens the new destination
  logic             place_switch;     // closes the open destination and opens the new one
  logic             place_source;
  logic             place_close;
  logic             load_item;
  logic             source_empty;

  // The fit and the empty flag are registered. The counts are final in the cycle of count_done and
  // the open destination changes only when the held source is placed, so both hold while count_held.
  logic fits_now;

  assign fits_now = ({1'b0, dest_granules} + {1'b0, count_granules} <= 10'(MAX_GRANULES))
                 && ({1'b0, dest_lines} + {1'b0, count_lines} <= 9'(SLOT_N));

  always_ff @(posedge clk) begin
    if (rst) begin
      fits <= 1'b0;
      source_empty <= 1'b0;
    end else begin
      fits <= fits_now;
      source_empty <= count_lines == 8'd0;
    end
  end
  assign fresh_ready = grant_state == G_READY;
  assign need_dest = count_held && (!dest_open || !fits) && grant_state == G_IDLE;
  assign dest_alloc_busy = need_dest || grant_state == G_OFFER || grant_state == G_TAKEN;
  assign alloc_dest = grant_state == G_TAKEN;

  // A destination keeps out of the banks of every source still waiting for one, and a source out
  // of the banks of the open destination and of the one being granted. A source on its
  // destination's bank would need two bank operations for each committed line.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_avoid <= '0;
    end else if (dest_alloc_busy) begin
      alloc_avoid <= front_banks;
    end else begin
      alloc_avoid <= ({BANK_N{dest_open}} & (BANK_N'(1) << dest_ctx[1:0]))
                   | ({BANK_N{grant_state != G_IDLE}} & (BANK_N'(1) << new_dest_ctx[1:0]));
    end
  end
  assign zero_req = (grant_state == G_ZERO);
  assign zero_ctx = new_dest_ctx;
  assign zero_word = '0;
  assign zero_dest_valid = (grant_state == G_RESULTS) && zero_result;
  assign zero_dest_ctx = new_dest_ctx;

  // Idle timeout or disable closes the open destination once no source is in front of it.
  assign close_now = dest_open && !count_held && !count_busy && header_state == H_IDLE && !front_busy
                  && (!enabled || idle_cycles == IDLE_LIMIT);

  assign place_here = count_held && dest_open && fits && (source_empty || item_free);
  assign place_fresh = count_held && !dest_open && fresh_ready && (source_empty || item_free);
  assign place_switch = count_held && dest_open && !fits && fresh_ready && item_free;
  assign place_source = place_here || place_fresh || place_switch;
  assign place_close = place_switch || (item_free && close_now);
  assign count_release = place_source;
  assign assign_valid = place_source;
  assign assign_ctx = count_ctx;
  assign assign_dctx = place_here ? dest_ctx : new_dest_ctx;
  assign assign_empty = source_empty;
  assign assign_kept = count_kept;
  assign close_valid = place_close;
  assign close_dctx = dest_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_state <= G_IDLE;
      alloc_region <= '0;
      dest_open <= 1'b0;
      dest_ctx <= '0;
      new_dest_ctx <= '0;
      dest_granules <= '0;
      dest_lines <= '0;
      idle_cycles <= '0;
    end else begin

      // A queued candidate does not hold the idle count, because it may wait for a context that only
      // the close of this destination frees. A candidate that can be admitted is in front within a few cycles.
      if (dest_open && !front_busy && !count_held && !count_busy && header_state == H_IDLE) begin
        if (idle_cycles != IDLE_LIMIT) begin
          idle_cycles <= idle_cycles + 9'd1;
        end
      end else begin
        idle_cycles <= '0;
      end

      if (place_here) begin
        dest_granules <= dest_granules + count_granules;
        dest_lines <= dest_lines + count_lines;
      end else if (place_fresh || place_switch) begin
        dest_open <= 1'b1;
        dest_ctx <= new_dest_ctx;
        dest_granules <= count_granules;
        dest_lines <= count_lines;
      end else if (place_close) begin
        dest_open <= 1'b0;
      end

      case (grant_state)
        G_IDLE: begin
          if (need_dest && alloc_ok && free_count != 6'd0 && !source_alloc_busy) begin
            grant_state <= G_OFFER;
          end
        end

        G_OFFER: begin
          if (cmp_grant_valid) begin
            alloc_region <= cmp_grant_region;
            grant_state <= G_TAKEN;
          end
        end

        G_TAKEN: begin
          new_dest_ctx <= alloc_ctx;
          grant_state <= G_ZERO;
        end

        G_ZERO: begin
          if (zero_grant) begin
            grant_state <= G_RESULTS;
          end
        end

        G_RESULTS: begin
          if (zero_result) begin
            grant_state <= G_READY;
          end
        end

        G_READY: begin
          if (place_fresh || place_switch) begin
            grant_state <= G_IDLE;
          end
        end

        default: grant_state <= G_IDLE;
      endcase
    end
  end

  // Ready is high exactly in G_OFFER, from a flop of its own that the core reset clears at once.
  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      cmp_grant_ready <= 1'b0;
    end else if (rst) begin
      cmp_grant_ready <= 1'b0;
    end else if (grant_state == G_IDLE && need_dest && alloc_ok && free_count != 6'd0 && !source_alloc_busy) begin
      cmp_grant_ready <= 1'b1;
    end else if (grant_state == G_OFFER && cmp_grant_valid) begin
      cmp_grant_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // SOURCE ITEM REGISTER
  // ==========================================================================

  // An item holds a close, a source, or a close followed by the source that opens the next
  // destination, so that the source's data read is not held up by the close.
  logic             item_close;        // close of item_close_dctx still to be sent
  logic             item_source;       // source still to be sent
  logic             item_has_source;
  logic             item_read;
  logic [CTX_W-1:0] item_close_dctx;
  logic [CTX_W-1:0] item_source_dctx;
  logic             si_take;

  assign item_free = !item_close && !item_source && (!item_has_source || item_read);
  assign load_item = (place_source && !source_empty) || place_close;
  assign si_valid = item_close || item_source;
  assign si_close = item_close;
  assign si_dctx = item_close ? item_close_dctx : item_source_dctx;
  assign si_take = si_valid && si_ready;
  assign data_read_req = item_has_source && !item_read;
  assign data_read_region = ctx_region[si_ctx];
  assign data_read_last_beat = 6'((si_first_free - 10'd1) >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_close <= 1'b0;
      item_source <= 1'b0;
      item_has_source <= 1'b0;
      item_read <= 1'b0;
      item_close_dctx <= '0;
      item_source_dctx <= '0;
      si_ctx <= '0;
      si_source_taken <= 1'b0;
    end else begin
      si_source_taken <= si_take && !item_close;
      if (load_item) begin
        item_close <= place_close;
        item_source <= place_source;
        item_has_source <= place_source;
        item_read <= 1'b0;
        item_close_dctx <= dest_ctx;
        item_source_dctx <= assign_dctx;
        si_ctx <= count_ctx;
      end else begin
        if (si_take) begin
          if (item_close) begin
            item_close <= 1'b0;
          end else begin
            item_source <= 1'b0;
          end
        end
        if (data_read_grant) begin
          item_read <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_item) begin
      si_bitmap <= count_bitmap;
      si_first_free <= count_first_free;
      si_live <= count_live;
    end
  end

endmodule
