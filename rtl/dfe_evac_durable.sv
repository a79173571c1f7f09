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
  output logic                           visible_valid,
  output logic [CTX_W-1:0]               visible_ctx,
  output logic [1:0]                     visible_way,
  output logic                           moved_valid,
  output logic [CTX_W-1:0]               moved_ctx,

  // MOVE MAP WRITES
  output logic                           map_op_req,
  output logic [CTX_W-1:0]               map_op_ctx,
  output logic [3:0]                     map_op_word,
  input  logic                           map_op_grant,
  input  logic                           map_op_result,
  output logic                           hw_req,
  output logic [REGION_W-1:0]            hw_region,
  input  logic                           hw_grant,
  input  logic                           hw_free,
  output logic                           hw_word_valid,
  output logic [2:0]                     hw_word_index,
  output logic [63:0]                    hw_word_data,
  output logic                           hw_beat_end,
  output logic                           hw_beat_last,

  // INSERT READS
  output logic                           insert_op_req,
  output logic [CTX_W-1:0]               insert_op_ctx,
  output logic [3:0]                     insert_op_word,
  input  logic                           insert_op_grant,
  input  logic                           insert_op_result,
  input  logic [3:0]                     ir_word,
  input  logic [63:0]                    ir_data,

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
  input  logic                           done_grant
);

  function automatic logic [CTX_W-1:0] first_index(input logic [CTX_N-1:0] vector);
    first_index = '0;
    for (int i = CTX_N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_index = CTX_W'(i);
      end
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
  // MOVE MAPS
  // ==========================================================================

  logic             map_busy;
  logic             map_finished;
  logic             map_start;
  logic [CTX_W-1:0] map_pick;
  logic [CTX_W-1:0] map_ctx;

  assign map_pick = first_index(map_req);
  assign map_start = !map_busy && (|map_req);

  dfe_evac_header_writer #(
    .WRITE_BACK (1'b0)
  ) u_map_writer (
    .clk           (clk),
    .rst           (rst),
    .start         (map_start),
    .start_ctx     (map_pick),
    .start_region  (ctx_region[map_pick]),
    .start_ptr     (ctx_commit_ptr[map_pick]),
    .busy          (map_busy),
    .finished      (map_finished),
    .live          (),
    .op_req        (map_op_req),
    .op_ctx        (map_op_ctx),
    .op_word       (map_op_word),
    .op_grant      (map_op_grant),
    .op_result     (map_op_result),
    .ir_word       (ir_word),
    .ir_data       (ir_data),
    .hw_req        (hw_req),
    .hw_region     (hw_region),
    .hw_grant      (hw_grant),
    .hw_free       (hw_free),
    .hw_word_valid (hw_word_valid),
    .hw_word_index (hw_word_index),
    .hw_word_data  (hw_word_data),
    .hw_beat_end   (hw_beat_end),
    .hw_beat_last  (hw_beat_last)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      map_ctx <= '0;
    end else if (map_start) begin
      map_ctx <= map_pick;
    end
  end

  assign map_sent_valid = map_finished;
  assign map_sent_ctx = map_ctx;

  // ==========================================================================
  // FORWARDING WAYS
  // ==========================================================================

  // Four ways per region parity, each held by one source from durability to retirement.
  logic [1:0][3:0]   way_busy;
  logic [CTX_N-1:0]  insert_ready;

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      insert_ready[c] = insert_req[c] && !(&way_busy[ctx_region[c][0]]);
    end
  end

  // ==========================================================================
  // INSERTS
  // ==========================================================================

  typedef enum logic [2:0] {
    I_IDLE,
    I_READ,
    I_LIVE,
    I_DONE
  } insert_state_t;

  localparam int QUEUE_DEPTH = 4;

  insert_state_t     insert_state;
  logic [CTX_W-1:0]  insert_ctx;
  logic [CTX_W-1:0]  insert_pick;
  logic              insert_parity;
  logic [1:0]        insert_way;
  logic [7:0]        insert_ptr;
  logic              insert_kept;
  logic [REGION_W-1:0] insert_region;
  logic [REGION_W-1:0] insert_dest_region;
  logic [4:0]        words_total;
  logic [4:0]        words_issued;
  logic [2:0]        words_pending;     // issued, result not yet back
  logic              insert_start;

  // word queue
  logic [QUEUE_DEPTH-1:0][7:0]      queue_mask;
  logic [QUEUE_DEPTH-1:0][7:0][6:0] queue_field;
  logic [QUEUE_DEPTH-1:0][3:0]      queue_word;
  logic [1:0]                       queue_write;
  logic [1:0]                       queue_read;
  logic [2:0]                       queue_count;
  logic                             queue_pop;
  logic [7:0]                       head_mask;
  logic [2:0]                       head_lane;
  logic                             fi_load;
  logic [7:0]                       result_mask;

  assign insert_pick = first_index(insert_ready);
  assign insert_start = insert_state == I_IDLE && (|insert_ready);
  assign insert_op_req = insert_state == I_READ && words_issued != words_total
                      && ({1'b0, words_pending} + {1'b0, queue_count}) < 4'(QUEUE_DEPTH);
  assign insert_op_ctx = insert_ctx;
  assign insert_op_word = words_issued[3:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      result_mask[j] = ({1'b0, ir_word, 3'(j)} < insert_ptr) && ir_data[8*j+7];
    end
  end

  assign head_mask = queue_mask[queue_read];

  always_comb begin
    head_lane = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (head_mask[j]) begin
        head_lane = 3'(j);
      end
    end
  end

  // The head word leaves once its last moved slot is loaded into the insert register.
  assign fi_load = queue_count != 3'd0 && head_mask != 8'd0 && (!fi_valid || fi_ready);
  assign queue_pop = queue_count != 3'd0
                  && (head_mask == 8'd0 || (fi_load && (head_mask & ~(8'd1 << head_lane)) == 8'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_state <= I_IDLE;
      insert_ctx <= '0;
      insert_parity <= 1'b0;
      insert_way <= '0;
      insert_ptr <= '0;
      insert_kept <= 1'b0;
      insert_region <= '0;
      insert_dest_region <= '0;
      words_total <= '0;
      words_issued <= '0;
      words_pending <= '0;
      queue_write <= '0;
      queue_read <= '0;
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
      words_pending <= words_pending + 3'(insert_op_grant) - 3'(insert_op_result);
      if (insert_op_grant) begin
        words_issued <= words_issued + 5'd1;
      end
      if (insert_op_result) begin
        queue_mask[queue_write] <= result_mask;
        queue_word[queue_write] <= ir_word;
        for (int j = 0; j < 8; j++) begin
          queue_field[queue_write][j] <= ir_data[8*j +: 7];
        end
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end else if (fi_load) begin
        queue_mask[queue_read][head_lane] <= 1'b0;
      end
      queue_count <= queue_count + 3'(insert_op_result) - 3'(queue_pop);

      // insert register
      if (fi_load) begin
        fi_valid <= 1'b1;
        fi_way <= insert_way;
        fi_set <= {insert_parity, queue_word[queue_read], head_lane};
        fi_tag <= insert_region;
        fi_region <= insert_dest_region;
        fi_slot <= queue_field[queue_read][head_lane];
      end else if (fi_ready) begin
        fi_valid <= 1'b0;
      end

      case (insert_state)
        I_IDLE: begin
          if (insert_start) begin
            insert_ctx <= insert_pick;
            insert_parity <= ctx_region[insert_pick][0];
            insert_way <= first_way(way_busy[ctx_region[insert_pick][0]]);
            way_busy[ctx_region[insert_pick][0]][first_way(way_busy[ctx_region[insert_pick][0]])] <= 1'b1;
            insert_ptr <= ctx_commit_ptr[insert_pick];
            insert_kept <= ctx_kept[insert_pick];
            insert_region <= ctx_region[insert_pick];
            insert_dest_region <= ctx_region[ctx_dest_id[insert_pick]];
            words_total <= 5'((ctx_commit_ptr[insert_pick] + 8'd7) >> 3);
            words_issued <= '0;
            insert_state <= I_READ;
          end
        end

        I_READ: begin
          if (words_issued == words_total && words_pending == 3'd0 && queue_count == 3'd0
              && !insert_op_result && !fi_valid) begin
            insert_state <= I_LIVE;
          end
        end

        I_LIVE: begin
          if (insert_kept || live_grant) begin
            insert_state <= I_DONE;
          end
        end

        I_DONE: begin
          if (done_grant) begin
            insert_state <= I_IDLE;
          end
        end

        default: insert_state <= I_IDLE;
      endcase
    end
  end

  assign visible_valid = insert_state == I_READ && words_issued == words_total && words_pending == 3'd0
                      && queue_count == 3'd0 && !insert_op_result && !fi_valid;
  assign visible_ctx = insert_ctx;
  assign visible_way = insert_way;

  // Source live count: no granule is left unless lines were kept after a read error.
  assign live_req = insert_state == I_LIVE && !insert_kept;
  assign live_region = insert_region;
  assign live_data = '0;
  assign done_req = insert_state == I_DONE;
  assign done_kind = DONE_MOVED;
  assign done_region = insert_region;
  assign done_dest = insert_dest_region;
  assign moved_valid = insert_state == I_DONE && done_grant;
  assign moved_ctx = insert_ctx;

endmodule
