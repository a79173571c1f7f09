// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module dfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,         // asserted at once
  output logic rst_sync     // asserted at the next clock edge
);

  logic [1:0] stages;
  logic       stage_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Logic that takes the reset as data uses this copy, so that no load sees it change between
  // edges. It releases one edge after rst.
  always_ff @(posedge clk) begin
    stage_copy <= stages[1];
  end

  // Scan controls the reset directly from the pin in test mode.
  assign rst      = test_mode ? ~rst_n : stages[1];
  assign rst_sync = test_mode ? ~rst_n : stage_copy;

endmodule
