// Beat datapath: classifier, race tracker, packer and build buffer.
module dfe_beat_path
  import dfe_pkg::*;
#(
  parameter int RT_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // SOURCES
  input  logic                    si_valid,
  output logic                    si_ready,
  input  logic                    si_close,
  input  logic [CTX_W-1:0]        si_ctx,
  input  logic [CTX_W-1:0]        si_dctx,
  input  logic [MAX_GRANULES-1:0] si_bitmap,
  input  logic [9:0]              si_first_free,
  input  logic [SLOT_N-1:0]       si_live,

  // DATA BEATS
  input  logic                    bt_valid,
  output logic                    bt_ready,
  input  logic [BEAT_W-1:0]       bt_data,
  input  logic                    bt_err,
  input  logic [5:0]              bt_beat,
  input  logic                    bt_last,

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
  input  logic [SLOT_W-1:0]       cr_dslot,
  input  logic [7:0]              cr_count,

  // BEAT 0 OF A CLOSED DESTINATION
  output logic                    hb_valid,
  output logic [CTX_W-1:0]        hb_dctx,
  output logic [MAX_GRANULES-1:0] hb_bitmap,
  output logic [9:0]              hb_first_free,

  // DESTINATION DRAIN
  output logic                    dc_valid,
  input  logic                    dc_ready,
  output logic [CTX_W-1:0]        dc_dctx,
  output logic [5:0]              dc_nbeats,
  output logic [7:0]              dc_lines,
  output logic [9:0]              dc_granules,
  output logic                    dw_valid,
  input  logic                    dw_ready,
  output logic [BEAT_W-1:0]       dw_data,
  output logic                    dw_last
);

  // The beat index and last flag follow from the first free granule of the source, and the packer
  // counts destination slots itself, so bt_beat, bt_last, cr_dslot and cr_count are not read.

  // PLANS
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

  // RACE TRACKER
  logic                   pk_valid;
  logic                   pk_ready;
  logic                   pk_close;
  logic [CTX_W-1:0]       pk_dctx;
  logic [7:0][GRAN_W-1:0] pk_data;
  logic [2:0]             pk_first;
  logic [2:0]             pk_span;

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
    .bt_ready (bt_ready),
    .bt_data  (bt_data),
    .bt_err   (bt_err),
    .sd_valid (sd_valid),
    .sd_ctx   (sd_ctx),
    .sd_err   (sd_err),
    .cm_valid (cm_valid),
    .cm_ready (cm_ready),
    .cm_ctx   (cm_ctx),
    .cm_slot  (cm_slot),
    .cm_dctx  (cm_dctx),
    .cr_valid (cr_valid),
    .cr_live  (cr_live),
    .pk_valid (pk_valid),
    .pk_ready (pk_ready),
    .pk_close (pk_close),
    .pk_dctx  (pk_dctx),
    .pk_data  (pk_data),
    .pk_first (pk_first),
    .pk_span  (pk_span)
  );

  // PACKER
  logic              wr_valid;
  logic              wr_ready;
  logic [BEAT_W-1:0] wr_data;
  logic              jb_valid;
  logic              jb_ready;
  logic [CTX_W-1:0]  jb_dctx;
  logic [5:0]        jb_nbeats;
  logic [7:0]        jb_lines;
  logic [9:0]        jb_granules;

  dfe_packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_close    (pk_close),
    .pk_dctx     (pk_dctx),
    .pk_data     (pk_data),
    .pk_first    (pk_first),
    .pk_span     (pk_span),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .jb_valid    (jb_valid),
    .jb_ready    (jb_ready),
    .jb_dctx     (jb_dctx),
    .jb_nbeats   (jb_nbeats),
    .jb_lines    (jb_lines),
    .jb_granules (jb_granules),
    .hb_valid      (hb_valid),
    .hb_dctx       (hb_dctx),
    .hb_bitmap     (hb_bitmap),
    .hb_first_free (hb_first_free)
  );

  // BUILD BUFFER AND DRAIN
  dfe_beat_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .jb_valid    (jb_valid),
    .jb_ready    (jb_ready),
    .jb_dctx     (jb_dctx),
    .jb_nbeats   (jb_nbeats),
    .jb_lines    (jb_lines),
    .jb_granules (jb_granules),
    .dc_valid    (dc_valid),
    .dc_ready    (dc_ready),
    .dc_dctx     (dc_dctx),
    .dc_nbeats   (dc_nbeats),
    .dc_lines    (dc_lines),
    .dc_granules (dc_granules),
    .dw_valid    (dw_valid),
    .dw_ready    (dw_ready),
    .dw_data     (dw_data),
    .dw_last     (dw_last)
  );

endmodule
