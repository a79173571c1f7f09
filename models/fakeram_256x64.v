// Simulation model of the fakeram_256x64 macro with plain word writes.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer word;

  // The bench stands in for the metadata engine's zone load with +zone_cleared, which clears the
  // array in the fourth cycle of the first reset. The SRAM powers up with any contents, and in the
  // first two clock edges a write enable can still come from the registers' power-up state.
`ifndef SYNTHESIS
  initial begin
    if ($test$plusargs("zone_cleared")) begin
      repeat (4) @(negedge clk);
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] = 64'd0;
      end
    end
  end
`endif

  // A write cycle returns the old word, and rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
