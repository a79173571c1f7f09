// Slot and liveness of eight consecutive granules from their line-start bits.
module dfe_granule_classify
  import dfe_pkg::*;
(
  input  logic [7:0]             start,        // line starts of the eight granules
  input  logic [7:0]             slot_base,    // line starts before them
  input  logic [SLOT_N-1:0]      live,
  input  logic [7:0]             valid_mask,
  output logic [7:0][SLOT_W-1:0] slot,
  output logic [7:0]             live_out,
  output logic [7:0]             slot_next
);

  logic [7:0]      valid_start;
  logic [7:0][3:0] prefix;          // valid starts at or before each granule
  logic [7:0][7:0] rank;

  assign valid_start = start & valid_mask;

  // PREFIX COUNT
  always_comb begin
    logic [3:0] count;
    count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count = count + {3'b000, valid_start[j]};
      prefix[j] = count;
    end
  end

  // SLOT AND LIVE LOOKUP
  // A granule before the first start of the group belongs to the line open from the previous group.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rank[j] = slot_base + {4'b0000, prefix[j]} - 8'd1;
      slot[j] = rank[j][SLOT_W-1:0];
      live_out[j] = valid_mask[j] & live[slot[j]];
    end
  end

  assign slot_next = slot_base + {4'b0000, prefix[7]};

endmodule
