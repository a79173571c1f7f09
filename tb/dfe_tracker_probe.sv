// Tracker occupancy and commit waits, bound into the design for throughput builds only.
module dfe_tracker_probe
  import dfe_probe_pkg::*;
#(
  parameter int RT_ENTRIES = 8
) (
  input logic                     clk,
  input logic                     rst,
  input logic [$clog2(RT_ENTRIES):0] free_count,
  input logic                     write_take,
  input logic [3:0]               alloc,
  input logic                     issue_take,
  input logic                     cr_valid,
  input logic                     bt_valid,
  input logic                     bt_ready,
  input logic [3:0]               outstanding,
  input logic [3:0]               result_count,
  input logic                     cm_valid,
  input logic                     cm_ready,
  input logic                     issue_held,
  input logic                     issue_ready,
  input logic                     issue_now
);

  longint cycle = 0;
  longint issued [$];

  initial begin
    present = 1;
    entries = RT_ENTRIES;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      issued.delete();
    end else begin
      if (issue_take)
        issued.push_back(cycle);
      if (cr_valid && issued.size() > 0) begin
        int wait_cycles;
        wait_cycles = int'(cycle - issued.pop_front());
        if (measuring) begin
          commits++;
          commit_wait_sum += wait_cycles;
          if (wait_cycles > longest_commit_wait)
            longest_commit_wait = wait_cycles;
        end
      end
      if (measuring) begin
        int busy;
        busy = RT_ENTRIES - int'(free_count);
        cycles++;
        occupancy_sum += busy;
        unissued_sum += busy - int'(outstanding);
        awaiting_sum += int'(outstanding) - int'(result_count);
        if (busy > occupancy_peak)
          occupancy_peak = busy;
        if (write_take)
          lines += alloc;
        if (cm_valid && !cm_ready)
          commit_refused_cycles++;
        if (issue_held && !issue_ready && !issue_now)
          open_line_cycles++;
        if (bt_valid && !bt_ready)
          refused_cycles++;
        if (!bt_valid)
          starved_cycles++;
      end
    end
  end

endmodule

// Sources placed on their destination's count bank.
module dfe_bank_probe
  import dfe_pkg::*;
  import dfe_probe_pkg::*;
(
  input logic             clk,
  input logic             assign_valid,
  input logic [CTX_W-1:0] assign_ctx,
  input logic [CTX_W-1:0] assign_dctx
);

  always @(posedge clk) begin
    if (assign_valid && measuring) begin
      sources_assigned++;
      if (assign_ctx[1:0] == assign_dctx[1:0])
        shared_bank_sources++;
    end
  end

endmodule

// Destination ZEROs and the source that waits for each of them. A ZERO held 8 cycles or more at the
// operation port writes its first word after the first commit of a source placed at the grant, which
// the copy of make destination-zero-fault lands 10 cycles after the allocation.
module dfe_zero_probe
  import dfe_probe_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic zero_req,
  input logic zero_grant,
  input logic zero_dest_valid,
  input logic count_held
);

  bit zeroing = 0;
  int hold = 0;
  int window = 0;

  always @(posedge clk) begin
    if (rst) begin
      zeroing = 0;
      hold = 0;
      window = 0;
    end else begin
      if (zero_req)
        zeroing = 1;
      if (zero_req && !zero_grant)
        hold++;
      if (zeroing && count_held)
        window++;
      if (zero_dest_valid) begin
        destination_zeros++;
        if (hold > 0)
          zeros_held++;
        if (hold >= 8)
          zeros_held_long++;
        if (hold > longest_zero_hold)
          longest_zero_hold = hold;
        if (window > longest_zero_window)
          longest_zero_window = window;
        zeroing = 0;
        hold = 0;
        window = 0;
      end
    end
  end

endmodule

bind dfe_race_tracker dfe_tracker_probe #(.RT_ENTRIES(RT_ENTRIES)) u_tracker_probe (.*);
bind dfe_context_table dfe_bank_probe u_bank_probe (.*);
bind dfe_evac_front dfe_zero_probe u_zero_probe (.*);
