// Work on the sources of a durable destination: move maps, forwarding ways and inserts, MOVED completions.
module dfe_evac_durable
  import dfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0][REGION_W-1:0] ctx_region,
  input  logic [CTX_N-1:0][7:0]          ctx_commit_ptr,
  input  logic [CTX_N-1:0][CTX_W-1:0]    ctx_dest_id,
  input  logic [CTX_N-1:0]               ctx_kept,
  input  logic [CTX_N-1:0]               map_req,
  input  logic [CTX_N-1:0]               insert_req,
  output logic                           map_sent_valid,
  output logic [CTX_W-1:0]               map_sent_ctx,
  output logic                           claim_valid,
  output logic [CTX_W-1:0]               claim_ctx,
  output logic [1:0]                     claim_way,
  output logic                           visible_valid,
  output logic [CTX_W-1:0]               visible_ctx,
  output logic                           moved_valid,
  output logic [CTX_W-1:0]               moved_ctx,

  // COUNT READS
  output logic                           op_req,
  output logic [CTX_W-1:0]               op_ctx,
  output logic [3:0]                     op_word,
  input  logic                           op_grant,
  input  logic                           op_result,
  input  logic [3:0]                     ir_word,
  input  logic [63:0]                    ir_data,
  input  logic [3:0]                     early_word,        // ir_word a cycle ahead
  input  logic [63:0]                    early_data,        // ir_data a cycle ahead

  // MOVE MAP WRITE
  output logic                           hw_req,
  output logic [REGION_W-1:0]            hw_region,
  input  logic                           hw_grant,
  input  logic                           hw_free,
  output logic                           hw_beat_end,
  output logic [BEAT_W-1:0]              hw_beat_data,
  output logic                           hw_beat_last,

  // FORWARDING TABLE
  output logic                           fi_valid,
  input  logic                           fi_ready,
  output logic [1:0]                     fi_way,
  output logic [7:0]                     fi_set,
  output logic [REGION_W-1:0]            fi_tag,
  output logic [REGION_W-1:0]            fi_region,
  output logic [SLOT_W-1:0]              fi_slot,
  input  logic                           way_release_valid,
  input  logic                           way_release_parity,
  input  logic [1:0]                     way_release_way,

  // LIVE COUNT AND COMPLETION
  output logic                           live_req,
  output logic [REGION_W-1:0]            live_region,
  output logic [LIVE_W-1:0]              live_data,
  input  logic                           live_grant,
  output logic                           done_req,
  output logic [1:0]                     done_kind,
  output logic [REGION_W-1:0]            done_region,
  output logic [REGION_W-1:0]            done_dest,
  input  logic                           done_grant,
  input  logic                           done_taken         // a MOVED was transferred at the last edge
);

  localparam int QUEUE_DEPTH = 16;     // one source's words, so the next move map need not wait for inserts
  localparam int QUEUE_W     = 4;

  function automatic logic [CTX_W-1:0] first_index(input logic [CTX_N-1:0] vector);
    first_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_index = CTX_W'(i);
      end
    end
  endfunction

  function automatic logic [CTX_N-1:0] first_onehot(input logic [CTX_N-1:0] vector);
    logic [CTX_N-1:0] below;
    below = vector << 1;
    for (int step = 1; step < CTX_N; step = step * 2) begin
      below = below | (below << step);
    end
    first_onehot = vector & ~below;
  endfunction

  function automatic logic [REGION_W-1:0] region_of(input logic [CTX_N-1:0] hot,
                                                    input logic [CTX_N-1:0][REGION_W-1:0] region);
    region_of = '0;
    for (int i = 0; i < CTX_N; i++) begin
      region_of = region_of | (region[i] & {REGION_W{hot[i]}});
    end
  endfunction

  function automatic logic [CTX_W-1:0] dest_of(input logic [CTX_N-1:0] hot,
                                               input logic [CTX_N-1:0][CTX_W-1:0] dest);
    dest_of = '0;
    for (int i = 0; i < CTX_N; i++) begin
      dest_of = dest_of | (dest[i] & {CTX_W{hot[i]}});
    end
  endfunction

  function automatic logic [1:0] first_way(input logic [3:0] busy);
    first_way = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!busy[i]) begin
        first_way = 2'(i);
      end
    end
  endfunction

  // ==========================================================================
  // FORWARDING WAYS
  // ==========================================================================

  // Four ways per region parity, each held by one source from its move map to retirement.
  logic [1:0][3:0]   way_busy;
  logic [CTX_N-1:0]  map_ready;
  logic              job_free;

  // ==========================================================================
  // MOVE MAP AND INSERTS
  // ==========================================================================

  // One pass of count reads builds the move map and feeds the inserts. The map is staged
  // whole before the write channel is taken, so a drain is held up for two beats only.
  // Words at and above the commit pointer hold no redirect, so they stay cleared.
  typedef enum logic [2:0] {
    M_IDLE,
    M_READ,
    M_OWN,
    M_FIRST,
    M_NEXT
  } map_state_t;

  map_state_t          map_state;
  logic [CTX_W-1:0]    map_pick;
  logic [CTX_N-1:0]    map_pick_hot;
  logic                map_pick_valid;
  logic [CTX_N-1:0]    map_busy_hot;      // source being read, one-hot
  logic [REGION_W-1:0] map_pick_region;
  logic [7:0]          map_pick_ptr;
  logic [CTX_W-1:0]    map_dest_ctx;      // destination of the source being read
  logic                map_dest_load;     // its region is written into the job a cycle after the start
  logic                map_start;
  logic [CTX_W-1:0]    map_ctx;
  logic                map_job_next;
  logic [1:0]          job_idle;
  logic [7:0]          map_ptr;
  logic [4:0]          words_total;       // words below the pointer
  logic [4:0]          issued;
  logic [4:0]          returned;
  logic [4:0]          pending;           // issued, result not yet back
  logic [63:0]         masked;
  logic [2*BEAT_W-1:0] map_beats;

  // The source being read still requests until its map is sent, so it is masked.
  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      map_ready[c] = map_req[c] && !(&way_busy[ctx_region[c][0]]) && job_free
                  && !map_busy_hot[c];
    end
  end

  assign map_start = map_state == M_IDLE && map_pick_valid;
  assign map_pick_region = region_of(map_pick_hot, ctx_region);
  always_comb begin
    map_pick_ptr = '0;
    for (int i = 0; i < CTX_N; i++) begin
      map_pick_ptr = map_pick_ptr | (ctx_commit_ptr[i] & {8{map_pick_hot[i]}});
    end
  end
  assign claim_valid = map_start;
  assign claim_ctx = map_pick;
  assign claim_way = first_way(way_busy[map_pick_region[0]]);

  // INSERT JOBS
  // Two sources can have inserts queued: the one whose words drain and the one being read.
  logic [1:0]                  job_valid;
  logic [1:0][CTX_W-1:0]       job_ctx;
  logic [1:0]                  job_parity;
  logic [1:0][1:0]             job_way;
  logic [1:0][REGION_W-1:0]    job_tag;
  logic [1:0][REGION_W-1:0]    job_dest;
  logic [1:0][QUEUE_W:0]       job_words;        // queued words of the job
  logic                        map_job;          // job slot of the source being read
  logic                        fi_job;

  assign job_free = !job_valid[0] || !job_valid[1];

  // word queue
  logic [QUEUE_DEPTH-1:0][7:0]      queue_mask;
  logic [QUEUE_DEPTH-1:0][7:0][6:0] queue_field;
  logic [QUEUE_DEPTH-1:0][3:0]      queue_word;
  logic [QUEUE_DEPTH-1:0]           queue_job;
  logic [QUEUE_W-1:0]               queue_write;
  logic [QUEUE_DEPTH-1:0]           queue_read;       // one-hot head entry
  logic [QUEUE_W:0]                 queue_count;
  logic                             queue_pop;
  logic [7:0]                       head_mask;
  logic                             head_job;
  logic [2:0]                       head_lane;
  logic [7:0]                       head_first;       // one-hot head_lane
  logic [3:0]                       head_word;
  logic [7:0][6:0]                  head_field;
  logic [SLOT_W-1:0]                head_slot;
  logic                             fi_load;
  logic [7:0]                       result_mask;

  // MOVE-MAP MASK
  // The lanes below the pointer, and the moved slots among them, are decoded from the result a
  // cycle before the evacuator registers it, so the word queue takes its mask from flops. The
  // pointer only changes at a start, and no result of the source is then outstanding.
  logic [7:0] result_below;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      result_below[j] <= {1'b0, early_word, 3'(j)} < map_ptr;
      result_mask[j] <= ({1'b0, early_word, 3'(j)} < map_ptr) && early_data[8*j+7];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      masked[8*j +: 8] = result_below[j] ? ir_data[8*j +: 8] : 8'd0;
    end
  end

  assign op_req = map_state == M_READ && issued != words_total
               && (6'(pending) + 6'(queue_count)) < 6'(QUEUE_DEPTH);
  assign op_ctx = map_ctx;
  assign op_word = issued[3:0];
  assign hw_req = map_state == M_OWN;
  assign hw_beat_end = map_state == M_FIRST || (map_state == M_NEXT && hw_free);
  assign hw_beat_last = map_state == M_NEXT;
  assign hw_beat_data = (map_state == M_NEXT) ? map_beats[2*BEAT_W-1:BEAT_W] : map_beats[BEAT_W-1:0];
  assign map_sent_valid = map_state == M_NEXT && hw_free;
  assign map_sent_ctx = map_ctx;

  // The head is read through a one-hot pointer and the first moved lane as a one-hot vector, so the
  // insert register sees AND-OR selects only.
  always_comb begin
    head_mask = '0;
    head_job = 1'b0;
    head_word = '0;
    head_field = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_mask = head_mask | ({8{queue_read[e]}} & queue_mask[e]);
      head_job = head_job | (queue_read[e] & queue_job[e]);
      head_word = head_word | ({4{queue_read[e]}} & queue_word[e]);
      head_field = head_field | ({56{queue_read[e]}} & queue_field[e]);
    end
  end

  assign head_first = head_mask & ~(head_mask - 8'd1);

  always_comb begin
    head_slot = '0;
    for (int j = 0; j < 8; j++) begin
      head_slot = head_slot | ({SLOT_W{head_first[j]}} & head_field[j]);
    end
  end

  always_comb begin
    head_lane = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (head_mask[j]) begin
        head_lane = 3'(j);
      end
    end
  end

  // The head word leaves once its last moved slot is loaded into the insert register.
  assign fi_load = queue_count != '0 && head_mask != 8'd0 && (!fi_valid || fi_ready);
  assign queue_pop = queue_count != '0
                  && (head_mask == 8'd0 || (fi_load && (head_mask & ~head_first) == 8'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      map_state <= M_IDLE;
      map_pick <= '0;
      map_pick_hot <= '0;
      map_pick_valid <= 1'b0;
      map_busy_hot <= '0;
      map_dest_ctx <= '0;
      map_dest_load <= 1'b0;
      map_ctx <= '0;
      map_job <= 1'b0;
      map_ptr <= '0;
      job_valid <= '0;
      job_ctx <= '0;
      job_parity <= '0;
      job_way <= '0;
      job_tag <= '0;
      job_dest <= '0;
      job_words <= '0;
      fi_job <= 1'b0;
      words_total <= '0;
      issued <= '0;
      returned <= '0;
      pending <= '0;
      hw_region <= '0;
      map_beats <= '0;
      queue_write <= '0;
      queue_read <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      queue_mask <= '0;
      way_busy <= '0;
      fi_valid <= 1'b0;
      fi_way <= '0;
      fi_set <= '0;
      fi_tag <= '0;
      fi_region <= '0;
      fi_slot <= '0;
    end else begin
      if (way_release_valid) begin
        way_busy[way_release_parity][way_release_way] <= 1'b0;
      end

      // word queue
      pending <= pending + 5'(op_grant) - 5'(op_result);
      if (op_grant) begin
        issued <= issued + 5'd1;
      end
      if (map_start) begin
        map_beats <= '0;
      end else if (op_result) begin
        for (int word = 0; word < 16; word++) begin
          if (ir_word == 4'(word)) begin
            map_beats[64*word +: 64] <= masked;
          end
        end
      end
      if (op_result) begin
        returned <= returned + 5'd1;
        queue_mask[queue_write] <= result_mask;
        queue_job[queue_write] <= map_job;
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end else if (fi_load) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (queue_read[e]) begin
            queue_mask[e] <= queue_mask[e] & ~head_first;
          end
        end
      end
      queue_count <= queue_count + (QUEUE_W+1)'(op_result) - (QUEUE_W+1)'(queue_pop);

      // jobs
      for (int j = 0; j < 2; j++) begin
        job_words[j] <= job_words[j] + (QUEUE_W+1)'(op_result && map_job == 1'(j))
                                     - (QUEUE_W+1)'(queue_pop && head_job == 1'(j));
        if (map_start && map_job_next == 1'(j)) begin
          job_valid[j] <= 1'b1;
          job_ctx[j] <= map_pick;
          job_parity[j] <= map_pick_region[0];
          job_way[j] <= claim_way;
          job_tag[j] <= map_pick_region;
        end else if (job_idle[j]) begin
          job_valid[j] <= 1'b0;
        end
        if (map_dest_load && map_job == 1'(j)) begin
          job_dest[j] <= ctx_region[map_dest_ctx];
        end
      end

      // insert register
      if (fi_load) begin
        fi_valid <= 1'b1;
        fi_job <= head_job;
        fi_way <= job_way[head_job];
        fi_set <= {job_parity[head_job], head_word, head_lane};
        fi_tag <= job_tag[head_job];
        fi_region <= job_dest[head_job];
        fi_slot <= head_slot;
      end else if (fi_ready) begin
        fi_valid <= 1'b0;
      end

      // The pick is registered one-hot and read from the table a cycle later. Only a start
      // takes a way or a job slot, so a pick made in the last busy cycle is still ready.
      map_pick <= first_index(map_ready);
      map_pick_hot <= first_onehot(map_ready);
      map_pick_valid <= |map_ready && !map_start;
      map_dest_load <= map_start;
      if (map_start) begin
        map_busy_hot <= map_pick_hot;
      end else if (map_sent_valid) begin
        map_busy_hot <= '0;
      end

      case (map_state)
        M_IDLE: begin
          if (map_start) begin
            map_ctx <= map_pick;
            map_job <= map_job_next;
            map_dest_ctx <= dest_of(map_pick_hot, ctx_dest_id);
            way_busy[map_pick_region[0]][claim_way] <= 1'b1;
            map_ptr <= map_pick_ptr;
            hw_region <= map_pick_region;
            words_total <= 5'((map_pick_ptr + 8'd7) >> 3);
            issued <= '0;
            returned <= '0;
            map_state <= M_READ;
          end
        end

        M_READ: begin
          if (returned == words_total && !op_result) begin
            map_state <= M_OWN;
          end
        end

        M_OWN: begin
          if (hw_grant) begin
            map_state <= M_FIRST;
          end
        end

        M_FIRST: begin
          map_state <= M_NEXT;
        end

        M_NEXT: begin
          if (hw_free) begin
            map_state <= M_IDLE;
          end
        end

        default: map_state <= M_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_result) begin
      queue_word[queue_write] <= ir_word;
      for (int j = 0; j < 8; j++) begin
        queue_field[queue_write][j] <= ir_data[8*j +: 7];
      end
    end
  end

  // A job ends when its words are read and its last insert has left.
  always_comb begin
    map_job_next = job_valid[0] ? 1'b1 : 1'b0;
    for (int j = 0; j < 2; j++) begin
      job_idle[j] = job_valid[j] && job_words[j] == '0 && !(fi_valid && fi_job == 1'(j))
                 && !(map_state != M_IDLE && map_job == 1'(j)) && !(op_result && map_job == 1'(j));
    end
  end

  // ==========================================================================
  // VISIBILITY, LIVE COUNT AND COMPLETION
  // ==========================================================================

  typedef enum logic [2:0] {
    F_IDLE,
    F_VISIBLE,
    F_LIVE,
    F_DONE,
    F_SENT
  } finish_state_t;

  // The pick is registered one-hot. Its entries are read in F_VISIBLE and the region of its
  // destination in F_LIVE, each from registers.
  finish_state_t       finish_state;
  logic [CTX_N-1:0]    finish_ready;
  logic [CTX_W-1:0]    finish_pick;
  logic [CTX_N-1:0]    finish_hot;
  logic [CTX_W-1:0]    finish_dest_ctx;
  logic [CTX_W-1:0]    finish_ctx;
  logic                finish_kept;
  logic [REGION_W-1:0] finish_region;
  logic [REGION_W-1:0] finish_dest_region;

  // A source whose inserts are still in flight waits for them.
  always_comb begin
    finish_ready = insert_req;
    for (int j = 0; j < 2; j++) begin
      if (job_valid[j]) begin
        finish_ready[job_ctx[j]] = 1'b0;
      end
    end
  end

  assign finish_pick = first_index(finish_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_state <= F_IDLE;
      finish_ctx <= '0;
      finish_hot <= '0;
      finish_dest_ctx <= '0;
      finish_kept <= 1'b0;
      finish_region <= '0;
      finish_dest_region <= '0;
    end else begin
      case (finish_state)
        F_IDLE: begin
          if (|finish_ready) begin
            finish_ctx <= finish_pick;
            finish_hot <= first_onehot(finish_ready);
            finish_state <= F_VISIBLE;
          end
        end

        F_VISIBLE: begin
          finish_kept <= |(finish_hot & ctx_kept);
          finish_region <= region_of(finish_hot, ctx_region);
          finish_dest_ctx <= dest_of(finish_hot, ctx_dest_id);
          finish_state <= F_LIVE;
        end

        F_LIVE: begin
          finish_dest_region <= ctx_region[finish_dest_ctx];
          if (finish_kept || live_grant) begin
            finish_state <= F_DONE;
          end
        end

        F_DONE: begin
          if (done_grant) begin
            finish_state <= F_SENT;
          end
        end

        // The completion register holds this MOVED until its transfer, so the next one taken is this one.
        F_SENT: begin
          if (done_taken) begin
            finish_state <= F_IDLE;
          end
        end

        default: finish_state <= F_IDLE;
      endcase
    end
  end

  assign visible_valid = finish_state == F_VISIBLE;
  assign visible_ctx = finish_ctx;

  // Source live count: no granule is left unless lines were kept after a read error.
  assign live_req = finish_state == F_LIVE && !finish_kept;
  assign live_region = finish_region;
  assign live_data = '0;
  assign done_req = finish_state == F_DONE;
  assign done_kind = DONE_MOVED;
  assign done_region = finish_region;
  assign done_dest = finish_dest_region;
  assign moved_valid = finish_state == F_SENT && done_taken;
  assign moved_ctx = finish_ctx;

endmodule
