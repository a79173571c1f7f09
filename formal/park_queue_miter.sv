// A park queue of the count unit against a mutated copy, under the count unit's push and pop rules.
module park_queue_miter
  import dfe_pkg::*;
#(
  localparam int DEPTH  = 4,
  localparam int DATA_W = CTX_W + 3 + SLOT_W + 8    // a parked update
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0]                push,
  input  logic [1:0][DATA_W-1:0]    push_data,
  input  logic                      pop
);

  localparam int COUNT_W = $clog2(DEPTH) + 1;

  logic                             design_head_valid;
  logic [DATA_W-1:0]                design_head_data;
  logic [COUNT_W-1:0]               design_count;
  logic [DEPTH-1:0]                 design_entry_valid;
  logic [DEPTH-1:0][DATA_W-1:0]     design_entry_data;
  logic                             mutant_head_valid;
  logic [DATA_W-1:0]                mutant_head_data;
  logic [COUNT_W-1:0]               mutant_count;
  logic [DEPTH-1:0]                 mutant_entry_valid;
  logic [DEPTH-1:0][DATA_W-1:0]     mutant_entry_data;

  // PUSH AND POP RULES
  // The count unit parks a second update only with room for two at the current count, ignoring a pop
  // in the same cycle, and the arbiter grants a park request only while the head is valid.
  always_comb begin
    assume (!push[1] || push[0]);
    assume (!push[0] || design_count <= COUNT_W'(DEPTH - 1));
    assume (!push[1] || design_count <= COUNT_W'(DEPTH - 2));
    assume (!pop || design_head_valid);
  end

  // DESIGN AND MUTANT
  dfe_count_queue #(
    .DEPTH  (DEPTH),
    .DATA_W (DATA_W)
  ) u_design (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_data   (push_data),
    .head_valid  (design_head_valid),
    .head_data   (design_head_data),
    .pop         (pop),
    .count       (design_count),
    .entry_valid (design_entry_valid),
    .entry_data  (design_entry_data)
  );

  dfe_count_queue_mutant #(
    .DEPTH  (DEPTH),
    .DATA_W (DATA_W)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_data   (push_data),
    .head_valid  (mutant_head_valid),
    .head_data   (mutant_head_data),
    .pop         (pop),
    .count       (mutant_count),
    .entry_valid (mutant_entry_valid),
    .entry_data  (mutant_entry_data)
  );

  // EQUAL OUTPUTS
  // The count unit reads an entry, and the head, only while it is valid.
  always_comb begin
    assert (design_head_valid == mutant_head_valid);
    assert (design_count == mutant_count);
    assert (design_entry_valid == mutant_entry_valid);
    assert (!design_head_valid || design_head_data == mutant_head_data);
    for (int entry = 0; entry < DEPTH; entry++) begin
      assert (!design_entry_valid[entry] || design_entry_data[entry] == mutant_entry_data[entry]);
    end
  end

  // INDUCTION INVARIANT
  // The valid entries are exactly the first count entries.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      assert (design_entry_valid[entry] == (design_count > COUNT_W'(entry)));
    end
    assert (design_count <= COUNT_W'(DEPTH));
  end

endmodule
