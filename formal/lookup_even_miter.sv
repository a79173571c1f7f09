// The lookup pipeline against a mutated copy, driven by the same free inputs.
module lookup_even_miter
  import dfe_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1     // 0 leaves only the port checks, for a bounded search
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,
  input  logic                             map_lkp_valid,
  input  logic [REGION_W-1:0]              map_lkp_region,
  input  logic [SLOT_W-1:0]                map_lkp_slot,
  input  logic [CTX_N-1:0]                 ctx_valid,
  input  logic [CTX_N-1:0][REGION_W-1:0]   ctx_region,
  input  logic [CTX_N-1:0]                 ctx_visible,
  input  logic [CTX_N-1:0][1:0]            ctx_way,
  input  logic                             fi_valid,
  input  logic [1:0]                       fi_way,
  input  logic [7:0]                       fi_set,
  input  logic [REGION_W-1:0]              fi_tag,
  input  logic [REGION_W-1:0]              fi_region,
  input  logic [SLOT_W-1:0]                fi_slot,
  input  logic                             fc_valid,
  input  logic [1:0]                       fc_way,
  input  logic                             fc_parity
);

  typedef struct packed {
    logic                  map_lkp_ready;
    logic                  map_rsp_valid;
    logic                  map_rsp_hit;
    logic [REGION_W-1:0]   map_rsp_region;
    logic [SLOT_W-1:0]     map_rsp_slot;
    logic                  fi_ready;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  // DESIGN AND MUTANT
  dfe_lookup u_design (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .map_lkp_valid  (map_lkp_valid),
    .map_lkp_ready  (design_out.map_lkp_ready),
    .map_lkp_region (map_lkp_region),
    .map_lkp_slot   (map_lkp_slot),
    .map_rsp_valid  (design_out.map_rsp_valid),
    .map_rsp_hit    (design_out.map_rsp_hit),
    .map_rsp_region (design_out.map_rsp_region),
    .map_rsp_slot   (design_out.map_rsp_slot),
    .ctx_valid      (ctx_valid),
    .ctx_region     (ctx_region),
    .ctx_visible    (ctx_visible),
    .ctx_way        (ctx_way),
    .fi_valid       (fi_valid),
    .fi_ready       (design_out.fi_ready),
    .fi_way         (fi_way),
    .fi_set         (fi_set),
    .fi_tag         (fi_tag),
    .fi_region      (fi_region),
    .fi_slot        (fi_slot),
    .fc_valid       (fc_valid),
    .fc_way         (fc_way),
    .fc_parity      (fc_parity)
  );

  dfe_lookup_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .map_lkp_valid  (map_lkp_valid),
    .map_lkp_ready  (mutant_out.map_lkp_ready),
    .map_lkp_region (map_lkp_region),
    .map_lkp_slot   (map_lkp_slot),
    .map_rsp_valid  (mutant_out.map_rsp_valid),
    .map_rsp_hit    (mutant_out.map_rsp_hit),
    .map_rsp_region (mutant_out.map_rsp_region),
    .map_rsp_slot   (mutant_out.map_rsp_slot),
    .ctx_valid      (ctx_valid),
    .ctx_region     (ctx_region),
    .ctx_visible    (ctx_visible),
    .ctx_way        (ctx_way),
    .fi_valid       (fi_valid),
    .fi_ready       (mutant_out.fi_ready),
    .fi_way         (fi_way),
    .fi_set         (fi_set),
    .fi_tag         (fi_tag),
    .fi_region      (fi_region),
    .fi_slot        (fi_slot),
    .fc_valid       (fc_valid),
    .fc_way         (fc_way),
    .fc_parity      (fc_parity)
  );

  // WAY MACROS
  // The macros are black boxes whose read data is assumed equal in the two copies. That holds while
  // every macro port below is equal in both, which the proof asserts in every cycle.
  always_comb begin
    assume (u_design.way_rdata == u_mutant.way_rdata);
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    always_comb begin
      assert (u_design.g_way[w].u_sram.ce == u_mutant.g_way[w].u_sram.ce);
      assert (u_design.g_way[w].u_sram.we == u_mutant.g_way[w].u_sram.we);
      assert (u_design.g_way[w].u_sram.addr == u_mutant.g_way[w].u_sram.addr);
      assert (u_design.g_way[w].u_sram.wdata == u_mutant.g_way[w].u_sram.wdata);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    assert (design_out == mutant_out);
  end

  // INDUCTION INVARIANTS
  // The two copies hold the same state, apart from the even entry while even_valid is low. Every odd
  // insert clears even_valid, and only an even insert sets it again and loads the entry in both.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (u_design.ready_q == u_mutant.ready_q);
      assert (u_design.request_valid == u_mutant.request_valid);
      assert (u_design.request_region == u_mutant.request_region);
      assert (u_design.request_slot == u_mutant.request_slot);
      assert (u_design.read_valid == u_mutant.read_valid);
      assert (u_design.read_hit == u_mutant.read_hit);
      assert (u_design.read_way == u_mutant.read_way);
      assert (u_design.read_region == u_mutant.read_region);
      assert (u_design.read_slot == u_mutant.read_slot);
      assert (u_design.avoid_valid == u_mutant.avoid_valid);
      assert (u_design.avoid_macro == u_mutant.avoid_macro);
      assert (u_design.home_done == u_mutant.home_done);
      assert (u_design.entry_valid == u_mutant.entry_valid);
      assert (u_design.compare_valid == u_mutant.compare_valid);
      assert (u_design.compare_hit == u_mutant.compare_hit);
      assert (u_design.compare_pick == u_mutant.compare_pick);
      assert (u_design.compare_region == u_mutant.compare_region);
      assert (u_design.compare_slot == u_mutant.compare_slot);
      assert (u_design.response_valid == u_mutant.response_valid);
      assert (u_design.even_valid == u_mutant.even_valid);
      if (u_design.even_valid) begin
        assert (u_design.even_way == u_mutant.even_way);
        assert (u_design.even_word == u_mutant.even_word);
        assert (u_design.even_entry == u_mutant.even_entry);
      end
    end
  end

endmodule
