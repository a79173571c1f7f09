// The header writer against a mutated copy, driven by the same free inputs.
module header_writer_miter
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [CTX_W-1:0]     start_ctx,
  input  logic [REGION_W-1:0]  start_region,
  input  logic [7:0]           start_ptr,
  input  logic                 op_grant,
  input  logic                 op_result,
  input  logic [3:0]           ir_word,
  input  logic [63:0]          ir_data,
  input  logic                 hw_grant
);

  typedef struct packed {
    logic                  busy;
    logic                  finished;
    logic [SLOT_N-1:0]     live;
    logic                  op_req;
    logic [CTX_W-1:0]      op_ctx;
    logic [3:0]            op_word;
    logic                  hw_req;
    logic [REGION_W-1:0]   hw_region;
    logic                  hw_word_valid;
    logic [2:0]            hw_word_index;
    logic [63:0]           hw_word_data;
    logic                  hw_beat_end;
    logic                  hw_beat_last;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  // DESIGN AND MUTANT
  // The back writer of the release stage is the instance that the mutant was drawn in.
  dfe_evac_header_writer #(
    .WRITE_BACK (1'b1)
  ) u_design (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .start_ctx     (start_ctx),
    .start_region  (start_region),
    .start_ptr     (start_ptr),
    .busy          (design_out.busy),
    .finished      (design_out.finished),
    .live          (design_out.live),
    .op_req        (design_out.op_req),
    .op_ctx        (design_out.op_ctx),
    .op_word       (design_out.op_word),
    .op_grant      (op_grant),
    .op_result     (op_result),
    .ir_word       (ir_word),
    .ir_data       (ir_data),
    .hw_req        (design_out.hw_req),
    .hw_region     (design_out.hw_region),
    .hw_grant      (hw_grant),
    .hw_word_valid (design_out.hw_word_valid),
    .hw_word_index (design_out.hw_word_index),
    .hw_word_data  (design_out.hw_word_data),
    .hw_beat_end   (design_out.hw_beat_end),
    .hw_beat_last  (design_out.hw_beat_last)
  );

  dfe_evac_header_writer_mutant #(
    .WRITE_BACK (1'b1)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .start_ctx     (start_ctx),
    .start_region  (start_region),
    .start_ptr     (start_ptr),
    .busy          (mutant_out.busy),
    .finished      (mutant_out.finished),
    .live          (mutant_out.live),
    .op_req        (mutant_out.op_req),
    .op_ctx        (mutant_out.op_ctx),
    .op_word       (mutant_out.op_word),
    .op_grant      (op_grant),
    .op_result     (op_result),
    .ir_word       (ir_word),
    .ir_data       (ir_data),
    .hw_req        (mutant_out.hw_req),
    .hw_region     (mutant_out.hw_region),
    .hw_grant      (hw_grant),
    .hw_word_valid (mutant_out.hw_word_valid),
    .hw_word_index (mutant_out.hw_word_index),
    .hw_word_data  (mutant_out.hw_word_data),
    .hw_beat_end   (mutant_out.hw_beat_end),
    .hw_beat_last  (mutant_out.hw_beat_last)
  );

  // EQUAL OUTPUTS
  always_comb begin
    assert (design_out == mutant_out);
  end

  // INDUCTION INVARIANTS
  // The result counter is zero outside READ (busy without the write-channel request), which is what
  // makes the clear on the grant redundant. The two copies hold the same state.
  always_comb begin
    assert (u_design.returned == '0 || (u_design.busy && !u_design.hw_req));
    assert (u_design.state == u_mutant.state);
    assert (u_design.issued == u_mutant.issued);
    assert (u_design.returned == u_mutant.returned);
    assert (u_design.ptr == u_mutant.ptr);
  end

endmodule
