// Push and pop rules that the count unit keeps at the ports of every park queue.
module park_rules
  import dfe_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic [BANK_N-1:0][1:0]                 push,
  input  logic [BANK_N-1:0][$clog2(DEPTH):0]     count,
  input  logic [BANK_N-1:0]                      head_valid,
  input  logic [BANK_N-1:0]                      pop
);

  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      assert (!push[bank][1] || push[bank][0]);
      assert (!push[bank][0] || count[bank] <= ($clog2(DEPTH) + 1)'(DEPTH - 1));
      assert (!push[bank][1] || count[bank] <= ($clog2(DEPTH) + 1)'(DEPTH - 2));
      assert (!pop[bank] || head_valid[bank]);
    end
  end

endmodule

bind dfe_count_unit park_rules #(
  .DEPTH (PARK_DEPTH)
) u_park_rules (
  .push       (park_push),
  .count      (park_count),
  .head_valid (park_valid),
  .pop        (grant[PARK_REQ +: BANK_N])
);
