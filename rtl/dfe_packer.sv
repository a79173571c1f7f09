// Appends committed lines to the destination's staging row and builds its beat 0.
module dfe_packer
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // LINES FROM THE TRACKER
  input  logic                    pk_valid,
  output logic                    pk_ready,
  input  logic                    pk_close,
  input  logic [CTX_W-1:0]        pk_dctx,
  input  logic [7:0][GRAN_W-1:0]  pk_data,
  input  logic [2:0]              pk_first,
  input  logic [2:0]              pk_span,

  // ROW WRITES
  output logic                    wr_valid,
  input  logic                    wr_ready,
  output logic [BEAT_W-1:0]       wr_data,

  // DRAIN JOBS
  output logic                    jb_valid,
  input  logic                    jb_ready,
  output logic [CTX_W-1:0]        jb_dctx,
  output logic [5:0]              jb_nbeats,
  output logic [7:0]              jb_lines,
  output logic [9:0]              jb_granules,

  // BEAT 0 OF A CLOSED DESTINATION
  output logic                    hb_valid,
  output logic [CTX_W-1:0]        hb_dctx,
  output logic [MAX_GRANULES-1:0] hb_bitmap,
  output logic [9:0]              hb_first_free
);

  // INPUT SKID REGISTER
  // The tracker sees a registered ready, so the row write and close decisions below never reach
  // its head logic. A line offered while the request register is busy waits here.
  logic                   skid_valid;
  logic                   skid_close;
  logic [CTX_W-1:0]       skid_dctx;
  logic [7:0][GRAN_W-1:0] skid_data;
  logic [2:0]             skid_first;
  logic [2:0]             skid_span;

  assign pk_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_close <= pk_close;
      skid_dctx <= pk_dctx;
      skid_data <= pk_data;
      skid_first <= pk_first;
      skid_span <= pk_span;
    end
  end

  // REQUEST REGISTER
  logic                   req_valid;
  logic                   req_close;
  logic [CTX_W-1:0]       req_dctx;
  logic [7:0][GRAN_W-1:0] req_data;
  logic [2:0]             req_span;
  logic [2:0]             req_shift;    // rotation to the fill position
  logic                   req_full;     // the line fills the staging row
  logic                   req_free;
  logic                   line_done;
  logic                   close_done;

  assign req_free = ~req_valid | line_done | close_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (req_free) begin
        req_valid <= skid_valid | pk_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~req_free;
      end else begin
        skid_valid <= pk_valid & ~req_free;
      end
    end
  end

  // The request register is loaded whenever it is free, from the skid register if that holds a line.
  // The rotation and the full-row flag are formed with the load, from the fill the row has after
  // this cycle, which keeps the fill adder out of the row write and its enables.
  logic [2:0] fill_after;
  logic [2:0] load_first;
  logic [2:0] load_span;

  assign load_first = skid_valid ? skid_first : pk_first;
  assign load_span = skid_valid ? skid_span : pk_span;

  always_ff @(posedge clk) begin
    if (req_free) begin
      req_shift <= fill_after - load_first;
      req_full <= ({1'b0, fill_after} + {1'b0, load_span}) >= 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (req_free) begin
      if (skid_valid) begin
        req_close <= skid_close;
        req_dctx <= skid_dctx;
        req_data <= skid_data;
        req_span <= skid_span;
      end else begin
        req_close <= pk_close;
        req_dctx <= pk_dctx;
        req_data <= pk_data;
        req_span <= pk_span;
      end
    end
  end

  // DESTINATION STATE
  logic [9:0]              packed_granules;
  logic [7:0]              packed_lines;
  logic [MAX_GRANULES-1:0] start_map;
  logic [7:0][GRAN_W-1:0]  staging;
  logic                    tail_written;   // partial last row is in the buffer
  logic [2:0]              fill;

  assign fill = packed_granules[2:0];

  always_comb begin
    if (close_done) begin
      fill_after = 3'd0;
    end else if (line_done) begin
      fill_after = fill + req_span + 3'd1;
    end else begin
      fill_after = fill;
    end
  end

  // ROTATE TO THE FILL POSITION
  logic [7:0][GRAN_W-1:0] rotated;
  logic [7:0][GRAN_W-1:0] merged;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rotated[k] = req_data[3'(k) - req_shift];
    end
  end

  // Granules past the fill position of a closing row are written as zero.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (3'(k) < fill) begin
        merged[k] = staging[k];
      end else if (req_close) begin
        merged[k] = '0;
      end else begin
        merged[k] = rotated[k];
      end
    end
  end

  // ROW WRITES AND CLOSE
  logic             tail_needed;
  logic             header_step;
  logic [BEAT_W-1:0] header;

  assign tail_needed = (fill != 3'd0) & ~tail_written;
  assign header_step = req_close & ~tail_needed;

  always_comb begin
    header = '0;
    header[HDR_BITMAP_LSB +: MAX_GRANULES] = start_map;
    header[HDR_LINES_LSB +: 8] = packed_lines;
    header[HDR_FIRST_FREE_LSB +: 10] = packed_granules + 10'(FIRST_DATA_GRANULE);
  end

  assign wr_valid = req_valid & (req_close ? (tail_needed | jb_ready) : req_full);
  assign wr_data = header_step ? header : merged;
  assign jb_valid = req_valid & header_step & wr_ready;

  assign line_done = req_valid & ~req_close & (~req_full | wr_ready);
  assign close_done = req_valid & header_step & wr_ready & jb_ready;

  assign jb_dctx = req_dctx;
  assign hb_valid = close_done;
  assign hb_dctx = req_dctx;
  assign hb_bitmap = start_map;
  assign hb_first_free = header[HDR_FIRST_FREE_LSB +: 10];
  assign jb_nbeats = 6'((packed_granules + 10'd7) >> 3);
  assign jb_lines = packed_lines;
  assign jb_granules = packed_granules;

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_granules <= '0;
      packed_lines <= '0;
      start_map <= '0;
      tail_written <= 1'b0;
    end else if (close_done) begin
      packed_granules <= '0;
      packed_lines <= '0;
      start_map <= '0;
      tail_written <= 1'b0;
    end else if (line_done) begin
      packed_granules <= packed_granules + {7'd0, req_span} + 10'd1;
      packed_lines <= packed_lines + 8'd1;
      for (int i = 0; i < MAX_GRANULES; i++) begin
        if (packed_granules == 10'(i)) begin
          start_map[i] <= 1'b1;
        end
      end
    end else if (req_valid & req_close & tail_needed & wr_ready) begin
      tail_written <= 1'b1;
    end
  end

  // The staging row takes the rotated line from the fill position on; a full row also keeps its spill.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (line_done & (req_full | (3'(k) >= fill))) begin
        staging[k] <= rotated[k];
      end
    end
  end

endmodule
