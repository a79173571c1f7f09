// Read-modify-write pipeline of one count bank with a two-deep bypass.
module dfe_count_pipe
  import dfe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // OPERATION ENTERING R
  input  logic               op_valid,
  input  logic [6:0]         op_address,     // {context[4:2], slot[6:3]}
  input  logic [2:0]         op_lane,        // slot[2:0]
  input  logic [7:0]         op_addend,      // lane add, or sign of a redirected update
  input  logic               op_add,
  input  logic               op_merge,
  input  logic               op_zero,
  input  logic               op_commit,
  input  logic               op_redirect,
  input  logic [CTX_W-1:0]   op_ctx,
  input  logic [CTX_W-1:0]   op_dest,

  // OPERANDS OF THE OP IN M
  input  logic [63:0]        merge_data,
  input  logic [SLOT_W-1:0]  commit_slot,

  // RESULT OF THE OP IN M
  output logic [63:0]        modify_word,
  output logic [7:0]         modify_byte,

  // REISSUE FROM M
  output logic               reissue_valid,
  output logic [CTX_W-1:0]   reissue_ctx,
  output logic [SLOT_W-1:0]  reissue_slot,
  output logic [7:0]         reissue_addend,

  // OCCUPANCY
  output logic               read_may_reissue,
  output logic               modify_may_reissue,
  output logic [CTX_N-1:0]   busy
);

  // R STAGE
  logic               read_valid;
  logic [6:0]         read_address;
  logic [2:0]         read_lane;
  logic [7:0]         read_addend;
  logic               read_add;
  logic               read_merge;
  logic               read_zero;
  logic               read_commit;
  logic               read_redirect;
  logic [CTX_W-1:0]   read_ctx;
  logic [CTX_W-1:0]   read_dest;

  // M STAGE
  logic               modify_valid;
  logic [6:0]         modify_address;
  logic [2:0]         modify_lane;
  logic [7:0]         modify_addend;
  logic               modify_add;
  logic               modify_merge;
  logic               modify_zero;
  logic               modify_commit;
  logic               modify_redirect;
  logic [CTX_W-1:0]   modify_ctx;
  logic [CTX_W-1:0]   modify_dest;
  logic               bypass_write;   // op one ahead wrote this word, it is in W
  logic               bypass_done;    // op two ahead wrote this word, the macro read missed it

  // W STAGE
  logic               write_valid;
  logic               write_enable;
  logic [6:0]         write_address;
  logic [63:0]        write_data;
  logic [CTX_W-1:0]   write_ctx;

  // D STAGE
  logic [63:0]        done_data;      // word written at the last edge

  logic [63:0]        bank_data;
  logic [63:0]        old_word;
  logic [7:0]         commit_field;

  // R STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= op_address;
    read_lane     <= op_lane;
    read_addend   <= op_addend;
    read_add      <= op_add;
    read_merge    <= op_merge;
    read_zero     <= op_zero;
    read_commit   <= op_commit;
    read_redirect <= op_redirect;
    read_ctx      <= op_ctx;
    read_dest     <= op_dest;
  end

  // BANK MACRO
  dfe_sram_count u_sram (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (bank_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // M STAGE REGISTERS
  // Every op carries its whole word into W, reads included, so the bypass needs no write flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
      bypass_write <= 1'b0;
      bypass_done  <= 1'b0;
    end else begin
      modify_valid <= read_valid;
      bypass_write <= read_valid & modify_valid & (read_address == modify_address);
      bypass_done  <= read_valid & write_valid & (read_address == write_address);
    end
  end

  always_ff @(posedge clk) begin
    modify_address  <= read_address;
    modify_lane     <= read_lane;
    modify_addend   <= read_addend;
    modify_add      <= read_add;
    modify_merge    <= read_merge;
    modify_zero     <= read_zero;
    modify_commit   <= read_commit;
    modify_redirect <= read_redirect;
    modify_ctx      <= read_ctx;
    modify_dest     <= read_dest;
  end

  // MODIFY
  assign old_word     = bypass_write ? write_data : (bypass_done ? done_data : bank_data);
  assign modify_byte  = old_word[8*modify_lane +: 8];
  assign commit_field = {1'b1, commit_slot};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] addend;
      logic [7:0] field;

      field = old_word[8*lane +: 8];
      if (modify_merge) begin
        addend = merge_data[8*lane +: 8];
      end else if (modify_add && modify_lane == 3'(lane)) begin
        addend = modify_addend;
      end else begin
        addend = 8'h00;
      end

      if (modify_zero) begin
        modify_word[8*lane +: 8] = 8'h00;
      end else if (modify_commit && modify_lane == 3'(lane)) begin
        modify_word[8*lane +: 8] = (field != 8'h00) ? commit_field : 8'h00;
      end else begin
        modify_word[8*lane +: 8] = field + addend;
      end
    end
  end

  // REISSUE
  // A live commit sends its count to the destination slot, a redirected update its +1 or -1.
  assign reissue_valid  = modify_valid & ((modify_redirect & modify_byte[7]) | (modify_commit & (modify_byte != 8'h00)));
  assign reissue_ctx    = modify_dest;
  assign reissue_slot   = modify_commit ? commit_slot : modify_byte[6:0];
  assign reissue_addend = modify_commit ? modify_byte : modify_addend;

  assign read_may_reissue   = read_valid & (read_commit | read_redirect);
  assign modify_may_reissue = modify_valid & (modify_commit | modify_redirect);

  // W STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_valid  <= modify_valid;
      write_enable <= modify_valid & (modify_add | modify_merge | modify_zero | modify_commit);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= modify_address;
    write_data    <= modify_word;
    write_ctx     <= modify_ctx;
  end

  // D STAGE REGISTER
  always_ff @(posedge clk) begin
    done_data <= write_data;
  end

  // CONTEXTS IN FLIGHT
  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      busy[c] = (read_valid & (read_ctx == CTX_W'(c)))
              | (read_may_reissue & (read_dest == CTX_W'(c)))
              | (modify_valid & (modify_ctx == CTX_W'(c)))
              | (modify_may_reissue & (modify_dest == CTX_W'(c)))
              | (write_valid & (write_ctx == CTX_W'(c)));
    end
  end

endmodule
