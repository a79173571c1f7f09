// Build buffer ring of 64 rows and the drain of closed destinations.
module dfe_beat_buffer
  import dfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // ROW WRITES
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [BEAT_W-1:0] wr_data,

  // DRAIN JOBS
  input  logic              jb_valid,
  output logic              jb_ready,
  input  logic [CTX_W-1:0]  jb_dctx,
  input  logic [5:0]        jb_nbeats,
  input  logic [7:0]        jb_lines,
  input  logic [9:0]        jb_granules,

  // DESTINATION DRAIN
  output logic              dc_valid,
  input  logic              dc_ready,
  output logic [CTX_W-1:0]  dc_dctx,
  output logic [5:0]        dc_nbeats,
  output logic [7:0]        dc_lines,
  output logic [9:0]        dc_granules,
  output logic              dw_valid,
  input  logic              dw_ready,
  output logic [BEAT_W-1:0] dw_data,
  output logic              dw_last
);

  // JOB QUEUE
  logic [1:0][CTX_W-1:0] job_dctx;
  logic [1:0][5:0]       job_nbeats;
  logic [1:0][7:0]       job_lines;
  logic [1:0][9:0]       job_granules;
  logic                  job_wr;
  logic                  job_rd;
  logic [1:0]            job_count;
  logic                  job_push;
  logic                  job_pop;

  assign jb_ready = job_count != 2'd2;
  assign job_push = jb_valid & jb_ready;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_dctx[job_wr] <= jb_dctx;
      job_nbeats[job_wr] <= jb_nbeats;
      job_lines[job_wr] <= jb_lines;
      job_granules[job_wr] <= jb_granules;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr <= 1'b0;
      job_rd <= 1'b0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_wr <= ~job_wr;
      end
      if (job_pop) begin
        job_rd <= ~job_rd;
      end
      job_count <= job_count + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  // DRAIN ANNOUNCE
  // The rows of a destination are read from the pop of its job on, ahead of the announce, so the
  // first rows already wait in the output registers when the writer takes it.
  logic             dc_valid_q;
  logic [CTX_W-1:0] dc_dctx_q;
  logic [5:0]       dc_nbeats_q;
  logic [7:0]       dc_lines_q;
  logic [9:0]       dc_granules_q;
  logic             streaming;      // rows of the popped destination still to go out
  logic [6:0]       rows_left;      // rows still to read, beat 0 included
  logic             stream_end;

  assign job_pop = (job_count != 2'd0) & ~dc_valid_q & ~streaming;
  assign stream_end = dw_valid & dw_ready & dw_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_valid_q <= 1'b0;
      streaming <= 1'b0;
    end else begin
      if (job_pop) begin
        dc_valid_q <= 1'b1;
      end else if (dc_ready) begin
        dc_valid_q <= 1'b0;
      end
      if (job_pop) begin
        streaming <= 1'b1;
      end else if (stream_end) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      dc_dctx_q <= job_dctx[job_rd];
      dc_nbeats_q <= job_nbeats[job_rd];
      dc_lines_q <= job_lines[job_rd];
      dc_granules_q <= job_granules[job_rd];
    end
  end

  assign dc_valid = dc_valid_q;
  assign dc_dctx = dc_dctx_q;
  assign dc_nbeats = dc_nbeats_q;
  assign dc_lines = dc_lines_q;
  assign dc_granules = dc_granules_q;

  // PORT SHARING
  // A row read from the macro is always captured on the next cycle, into the output register or
  // behind it into the spare register, so a pack write never waits for the drain. A read is taken
  // only when the two registers can hold it. The macro also reads while the drain is stalled, which
  // keeps dw_ready off the macro controls, and such a row is not captured.
  logic [6:0]        write_ptr;
  logic [6:0]        read_ptr;
  logic              ring_full;      // 64 rows written and not yet read
  logic              read_pending;   // macro output holds a row to capture this cycle
  logic              read_last_q;    // that row is beat 0
  logic              out_valid;
  logic [BEAT_W-1:0] out_data;
  logic              out_last;
  logic              spare_valid;
  logic [BEAT_W-1:0] spare_data;
  logic              spare_last;
  logic              out_pop;
  logic              out_free;
  logic [1:0]        rows_held;      // captured and pending rows, at most two
  logic              read_first;     // the drain holds no row, so a read goes before a write
  logic              write_go;
  logic              read_offer;
  logic              read_go;
  logic              macro_ce;
  logic [5:0]        macro_addr;
  logic [BEAT_W-1:0] macro_rd;

  assign out_pop = out_valid & dw_ready;
  assign out_free = ~out_valid | out_pop;
  assign rows_held = 2'(out_valid) + 2'(spare_valid) + 2'(read_pending);

  assign wr_ready = ~ring_full & ~read_first;
  assign write_go = wr_valid & wr_ready;
  assign read_offer = streaming & (rows_left != 7'd0) & ~write_go;
  assign read_go = read_offer & ((rows_held <= 2'd1) | out_pop);

  assign macro_ce = write_go | read_offer;
  assign macro_addr = write_go ? write_ptr[5:0] : read_ptr[5:0];

  dfe_sram_build u_build_low (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (write_go),
    .addr_in (macro_addr),
    .wd_in   (wr_data[255:0]),
    .rd_out  (macro_rd[255:0])
  );

  dfe_sram_build u_build_high (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (write_go),
    .addr_in (macro_addr),
    .wd_in   (wr_data[511:256]),
    .rd_out  (macro_rd[511:256])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ring_full <= 1'b0;
      rows_left <= '0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      if (write_go) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 7'd1;
      end
      ring_full <= ring_full ? ~read_go : write_go & (write_ptr - read_ptr == 7'd63);
      if (job_pop) begin
        rows_left <= {1'b0, job_nbeats[job_rd]} + 7'd1;
      end else if (read_go) begin
        rows_left <= rows_left - 7'd1;
      end
      read_pending <= read_go;
      read_first <= (job_pop | streaming & (rows_left != 7'd0) & ~read_go) & out_free & ~spare_valid & ~read_pending;
      out_valid <= ~out_free | spare_valid | read_pending;
      spare_valid <= spare_valid ? (~out_free | read_pending) : (read_pending & ~out_free);
    end
  end

  // OUTPUT AND SPARE REGISTERS
  always_ff @(posedge clk) begin
    if (read_go) begin
      read_last_q <= rows_left == 7'd1;
    end
    if (out_free & spare_valid) begin
      out_data <= spare_data;
      out_last <= spare_last;
    end else if (out_free & read_pending) begin
      out_data <= macro_rd;
      out_last <= read_last_q;
    end
    if (read_pending) begin
      spare_data <= macro_rd;
      spare_last <= read_last_q;
    end
  end

  assign dw_valid = out_valid;
  assign dw_data = out_data;
  assign dw_last = out_last;

endmodule
