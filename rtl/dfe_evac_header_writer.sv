// Writes beats 1 and 2 of a region header from the context counts, masked by the commit pointer.
module dfe_evac_header_writer
  import dfe_pkg::*;
#(
  parameter bit WRITE_BACK = 1'b0     // 0: move map (fields below the pointer), 1: counts at and above it
) (
  input  logic                  clk,
  input  logic                  rst,

  // JOB
  input  logic                  start,
  input  logic [CTX_W-1:0]      start_ctx,
  input  logic [REGION_W-1:0]   start_region,
  input  logic [7:0]            start_ptr,
  output logic                  busy,
  output logic                  finished,       // both beats handed to the write channel
  output logic [SLOT_N-1:0]     live,           // write-back: counts above zero at and above the pointer

  // READ OPERATIONS
  output logic                  op_req,
  output logic [CTX_W-1:0]      op_ctx,
  output logic [3:0]            op_word,
  input  logic                  op_grant,
  input  logic                  op_result,
  input  logic [3:0]            ir_word,
  input  logic [63:0]           ir_data,

  // WRITE CHANNEL
  output logic                  hw_req,
  output logic [REGION_W-1:0]   hw_region,
  input  logic                  hw_grant,
  output logic                  hw_word_valid,
  output logic [2:0]            hw_word_index,
  output logic [63:0]           hw_word_data,
  output logic                  hw_beat_end,
  output logic                  hw_beat_last
);

  typedef enum logic [1:0] {
    IDLE,
    OWN,
    READ
  } state_t;

  // Both beats are read in one run. The channel is taken with both beat slots empty, so the
  // second beat fills the other slot while the first goes out.
  state_t     state;
  logic [4:0] issued;
  logic [3:0] returned;
  logic [7:0] ptr;
  logic [63:0] masked;

  assign busy = state != IDLE;
  assign hw_req = state == OWN;
  assign op_req = state == READ && !issued[4];
  assign op_word = issued[3:0];
  assign hw_word_valid = op_result;
  assign hw_word_index = ir_word[2:0];
  assign hw_word_data = masked;
  assign hw_beat_end = op_result && returned[2:0] == 3'd7;
  assign hw_beat_last = returned[3];
  assign finished = hw_beat_end && returned[3];

  // FIELD MASK
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic below;
      below = {1'b0, ir_word, 3'(j)} < ptr;
      masked[8*j +: 8] = (below ^ WRITE_BACK) ? ir_data[8*j +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_result) begin
      for (int j = 0; j < 8; j++) begin
        live[{ir_word, 3'(j)}] <= ({1'b0, ir_word, 3'(j)} >= ptr) && (ir_data[8*j +: 8] != 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      issued <= '0;
      returned <= '0;
      ptr <= '0;
      op_ctx <= '0;
      hw_region <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            op_ctx <= start_ctx;
            hw_region <= start_region;
            ptr <= start_ptr;
            state <= OWN;
          end
        end

        OWN: begin
          if (hw_grant) begin
            issued <= '0;
            returned <= '0;
            state <= READ;
          end
        end

        READ: begin
          if (op_grant) begin
            issued <= issued + 5'd1;
          end
          if (op_result) begin
            returned <= returned + 4'd1;
            if (returned == 4'd15) begin
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
