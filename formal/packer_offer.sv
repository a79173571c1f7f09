// Two packers that see different line data in every cycle in which no line is offered.
module packer_offer
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    pk_valid,
  input  logic                    pk_close,
  input  logic [CTX_W-1:0]        pk_dctx,
  input  logic [7:0][GRAN_W-1:0]  pk_data,
  input  logic [7:0][GRAN_W-1:0]  other_data,
  input  logic [2:0]              pk_first,
  input  logic [2:0]              pk_span,
  input  logic                    wr_ready,
  input  logic                    jb_ready
);

  typedef struct packed {
    logic              pk_ready;
    logic              wr_valid;
    logic              jb_valid;
    logic [CTX_W-1:0]  jb_dctx;
    logic [5:0]        jb_nbeats;
    logic [7:0]        jb_lines;
    logic [9:0]        jb_granules;
  } control_t;

  control_t          design_out;
  control_t          other_out;
  logic [BEAT_W-1:0] design_wr_data;
  logic [BEAT_W-1:0] other_wr_data;

  // A line is offered when pk_valid is set without pk_close, and only then is the data the same.
  always_comb begin
    if (pk_valid && !pk_close) begin
      assume (other_data == pk_data);
    end
  end

  // PACKERS
  dfe_packer u_design (
    .clk         (clk),
    .rst         (rst),
    .pk_valid    (pk_valid),
    .pk_ready    (design_out.pk_ready),
    .pk_close    (pk_close),
    .pk_dctx     (pk_dctx),
    .pk_data     (pk_data),
    .pk_first    (pk_first),
    .pk_span     (pk_span),
    .wr_valid    (design_out.wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (design_wr_data),
    .jb_valid    (design_out.jb_valid),
    .jb_ready    (jb_ready),
    .jb_dctx     (design_out.jb_dctx),
    .jb_nbeats   (design_out.jb_nbeats),
    .jb_lines    (design_out.jb_lines),
    .jb_granules (design_out.jb_granules)
  );

  dfe_packer u_other (
    .clk         (clk),
    .rst         (rst),
    .pk_valid    (pk_valid),
    .pk_ready    (other_out.pk_ready),
    .pk_close    (pk_close),
    .pk_dctx     (pk_dctx),
    .pk_data     (other_data),
    .pk_first    (pk_first),
    .pk_span     (pk_span),
    .wr_valid    (other_out.wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (other_wr_data),
    .jb_valid    (other_out.jb_valid),
    .jb_ready    (jb_ready),
    .jb_dctx     (other_out.jb_dctx),
    .jb_nbeats   (other_out.jb_nbeats),
    .jb_lines    (other_out.jb_lines),
    .jb_granules (other_out.jb_granules)
  );

  // EQUAL OUTPUTS
  // The build buffer writes wr_data only with wr_valid.
  always_comb begin
    assert (design_out == other_out);
    assert (!design_out.wr_valid || design_wr_data == other_wr_data);
  end

  // INDUCTION INVARIANTS
  // Held line data is the same wherever it is a line and not a close.
  always_comb begin
    assert (u_design.skid_valid == u_other.skid_valid);
    assert (u_design.skid_close == u_other.skid_close);
    assert (u_design.skid_dctx == u_other.skid_dctx);
    assert (u_design.skid_first == u_other.skid_first);
    assert (u_design.skid_span == u_other.skid_span);
    assert (u_design.req_valid == u_other.req_valid);
    assert (u_design.req_close == u_other.req_close);
    assert (u_design.req_dctx == u_other.req_dctx);
    assert (u_design.req_span == u_other.req_span);
    assert (u_design.req_shift == u_other.req_shift);
    assert (u_design.req_full == u_other.req_full);
    assert (u_design.tail_written == u_other.tail_written);
    assert (u_design.start_map == u_other.start_map);
    assert (u_design.staging == u_other.staging);
    assert (!u_design.skid_valid || u_design.skid_close || u_design.skid_data == u_other.skid_data);
    assert (!u_design.req_valid || u_design.req_close || u_design.req_data == u_other.req_data);
  end

endmodule
