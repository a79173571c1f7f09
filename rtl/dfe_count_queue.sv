// Outbound reissue queue of one count bank.
module dfe_count_queue
  import dfe_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // PUSH FROM THE BANK'S M STAGE
  input  logic                     push,
  input  logic [CTX_W-1:0]         push_ctx,
  input  logic [SLOT_W-1:0]        push_slot,
  input  logic [7:0]               push_addend,

  // HEAD TOWARD THE DESTINATION BANK
  output logic                     head_valid,
  output logic [CTX_W-1:0]         head_ctx,
  output logic [SLOT_W-1:0]        head_slot,
  output logic [7:0]               head_addend,
  input  logic                     pop,

  // OCCUPANCY
  output logic [$clog2(DEPTH):0]   count,
  output logic [CTX_N-1:0]         busy
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][CTX_W-1:0]     entry_ctx;
  logic [DEPTH-1:0][SLOT_W-1:0]    entry_slot;
  logic [DEPTH-1:0][7:0]           entry_addend;
  logic [PTR_W-1:0]                write_pointer;
  logic [PTR_W-1:0]                read_pointer;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      entry_valid   <= '0;
    end else begin
      if (push) begin
        write_pointer              <= write_pointer + 1'b1;
        entry_valid[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer              <= read_pointer + 1'b1;
        entry_valid[read_pointer] <= 1'b0;
      end
      count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
    end
  end

  // ENTRIES
  // The free entry under the write pointer takes the M-stage data every cycle and push only moves
  // the pointer, so the late push decision stays off the entry enables.
  always_ff @(posedge clk) begin
    if (!entry_valid[write_pointer]) begin
      entry_ctx[write_pointer]    <= push_ctx;
      entry_slot[write_pointer]   <= push_slot;
      entry_addend[write_pointer] <= push_addend;
    end
  end

  assign head_valid  = entry_valid[read_pointer];
  assign head_ctx    = entry_ctx[read_pointer];
  assign head_slot   = entry_slot[read_pointer];
  assign head_addend = entry_addend[read_pointer];

  // DESTINATIONS WAITING
  always_comb begin
    busy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int c = 0; c < CTX_N; c++) begin
        if (entry_valid[entry] && entry_ctx[entry] == CTX_W'(c)) begin
          busy[c] = 1'b1;
        end
      end
    end
  end

endmodule
