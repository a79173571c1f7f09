// Per-beat plans of the current source, classified from its start bitmap ahead of the data.
module dfe_beat_plan
  import dfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // SOURCES
  input  logic                     si_valid,
  output logic                     si_ready,
  input  logic                     si_close,
  input  logic [CTX_W-1:0]         si_ctx,
  input  logic [CTX_W-1:0]         si_dctx,
  input  logic [MAX_GRANULES-1:0]  si_bitmap,
  input  logic [9:0]               si_first_free,
  input  logic [SLOT_N-1:0]        si_live,

  // PLANS
  output logic                     pl_valid,
  input  logic                     pl_pop,
  output logic                     pl_close,     // close destination pl_dctx, no beat
  output logic                     pl_last,      // last data beat of the source
  output logic [CTX_W-1:0]         pl_ctx,
  output logic [CTX_W-1:0]         pl_dctx,
  output logic [7:0]               pl_start,     // line starts
  output logic [7:0]               pl_end,       // last granules of live lines
  output logic [7:0]               pl_live,      // granules of live lines
  output logic [7:0][SLOT_W-1:0]   pl_slot,
  output logic [7:0][3:0]          pl_rank,      // live line starts at or before each granule

  // PLAN OF THE NEXT CYCLE
  output logic                     nx_valid,
  output logic                     nx_close,
  output logic                     nx_last,
  output logic [7:0]               nx_live,
  output logic [7:0][3:0]          nx_rank
);

  typedef struct packed {
    logic                   close;
    logic                   last;
    logic [CTX_W-1:0]       ctx;
    logic [CTX_W-1:0]       dctx;
    logic [7:0]             start;
    logic [7:0]             line_end;
    logic [7:0]             live;
    logic [7:0][SLOT_W-1:0] slot;
    logic [7:0][3:0]        rank;
  } plan_t;

  // CURRENT SOURCE
  logic                    src_valid;
  logic                    src_close;
  logic [CTX_W-1:0]        src_ctx;
  logic [CTX_W-1:0]        src_dctx;
  logic [MAX_GRANULES-1:0] src_bitmap;   // start bits from the next beat on
  logic [SLOT_N-1:0]       src_window;   // live bits from the line open before the next beat on
  logic [8:0]              src_left;     // data granules left, from the next beat on
  logic [7:0]              src_mask;     // granules of the next beat that hold data
  logic                    src_more;     // data remains after the next beat
  logic [SLOT_W-1:0]       src_open;     // slot of the line open before the next beat
  logic [3:0]              src_starts;   // line starts in the next beat
  logic                    src_final;    // the next plan is the last one of the item
  logic                    si_take;
  logic                    push;
  logic                    spare_valid;
  logic [1:0][8:0]         left_next;    // for a push and for a new item
  logic [1:0][7:0]         mask_next;
  logic [1:0][3:0]         starts_next;

  // The next item is taken in the cycle that the last plan of the current one is pushed, which is
  // certain when the spare plan register is free.
  assign src_final = src_close | ~src_more;
  assign si_ready = (~src_valid | (src_final & ~spare_valid));
  assign si_take = si_valid & si_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid <= 1'b0;
    end else if (si_take) begin
      src_valid <= 1'b1;
    end else if (push & src_final) begin
      src_valid <= 1'b0;
    end
  end

  // CLASSIFY THE NEXT BEAT
  // The live bits are kept rotated so that entry k belongs to the k-th line start from the next
  // beat on. Each granule then looks up its liveness and live-start count by its prefix count
  // alone, which keeps the slot adder and the wide live multiplexer out of the liveness path.
  logic [7:0]              window_start;
  logic [7:0]              window_follow;
  logic [7:0][3:0]         window_prefix;
  logic [7:0]              window_live;
  logic [7:0][SLOT_W-1:0]  window_slot;
  logic [8:0][3:0]         live_count;   // live lines among the first k starts
  plan_t                   new_plan;

  assign window_start = src_bitmap[7:0] & src_mask;

  // A granule ends its line when the next one starts a line or lies past the data.
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      window_follow[j] = window_start[j+1] | ~src_mask[j+1];
    end
    window_follow[7] = src_bitmap[8] | ~src_more;
  end

  always_comb begin
    logic [3:0] count;

    count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count = count + {3'b000, window_start[j]};
      window_prefix[j] = count;
    end

    live_count[0] = 4'd0;
    for (int k = 1; k <= 8; k++) begin
      live_count[k] = live_count[k-1] + {3'b000, src_window[k]};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window_slot[j] = src_open + SLOT_W'(window_prefix[j]);
      window_live[j] = src_mask[j] & src_window[window_prefix[j]];
    end
  end

  always_comb begin
    new_plan.close = src_close;
    new_plan.last = ~src_more;
    new_plan.ctx = src_ctx;
    new_plan.dctx = src_dctx;
    new_plan.start = window_start;
    new_plan.line_end = src_mask & window_follow & window_live;
    new_plan.live = window_live;
    new_plan.slot = window_slot;
    for (int j = 0; j < 8; j++) begin
      new_plan.rank[j] = live_count[window_prefix[j]];
    end
  end

  // The data mask and the start count of the next beat are registered with it, so the rotation of
  // the live bits depends on registers only. Both cases are prepared and the take picks one at the end.
  always_comb begin
    left_next[0] = src_left - 9'd8;
    left_next[1] = 9'(si_first_free - 10'(FIRST_DATA_GRANULE));
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 8; j++) begin
        mask_next[i][j] = left_next[i] > 9'(j);
      end
    end
    starts_next[0] = 4'($countones(src_bitmap[15:8] & mask_next[0]));
    starts_next[1] = 4'($countones(si_bitmap[7:0] & mask_next[1]));
  end

  always_ff @(posedge clk) begin
    if (si_take) begin
      src_close <= si_close;
      src_ctx <= si_ctx;
      src_dctx <= si_dctx;
      src_bitmap <= si_bitmap;
      src_window <= {si_live[SLOT_N-2:0], si_live[SLOT_N-1]};
      src_open <= SLOT_W'(SLOT_N - 1);
    end else if (push) begin
      src_bitmap <= src_bitmap >> 8;
      src_window <= SLOT_N'({src_window, src_window} >> src_starts);
      src_open <= src_open + SLOT_W'(src_starts);
    end
    if (si_take | push) begin
      src_left <= left_next[si_take];
      src_mask <= mask_next[si_take];
      src_more <= left_next[si_take] > 9'd8;
      src_starts <= starts_next[si_take];
    end
  end

  // PLAN QUEUE
  // Two plans let the next source's first beat be classified while the last beats of the current one wait.
  logic  head_valid;
  plan_t head_plan;
  plan_t spare_plan;
  logic  head_load;
  logic  spare_load;

  assign push = src_valid & (~spare_valid | pl_pop);
  assign head_load = ~head_valid | pl_pop;
  assign spare_load = push & (~head_load | spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else begin
      spare_valid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load & (spare_valid | push)) begin
      head_plan <= spare_valid ? spare_plan : new_plan;
    end
    if (spare_load) begin
      spare_plan <= new_plan;
    end
  end

  // The tracker registers its ready and clock-gate enables from the head plan one cycle ahead.
  plan_t next_plan;

  always_comb begin
    next_plan = head_plan;
    if (head_load & (spare_valid | push)) begin
      next_plan = spare_valid ? spare_plan : new_plan;
    end
  end

  assign nx_valid = head_load ? (spare_valid | push) : head_valid;
  assign nx_close = next_plan.close;
  assign nx_last = next_plan.last;
  assign nx_live = next_plan.live;
  assign nx_rank = next_plan.rank;

  assign pl_valid = head_valid;
  assign pl_close = head_plan.close;
  assign pl_last = head_plan.last;
  assign pl_ctx = head_plan.ctx;
  assign pl_dctx = head_plan.dctx;
  assign pl_start = head_plan.start;
  assign pl_end = head_plan.line_end;
  assign pl_live = head_plan.live;
  assign pl_slot = head_plan.slot;
  assign pl_rank = head_plan.rank;

endmodule
