// Shared request registers of the evacuator: internal count operations, live count writes and completions.
module dfe_evac_arbiter
  import dfe_pkg::*;
#(
  parameter int OP_N   = 6,      // internal operation requesters, index 0 first
  parameter int LIVE_N = 3,      // live count writers, index 0 first
  parameter int DONE_N = 2       // completion senders, index 0 first
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           port_rst,          // core reset, asserted asynchronously

  // INTERNAL OPERATION REQUESTERS
  input  logic [OP_N-1:0]                op_req,
  input  logic [OP_N-1:0][1:0]           op_kind,
  input  logic [OP_N-1:0][CTX_W-1:0]     op_ctx,
  input  logic [OP_N-1:0][3:0]           op_word,
  input  logic [OP_N-1:0][63:0]          op_data,
  input  logic [BANK_N-1:0]              hot_banks,     // banks busy with the streaming source's commits and adds
  output logic [OP_N-1:0]                op_grant,      // operation taken into the register this cycle
  output logic [OP_N-1:0]                op_result,     // ir_* belongs to this requester

  // INTERNAL OPERATIONS
  output logic                           io_valid,
  input  logic                           io_ready,
  output logic [1:0]                     io_op,
  output logic [CTX_W-1:0]               io_ctx,
  output logic [3:0]                     io_word,
  output logic [63:0]                    io_data,
  input  logic                           ir_valid,
  input  logic [1:0]                     ir_op,
  input  logic [CTX_W-1:0]               ir_ctx,

  // LIVE COUNT WRITERS
  input  logic [LIVE_N-1:0]              live_req,
  input  logic [LIVE_N-1:0][REGION_W-1:0] live_region,
  input  logic [LIVE_N-1:0][LIVE_W-1:0]  live_data,
  output logic [LIVE_N-1:0]              live_grant,
  output logic                           lw_valid,
  input  logic                           lw_ready,
  output logic [REGION_W-1:0]            lw_region,
  output logic [LIVE_W-1:0]              lw_data,

  // COMPLETION SENDERS
  input  logic [DONE_N-1:0]              done_req,
  input  logic [DONE_N-1:0][1:0]         done_kind,
  input  logic [DONE_N-1:0][REGION_W-1:0] done_region,
  input  logic [DONE_N-1:0][REGION_W-1:0] done_dest,
  output logic [DONE_N-1:0]              done_grant,
  output logic                           cmp_done_valid,
  input  logic                           cmp_done_ready,
  output logic [1:0]                     cmp_done_kind,
  output logic [REGION_W-1:0]            cmp_done_region,
  output logic [REGION_W-1:0]            cmp_done_dest,
  output logic                           ev_moved,
  output logic                           ev_freed,
  output logic                           ev_kept
);

  localparam int TAG_DEPTH = 8;
  localparam int TAG_W = $clog2(OP_N);

  // OPERATION PICK
  logic             op_load;
  logic [TAG_W-1:0] op_pick;
  logic             op_room;
  logic [3:0]       tag_count;

  assign op_room = tag_count < 4'(TAG_DEPTH - 1);

  // The count banks serve an operation ahead of commits and adds, so a requester whose bank is
  // not streaming goes first. Requester 0 holds the DRAM write channel while its reads return,
  // so it goes ahead of that rule.
  logic [OP_N-1:0] op_cool;

  always_comb begin
    for (int r = 0; r < OP_N; r++) begin
      op_cool[r] = op_req[r] && !hot_banks[op_ctx[r][1:0]];
    end
    op_pick = '0;
    for (int r = OP_N - 1; r >= 0; r--) begin
      if (op_req[r]) begin
        op_pick = TAG_W'(r);
      end
    end
    if (op_cool != '0 && !op_req[0]) begin
      for (int r = OP_N - 1; r >= 0; r--) begin
        if (op_cool[r]) begin
          op_pick = TAG_W'(r);
        end
      end
    end
    op_load = (|op_req) && op_room && (!io_valid || io_ready);
    for (int r = 0; r < OP_N; r++) begin
      op_grant[r] = op_load && op_pick == TAG_W'(r);
    end
  end


  logic [TAG_W-1:0] op_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      io_valid <= 1'b0;
      io_op <= '0;
      io_ctx <= '0;
      io_word <= '0;
      io_data <= '0;
      op_owner <= '0;
    end else if (op_load) begin
      io_valid <= 1'b1;
      io_op <= op_kind[op_pick];
      io_ctx <= op_ctx[op_pick];
      io_word <= op_word[op_pick];
      io_data <= op_data[op_pick];
      op_owner <= op_pick;
    end else if (io_ready) begin
      io_valid <= 1'b0;
    end
  end

  // RESULT ROUTING
  // Other results return in operation order, so a queue of requester numbers routes them. A ZERO
  // clears the whole context in its bank and may finish out of that order, so its result goes to
  // the requester waiting on that context.
  logic [TAG_DEPTH-1:0][TAG_W-1:0] tag_queue;
  logic [2:0]                      tag_write;
  logic [2:0]                      tag_read;
  logic                            tag_push;
  logic                            tag_pop;

  assign tag_push = io_valid & io_ready & (io_op != IOP_ZERO);
  assign tag_pop = ir_valid & (ir_op != IOP_ZERO) & (tag_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + 4'(tag_push) - 4'(tag_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_write] <= op_owner;
    end
  end

  always_comb begin
    for (int r = 0; r < OP_N; r++) begin
      op_result[r] = (tag_pop && tag_queue[tag_read] == TAG_W'(r))
                  || (ir_valid && ir_op == IOP_ZERO && op_kind[r] == IOP_ZERO && op_ctx[r] == ir_ctx);
    end
  end

  // LIVE COUNT WRITES
  logic live_load;
  logic [$clog2(LIVE_N)-1:0] live_pick;

  always_comb begin
    live_pick = '0;
    for (int r = LIVE_N - 1; r >= 0; r--) begin
      if (live_req[r]) begin
        live_pick = ($clog2(LIVE_N))'(r);
      end
    end
    live_load = (|live_req) && !lw_valid;
    for (int r = 0; r < LIVE_N; r++) begin
      live_grant[r] = live_load && live_pick == ($clog2(LIVE_N))'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_valid <= 1'b0;
      lw_region <= '0;
      lw_data <= '0;
    end else if (live_load) begin
      lw_valid <= 1'b1;
      lw_region <= live_region[live_pick];
      lw_data <= live_data[live_pick];
    end else if (lw_ready) begin
      lw_valid <= 1'b0;
    end
  end

  // COMPLETIONS
  logic done_load;
  logic done_valid_q;
  logic [$clog2(DONE_N)-1:0] done_pick;

  always_comb begin
    done_pick = '0;
    for (int r = DONE_N - 1; r >= 0; r--) begin
      if (done_req[r]) begin
        done_pick = ($clog2(DONE_N))'(r);
      end
    end
    done_load = (|done_req) && !done_valid_q;
    for (int r = 0; r < DONE_N; r++) begin
      done_grant[r] = done_load && done_pick == ($clog2(DONE_N))'(r);
    end
  end

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      done_valid_q <= 1'b0;
    end else if (rst) begin
      done_valid_q <= 1'b0;
    end else if (done_load) begin
      done_valid_q <= 1'b1;
    end else if (cmp_done_ready) begin
      done_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_done_kind <= '0;
      cmp_done_region <= '0;
      cmp_done_dest <= '0;
      ev_moved <= 1'b0;
      ev_freed <= 1'b0;
      ev_kept <= 1'b0;
    end else begin
      ev_moved <= done_valid_q && cmp_done_ready && cmp_done_kind == DONE_MOVED;
      ev_freed <= done_valid_q && cmp_done_ready && cmp_done_kind == DONE_FREED;
      ev_kept <= done_valid_q && cmp_done_ready && cmp_done_kind == DONE_KEPT;
      if (done_load) begin
        cmp_done_kind <= done_kind[done_pick];
        cmp_done_region <= done_region[done_pick];
        cmp_done_dest <= done_dest[done_pick];
      end
    end
  end

  assign cmp_done_valid = done_valid_q;

endmodule
