// Live granule and live line count of one region header, sixteen granules a cycle.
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

  localparam int GROUP  = 16;
  localparam int RING_W = 496;                  // a whole number of groups
  localparam int STEPS  = RING_W / GROUP;

  logic                    running;
  logic [4:0]              step;
  logic [RING_W-1:0]       ring;
  logic [SLOT_N:0]         window;              // bit 0 is the line open from the previous group
  logic [GROUP:0]          window_low;
  logic [9:0]              remaining;           // valid granules from the current group on
  logic [GROUP-1:0]        valid_mask;
  logic [GROUP-1:0]        group_start;
  logic [GROUP-1:0][4:0]   prefix;              // valid starts at or before each granule
  logic [GROUP-1:0]        group_live;
  logic                    tally_valid;
  logic [GROUP-1:0]        tally_live;
  logic [GROUP-1:0]        tally_starts;
  logic [4:0]              group_granules;
  logic [4:0]              group_lines;

  // CLASSIFY ONE GROUP
  // The window is shifted by the starts of each group, so a granule's line is at its prefix count.
  always_comb begin
    logic [3:0] low_count;
    logic [3:0] high_count;

    for (int j = 0; j < GROUP; j++) begin
      valid_mask[j] = remaining > 10'(j);
    end
    group_start = ring[GROUP-1:0] & valid_mask;

    low_count = '0;
    for (int j = 0; j < GROUP / 2; j++) begin
      low_count = low_count + 4'(group_start[j]);
      prefix[j] = 5'(low_count);
    end
    high_count = '0;
    for (int j = GROUP / 2; j < GROUP; j++) begin
      high_count = high_count + 4'(group_start[j]);
      prefix[j] = 5'(low_count) + 5'(high_count);
    end

    window_low = window[GROUP:0];
    for (int j = 0; j < GROUP; j++) begin
      group_live[j] = valid_mask[j] & window_low[prefix[j]];
    end
  end

  // TALLY OF THE PREVIOUS GROUP
  always_comb begin
    group_granules = '0;
    group_lines = '0;
    for (int j = 0; j < GROUP; j++) begin
      group_granules = group_granules + 5'(tally_live[j]);
      group_lines = group_lines + 5'(tally_starts[j]);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      tally_valid <= 1'b0;
      done <= 1'b0;
      step <= '0;
      remaining <= '0;
      granules <= '0;
      lines <= '0;
    end else begin
      tally_valid <= running;
      done <= tally_valid & ~running;

      if (load) begin
        running <= 1'b1;
        step <= '0;
        remaining <= (load_first_free > 10'(FIRST_DATA_GRANULE)) ? load_first_free - 10'(FIRST_DATA_GRANULE) : '0;
        granules <= '0;
        lines <= '0;
      end else if (running) begin
        step <= step + 5'd1;
        remaining <= (remaining > 10'(GROUP)) ? remaining - 10'(GROUP) : '0;
        if (step == 5'(STEPS - 1)) begin
          running <= 1'b0;
        end
      end

      if (tally_valid) begin
        granules <= granules + 9'(group_granules);
        lines <= lines + 8'(group_lines);
      end
    end
  end

  // The ring turns by one group a cycle, so after the last group the bitmap is back in place.
  always_ff @(posedge clk) begin
    if (load) begin
      ring <= {(RING_W - MAX_GRANULES)'(0), load_bitmap};
      window <= {load_live, 1'b0};
      first_free <= load_first_free;
      live <= load_live;
    end else if (running) begin
      ring <= {ring[GROUP-1:0], ring[RING_W-1:GROUP]};
      window <= window >> prefix[GROUP-1];
    end
  end

  always_ff @(posedge clk) begin
    tally_live <= group_live;
    tally_starts <= group_live & group_start;
  end

  assign bitmap = ring[MAX_GRANULES-1:0];
  assign busy = running | tally_valid | done;

endmodule
