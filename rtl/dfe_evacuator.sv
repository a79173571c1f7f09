// Evacuator: moves the live lines of sparse regions into granted destinations and returns the sources.
module dfe_evacuator
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           port_rst,          // core reset, asserted asynchronously
  input  logic                           core_reg_rst,

  // CONFIGURATION, STATUS AND EVENTS
  input  logic                           cfg_enable,
  input  logic [15:0]                    cfg_zone_base,
  output logic                           st_idle,
  output logic                           ev_moved,
  output logic                           ev_freed,
  output logic                           ev_kept,
  output logic                           ev_read_error,
  output logic                           ev_write_error,
  output logic [1:0]                     ev_protocol_error,

  // OWNERSHIP
  output logic                           map_own_valid,
  input  logic                           map_own_ready,
  output logic [1:0]                     map_own_op,
  output logic [REGION_W-1:0]            map_own_region,

  // DRAM READ CHANNEL
  output logic                           dram_ar_valid,
  input  logic                           dram_ar_ready,
  output logic [BEAT_ADDR_W-1:0]         dram_ar_addr,
  output logic [5:0]                     dram_ar_len,
  input  logic                           dram_r_valid,
  output logic                           dram_r_ready,
  input  logic [BEAT_W-1:0]              dram_r_data,
  input  logic                           dram_r_err,
  input  logic                           dram_r_last,

  // DRAM WRITE CHANNEL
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

  // COMPRESSION ENGINE
  input  logic                           cmp_grant_valid,
  output logic                           cmp_grant_ready,
  input  logic [REGION_W-1:0]            cmp_grant_region,
  output logic                           cmp_done_valid,
  input  logic                           cmp_done_ready,
  output logic [1:0]                     cmp_done_kind,
  output logic [REGION_W-1:0]            cmp_done_region,
  output logic [REGION_W-1:0]            cmp_done_dest,
  input  logic                           cmp_ack_valid,
  output logic                           cmp_ack_ready,
  input  logic [REGION_W-1:0]            cmp_ack_region,

  // CONTEXT TABLE
  output logic [CTX_N-1:0]               ctx_valid,
  output logic [CTX_N-1:0][REGION_W-1:0] ctx_region,
  output logic [CTX_N-1:0]               ctx_acq_wait,
  output logic [CTX_N-1:0]               ctx_active,
  output logic [CTX_N-1:0]               ctx_rel_wait,
  output logic [CTX_N-1:0][7:0]          ctx_commit_ptr,
  output logic [CTX_N-1:0][CTX_W-1:0]    ctx_dest_id,
  output logic [CTX_N-1:0]               ctx_visible,
  output logic [CTX_N-1:0][1:0]          ctx_way,
  input  logic [CTX_N-1:0]               ctx_busy,

  // MARKERS AND COMMITS
  input  logic [1:0]                     mk_valid,
  input  logic [1:0]                     mk_release,
  input  logic [1:0][CTX_W-1:0]          mk_ctx,
  input  logic [1:0]                     mk_stray,
  input  logic                           cm_valid,
  input  logic                           cm_ready,
  input  logic [CTX_W-1:0]               cm_ctx,
  input  logic [SLOT_W-1:0]              cm_slot,

  // INTERNAL COUNT OPERATIONS
  output logic                           io_valid,
  input  logic                           io_ready,
  output logic [1:0]                     io_op,
  output logic [CTX_W-1:0]               io_ctx,
  output logic [3:0]                     io_word,
  output logic [63:0]                    io_data,
  input  logic                           ir_valid,
  input  logic [1:0]                     ir_op,
  input  logic [CTX_W-1:0]               ir_ctx,
  input  logic [3:0]                     ir_word,
  input  logic [63:0]                    ir_data,

  // BEAT DATAPATH
  output logic                           si_valid,
  input  logic                           si_ready,
  output logic                           si_close,
  output logic [CTX_W-1:0]               si_ctx,
  output logic [CTX_W-1:0]               si_dctx,
  output logic [MAX_GRANULES-1:0]        si_bitmap,
  output logic [9:0]                     si_first_free,
  output logic [SLOT_N-1:0]              si_live,
  output logic                           bt_valid,
  input  logic                           bt_ready,
  output logic [BEAT_W-1:0]              bt_data,
  output logic                           bt_err,
  output logic [5:0]                     bt_beat,
  output logic                           bt_last,
  input  logic                           sd_valid,
  input  logic [CTX_W-1:0]               sd_ctx,
  input  logic                           sd_err,
  input  logic                           hb_valid,
  input  logic [CTX_W-1:0]               hb_dctx,
  input  logic [MAX_GRANULES-1:0]        hb_bitmap,
  input  logic [9:0]                     hb_first_free,
  input  logic                           dc_valid,
  output logic                           dc_ready,
  input  logic [CTX_W-1:0]               dc_dctx,
  input  logic [5:0]                     dc_nbeats,
  input  logic [7:0]                     dc_lines,
  input  logic [9:0]                     dc_granules,
  input  logic                           dw_valid,
  output logic                           dw_ready,
  input  logic [BEAT_W-1:0]              dw_data,
  input  logic                           dw_last,

  // FORWARDING TABLE
  output logic                           fi_valid,
  input  logic                           fi_ready,
  output logic [1:0]                     fi_way,
  output logic [7:0]                     fi_set,
  output logic [REGION_W-1:0]            fi_tag,
  output logic [REGION_W-1:0]            fi_region,
  output logic [SLOT_W-1:0]              fi_slot,
  output logic                           fc_valid,
  output logic [1:0]                     fc_way,
  output logic                           fc_parity,

  // SCANNER
  input  logic                           sc_valid,
  output logic                           sc_ready,
  input  logic [REGION_W-1:0]            sc_region,
  output logic                           lw_valid,
  input  logic                           lw_ready,
  output logic [REGION_W-1:0]            lw_region,
  output logic [LIVE_W-1:0]              lw_data
);

  // Operation requesters in priority order
  localparam int OP_BACK      = 0;
  localparam int OP_MERGE     = 1;
  localparam int OP_DEST      = 2;
  localparam int OP_ADMIT     = 3;
  localparam int OP_MAP       = 4;
  localparam int OP_N         = 5;

  // Live count writers in priority order
  localparam int LIVE_DRAIN   = 0;
  localparam int LIVE_RECOUNT = 1;
  localparam int LIVE_SOURCE  = 2;

  // Completion senders in priority order
  localparam int DONE_TAIL    = 0;
  localparam int DONE_MOVE    = 1;

  logic enabled;
  logic ctx_grant_ready;

  // The register domain in reset looks like a disable.
  assign enabled = cfg_enable & ~core_reg_rst;

  // ZONE BASE
  // A new base is taken only while no context is open, so the regions in flight keep their zone.
  logic [15:0] zone_base;

  always_ff @(posedge clk) begin
    if (~(|ctx_valid)) begin
      zone_base <= cfg_zone_base;
    end
  end

  // CONTEXT TABLE SIGNALS
  logic [CTX_N-1:0]    ctx_kept;
  logic [CTX_N-1:0]    header_req;
  logic [CTX_N-1:0]    map_req;
  logic [CTX_N-1:0]    insert_req;
  logic [CTX_N-1:0]    writeback_req;
  logic [CTX_N-1:0]    tail_req;
  logic [2:0]          waiting_sources;
  logic                front_busy;
  logic [BANK_N-1:0]   front_banks;
  logic [CTX_W-1:0]    alloc_ctx;
  logic                alloc_ok;
  logic [5:0]          free_count;
  logic [BANK_N-1:0]   alloc_avoid;
  logic                alloc_source;
  logic                alloc_dest;
  logic [REGION_W-1:0] alloc_source_region;
  logic [REGION_W-1:0] alloc_dest_region;
  logic                source_alloc_busy;
  logic                dest_alloc_busy;

  // PHASE EVENTS
  logic                zero_done_valid;
  logic [CTX_W-1:0]    zero_done_ctx;
  logic                zero_dest_valid;
  logic [CTX_W-1:0]    zero_dest_ctx;
  logic                header_take_valid;
  logic [CTX_W-1:0]    header_take_ctx;
  logic                assign_valid;
  logic [CTX_W-1:0]    assign_ctx;
  logic [CTX_W-1:0]    assign_dctx;
  logic                assign_empty;
  logic                assign_kept;
  logic                close_valid;
  logic [CTX_W-1:0]    close_dctx;
  logic                durable_valid;
  logic [CTX_W-1:0]    durable_dctx;
  logic                map_sent_valid;
  logic [CTX_W-1:0]    map_sent_ctx;
  logic                map_written_valid;
  logic [CTX_W-1:0]    map_written_ctx;
  logic                claim_valid;
  logic [CTX_W-1:0]    claim_ctx;
  logic [1:0]          claim_way;
  logic                visible_valid;
  logic [CTX_W-1:0]    visible_ctx;
  logic                moved_valid;
  logic [CTX_W-1:0]    moved_ctx;
  logic                writeback_done_valid;
  logic [CTX_W-1:0]    writeback_done_ctx;
  logic                writeback_written;
  logic                hidden_valid;
  logic [CTX_W-1:0]    hidden_ctx;
  logic                free_valid;
  logic [CTX_W-1:0]    free_ctx;
  logic [CTX_W-1:0]    free_dctx;
  logic                way_release_valid;
  logic                way_release_parity;
  logic [1:0]          way_release_way;

  // READ REQUESTS AND BEATS
  logic                header_read_req;
  logic [REGION_W-1:0] header_read_region;
  logic                header_read_grant;
  logic                data_read_req;
  logic [REGION_W-1:0] data_read_region;
  logic [5:0]          data_read_last_beat;
  logic                data_read_grant;
  logic                recount_read_req;
  logic [REGION_W-1:0] recount_read_region;
  logic                recount_read_grant;
  logic                header_beat_valid;
  logic                header_beat_ready;
  logic [1:0]          header_beat_index;
  logic                recount_beat_valid;
  logic [BEAT_W-1:0]   beat_data;
  logic                beat_err;
  logic                si_source_taken;

  // HEADER WRITERS (0 move map, 1 write-back)
  logic [1:0]                hw_req;
  logic [1:0][REGION_W-1:0]  hw_region;
  logic [1:0][CTX_W-1:0]     hw_ctx;
  logic [1:0]                hw_grant;
  logic                      hw_free;
  logic                      hw_word_valid;     // write-back words
  logic [2:0]                hw_word_index;
  logic [63:0]               hw_word_data;
  logic [1:0]                hw_beat_end;
  logic [1:0]                hw_beat_last;
  logic [BEAT_W-1:0]         map_beat_data;

  // ARBITER PORTS
  logic [OP_N-1:0]                op_req;
  logic [OP_N-1:0][1:0]           op_kind;
  logic [OP_N-1:0][CTX_W-1:0]     op_ctx;
  logic [OP_N-1:0][3:0]           op_word;
  logic [OP_N-1:0][63:0]          op_data;
  logic [OP_N-1:0]                op_grant;
  logic [OP_N-1:0]                op_result;
  logic [2:0]                     live_req;
  logic [2:0][REGION_W-1:0]       live_region;
  logic [2:0][LIVE_W-1:0]         live_data;
  logic [2:0]                     live_grant;
  logic [1:0]                     done_req;
  logic [1:0][1:0]                done_kind;
  logic [1:0][REGION_W-1:0]       done_region;
  logic [1:0][REGION_W-1:0]       done_dest;
  logic [1:0]                     done_grant;

  logic [1:0] protocol_error_table;

  // OPERATION RESULT REGISTER
  // The count unit sits at the far end of the block, and a result word selects words across the
  // move map and the write beats, so results are registered here before those selects. Only the
  // eight lane compares of the move-map mask take the result before this register.
  logic             result_valid;
  logic [1:0]       result_op;
  logic [CTX_W-1:0] result_ctx;
  logic [3:0]       result_word;
  logic [63:0]      result_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= ir_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_op   <= ir_op;
    result_ctx  <= ir_ctx;
    result_word <= ir_word;
    result_data <= ir_data;
  end

  // HOT BANKS
  // The source in the beat path commits in its own bank and adds in its destination's bank.
  logic [BANK_N-1:0] hot_banks;

  always_ff @(posedge clk) begin
    if (rst) begin
      hot_banks <= '0;
    end else if (si_valid && si_ready && !si_close) begin
      hot_banks <= (BANK_N'(1) << si_ctx[1:0]) | (BANK_N'(1) << si_dctx[1:0]);
    end
  end

  // ==========================================================================
  // CONTEXT TABLE
  // ==========================================================================

  dfe_context_table u_context_table (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .ctx_valid            (ctx_valid),
    .ctx_region           (ctx_region),
    .ctx_acq_wait         (ctx_acq_wait),
    .ctx_active           (ctx_active),
    .ctx_rel_wait         (ctx_rel_wait),
    .ctx_commit_ptr       (ctx_commit_ptr),
    .ctx_dest_id          (ctx_dest_id),
    .ctx_visible          (ctx_visible),
    .ctx_way              (ctx_way),
    .ctx_kept             (ctx_kept),
    .ctx_busy             (ctx_busy),
    .mk_valid             (mk_valid),
    .mk_release           (mk_release),
    .mk_ctx               (mk_ctx),
    .mk_stray             (mk_stray),
    .cm_valid             (cm_valid),
    .cm_ready             (cm_ready),
    .cm_ctx               (cm_ctx),
    .cm_slot              (cm_slot),
    .sd_valid             (sd_valid),
    .sd_ctx               (sd_ctx),
    .sd_err               (sd_err),
    .cmp_ack_valid        (cmp_ack_valid),
    .cmp_ack_ready        (cmp_ack_ready),
    .cmp_ack_region       (cmp_ack_region),
    .map_own_valid        (map_own_valid),
    .map_own_ready        (map_own_ready),
    .map_own_op           (map_own_op),
    .map_own_region       (map_own_region),
    .alloc_ctx            (alloc_ctx),
    .alloc_ok             (alloc_ok),
    .free_count           (free_count),
    .alloc_avoid          (alloc_avoid),
    .alloc_spare          (hot_banks),
    .alloc_source         (alloc_source),
    .alloc_dest           (alloc_dest),
    .alloc_region         (alloc_dest ? alloc_dest_region : alloc_source_region),
    .zero_done_valid      (zero_done_valid),
    .zero_done_ctx        (zero_done_ctx),
    .zero_dest_valid      (zero_dest_valid),
    .zero_dest_ctx        (zero_dest_ctx),
    .header_take_valid    (header_take_valid),
    .header_take_ctx      (header_take_ctx),
    .assign_valid         (assign_valid),
    .assign_ctx           (assign_ctx),
    .assign_dctx          (assign_dctx),
    .assign_empty         (assign_empty),
    .assign_kept          (assign_kept),
    .close_valid          (close_valid),
    .close_dctx           (close_dctx),
    .durable_valid        (durable_valid),
    .durable_dctx         (durable_dctx),
    .map_sent_valid       (map_sent_valid),
    .map_sent_ctx         (map_sent_ctx),
    .map_written_valid    (map_written_valid),
    .map_written_ctx      (map_written_ctx),
    .claim_valid          (claim_valid),
    .claim_ctx            (claim_ctx),
    .claim_way            (claim_way),
    .visible_valid        (visible_valid),
    .visible_ctx          (visible_ctx),
    .moved_valid          (moved_valid),
    .moved_ctx            (moved_ctx),
    .writeback_done_valid (writeback_done_valid),
    .writeback_done_ctx   (writeback_done_ctx),
    .hidden_valid         (hidden_valid),
    .hidden_ctx           (hidden_ctx),
    .free_valid           (free_valid),
    .free_ctx             (free_ctx),
    .free_dctx            (free_dctx),
    .header_req           (header_req),
    .map_req              (map_req),
    .insert_req           (insert_req),
    .writeback_req        (writeback_req),
    .tail_req             (tail_req),
    .waiting_sources      (waiting_sources),
    .front_busy           (front_busy),
    .front_banks          (front_banks),
    .ev_protocol_error    (protocol_error_table)
  );

  // ==========================================================================
  // ADMISSION AND FRONT END
  // ==========================================================================

  dfe_evac_admit u_admit (
    .clk               (clk),
    .rst               (rst),
    .enabled           (enabled),
    .sc_valid          (sc_valid),
    .sc_ready          (sc_ready),
    .sc_region         (sc_region),
    .alloc_ctx         (alloc_ctx),
    .alloc_ok          (alloc_ok),
    .free_count        (free_count),
    .waiting_sources   (waiting_sources),
    .dest_alloc_busy   (dest_alloc_busy),
    .source_alloc_busy (source_alloc_busy),
    .alloc_source      (alloc_source),
    .alloc_region      (alloc_source_region),
    .op_req            (op_req[OP_ADMIT]),
    .op_ctx            (op_ctx[OP_ADMIT]),
    .op_word           (op_word[OP_ADMIT]),
    .op_grant          (op_grant[OP_ADMIT]),
    .op_result         (op_result[OP_ADMIT]),
    .zero_done_valid   (zero_done_valid),
    .zero_done_ctx     (zero_done_ctx)
  );

  dfe_evac_front u_front (
    .clk                 (clk),
    .rst                 (rst),
    .port_rst            (port_rst),
    .enabled             (enabled),
    .ctx_region          (ctx_region),
    .header_req          (header_req),
    .front_busy          (front_busy),
    .front_banks         (front_banks),
    .header_take_valid   (header_take_valid),
    .header_take_ctx     (header_take_ctx),
    .assign_valid        (assign_valid),
    .assign_ctx          (assign_ctx),
    .assign_dctx         (assign_dctx),
    .assign_empty        (assign_empty),
    .assign_kept         (assign_kept),
    .close_valid         (close_valid),
    .close_dctx          (close_dctx),
    .zero_dest_valid     (zero_dest_valid),
    .zero_dest_ctx       (zero_dest_ctx),
    .alloc_ctx           (alloc_ctx),
    .alloc_ok            (alloc_ok),
    .free_count          (free_count),
    .source_alloc_busy   (source_alloc_busy),
    .dest_alloc_busy     (dest_alloc_busy),
    .alloc_dest          (alloc_dest),
    .alloc_avoid         (alloc_avoid),
    .alloc_region        (alloc_dest_region),
    .cmp_grant_valid     (cmp_grant_valid),
    .cmp_grant_ready     (ctx_grant_ready),
    .cmp_grant_region    (cmp_grant_region),
    .header_read_req     (header_read_req),
    .header_read_region  (header_read_region),
    .header_read_grant   (header_read_grant),
    .header_beat_ready   (header_beat_ready),
    .header_beat_valid   (header_beat_valid),
    .header_beat_index   (header_beat_index),
    .header_bitmap       (beat_data[MAX_GRANULES-1:0]),
    .header_first_free   (beat_data[HDR_FIRST_FREE_LSB +: 10]),
    .header_counts_data  (beat_data),
    .header_beat_err     (beat_err),
    .data_read_req       (data_read_req),
    .data_read_region    (data_read_region),
    .data_read_last_beat (data_read_last_beat),
    .data_read_grant     (data_read_grant),
    .merge_req           (op_req[OP_MERGE]),
    .merge_ctx           (op_ctx[OP_MERGE]),
    .merge_word          (op_word[OP_MERGE]),
    .merge_data          (op_data[OP_MERGE]),
    .merge_grant         (op_grant[OP_MERGE]),
    .merge_result        (op_result[OP_MERGE]),
    .zero_req            (op_req[OP_DEST]),
    .zero_ctx            (op_ctx[OP_DEST]),
    .zero_word           (op_word[OP_DEST]),
    .zero_grant          (op_grant[OP_DEST]),
    .zero_result         (op_result[OP_DEST]),
    .ir_word             (result_word),
    .ir_data             (result_data),
    .si_valid            (si_valid),
    .si_ready            (si_ready),
    .si_close            (si_close),
    .si_ctx              (si_ctx),
    .si_dctx             (si_dctx),
    .si_bitmap           (si_bitmap),
    .si_first_free       (si_first_free),
    .si_live             (si_live),
    .si_source_taken     (si_source_taken)
  );

  assign cmp_grant_ready = ctx_grant_ready;

  // ==========================================================================
  // DRAM CHANNELS
  // ==========================================================================

  dfe_evac_dram_read u_dram_read (
    .clk                 (clk),
    .rst                 (rst),
    .port_rst            (port_rst),
    .cfg_zone_base       (zone_base),
    .dram_ar_valid       (dram_ar_valid),
    .dram_ar_ready       (dram_ar_ready),
    .dram_ar_addr        (dram_ar_addr),
    .dram_ar_len         (dram_ar_len),
    .dram_r_valid        (dram_r_valid),
    .dram_r_ready        (dram_r_ready),
    .dram_r_data         (dram_r_data),
    .dram_r_err          (dram_r_err),
    .dram_r_last         (dram_r_last),
    .header_read_req     (header_read_req),
    .header_read_region  (header_read_region),
    .header_read_grant   (header_read_grant),
    .data_read_req       (data_read_req),
    .data_read_region    (data_read_region),
    .data_read_last_beat (data_read_last_beat),
    .data_read_grant     (data_read_grant),
    .recount_read_req    (recount_read_req),
    .recount_read_region (recount_read_region),
    .recount_read_grant  (recount_read_grant),
    .header_beat_ready   (header_beat_ready),
    .header_beat_valid   (header_beat_valid),
    .header_beat_index   (header_beat_index),
    .recount_beat_valid  (recount_beat_valid),
    .beat_data           (beat_data),
    .beat_err            (beat_err),
    .si_source_taken     (si_source_taken),
    .bt_valid            (bt_valid),
    .bt_ready            (bt_ready),
    .bt_data             (bt_data),
    .bt_err              (bt_err),
    .bt_beat             (bt_beat),
    .bt_last             (bt_last),
    .ev_read_error       (ev_read_error)
  );

  dfe_evac_dram_write u_dram_write (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .cfg_zone_base     (zone_base),
    .ctx_region        (ctx_region),
    .dram_aw_valid     (dram_aw_valid),
    .dram_aw_ready     (dram_aw_ready),
    .dram_aw_addr      (dram_aw_addr),
    .dram_aw_len       (dram_aw_len),
    .dram_w_valid      (dram_w_valid),
    .dram_w_ready      (dram_w_ready),
    .dram_w_data       (dram_w_data),
    .dram_w_last       (dram_w_last),
    .dram_b_valid      (dram_b_valid),
    .dram_b_ready      (dram_b_ready),
    .dram_b_err        (dram_b_err),
    .dc_valid          (dc_valid),
    .dc_ready          (dc_ready),
    .dc_dctx           (dc_dctx),
    .dc_nbeats         (dc_nbeats),
    .dc_granules       (dc_granules[8:0]),
    .dw_valid          (dw_valid),
    .dw_ready          (dw_ready),
    .dw_data           (dw_data),
    .hw_req            (hw_req),
    .hw_region         (hw_region),
    .hw_ctx            (hw_ctx),
    .hw_grant          (hw_grant),
    .hw_free           (hw_free),
    .hw_word_valid     (hw_word_valid),
    .hw_word_index     (hw_word_index),
    .hw_word_data      (hw_word_data),
    .hw_beat_load      (hw_beat_end[0]),
    .hw_beat_data      (map_beat_data),
    .hw_beat_end       (|hw_beat_end),
    .hw_beat_last      (hw_beat_end[1] ? hw_beat_last[1] : hw_beat_last[0]),
    .map_written_valid (map_written_valid),
    .map_written_ctx   (map_written_ctx),
    .writeback_written (writeback_written),
    .live_req          (live_req[LIVE_DRAIN]),
    .live_region       (live_region[LIVE_DRAIN]),
    .live_data         (live_data[LIVE_DRAIN]),
    .live_grant        (live_grant[LIVE_DRAIN]),
    .durable_valid     (durable_valid),
    .durable_dctx      (durable_dctx),
    .ev_write_error    (ev_write_error)
  );

  // ==========================================================================
  // DURABLE SOURCES AND RELEASE
  // ==========================================================================

  dfe_evac_durable u_durable (
    .clk                (clk),
    .rst                (rst),
    .ctx_region         (ctx_region),
    .ctx_commit_ptr     (ctx_commit_ptr),
    .ctx_dest_id        (ctx_dest_id),
    .ctx_kept           (ctx_kept),
    .map_req            (map_req),
    .insert_req         (insert_req),
    .map_sent_valid     (map_sent_valid),
    .map_sent_ctx       (map_sent_ctx),
    .claim_valid        (claim_valid),
    .claim_ctx          (claim_ctx),
    .claim_way          (claim_way),
    .visible_valid      (visible_valid),
    .visible_ctx        (visible_ctx),
    .moved_valid        (moved_valid),
    .moved_ctx          (moved_ctx),
    .op_req             (op_req[OP_MAP]),
    .op_ctx             (op_ctx[OP_MAP]),
    .op_word            (op_word[OP_MAP]),
    .op_grant           (op_grant[OP_MAP]),
    .op_result          (op_result[OP_MAP]),
    .ir_word            (result_word),
    .ir_data            (result_data),
    .early_word         (ir_word),
    .early_data         (ir_data),
    .hw_req             (hw_req[0]),
    .hw_region          (hw_region[0]),
    .hw_grant           (hw_grant[0]),
    .hw_free            (hw_free),
    .hw_beat_end        (hw_beat_end[0]),
    .hw_beat_data       (map_beat_data),
    .hw_beat_last       (hw_beat_last[0]),
    .fi_valid           (fi_valid),
    .fi_ready           (fi_ready),
    .fi_way             (fi_way),
    .fi_set             (fi_set),
    .fi_tag             (fi_tag),
    .fi_region          (fi_region),
    .fi_slot            (fi_slot),
    .way_release_valid  (way_release_valid),
    .way_release_parity (way_release_parity),
    .way_release_way    (way_release_way),
    .live_req           (live_req[LIVE_SOURCE]),
    .live_region        (live_region[LIVE_SOURCE]),
    .live_data          (live_data[LIVE_SOURCE]),
    .live_grant         (live_grant[LIVE_SOURCE]),
    .done_req           (done_req[DONE_MOVE]),
    .done_kind          (done_kind[DONE_MOVE]),
    .done_region        (done_region[DONE_MOVE]),
    .done_dest          (done_dest[DONE_MOVE]),
    .done_grant         (done_grant[DONE_MOVE]),
    .done_taken         (ev_moved)
  );

  assign hw_ctx[0] = op_ctx[OP_MAP];
  assign hw_ctx[1] = op_ctx[OP_BACK];

  dfe_evac_release u_release (
    .clk                  (clk),
    .rst                  (rst),
    .ctx_region           (ctx_region),
    .ctx_commit_ptr       (ctx_commit_ptr),
    .ctx_dest_id          (ctx_dest_id),
    .ctx_way              (ctx_way),
    .ctx_kept             (ctx_kept),
    .writeback_req        (writeback_req),
    .tail_req             (tail_req),
    .writeback_done_valid (writeback_done_valid),
    .writeback_done_ctx   (writeback_done_ctx),
    .hidden_valid         (hidden_valid),
    .hidden_ctx           (hidden_ctx),
    .free_valid           (free_valid),
    .free_ctx             (free_ctx),
    .free_dctx            (free_dctx),
    .op_req               (op_req[OP_BACK]),
    .op_ctx               (op_ctx[OP_BACK]),
    .op_word              (op_word[OP_BACK]),
    .op_grant             (op_grant[OP_BACK]),
    .op_result            (op_result[OP_BACK]),
    .ir_word              (result_word),
    .ir_data              (result_data),
    .hw_req               (hw_req[1]),
    .hw_region            (hw_region[1]),
    .hw_grant             (hw_grant[1]),
    .hw_word_valid        (hw_word_valid),
    .hw_word_index        (hw_word_index),
    .hw_word_data         (hw_word_data),
    .hw_beat_end          (hw_beat_end[1]),
    .hw_beat_last         (hw_beat_last[1]),
    .writeback_written    (writeback_written),
    .recount_read_req     (recount_read_req),
    .recount_read_region  (recount_read_region),
    .recount_read_grant   (recount_read_grant),
    .recount_beat_valid   (recount_beat_valid),
    .recount_bitmap       (beat_data[MAX_GRANULES-1:0]),
    .recount_first_free   (beat_data[HDR_FIRST_FREE_LSB +: 10]),
    .recount_beat_err     (beat_err),
    .hb_valid             (hb_valid),
    .hb_dctx              (hb_dctx),
    .hb_bitmap            (hb_bitmap),
    .hb_first_free        (hb_first_free),
    .fc_valid             (fc_valid),
    .fc_way               (fc_way),
    .fc_parity            (fc_parity),
    .way_release_valid    (way_release_valid),
    .way_release_parity   (way_release_parity),
    .way_release_way      (way_release_way),
    .live_req             (live_req[LIVE_RECOUNT]),
    .live_region          (live_region[LIVE_RECOUNT]),
    .live_data            (live_data[LIVE_RECOUNT]),
    .live_grant           (live_grant[LIVE_RECOUNT]),
    .done_req             (done_req[DONE_TAIL]),
    .done_kind            (done_kind[DONE_TAIL]),
    .done_region          (done_region[DONE_TAIL]),
    .done_dest            (done_dest[DONE_TAIL]),
    .done_grant           (done_grant[DONE_TAIL]),
    .done_taken           (ev_freed | ev_kept)
  );

  // ==========================================================================
  // SHARED REQUEST REGISTERS
  // ==========================================================================

  assign op_kind[OP_MERGE]  = IOP_MERGE;
  assign op_kind[OP_ADMIT]  = IOP_ZERO;
  assign op_kind[OP_DEST]   = IOP_ZERO;
  assign op_kind[OP_MAP]    = IOP_READ;
  assign op_kind[OP_BACK]   = IOP_READ;
  assign op_data[OP_ADMIT]  = '0;
  assign op_data[OP_DEST]   = '0;
  assign op_data[OP_MAP]    = '0;
  assign op_data[OP_BACK]   = '0;

  dfe_evac_arbiter #(
    .OP_N   (OP_N),
    .LIVE_N (3),
    .DONE_N (2)
  ) u_arbiter (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .op_req          (op_req),
    .op_kind         (op_kind),
    .op_ctx          (op_ctx),
    .op_word         (op_word),
    .op_data         (op_data),
    .hot_banks       (hot_banks),
    .op_grant        (op_grant),
    .op_result       (op_result),
    .io_valid        (io_valid),
    .io_ready        (io_ready),
    .io_op           (io_op),
    .io_ctx          (io_ctx),
    .io_word         (io_word),
    .io_data         (io_data),
    .ir_valid        (result_valid),
    .ir_op           (result_op),
    .ir_ctx          (result_ctx),
    .live_req        (live_req),
    .live_region     (live_region),
    .live_data       (live_data),
    .live_grant      (live_grant),
    .lw_valid        (lw_valid),
    .lw_ready        (lw_ready),
    .lw_region       (lw_region),
    .lw_data         (lw_data),
    .done_req        (done_req),
    .done_kind       (done_kind),
    .done_region     (done_region),
    .done_dest       (done_dest),
    .done_grant      (done_grant),
    .cmp_done_valid  (cmp_done_valid),
    .cmp_done_ready  (cmp_done_ready),
    .cmp_done_kind   (cmp_done_kind),
    .cmp_done_region (cmp_done_region),
    .cmp_done_dest   (cmp_done_dest),
    .ev_moved        (ev_moved),
    .ev_freed        (ev_freed),
    .ev_kept         (ev_kept)
  );

  // ==========================================================================
  // STATUS AND EVENTS
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      st_idle <= 1'b0;
    end else begin
      // A candidate taken in the cycles after enable falls still opens a context, so idle waits for it.
      st_idle <= ~enabled & ~(|ctx_valid) & ~source_alloc_busy;
    end
  end

  assign ev_protocol_error = protocol_error_table;

  // The drain length comes from dc_nbeats.
  logic unused_inputs;
  assign unused_inputs = ^{dc_lines, dc_granules[9], dw_last};

endmodule
