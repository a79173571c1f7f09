// Admission of scanner candidates: source context allocation and zeroing of its counts.
module dfe_evac_admit
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enabled,

  // SCANNER CANDIDATES
  input  logic                 sc_valid,
  output logic                 sc_ready,
  input  logic [REGION_W-1:0]  sc_region,

  // ALLOCATION
  input  logic [CTX_W-1:0]     alloc_ctx,
  input  logic                 alloc_ok,
  input  logic [5:0]           free_count,
  input  logic [2:0]           waiting_sources,
  input  logic                 dest_alloc_busy,
  output logic                 source_alloc_busy,
  output logic                 alloc_source,
  output logic [REGION_W-1:0]  alloc_region,

  // ZERO OPERATIONS
  output logic                 op_req,
  output logic [CTX_W-1:0]     op_ctx,
  output logic [3:0]           op_word,
  input  logic                 op_grant,
  input  logic                 op_result,
  output logic                 zero_done_valid,
  output logic [CTX_W-1:0]     zero_done_ctx
);

  // Two contexts stay free for destinations.
  localparam logic [5:0] DEST_RESERVE = 6'd2;
  localparam logic [2:0] WAITING_MAX  = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    OFFER,
    TAKEN,
    ZERO,
    RESULTS
  } state_t;

  state_t     state;

  assign source_alloc_busy = (state == OFFER) || (state == TAKEN);
  assign alloc_source = state == TAKEN;
  assign op_req = state == ZERO;
  assign op_word = '0;
  assign zero_done_valid = (state == RESULTS) && op_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sc_ready <= 1'b0;
      alloc_region <= '0;
      op_ctx <= '0;
      zero_done_ctx <= '0;
    end else begin
      sc_ready <= 1'b0;

      case (state)
        IDLE: begin
          if (enabled && alloc_ok && free_count > DEST_RESERVE && waiting_sources < WAITING_MAX && !dest_alloc_busy) begin
            sc_ready <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (sc_valid) begin
            alloc_region <= sc_region;
            state <= TAKEN;
          end else begin
            state <= IDLE;
          end
        end

        TAKEN: begin
          op_ctx <= alloc_ctx;
          zero_done_ctx <= alloc_ctx;
          state <= ZERO;
        end

        ZERO: begin
          if (op_grant) begin
            state <= RESULTS;
          end
        end

        RESULTS: begin
          if (op_result) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
