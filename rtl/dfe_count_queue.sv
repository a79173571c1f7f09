// Small FIFO of count operations with up to two pushes a cycle.
module dfe_count_queue
  import dfe_pkg::*;
#(
  parameter int DEPTH  = 8,
  parameter int DATA_W = 20
) (
  input  logic                           clk,
  input  logic                           rst,

  // PUSH, SECOND ONLY WITH FIRST
  input  logic [1:0]                     push,
  input  logic [1:0][DATA_W-1:0]         push_data,

  // HEAD
  output logic                           head_valid,
  output logic [DATA_W-1:0]              head_data,
  input  logic                           pop,

  // OCCUPANCY
  output logic [$clog2(DEPTH):0]         count,
  output logic [DEPTH-1:0]               entry_valid,
  output logic [DEPTH-1:0][DATA_W-1:0]   entry_data
);

  localparam int COUNT_W = $clog2(DEPTH) + 1;

  // COUNT
  // The entries are a shift register with the head in entry 0, so the head needs no read multiplexer.
  // Both cases of the pop are prepared for the valid bits and the pop picks one at the end.
  logic [DEPTH:0] last;             // count equals the index

  always_comb begin
    for (int entry = 0; entry <= DEPTH; entry++) begin
      last[entry] = count == COUNT_W'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= '0;
      entry_valid <= '0;
    end else begin
      count <= count + COUNT_W'(push[0]) + COUNT_W'(push[1]) - COUNT_W'(pop);
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic stay;
        logic shift;

        stay  = entry_valid[entry] | (push[0] & last[entry]);
        shift = (push[0] & last[entry + 1]) | (push[1] & last[entry]);
        if (entry > 0) begin
          stay = stay | (push[1] & last[entry - 1]);
        end
        if (entry + 1 < DEPTH) begin
          shift = shift | entry_valid[entry + 1];
        end
        entry_valid[entry] <= pop ? shift : stay;
      end
    end
  end

  // ENTRIES
  // The two free entries behind the last one take the push data every cycle and push only moves the
  // count, so the late push decision stays off the data. Both cases of the pop are prepared and the
  // pop picks one at the end.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [DATA_W-1:0] stay;
      logic [DATA_W-1:0] shift;

      if (count == COUNT_W'(entry)) begin
        stay = push_data[0];
      end else if (count + 1'b1 == COUNT_W'(entry)) begin
        stay = push_data[1];
      end else begin
        stay = entry_data[entry];
      end

      if (count == COUNT_W'(entry + 1)) begin
        shift = push_data[0];
      end else if (count == COUNT_W'(entry)) begin
        shift = push_data[1];
      end else if (entry + 1 < DEPTH) begin
        shift = entry_data[(entry + 1) % DEPTH];
      end else begin
        shift = entry_data[entry];
      end

      entry_data[entry] <= pop ? shift : stay;
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data  = entry_data[0];

endmodule
