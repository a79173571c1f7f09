// The context table against a mutated copy, with the count link that forms the markers of both.
module context_marker_miter
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           port_rst,

  // COUNT LINKS
  input  logic [1:0]                     link_valid,
  input  logic [1:0][REGION_W-1:0]       link_region,
  input  logic [1:0][SLOT_W-1:0]         link_slot,
  input  logic [1:0][1:0]                link_kind,
  input  logic [1:0]                     update_taken,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0]               ctx_busy,
  input  logic                           cm_valid,
  input  logic                           cm_ready,
  input  logic [CTX_W-1:0]               cm_ctx,
  input  logic [SLOT_W-1:0]              cm_slot,
  input  logic                           sd_valid,
  input  logic [CTX_W-1:0]               sd_ctx,
  input  logic                           sd_err,
  input  logic                           cmp_ack_valid,
  input  logic [REGION_W-1:0]            cmp_ack_region,
  input  logic                           map_own_ready,
  input  logic [BANK_N-1:0]              alloc_avoid,
  input  logic [BANK_N-1:0]              alloc_spare,
  input  logic                           alloc_source,
  input  logic                           alloc_dest,
  input  logic [REGION_W-1:0]            alloc_region,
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
  input  logic [CTX_W-1:0]               free_dctx
);

  localparam logic [CTX_W-1:0] MUTANT_CTX = CTX_W'(8);   // the context that the mutant was drawn in

  typedef struct packed {
    logic [CTX_N-1:0]               ctx_valid;
    logic [CTX_N-1:0][REGION_W-1:0] ctx_region;
    logic [CTX_N-1:0]               ctx_acq_wait;
    logic [CTX_N-1:0]               ctx_active;
    logic [CTX_N-1:0]               ctx_rel_wait;
    logic [CTX_N-1:0][7:0]          ctx_commit_ptr;
    logic [CTX_N-1:0][CTX_W-1:0]    ctx_dest_id;
    logic [CTX_N-1:0]               ctx_visible;
    logic [CTX_N-1:0][1:0]          ctx_way;
    logic [CTX_N-1:0]               ctx_kept;
    logic                           cmp_ack_ready;
    logic                           map_own_valid;
    logic [1:0]                     map_own_op;
    logic [REGION_W-1:0]            map_own_region;
    logic [CTX_W-1:0]               alloc_ctx;
    logic                           alloc_ok;
    logic [5:0]                     free_count;
    logic [CTX_N-1:0]               header_req;
    logic [CTX_N-1:0]               map_req;
    logic [CTX_N-1:0]               insert_req;
    logic [CTX_N-1:0]               writeback_req;
    logic [CTX_N-1:0]               tail_req;
    logic [2:0]                     waiting_sources;
    logic                           front_busy;
    logic [BANK_N-1:0]              front_banks;
    logic [1:0]                     ev_protocol_error;
  } outputs_t;

  outputs_t              design_out;
  outputs_t              mutant_out;
  logic [1:0]            mk_valid;
  logic [1:0]            mk_release;
  logic [1:0][CTX_W-1:0] mk_ctx;
  logic [1:0]            mk_stray;

  // COUNT LINK
  // The link matches markers against the design's contexts. While the outputs are equal, the
  // mutant's contexts are the same.
  dfe_count_link u_link (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .link_valid     (link_valid),
    .link_ready     (),
    .link_region    (link_region),
    .link_slot      (link_slot),
    .link_kind      (link_kind),
    .ctx_valid      (design_out.ctx_valid),
    .ctx_region     (design_out.ctx_region),
    .ctx_acq_wait   (design_out.ctx_acq_wait),
    .ctx_active     (design_out.ctx_active),
    .ctx_rel_wait   (design_out.ctx_rel_wait),
    .mk_valid       (mk_valid),
    .mk_release     (mk_release),
    .mk_ctx         (mk_ctx),
    .mk_stray       (mk_stray),
    .update_pending (),
    .update_bank    (),
    .update_ctx     (),
    .update_slot    (),
    .update_addend  (),
    .update_taken   (update_taken),
    .busy           ()
  );

  // DESIGN AND MUTANT
  dfe_context_table u_design (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .ctx_valid            (design_out.ctx_valid),
    .ctx_region           (design_out.ctx_region),
    .ctx_acq_wait         (design_out.ctx_acq_wait),
    .ctx_active           (design_out.ctx_active),
    .ctx_rel_wait         (design_out.ctx_rel_wait),
    .ctx_commit_ptr       (design_out.ctx_commit_ptr),
    .ctx_dest_id          (design_out.ctx_dest_id),
    .ctx_visible          (design_out.ctx_visible),
    .ctx_way              (design_out.ctx_way),
    .ctx_kept             (design_out.ctx_kept),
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
    .cmp_ack_ready        (design_out.cmp_ack_ready),
    .cmp_ack_region       (cmp_ack_region),
    .map_own_valid        (design_out.map_own_valid),
    .map_own_ready        (map_own_ready),
    .map_own_op           (design_out.map_own_op),
    .map_own_region       (design_out.map_own_region),
    .alloc_ctx            (design_out.alloc_ctx),
    .alloc_ok             (design_out.alloc_ok),
    .free_count           (design_out.free_count),
    .alloc_avoid          (alloc_avoid),
    .alloc_spare          (alloc_spare),
    .alloc_source         (alloc_source),
    .alloc_dest           (alloc_dest),
    .alloc_region         (alloc_region),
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
    .header_req           (design_out.header_req),
    .map_req              (design_out.map_req),
    .insert_req           (design_out.insert_req),
    .writeback_req        (design_out.writeback_req),
    .tail_req             (design_out.tail_req),
    .waiting_sources      (design_out.waiting_sources),
    .front_busy           (design_out.front_busy),
    .front_banks          (design_out.front_banks),
    .ev_protocol_error    (design_out.ev_protocol_error)
  );

  dfe_context_table_mutant u_mutant (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .ctx_valid            (mutant_out.ctx_valid),
    .ctx_region           (mutant_out.ctx_region),
    .ctx_acq_wait         (mutant_out.ctx_acq_wait),
    .ctx_active           (mutant_out.ctx_active),
    .ctx_rel_wait         (mutant_out.ctx_rel_wait),
    .ctx_commit_ptr       (mutant_out.ctx_commit_ptr),
    .ctx_dest_id          (mutant_out.ctx_dest_id),
    .ctx_visible          (mutant_out.ctx_visible),
    .ctx_way              (mutant_out.ctx_way),
    .ctx_kept             (mutant_out.ctx_kept),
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
    .cmp_ack_ready        (mutant_out.cmp_ack_ready),
    .cmp_ack_region       (cmp_ack_region),
    .map_own_valid        (mutant_out.map_own_valid),
    .map_own_ready        (map_own_ready),
    .map_own_op           (mutant_out.map_own_op),
    .map_own_region       (mutant_out.map_own_region),
    .alloc_ctx            (mutant_out.alloc_ctx),
    .alloc_ok             (mutant_out.alloc_ok),
    .free_count           (mutant_out.free_count),
    .alloc_avoid          (alloc_avoid),
    .alloc_spare          (alloc_spare),
    .alloc_source         (alloc_source),
    .alloc_dest           (alloc_dest),
    .alloc_region         (alloc_region),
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
    .header_req           (mutant_out.header_req),
    .map_req              (mutant_out.map_req),
    .insert_req           (mutant_out.insert_req),
    .writeback_req        (mutant_out.writeback_req),
    .tail_req             (mutant_out.tail_req),
    .waiting_sources      (mutant_out.waiting_sources),
    .front_busy           (mutant_out.front_busy),
    .front_banks          (mutant_out.front_banks),
    .ev_protocol_error    (mutant_out.ev_protocol_error)
  );

  // EQUAL OUTPUTS
  always_comb begin
    assert (design_out == mutant_out);
  end

  // INDUCTION INVARIANTS
  // A context waits for its acquire marker exactly in ACQ_WAIT. An acquire marker that names the
  // mutant's context therefore comes while that context is in ACQ_WAIT or HDR_REQ, never in
  // REL_WAIT, the only phase that reads its release marker. The two copies hold the same state.
  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      assert (u_design.ctx_acq_wait[c] == (u_design.phase[c] == u_design.PH_ACQ_WAIT));
    end
    for (int l = 0; l < 2; l++) begin
      if (u_link.mk_valid[l] && !u_link.mk_release[l] && u_link.mk_ctx[l] == MUTANT_CTX) begin
        assert (u_design.phase[MUTANT_CTX] == u_design.PH_ACQ_WAIT || u_design.phase[MUTANT_CTX] == u_design.PH_HDR_REQ);
      end
    end
    assert (u_design.phase == u_mutant.phase);
    assert (u_design.ctx_is_dest == u_mutant.ctx_is_dest);
    assert (u_design.stream_done == u_mutant.stream_done);
    assert (u_design.dest_durable == u_mutant.dest_durable);
    assert (u_design.assigned == u_mutant.assigned);
    assert (u_design.drain_idle == u_mutant.drain_idle);
    assert (u_design.ack_ready_q == u_mutant.ack_ready_q);
    assert (u_design.ack_valid_q == u_mutant.ack_valid_q);
    assert (u_design.ack_region_q == u_mutant.ack_region_q);
    assert (u_design.own_valid_last == u_mutant.own_valid_last);
  end

endmodule
