// Zone scanner: live-granule counts, candidate walk and candidate queue.
module dfe_zone_scanner
  import dfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             cfg_enable,
  input  logic [8:0]                       cfg_threshold,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0]                 ctx_valid,
  input  logic [CTX_N-1:0][REGION_W-1:0]   ctx_region,

  // CANDIDATES
  output logic                             sc_valid,
  input  logic                             sc_ready,
  output logic [REGION_W-1:0]              sc_region,

  // LIVE-COUNT WRITES
  input  logic                             lw_valid,
  output logic                             lw_ready,
  input  logic [REGION_W-1:0]              lw_region,
  input  logic [LIVE_W-1:0]                lw_data,

  // REGISTER WINDOW
  input  logic                             wn_valid,
  output logic                             wn_ready,
  input  logic                             wn_we,
  input  logic [REGION_W-1:0]              wn_region,
  input  logic [LIVE_W-1:0]                wn_wdata,
  output logic                             wn_rvalid,
  output logic [LIVE_W-1:0]                wn_rdata
);

  localparam int MACRO_N   = 4;
  localparam int ENTRY_N   = 16;    // regions read in one walk step
  localparam int QUEUE_N   = 8;

  // ACCESS ENGINE
  // Live-count writes and window accesses are a read then a merge cycle on one macro.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_MERGE
  } access_state_t;

  access_state_t        access_state;
  logic                 access_take;
  logic                 access_write;
  logic                 access_window;
  logic [REGION_W-1:0]  access_region;

  assign lw_ready    = (access_state != ACCESS_READ);
  assign wn_ready    = lw_ready & ~lw_valid;
  assign access_take = lw_valid | wn_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      if (access_state == ACCESS_READ) begin
        access_state <= ACCESS_MERGE;
      end else if (access_take) begin
        access_state <= ACCESS_READ;
      end else begin
        access_state <= ACCESS_IDLE;
      end
    end
  end

  // The merge selects and the word are registered per macro as the access is taken, so no
  // register fans out to the write data of all four macros.
  logic [REGION_W-1:0]              take_region;
  logic [MACRO_N-1:0][3:0]          access_lane;   // field written in each macro, one-hot
  logic [MACRO_N-1:0][LIVE_W-1:0]   access_word;   // loaded only for the macro addressed

  assign take_region = lw_valid ? lw_region : wn_region;

  always_ff @(posedge clk) begin
    if (lw_ready && access_take) begin
      access_write  <= lw_valid | wn_we;
      access_window <= ~lw_valid;
      access_region <= take_region;
      for (int m = 0; m < MACRO_N; m++) begin
        for (int field = 0; field < 4; field++) begin
          access_lane[m][field] <= (take_region[3:2] == 2'(m)) & (take_region[1:0] == 2'(field));
        end
        if (take_region[3:2] == 2'(m)) begin
          access_word[m] <= lw_valid ? lw_data : wn_wdata;
        end
      end
    end
  end

  logic       access_read_cycle;
  logic       access_write_cycle;
  logic [1:0] access_macro;
  logic [7:0] access_entry;

  assign access_read_cycle  = (access_state == ACCESS_READ);
  assign access_write_cycle = (access_state == ACCESS_MERGE) & access_write;
  assign access_macro       = access_region[3:2];
  assign access_entry       = access_region[11:4];

  // WALK CONTROL
  logic                 stage_valid;    // walk data on the macro outputs
  logic [7:0]           stage_entry;
  logic                 walk_issue;
  logic                 walk_replay;
  logic [7:0]           walk_entry;
  logic                 queue_full;
  logic [ENTRY_N-1:0]   pending_mask;
  logic                 pending_push;
  logic                 pending_free;

  assign walk_issue = cfg_enable
                    & ~access_read_cycle
                    & ~access_write_cycle
                    & ~walk_replay
                    & ~(queue_full & (|pending_mask));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_entry <= 8'd0;
    end else if (walk_replay) begin
      walk_entry <= stage_entry;
    end else if (walk_issue) begin
      walk_entry <= walk_entry + 8'd1;
    end
  end

  // LIVE-COUNT MACROS
  // The address follows the access cycles alone, because the walk enable carries the reset
  // synchronizer through the configuration enable. The walk never issues in an access cycle.
  logic [MACRO_N*64-1:0] macro_rdata;    // region field k of the entry at bits 16 * k
  logic                  access_cycle;

  assign access_cycle = access_read_cycle | access_write_cycle;

  for (genvar m = 0; m < MACRO_N; m++) begin : g_macro
    logic        access_here;
    logic [63:0] entry;
    logic [63:0] merged;

    assign access_here = (access_read_cycle | access_write_cycle) & (access_macro == 2'(m));

    assign entry = macro_rdata[64*m +: 64];

    // Constant field positions: a part-select write at a variable index is read back wrongly
    // after Yosys turns it into a shift with a negative start.
    always_comb begin
      merged = entry;
      for (int field = 0; field < 4; field++) begin
        if (access_lane[m][field]) begin
          merged[16*field +: 16] = access_word[m];
        end
      end
    end

    dfe_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (walk_issue | access_here),
      .we    (access_write_cycle & (access_macro == 2'(m))),
      .addr  (access_cycle ? access_entry : walk_entry),
      .wdata (merged),
      .rdata (macro_rdata[64*m +: 64])
    );
  end

  // WINDOW COMPLETION
  // A window write also reports completion once the macro is written, so a core reset
  // can never lose a write that the register port has acknowledged.
  always_ff @(posedge clk) begin
    if (rst) begin
      wn_rvalid <= 1'b0;
    end else begin
      wn_rvalid <= (access_state == ACCESS_MERGE) & access_window;
    end
  end

  always_ff @(posedge clk) begin
    wn_rdata <= macro_rdata[16*access_region[3:0] +: 16];
  end

  // CANDIDATE QUEUE
  logic [QUEUE_N-1:0]                queue_used;
  logic [QUEUE_N-1:0][REGION_W-1:0]  queue_region;
  logic [2:0]                        queue_head;
  logic [2:0]                        queue_tail;
  logic [REGION_W-1:0]               push_region;
  logic                              pop;

  assign queue_full = &queue_used;
  assign sc_valid   = |queue_used;
  assign sc_region  = queue_region[queue_head];
  assign pop        = sc_valid & sc_ready;

  always_ff @(posedge clk) begin
    if (rst || !cfg_enable) begin
      queue_used <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (pop) begin
        queue_used[queue_head] <= 1'b0;
        queue_head             <= queue_head + 3'd1;
      end
      if (pending_push) begin
        queue_used[queue_tail] <= 1'b1;
        queue_tail             <= queue_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      queue_region[queue_tail] <= push_region;
    end
  end

  // LAST CANDIDATE TAKEN
  // The evacuator may open the context of a taken region some cycles after the pop, so the
  // region stays excluded for at least one whole walk of the zone.
  logic                 taken_valid;
  logic                 taken_wrapped;
  logic [REGION_W-1:0]  taken_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid   <= 1'b0;
      taken_wrapped <= 1'b0;
    end else if (pop) begin
      taken_valid   <= 1'b1;
      taken_wrapped <= 1'b0;
    end else if (walk_issue && walk_entry == 8'd255) begin
      taken_valid   <= taken_valid & ~taken_wrapped;
      taken_wrapped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      taken_region <= sc_region;
    end
  end

  // WALK READ STAGE
  always_ff @(posedge clk) begin
    if (rst || !cfg_enable) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= walk_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      stage_entry <= walk_entry;
    end
  end

  // Candidates have 0 < live < threshold and were not built as a destination
  logic [ENTRY_N-1:0] candidate;

  always_comb begin
    for (int k = 0; k < ENTRY_N; k++) begin
      logic [8:0] live;
      logic       built;
      live         = macro_rdata[16*k +: 9];
      built        = macro_rdata[16*k+15];
      candidate[k] = (live != 9'd0)
                   & (live < cfg_threshold)
                   & ~built;
    end
  end

  // PENDING CANDIDATES
  // An entry with several candidates pushes one a cycle. A walk read that finds the pending
  // register still busy is read again.
  logic [7:0]           pending_entry;
  logic [ENTRY_N-1:0]   pending_first;
  logic [3:0]           pending_index;
  logic                 pending_take;
  logic                 push_excluded;

  always_comb begin
    pending_index = 4'd0;
    for (int k = ENTRY_N - 1; k >= 0; k--) begin
      if (pending_mask[k]) begin
        pending_index = 4'(k);
      end
    end
  end

  assign pending_first = pending_mask & ~(pending_mask - ENTRY_N'(1));
  assign pending_take  = (|pending_mask) & ~queue_full;
  assign pending_free  = (pending_mask == '0) | (pending_take & (pending_mask == pending_first));
  assign pending_push  = pending_take & ~push_excluded;
  assign push_region   = {pending_entry, pending_index};
  assign walk_replay   = stage_valid & ~pending_free;

  // Open and queued regions are dropped here, one region a cycle
  always_comb begin
    push_excluded = taken_valid & (taken_region == push_region);
    for (int c = 0; c < CTX_N; c++) begin
      push_excluded = push_excluded | (ctx_valid[c] & (ctx_region[c] == push_region));
    end
    for (int i = 0; i < QUEUE_N; i++) begin
      push_excluded = push_excluded | (queue_used[i] & (queue_region[i] == push_region));
    end
  end

  // WRITES AFTER THE WALK READ
  // A live-count write clears its region's bit, because the count that made it a candidate is stale and
  // the region may already have been freed. The stage holds words read a cycle earlier, so it misses both
  // the write taken in its own cycle and the one taken in the read cycle, which is now in ACCESS_READ.
  // Writes taken earlier are in the words, because the walk does not read in their read and merge cycles.
  logic                 take_write;       // write taken this cycle
  logic                 read_write;       // write taken in the cycle before
  logic [ENTRY_N-1:0]   take_lane;
  logic [ENTRY_N-1:0]   read_lane;
  logic [ENTRY_N-1:0]   stage_written;
  logic [ENTRY_N-1:0]   pending_written;

  assign take_write = lw_ready & (lw_valid | (wn_valid & wn_we));
  assign read_write = access_read_cycle & access_write;
  assign take_lane  = ENTRY_N'(1) << take_region[3:0];
  assign read_lane  = ENTRY_N'(1) << access_region[3:0];

  assign stage_written   = ((take_write && take_region[REGION_W-1:4] == stage_entry) ? take_lane : '0)
                         | ((read_write && access_entry == stage_entry) ? read_lane : '0);
  assign pending_written = (take_write && take_region[REGION_W-1:4] == pending_entry) ? take_lane : '0;

  always_ff @(posedge clk) begin
    if (rst || !cfg_enable) begin
      pending_mask <= '0;
    end else if (stage_valid && pending_free) begin
      pending_mask <= candidate & ~stage_written;
    end else if (pending_take) begin
      pending_mask <= pending_mask & ~pending_first & ~pending_written;
    end else begin
      pending_mask <= pending_mask & ~pending_written;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && pending_free) begin
      pending_entry <= stage_entry;
    end
  end

endmodule
