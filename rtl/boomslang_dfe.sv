// Region defragmenter of one DDR5 channel: top level with the unit wiring.
module boomslang_dfe
  import dfe_pkg::*;
#(
  parameter int RT_ENTRIES = 8
) (
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   clk_reg,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // WEST EDGE: LOOKUPS
  input  logic                   map_lkp_valid,
  output logic                   map_lkp_ready,
  input  logic [REGION_W-1:0]    map_lkp_region,
  input  logic [SLOT_W-1:0]      map_lkp_slot,
  output logic                   map_rsp_valid,
  output logic                   map_rsp_hit,
  output logic [REGION_W-1:0]    map_rsp_region,
  output logic [SLOT_W-1:0]      map_rsp_slot,

  // WEST EDGE: COUNT LINKS
  input  logic                   map_cnt0_valid,
  output logic                   map_cnt0_ready,
  input  logic [REGION_W-1:0]    map_cnt0_region,
  input  logic [SLOT_W-1:0]      map_cnt0_slot,
  input  logic [1:0]             map_cnt0_kind,
  input  logic                   map_cnt1_valid,
  output logic                   map_cnt1_ready,
  input  logic [REGION_W-1:0]    map_cnt1_region,
  input  logic [SLOT_W-1:0]      map_cnt1_slot,
  input  logic [1:0]             map_cnt1_kind,

  // WEST EDGE: OWNERSHIP
  output logic                   map_own_valid,
  input  logic                   map_own_ready,
  output logic [1:0]             map_own_op,
  output logic [REGION_W-1:0]    map_own_region,

  // SOUTH EDGE: DRAM READ CHANNEL
  output logic                   dram_ar_valid,
  input  logic                   dram_ar_ready,
  output logic [BEAT_ADDR_W-1:0] dram_ar_addr,
  output logic [5:0]             dram_ar_len,
  input  logic                   dram_r_valid,
  output logic                   dram_r_ready,
  input  logic [BEAT_W-1:0]      dram_r_data,
  input  logic                   dram_r_err,
  input  logic                   dram_r_last,

  // SOUTH EDGE: DRAM WRITE CHANNEL
  output logic                   dram_aw_valid,
  input  logic                   dram_aw_ready,
  output logic [BEAT_ADDR_W-1:0] dram_aw_addr,
  output logic [5:0]             dram_aw_len,
  output logic                   dram_w_valid,
  input  logic                   dram_w_ready,
  output logic [BEAT_W-1:0]      dram_w_data,
  output logic                   dram_w_last,
  input  logic                   dram_b_valid,
  output logic                   dram_b_ready,
  input  logic                   dram_b_err,

  // NOTCH WALL: COMPRESSION ENGINE
  input  logic                   cmp_grant_valid,
  output logic                   cmp_grant_ready,
  input  logic [REGION_W-1:0]    cmp_grant_region,
  output logic                   cmp_done_valid,
  input  logic                   cmp_done_ready,
  output logic [1:0]             cmp_done_kind,
  output logic [REGION_W-1:0]    cmp_done_region,
  output logic [REGION_W-1:0]    cmp_done_dest,
  input  logic                   cmp_ack_valid,
  output logic                   cmp_ack_ready,
  input  logic [REGION_W-1:0]    cmp_ack_region,

  // NORTH EDGE: REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

  // RESETS
  // Each synchronizer output that asserts between edges drives asynchronous clears only. Logic
  // that takes a reset as data, synchronous resets included, uses the copy that asserts at an edge.
  logic core_rst;         // clk_core domain reset, asserted asynchronously
  logic core_rst_sync;
  logic reg_rst;          // clk_reg domain reset, asserted asynchronously
  logic reg_rst_sync;
  logic core_reg_rst;     // clk_reg domain reset seen in clk_core, asserted at an edge

  dfe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .rst_sync  (core_rst_sync)
  );

  // UNIT RESETS
  // Each unit takes its synchronous reset from its own flop behind the synchronizer, so that no
  // reset net spans the die and every tree has a whole cycle. Synthesis would merge the copies,
  // so each is kept.
  localparam int UNIT_SCANNER   = 0;
  localparam int UNIT_LOOKUP    = 1;
  localparam int UNIT_COUNT     = 2;
  localparam int UNIT_BEAT_PATH = 3;
  localparam int UNIT_EVACUATOR = 4;
  localparam int UNIT_N         = 5;

  logic [UNIT_N-1:0] unit_rst_q;
  logic [UNIT_N-1:0] unit_rst;

  for (genvar unit = 0; unit < UNIT_N; unit++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      unit_rst_q[unit] <= core_rst;
    end

    // Scan test drives the unit reset straight from the pin, as it does the synchronizer.
    assign unit_rst[unit] = test_mode ? core_rst : unit_rst_q[unit];
  end

  // Every core valid and ready output is a flop that the synchronizer output clears at once
  // (port_rst of the units), so no port offers or accepts a transfer from the moment the core
  // reset asserts.

  dfe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (reg_rst),
    .rst_sync  (reg_rst_sync)
  );

  dfe_reset_sync u_reg_reset_in_core (
    .clk       (clk_core),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (),
    .rst_sync  (core_reg_rst)
  );

  // CONTEXT TABLE
  logic [CTX_N-1:0]                 ctx_valid;
  logic [CTX_N-1:0][REGION_W-1:0]   ctx_region;
  logic [CTX_N-1:0]                 ctx_acq_wait;
  logic [CTX_N-1:0]                 ctx_active;
  logic [CTX_N-1:0]                 ctx_rel_wait;
  logic [CTX_N-1:0][7:0]            ctx_commit_ptr;
  logic [CTX_N-1:0][CTX_W-1:0]      ctx_dest_id;
  logic [CTX_N-1:0]                 ctx_visible;
  logic [CTX_N-1:0][1:0]            ctx_way;
  logic [CTX_N-1:0]                 ctx_busy;

  // MARKERS
  logic [1:0]                       mk_valid;
  logic [1:0]                       mk_release;
  logic [1:0][CTX_W-1:0]            mk_ctx;
  logic [1:0]                       mk_stray;

  // COMMITS
  logic                             cm_valid;
  logic                             cm_ready;
  logic [CTX_W-1:0]                 cm_ctx;
  logic [SLOT_W-1:0]                cm_slot;
  logic [CTX_W-1:0]                 cm_dctx;
  logic                             cr_valid;
  logic                             cr_live;
  logic [SLOT_W-1:0]                cr_dslot;
  logic [7:0]                       cr_count;

  // INTERNAL COUNT OPERATIONS
  logic                             io_valid;
  logic                             io_ready;
  logic [1:0]                       io_op;
  logic [CTX_W-1:0]                 io_ctx;
  logic [3:0]                       io_word;
  logic [63:0]                      io_data;
  logic                             ir_valid;
  logic [1:0]                       ir_op;
  logic [CTX_W-1:0]                 ir_ctx;
  logic [3:0]                       ir_word;
  logic [63:0]                      ir_data;

  // SOURCES INTO THE BEAT DATAPATH
  logic                             si_valid;
  logic                             si_ready;
  logic                             si_close;
  logic [CTX_W-1:0]                 si_ctx;
  logic [CTX_W-1:0]                 si_dctx;
  logic [MAX_GRANULES-1:0]          si_bitmap;
  logic [9:0]                       si_first_free;
  logic [SLOT_N-1:0]                si_live;
  logic                             bt_valid;
  logic                             bt_ready;
  logic [BEAT_W-1:0]                bt_data;
  logic                             bt_err;
  logic [5:0]                       bt_beat;
  logic                             bt_last;
  logic                             sd_valid;
  logic [CTX_W-1:0]                 sd_ctx;
  logic                             sd_err;
  logic                             hb_valid;
  logic [CTX_W-1:0]                 hb_dctx;
  logic [MAX_GRANULES-1:0]          hb_bitmap;
  logic [9:0]                       hb_first_free;

  // DESTINATION DRAIN
  logic                             dc_valid;
  logic                             dc_ready;
  logic [CTX_W-1:0]                 dc_dctx;
  logic [5:0]                       dc_nbeats;
  logic [7:0]                       dc_lines;
  logic [9:0]                       dc_granules;
  logic                             dw_valid;
  logic                             dw_ready;
  logic [BEAT_W-1:0]                dw_data;
  logic                             dw_last;

  // FORWARDING TABLE UPDATES
  logic                             fi_valid;
  logic                             fi_ready;
  logic [1:0]                       fi_way;
  logic [7:0]                       fi_set;
  logic [REGION_W-1:0]              fi_tag;
  logic [REGION_W-1:0]              fi_region;
  logic [SLOT_W-1:0]                fi_slot;
  logic                             fc_valid;
  logic [1:0]                       fc_way;
  logic                             fc_parity;

  // SCANNER
  logic                             sc_valid;
  logic                             sc_ready;
  logic [REGION_W-1:0]              sc_region;
  logic                             lw_valid;
  logic                             lw_ready;
  logic [REGION_W-1:0]              lw_region;
  logic [LIVE_W-1:0]                lw_data;

  // CONFIGURATION, STATUS AND WINDOW IN CLK_CORE
  logic                             cfg_enable;
  logic [8:0]                       cfg_threshold;
  logic [15:0]                      cfg_zone_base;
  logic                             st_idle;
  logic                             ev_moved;
  logic                             ev_freed;
  logic                             ev_kept;
  logic                             ev_read_error;
  logic                             ev_write_error;
  logic [1:0]                       ev_protocol_error;
  logic                             wn_valid;
  logic                             wn_ready;
  logic                             wn_we;
  logic [REGION_W-1:0]              wn_region;
  logic [LIVE_W-1:0]                wn_wdata;
  logic                             wn_rvalid;
  logic [LIVE_W-1:0]                wn_rdata;

  // REGISTER DOMAIN
  logic                             rg_enable;
  logic [8:0]                       rg_threshold;
  logic [15:0]                      rg_zone_base;
  logic                             rg_core_req;
  logic                             rg_core_we;
  logic [15:0]                      rg_core_addr;
  logic [31:0]                      rg_core_wdata;
  logic                             rg_core_ack;
  logic [31:0]                      rg_core_rdata;

  dfe_reg_block u_reg_block (
    .clk           (clk_reg),
    .rst           (reg_rst_sync),
    .port_rst      (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rg_enable     (rg_enable),
    .rg_threshold  (rg_threshold),
    .rg_zone_base  (rg_zone_base),
    .rg_core_req   (rg_core_req),
    .rg_core_we    (rg_core_we),
    .rg_core_addr  (rg_core_addr),
    .rg_core_wdata (rg_core_wdata),
    .rg_core_ack   (rg_core_ack),
    .rg_core_rdata (rg_core_rdata)
  );

  dfe_crossing u_crossing (
    .clk_reg           (clk_reg),
    .reg_rst           (reg_rst_sync),
    .clk_core          (clk_core),
    .core_rst          (core_rst),
    .core_rst_sync     (core_rst_sync),
    .core_reg_rst      (core_reg_rst),
    .rg_enable         (rg_enable),
    .rg_threshold      (rg_threshold),
    .rg_zone_base      (rg_zone_base),
    .rg_core_req       (rg_core_req),
    .rg_core_we        (rg_core_we),
    .rg_core_addr      (rg_core_addr),
    .rg_core_wdata     (rg_core_wdata),
    .rg_core_ack       (rg_core_ack),
    .rg_core_rdata     (rg_core_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_zone_base     (cfg_zone_base),
    .st_idle           (st_idle),
    .ev_moved          (ev_moved),
    .ev_freed          (ev_freed),
    .ev_kept           (ev_kept),
    .ev_read_error     (ev_read_error),
    .ev_write_error    (ev_write_error),
    .ev_protocol_error (ev_protocol_error),
    .wn_valid          (wn_valid),
    .wn_ready          (wn_ready),
    .wn_we             (wn_we),
    .wn_region         (wn_region),
    .wn_wdata          (wn_wdata),
    .wn_rvalid         (wn_rvalid),
    .wn_rdata          (wn_rdata)
  );

  dfe_zone_scanner u_zone_scanner (
    .clk           (clk_core),
    .rst           (unit_rst[UNIT_SCANNER]),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .ctx_valid     (ctx_valid),
    .ctx_region    (ctx_region),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_region     (sc_region),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_region     (lw_region),
    .lw_data       (lw_data),
    .wn_valid      (wn_valid),
    .wn_ready      (wn_ready),
    .wn_we         (wn_we),
    .wn_region     (wn_region),
    .wn_wdata      (wn_wdata),
    .wn_rvalid     (wn_rvalid),
    .wn_rdata      (wn_rdata)
  );

  dfe_lookup u_lookup (
    .clk            (clk_core),
    .rst            (unit_rst[UNIT_LOOKUP]),
    .port_rst       (core_rst),
    .map_lkp_valid  (map_lkp_valid),
    .map_lkp_ready  (map_lkp_ready),
    .map_lkp_region (map_lkp_region),
    .map_lkp_slot   (map_lkp_slot),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_hit    (map_rsp_hit),
    .map_rsp_region (map_rsp_region),
    .map_rsp_slot   (map_rsp_slot),
    .ctx_valid      (ctx_valid),
    .ctx_region     (ctx_region),
    .ctx_visible    (ctx_visible),
    .ctx_way        (ctx_way),
    .fi_valid       (fi_valid),
    .fi_ready       (fi_ready),
    .fi_way         (fi_way),
    .fi_set         (fi_set),
    .fi_tag         (fi_tag),
    .fi_region      (fi_region),
    .fi_slot        (fi_slot),
    .fc_valid       (fc_valid),
    .fc_way         (fc_way),
    .fc_parity      (fc_parity)
  );

  dfe_count_unit u_count_unit (
    .clk             (clk_core),
    .rst             (unit_rst[UNIT_COUNT]),
    .port_rst        (core_rst),
    .map_cnt0_valid  (map_cnt0_valid),
    .map_cnt0_ready  (map_cnt0_ready),
    .map_cnt0_region (map_cnt0_region),
    .map_cnt0_slot   (map_cnt0_slot),
    .map_cnt0_kind   (map_cnt0_kind),
    .map_cnt1_valid  (map_cnt1_valid),
    .map_cnt1_ready  (map_cnt1_ready),
    .map_cnt1_region (map_cnt1_region),
    .map_cnt1_slot   (map_cnt1_slot),
    .map_cnt1_kind   (map_cnt1_kind),
    .ctx_valid       (ctx_valid),
    .ctx_region      (ctx_region),
    .ctx_acq_wait    (ctx_acq_wait),
    .ctx_active      (ctx_active),
    .ctx_rel_wait    (ctx_rel_wait),
    .ctx_commit_ptr  (ctx_commit_ptr),
    .ctx_dest_id     (ctx_dest_id),
    .ctx_busy        (ctx_busy),
    .mk_valid        (mk_valid),
    .mk_release      (mk_release),
    .mk_ctx          (mk_ctx),
    .mk_stray        (mk_stray),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_ctx          (cm_ctx),
    .cm_slot         (cm_slot),
    .cm_dctx         (cm_dctx),
    .cr_valid        (cr_valid),
    .cr_live         (cr_live),
    .cr_dslot        (cr_dslot),
    .cr_count        (cr_count),
    .io_valid        (io_valid),
    .io_ready        (io_ready),
    .io_op           (io_op),
    .io_ctx          (io_ctx),
    .io_word         (io_word),
    .io_data         (io_data),
    .ir_valid        (ir_valid),
    .ir_op           (ir_op),
    .ir_ctx          (ir_ctx),
    .ir_word         (ir_word),
    .ir_data         (ir_data)
  );

  dfe_beat_path #(
    .RT_ENTRIES (RT_ENTRIES)
  ) u_beat_path (
    .clk           (clk_core),
    .rst           (unit_rst[UNIT_BEAT_PATH]),
    .si_valid      (si_valid),
    .si_ready      (si_ready),
    .si_close      (si_close),
    .si_ctx        (si_ctx),
    .si_dctx       (si_dctx),
    .si_bitmap     (si_bitmap),
    .si_first_free (si_first_free),
    .si_live       (si_live),
    .bt_valid      (bt_valid),
    .bt_ready      (bt_ready),
    .bt_data       (bt_data),
    .bt_err        (bt_err),
    .bt_beat       (bt_beat),
    .bt_last       (bt_last),
    .sd_valid      (sd_valid),
    .sd_ctx        (sd_ctx),
    .sd_err        (sd_err),
    .hb_valid      (hb_valid),
    .hb_dctx       (hb_dctx),
    .hb_bitmap     (hb_bitmap),
    .hb_first_free (hb_first_free),
    .cm_valid      (cm_valid),
    .cm_ready      (cm_ready),
    .cm_ctx        (cm_ctx),
    .cm_slot       (cm_slot),
    .cm_dctx       (cm_dctx),
    .cr_valid      (cr_valid),
    .cr_live       (cr_live),
    .cr_dslot      (cr_dslot),
    .cr_count      (cr_count),
    .dc_valid      (dc_valid),
    .dc_ready      (dc_ready),
    .dc_dctx       (dc_dctx),
    .dc_nbeats     (dc_nbeats),
    .dc_lines      (dc_lines),
    .dc_granules   (dc_granules),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_data       (dw_data),
    .dw_last       (dw_last)
  );

  dfe_evacuator u_evacuator (
    .clk               (clk_core),
    .rst               (unit_rst[UNIT_EVACUATOR]),
    .port_rst          (core_rst),
    .core_reg_rst      (core_reg_rst),
    .cfg_enable        (cfg_enable),
    .cfg_zone_base     (cfg_zone_base),
    .st_idle           (st_idle),
    .ev_moved          (ev_moved),
    .ev_freed          (ev_freed),
    .ev_kept           (ev_kept),
    .ev_read_error     (ev_read_error),
    .ev_write_error    (ev_write_error),
    .ev_protocol_error (ev_protocol_error),
    .map_own_valid     (map_own_valid),
    .map_own_ready     (map_own_ready),
    .map_own_op        (map_own_op),
    .map_own_region    (map_own_region),
    .dram_ar_valid     (dram_ar_valid),
    .dram_ar_ready     (dram_ar_ready),
    .dram_ar_addr      (dram_ar_addr),
    .dram_ar_len       (dram_ar_len),
    .dram_r_valid      (dram_r_valid),
    .dram_r_ready      (dram_r_ready),
    .dram_r_data       (dram_r_data),
    .dram_r_err        (dram_r_err),
    .dram_r_last       (dram_r_last),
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
    .cmp_grant_valid   (cmp_grant_valid),
    .cmp_grant_ready   (cmp_grant_ready),
    .cmp_grant_region  (cmp_grant_region),
    .cmp_done_valid    (cmp_done_valid),
    .cmp_done_ready    (cmp_done_ready),
    .cmp_done_kind     (cmp_done_kind),
    .cmp_done_region   (cmp_done_region),
    .cmp_done_dest     (cmp_done_dest),
    .cmp_ack_valid     (cmp_ack_valid),
    .cmp_ack_ready     (cmp_ack_ready),
    .cmp_ack_region    (cmp_ack_region),
    .ctx_valid         (ctx_valid),
    .ctx_region        (ctx_region),
    .ctx_acq_wait      (ctx_acq_wait),
    .ctx_active        (ctx_active),
    .ctx_rel_wait      (ctx_rel_wait),
    .ctx_commit_ptr    (ctx_commit_ptr),
    .ctx_dest_id       (ctx_dest_id),
    .ctx_visible       (ctx_visible),
    .ctx_way           (ctx_way),
    .ctx_busy          (ctx_busy),
    .mk_valid          (mk_valid),
    .mk_release        (mk_release),
    .mk_ctx            (mk_ctx),
    .mk_stray          (mk_stray),
    .cm_valid          (cm_valid),
    .cm_ready          (cm_ready),
    .cm_ctx            (cm_ctx),
    .cm_slot           (cm_slot),
    .io_valid          (io_valid),
    .io_ready          (io_ready),
    .io_op             (io_op),
    .io_ctx            (io_ctx),
    .io_word           (io_word),
    .io_data           (io_data),
    .ir_valid          (ir_valid),
    .ir_op             (ir_op),
    .ir_ctx            (ir_ctx),
    .ir_word           (ir_word),
    .ir_data           (ir_data),
    .si_valid          (si_valid),
    .si_ready          (si_ready),
    .si_close          (si_close),
    .si_ctx            (si_ctx),
    .si_dctx           (si_dctx),
    .si_bitmap         (si_bitmap),
    .si_first_free     (si_first_free),
    .si_live           (si_live),
    .bt_valid          (bt_valid),
    .bt_ready          (bt_ready),
    .bt_data           (bt_data),
    .bt_err            (bt_err),
    .bt_beat           (bt_beat),
    .bt_last           (bt_last),
    .sd_valid          (sd_valid),
    .sd_ctx            (sd_ctx),
    .sd_err            (sd_err),
    .hb_valid          (hb_valid),
    .hb_dctx           (hb_dctx),
    .hb_bitmap         (hb_bitmap),
    .hb_first_free     (hb_first_free),
    .dc_valid          (dc_valid),
    .dc_ready          (dc_ready),
    .dc_dctx           (dc_dctx),
    .dc_nbeats         (dc_nbeats),
    .dc_lines          (dc_lines),
    .dc_granules       (dc_granules),
    .dw_valid          (dw_valid),
    .dw_ready          (dw_ready),
    .dw_data           (dw_data),
    .dw_last           (dw_last),
    .fi_valid          (fi_valid),
    .fi_ready          (fi_ready),
    .fi_way            (fi_way),
    .fi_set            (fi_set),
    .fi_tag            (fi_tag),
    .fi_region         (fi_region),
    .fi_slot           (fi_slot),
    .fc_valid          (fc_valid),
    .fc_way            (fc_way),
    .fc_parity         (fc_parity),
    .sc_valid          (sc_valid),
    .sc_ready          (sc_ready),
    .sc_region         (sc_region),
    .lw_valid          (lw_valid),
    .lw_ready          (lw_ready),
    .lw_region         (lw_region),
    .lw_data           (lw_data)
  );

  // SCAN PORTS
  // Chains are stitched in the netlist after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
