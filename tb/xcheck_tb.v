// Four-state check that no control output is unknown once both resets have ended.
`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS AND RESETS
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;
  always #0.5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // STIMULUS
  reg          map_lkp_valid = 1'b0;
  reg  [11:0]  map_lkp_region = 12'd0;
  reg  [6:0]   map_lkp_slot = 7'd0;
  reg          map_cnt0_valid = 1'b0;
  reg  [11:0]  map_cnt0_region = 12'd0;
  reg  [6:0]   map_cnt0_slot = 7'd0;
  reg  [1:0]   map_cnt0_kind = 2'd0;
  reg          map_cnt1_valid = 1'b0;
  reg  [11:0]  map_cnt1_region = 12'd0;
  reg  [6:0]   map_cnt1_slot = 7'd0;
  reg  [1:0]   map_cnt1_kind = 2'd0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;

  wire         map_lkp_ready;
  wire         map_rsp_valid;
  wire         map_rsp_hit;
  wire [11:0]  map_rsp_region;
  wire [6:0]   map_rsp_slot;
  wire         map_cnt0_ready;
  wire         map_cnt1_ready;
  wire         map_own_valid;
  wire [1:0]   map_own_op;
  wire [11:0]  map_own_region;
  wire         dram_ar_valid;
  wire [33:0]  dram_ar_addr;
  wire [5:0]   dram_ar_len;
  wire         dram_r_ready;
  wire         dram_aw_valid;
  wire [33:0]  dram_aw_addr;
  wire [5:0]   dram_aw_len;
  wire         dram_w_valid;
  wire [511:0] dram_w_data;
  wire         dram_w_last;
  wire         dram_b_ready;
  wire         cmp_grant_ready;
  wire         cmp_done_valid;
  wire [1:0]   cmp_done_kind;
  wire [11:0]  cmp_done_region;
  wire [11:0]  cmp_done_dest;
  wire         cmp_ack_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [31:0]  scan_out;

  boomslang_dfe dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         (scan_out),
    .map_lkp_valid    (map_lkp_valid),
    .map_lkp_ready    (map_lkp_ready),
    .map_lkp_region   (map_lkp_region),
    .map_lkp_slot     (map_lkp_slot),
    .map_rsp_valid    (map_rsp_valid),
    .map_rsp_hit      (map_rsp_hit),
    .map_rsp_region   (map_rsp_region),
    .map_rsp_slot     (map_rsp_slot),
    .map_cnt0_valid   (map_cnt0_valid),
    .map_cnt0_ready   (map_cnt0_ready),
    .map_cnt0_region  (map_cnt0_region),
    .map_cnt0_slot    (map_cnt0_slot),
    .map_cnt0_kind    (map_cnt0_kind),
    .map_cnt1_valid   (map_cnt1_valid),
    .map_cnt1_ready   (map_cnt1_ready),
    .map_cnt1_region  (map_cnt1_region),
    .map_cnt1_slot    (map_cnt1_slot),
    .map_cnt1_kind    (map_cnt1_kind),
    .map_own_valid    (map_own_valid),
    .map_own_ready    (1'b1),
    .map_own_op       (map_own_op),
    .map_own_region   (map_own_region),
    .dram_ar_valid    (dram_ar_valid),
    .dram_ar_ready    (1'b1),
    .dram_ar_addr     (dram_ar_addr),
    .dram_ar_len      (dram_ar_len),
    .dram_r_valid     (1'b0),
    .dram_r_ready     (dram_r_ready),
    .dram_r_data      (512'd0),
    .dram_r_err       (1'b0),
    .dram_r_last      (1'b0),
    .dram_aw_valid    (dram_aw_valid),
    .dram_aw_ready    (1'b1),
    .dram_aw_addr     (dram_aw_addr),
    .dram_aw_len      (dram_aw_len),
    .dram_w_valid     (dram_w_valid),
    .dram_w_ready     (1'b1),
    .dram_w_data      (dram_w_data),
    .dram_w_last      (dram_w_last),
    .dram_b_valid     (1'b0),
    .dram_b_ready     (dram_b_ready),
    .dram_b_err       (1'b0),
    .cmp_grant_valid  (1'b0),
    .cmp_grant_ready  (cmp_grant_ready),
    .cmp_grant_region (12'd0),
    .cmp_done_valid   (cmp_done_valid),
    .cmp_done_ready   (1'b1),
    .cmp_done_kind    (cmp_done_kind),
    .cmp_done_region  (cmp_done_region),
    .cmp_done_dest    (cmp_done_dest),
    .cmp_ack_valid    (1'b0),
    .cmp_ack_ready    (cmp_ack_ready),
    .cmp_ack_region   (12'd0),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // CONTROL OUTPUTS
  wire [17:0] control = {map_lkp_ready, map_rsp_valid, map_cnt0_ready, map_cnt1_ready, map_own_valid,
                         dram_ar_valid, dram_r_ready, dram_aw_valid, dram_w_valid, dram_b_ready,
                         cmp_grant_ready, cmp_done_valid, cmp_ack_ready, reg_ack,
                         map_rsp_valid & map_rsp_hit, map_own_valid & map_own_op[0],
                         map_own_valid & map_own_op[1], dram_w_valid & dram_w_last};

  integer checked = 0;
  integer unknown = 0;
  reg checking = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK unknown control output at %0t ns: %b", $time, control);
      end
    end
  end

  // LOOKUP AND COUNT TRAFFIC
  integer seed = 1;
  always @(posedge clk_core) begin
    if (checking) begin
      map_lkp_valid <= $random(seed);
      map_lkp_region <= $random(seed);
      map_lkp_slot <= $random(seed);
      map_cnt0_valid <= $random(seed);
      map_cnt0_region <= $random(seed);
      map_cnt0_slot <= $random(seed);
      map_cnt0_kind <= {1'b0, $random(seed)} & 2'b01;
      map_cnt1_valid <= $random(seed);
      map_cnt1_region <= $random(seed);
      map_cnt1_slot <= $random(seed);
      map_cnt1_kind <= {1'b0, $random(seed)} & 2'b01;
    end
  end

  task register_access(input write, input [15:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      wait_cycles = 0;
      @(posedge clk_reg);
      while (reg_ack !== 1'b1 && wait_cycles < 100) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("XCHECK register access to %h not acknowledged", address);
        unknown = unknown + 1;
      end
      reg_req <= 1'b0;
      @(posedge clk_reg);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (60) @(posedge clk_core);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    checking = 1'b1;
    register_access(1'b0, 16'h00fc, 32'd0);
    register_access(1'b1, 16'h0004, 32'd100);
    register_access(1'b0, 16'h000c, 32'd0);
    register_access(1'b0, 16'h0010, 32'd0);
    repeat (200) @(posedge clk_core);
    if (checked < 300 || unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown of %0d cycles", unknown, checked);
      $finish(1);
    end
    $display("XCHECK PASS: %0d cycles with every control output known", checked);
    $finish(0);
  end

endmodule
