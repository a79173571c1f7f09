// Live granule and live line count of one region header, eight granules a cycle.
module dfe_evac_live_count
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // START
  input  logic                    load,
  input  logic [MAX_GRANULES-1:0] load_bitmap,
  input  logic [9:0]              load_first_free,
  input  logic [SLOT_N-1:0]       load_live,

  // RESULT
  output logic                    busy,
  output logic                    done,         // one cycle, counts held until the next load
  output logic [MAX_GRANULES-1:0] bitmap,       // back in place once done
  output logic [9:0]              first_free,
  output logic [SLOT_N-1:0]       live,
  output logic [8:0]              granules,
  output logic [7:0]              lines
);

  localparam int GROUPS = MAX_GRANULES / 8;

  logic              running;
  logic [5:0]        group;
  logic [7:0]        slot_base;
  logic [9:0]        remaining;        // valid granules from the current group on
  logic [7:0]        valid_mask;
  logic [7:0]        live_out;
  logic [7:0]        slot_next;
  logic              tally_valid;
  logic [7:0]        tally_granules;
  logic [7:0]        tally_starts;
  logic [3:0]        group_granules;
  logic [3:0]        group_lines;

  // GROUP MASK
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      valid_mask[i] = remaining > 10'(i);
    end
  end

  dfe_granule_classify u_classify (
    .start      (bitmap[7:0]),
    .slot_base  (slot_base),
    .live       (live),
    .valid_mask (valid_mask),
    .slot       (),
    .live_out   (live_out),
    .slot_next  (slot_next)
  );

  // TALLY OF THE PREVIOUS GROUP
  always_comb begin
    group_granules = '0;
    group_lines = '0;
    for (int i = 0; i < 8; i++) begin
      group_granules = group_granules + 4'(tally_granules[i]);
      group_lines = group_lines + 4'(tally_starts[i]);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      tally_valid <= 1'b0;
      done <= 1'b0;
      group <= '0;
      slot_base <= '0;
      remaining <= '0;
      granules <= '0;
      lines <= '0;
    end else begin
      tally_valid <= running;
      done <= tally_valid & ~running;

      if (load) begin
        running <= 1'b1;
        group <= '0;
        slot_base <= '0;
        remaining <= (load_first_free > 10'(FIRST_DATA_GRANULE)) ? load_first_free - 10'(FIRST_DATA_GRANULE) : '0;
        granules <= '0;
        lines <= '0;
      end else if (running) begin
        group <= group + 6'd1;
        slot_base <= slot_next;
        remaining <= (remaining > 10'd8) ? remaining - 10'd8 : '0;
        if (group == 6'(GROUPS - 1)) begin
          running <= 1'b0;
        end
      end

      if (tally_valid) begin
        granules <= granules + 9'(group_granules);
        lines <= lines + 8'(group_lines);
      end
    end
  end

  // The bitmap rotates by one group a cycle, so after all 61 groups it is back in place.
  always_ff @(posedge clk) begin
    if (load) begin
      bitmap <= load_bitmap;
      first_free <= load_first_free;
      live <= load_live;
    end else if (running) begin
      bitmap <= {bitmap[7:0], bitmap[MAX_GRANULES-1:8]};
    end
  end

  always_ff @(posedge clk) begin
    tally_granules <= live_out;
    tally_starts <= live_out & bitmap[7:0];
  end

  assign busy = running | tally_valid | done;

endmodule
