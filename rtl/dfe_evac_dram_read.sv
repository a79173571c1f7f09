// DRAM read requests of the evacuator and routing of the returned beats.
module dfe_evac_dram_read
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,             // core reset, asserted asynchronously
  input  logic [15:0]            cfg_zone_base,

  // READ CHANNEL
  output logic                   dram_ar_valid,
  input  logic                   dram_ar_ready,
  output logic [BEAT_ADDR_W-1:0] dram_ar_addr,
  output logic [5:0]             dram_ar_len,
  input  logic                   dram_r_valid,
  output logic                   dram_r_ready,
  input  logic [BEAT_W-1:0]      dram_r_data,
  input  logic                   dram_r_err,
  input  logic                   dram_r_last,

  // REQUESTS
  input  logic                   header_read_req,
  input  logic [REGION_W-1:0]    header_read_region,
  output logic                   header_read_grant,
  input  logic                   data_read_req,
  input  logic [REGION_W-1:0]    data_read_region,
  input  logic [5:0]             data_read_last_beat,
  output logic                   data_read_grant,
  input  logic                   recount_read_req,
  input  logic [REGION_W-1:0]    recount_read_region,
  output logic                   recount_read_grant,

  // HEADER AND RECOUNT BEATS
  input  logic                   header_beat_ready,
  output logic                   header_beat_valid,
  output logic [1:0]             header_beat_index,
  output logic                   recount_beat_valid,
  output logic [BEAT_W-1:0]      beat_data,
  output logic                   beat_err,

  // DATA BEATS
  input  logic                   si_source_taken,
  output logic                   bt_valid,
  input  logic                   bt_ready,
  output logic [BEAT_W-1:0]      bt_data,
  output logic                   bt_err,
  output logic [5:0]             bt_beat,
  output logic                   bt_last,

  output logic                   ev_read_error
);

  localparam logic [1:0] KIND_HEADER  = 2'd0;
  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_RECOUNT = 2'd2;
  localparam int         TAG_DEPTH    = 8;

  // REQUEST REGISTER
  // Loaded only while empty, so the ready input drives nothing but the valid flop. Header reads
  // go first, and a data burst waits until the beats in flight run low: the next source's
  // header then lands ahead of the data burst without leaving the channel idle.
  localparam logic [8:0] DATA_LEAD = 9'd40;

  logic       ar_valid_q;
  logic       ar_load;
  logic [1:0] ar_kind;
  logic [3:0] tag_count;
  logic [8:0] beats_due;          // requested beats not yet returned
  logic [8:0] beats_asked;
  logic       beat_in;

  always_comb begin
    header_read_grant = 1'b0;
    data_read_grant = 1'b0;
    recount_read_grant = 1'b0;
    ar_load = !ar_valid_q && tag_count < 4'(TAG_DEPTH);
    ar_kind = KIND_HEADER;
    beats_asked = '0;
    if (ar_load) begin
      if (header_read_req) begin
        header_read_grant = 1'b1;
        ar_kind = KIND_HEADER;
        beats_asked = 9'd3;
      end else if (recount_read_req) begin
        recount_read_grant = 1'b1;
        ar_kind = KIND_RECOUNT;
        beats_asked = 9'd1;
      end else if (data_read_req && beats_due <= DATA_LEAD) begin
        data_read_grant = 1'b1;
        ar_kind = KIND_DATA;
        beats_asked = 9'(data_read_last_beat) - 9'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_due <= '0;
    end else begin
      beats_due <= beats_due + beats_asked - 9'(beat_in);
    end
  end

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      ar_valid_q <= 1'b0;
    end else if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (header_read_grant || recount_read_grant || data_read_grant) begin
      ar_valid_q <= 1'b1;
    end else if (dram_ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dram_ar_addr <= '0;
      dram_ar_len <= '0;
    end else if (header_read_grant) begin
      dram_ar_addr <= {cfg_zone_base, header_read_region, 6'd0};
      dram_ar_len <= 6'd2;
    end else if (recount_read_grant) begin
      dram_ar_addr <= {cfg_zone_base, recount_read_region, 6'd0};
      dram_ar_len <= 6'd0;
    end else if (data_read_grant) begin
      dram_ar_addr <= {cfg_zone_base, data_read_region, 6'd3};
      dram_ar_len <= data_read_last_beat - 6'd3;
    end
  end

  assign dram_ar_valid = ar_valid_q;

  // INPUT REGISTER
  // The beat is captured whenever ready was given, so the port drives no enable and no
  // counter. The queue and the burst accounting act on it one cycle later.
  logic              ready_q;
  logic              port_take;
  logic              in_valid;
  logic [BEAT_W-1:0] in_data;
  logic              in_err;
  logic              in_last;
  logic              in_move;           // input register enters the queue

  assign port_take = dram_r_valid & ready_q;
  assign dram_r_ready = ready_q;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data <= dram_r_data;
      in_err <= dram_r_err;
      in_last <= dram_r_last;
    end
  end

  // BURST KINDS IN REQUEST ORDER
  logic [TAG_DEPTH-1:0][1:0] tag_queue;
  logic [2:0]                tag_write;
  logic [2:0]                tag_read;
  logic                      tag_push;
  logic                      tag_pop;
  logic [1:0]                burst_kind;
  logic [5:0]                burst_beat;

  assign tag_push = header_read_grant | data_read_grant | recount_read_grant;
  assign beat_in = in_move;
  assign tag_pop = beat_in & in_last;
  assign burst_kind = tag_queue[tag_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      burst_beat <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + 4'(tag_push) - 4'(tag_pop);
      if (beat_in) begin
        burst_beat <= in_last ? 6'd0 : burst_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_write] <= ar_kind;
    end
  end

  // BEAT QUEUE
  // The input register and two queue entries hold three beats. Ready is given only while at
  // most two are held, so a held input beat always finds an entry free and the next beat
  // can be captured. This keeps one beat a cycle with a registered ready.
  logic       head_valid;
  logic [1:0] head_kind;
  logic       tail_valid;
  logic [1:0] tail_kind;
  logic [BEAT_W-1:0] tail_data;
  logic       tail_err;
  logic [5:0] tail_beat;
  logic       tail_last;
  logic       head_pop;
  logic [2:0] credit;             // accepted source items whose data burst has not ended
  logic [1:0] fill_kept;          // beats held after this cycle, before the port take
  logic [5:0] beat_index;

  assign beat_index = (burst_kind == KIND_DATA) ? burst_beat + 6'd3 : burst_beat;
  assign bt_valid = head_valid && head_kind == KIND_DATA && credit != 3'd0;
  assign header_beat_valid = head_valid && head_kind == KIND_HEADER && header_beat_ready;
  assign header_beat_index = bt_beat[1:0];
  assign recount_beat_valid = head_valid && head_kind == KIND_RECOUNT;
  assign beat_data = bt_data;
  assign beat_err = bt_err;
  assign head_pop = head_valid && (head_kind == KIND_RECOUNT
                               || (head_kind == KIND_HEADER && header_beat_ready)
                               || (head_kind == KIND_DATA && bt_ready && credit != 3'd0));
  assign in_move = in_valid && (!head_valid || !tail_valid || head_pop);
  assign fill_kept = 2'(head_valid) + 2'(tail_valid) + 2'(in_valid) - 2'(head_pop);

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_take ? (fill_kept <= 2'd1) : (fill_kept <= 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_kind <= '0;
      tail_kind <= '0;
      credit <= '0;
      ev_read_error <= 1'b0;
    end else begin
      in_valid <= port_take | (in_valid & ~in_move);
      ev_read_error <= beat_in & in_err;
      credit <= credit + {2'd0, si_source_taken} - {2'd0, bt_valid & bt_ready & bt_last};

      if (head_pop) begin
        if (tail_valid) begin
          head_kind <= tail_kind;
          tail_valid <= beat_in;
          tail_kind <= burst_kind;
        end else begin
          head_valid <= beat_in;
          head_kind <= burst_kind;
        end
      end else if (beat_in) begin
        if (!head_valid) begin
          head_valid <= 1'b1;
          head_kind <= burst_kind;
        end else begin
          tail_valid <= 1'b1;
          tail_kind <= burst_kind;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((head_pop && !tail_valid) || (!head_pop && beat_in && !head_valid)) begin
      bt_data <= in_data;
      bt_err <= in_err;
      bt_beat <= beat_index;
      bt_last <= in_last;
    end else if (head_pop) begin
      bt_data <= tail_data;
      bt_err <= tail_err;
      bt_beat <= tail_beat;
      bt_last <= tail_last;
    end
    if ((head_pop && tail_valid) || (!head_pop && beat_in && head_valid)) begin
      tail_data <= in_data;
      tail_err <= in_err;
      tail_beat <= beat_index;
      tail_last <= in_last;
    end
  end

endmodule
