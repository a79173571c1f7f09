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

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0]                write_pointer;
  logic [PTR_W-1:0]                second_pointer;
  logic [PTR_W-1:0]                read_pointer;

  assign second_pointer = write_pointer + 1'b1;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      entry_valid   <= '0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(push[0]) + PTR_W'(push[1]);
      if (push[0]) begin
        entry_valid[write_pointer] <= 1'b1;
      end
      if (push[1]) begin
        entry_valid[second_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer              <= read_pointer + 1'b1;
        entry_valid[read_pointer] <= 1'b0;
      end
      count <= count + (PTR_W+1)'(push[0]) + (PTR_W+1)'(push[1]) - (PTR_W+1)'(pop);
    end
  end

  // ENTRIES
  // The free entries under the two write positions take the push data every cycle and push only
  // moves the pointer, so the late push decision stays off the entry enables.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!entry_valid[entry] && write_pointer == PTR_W'(entry)) begin
        entry_data[entry] <= push_data[0];
      end else if (!entry_valid[entry] && second_pointer == PTR_W'(entry)) begin
        entry_data[entry] <= push_data[1];
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];

endmodule
