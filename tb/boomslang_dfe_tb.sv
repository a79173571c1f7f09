`timescale 1ns/1ps

module boomslang_dfe_tb;
  import dfe_pkg::*;
  import dfe_ref_model::*;
  import dfe_dram_model_pkg::*;
  import dfe_mapping_model_pkg::*;
  import dfe_engine_model_pkg::*;
  import dfe_probe_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL            = 16'h0000;
  localparam logic [15:0] REG_THRESHOLD       = 16'h0004;
  localparam logic [15:0] REG_ZONE_BASE       = 16'h0008;
  localparam logic [15:0] REG_STATUS          = 16'h000C;
  localparam logic [15:0] REG_MOVED           = 16'h0010;
  localparam logic [15:0] REG_FREED           = 16'h0014;
  localparam logic [15:0] REG_KEPT            = 16'h0018;
  localparam logic [15:0] REG_READ_ERRORS     = 16'h001C;
  localparam logic [15:0] REG_WRITE_ERRORS    = 16'h0020;
  localparam logic [15:0] REG_PROTOCOL_ERRORS = 16'h0024;
  localparam logic [15:0] REG_WINDOW_REGION   = 16'h0040;
  localparam logic [15:0] REG_WINDOW_DATA     = 16'h0044;
  localparam logic [15:0] REG_ID              = 16'h00FC;
  localparam logic [31:0] BLOCK_ID            = 32'h44464531;

  localparam int CORE_RESET_CORE_CYCLES = 40;
  localparam int CORE_RESET_REG_CYCLES  = 4;
  localparam int REG_RESET_REG_CYCLES   = 4;
  localparam int REG_RESET_CORE_CYCLES  = 40;
  localparam int SLOW_LATENCY           = 2000;
  localparam int SAME_SLOT_SOURCES      = 16;
  localparam int ZERO_WAIT_SOURCES      = 8;
  localparam int DESTINATION_ZERO_SOURCES = 12;
  localparam int FULL_CONTEXT_SOURCES   = 40;
  localparam int CANDIDATE_QUEUE        = 8;     // candidates the scanner holds for admission
  localparam int STALE_SOURCES          = 20;
  localparam int STALE_THRESHOLD        = 61;
  localparam int STALE_FILLERS          = 14;
  localparam int STALE_FIRST_ENTRY      = 4;
  localparam int STALE_GAP_LOW          = 9;     // entries between two sources, cycled
  localparam int STALE_GAP_HIGH         = 14;
  localparam int RECOUNT_SOURCES        = 10;
  localparam int RECOUNT_DESTINATIONS   = 5;     // four kept beats 0 and one read back
  localparam int TRACKER_ENTRIES        = 8;     // RT_ENTRIES of the block
  localparam int SWEEP_LINES            = 5;     // live lines of a sweep source up to its error beat
  localparam int DONE_HOLD              = 40;    // cycles map_own_ready stays low for each RELEASE_DONE
  localparam int EARLY_HOLD             = 20;    // cycles each held message waits for its ready
  localparam int READY_LOW_LIMIT        = 48;
  localparam int FRESH_READY_LOW_LIMIT  = 96;    // updates that name a destination before its counts are cleared
  // Processes that wait on a clock drive the ports just after the edge, so no flop can see the new value early.
  localparam real DRIVE_DELAY           = 0.1;

  // RUN SETTINGS
  string test_name = "workload";
  string then_name = "";             // second test of the run, after a reset of both domains
  event  first_finished;
  int seed = 1;
  real period_ns = 1.0;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 0.35;
  longint watchdog_cycles = 150000;
  bit settings_read = 0;

  function automatic void read_settings();
    if (settings_read)
      return;
    settings_read = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    reg_phase_ns = 0.15 + 0.1 * (seed % 80);
    // The reset runs let the clk_reg phase drift against clk_core.
    if (test_name.substr(0, 4) == "reset")
      reg_period_ns = 10.0 + 0.013 * (1 + seed % 5);
  endfunction

  // CLOCKS, RESETS AND DUT PORTS
  logic                   clk_core = 1'b0;
  logic                   clk_reg = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_reg_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   map_lkp_valid = 1'b0;
  logic                   map_lkp_ready;
  logic [REGION_W-1:0]    map_lkp_region = '0;
  logic [SLOT_W-1:0]      map_lkp_slot = '0;
  logic                   map_rsp_valid;
  logic                   map_rsp_hit;
  logic [REGION_W-1:0]    map_rsp_region;
  logic [SLOT_W-1:0]      map_rsp_slot;
  logic                   map_cnt0_valid = 1'b0;
  logic                   map_cnt0_ready;
  logic [REGION_W-1:0]    map_cnt0_region = '0;
  logic [SLOT_W-1:0]      map_cnt0_slot = '0;
  logic [1:0]             map_cnt0_kind = '0;
  logic                   map_cnt1_valid = 1'b0;
  logic                   map_cnt1_ready;
  logic [REGION_W-1:0]    map_cnt1_region = '0;
  logic [SLOT_W-1:0]      map_cnt1_slot = '0;
  logic [1:0]             map_cnt1_kind = '0;
  logic                   map_own_valid;
  logic                   map_own_ready = 1'b0;
  logic [1:0]             map_own_op;
  logic [REGION_W-1:0]    map_own_region;
  logic                   dram_ar_valid;
  logic                   dram_ar_ready = 1'b0;
  logic [BEAT_ADDR_W-1:0] dram_ar_addr;
  logic [5:0]             dram_ar_len;
  logic                   dram_r_valid = 1'b0;
  logic                   dram_r_ready;
  logic [BEAT_W-1:0]      dram_r_data = '0;
  logic                   dram_r_err = 1'b0;
  logic                   dram_r_last = 1'b0;
  logic                   dram_aw_valid;
  logic                   dram_aw_ready = 1'b0;
  logic [BEAT_ADDR_W-1:0] dram_aw_addr;
  logic [5:0]             dram_aw_len;
  logic                   dram_w_valid;
  logic                   dram_w_ready = 1'b0;
  logic [BEAT_W-1:0]      dram_w_data;
  logic                   dram_w_last;
  logic                   dram_b_valid = 1'b0;
  logic                   dram_b_ready;
  logic                   dram_b_err = 1'b0;
  logic                   cmp_grant_valid = 1'b0;
  logic                   cmp_grant_ready;
  logic [REGION_W-1:0]    cmp_grant_region = '0;
  logic                   cmp_done_valid;
  logic                   cmp_done_ready = 1'b0;
  logic [1:0]             cmp_done_kind;
  logic [REGION_W-1:0]    cmp_done_region;
  logic [REGION_W-1:0]    cmp_done_dest;
  logic                   cmp_ack_valid = 1'b0;
  logic                   cmp_ack_ready;
  logic [REGION_W-1:0]    cmp_ack_region = '0;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  initial begin
    read_settings();
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    read_settings();
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  boomslang_dfe dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
    .map_own_ready    (map_own_ready),
    .map_own_op       (map_own_op),
    .map_own_region   (map_own_region),
    .dram_ar_valid    (dram_ar_valid),
    .dram_ar_ready    (dram_ar_ready),
    .dram_ar_addr     (dram_ar_addr),
    .dram_ar_len      (dram_ar_len),
    .dram_r_valid     (dram_r_valid),
    .dram_r_ready     (dram_r_ready),
    .dram_r_data      (dram_r_data),
    .dram_r_err       (dram_r_err),
    .dram_r_last      (dram_r_last),
    .dram_aw_valid    (dram_aw_valid),
    .dram_aw_ready    (dram_aw_ready),
    .dram_aw_addr     (dram_aw_addr),
    .dram_aw_len      (dram_aw_len),
    .dram_w_valid     (dram_w_valid),
    .dram_w_ready     (dram_w_ready),
    .dram_w_data      (dram_w_data),
    .dram_w_last      (dram_w_last),
    .dram_b_valid     (dram_b_valid),
    .dram_b_ready     (dram_b_ready),
    .dram_b_err       (dram_b_err),
    .cmp_grant_valid  (cmp_grant_valid),
    .cmp_grant_ready  (cmp_grant_ready),
    .cmp_grant_region (cmp_grant_region),
    .cmp_done_valid   (cmp_done_valid),
    .cmp_done_ready   (cmp_done_ready),
    .cmp_done_kind    (cmp_done_kind),
    .cmp_done_region  (cmp_done_region),
    .cmp_done_dest    (cmp_done_dest),
    .cmp_ack_valid    (cmp_ack_valid),
    .cmp_ack_ready    (cmp_ack_ready),
    .cmp_ack_region   (cmp_ack_region),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // MODELS
  zone_model zone;
  zone_model other_zone;
  dram_model dram;
  mapping_model mapping;
  engine_model engine;
  bit models_on = 0;
  bit trace = 0;

  longint cycle = 0;
  longint core_edges = 0;
  longint reg_edges = 0;
  longint core_out_of_reset = 0;     // clk_core edges since rst_core_n rose
  longint reg_out_of_reset = 0;

  // completions and errors seen since the last core reset
  int done_seen [3];
  int read_errors_seen;
  int protocol_errors_sent;

  // directed count changes after a read error: region -> location
  int rise_after_error [int];
  int fall_after_error [int];

  // PORT VIEW
  function automatic port_view sample();
    port_view v;
    v.in_reset = !rst_core_n;
    v.lkp_valid = map_lkp_valid;
    v.lkp_ready = map_lkp_ready;
    v.rsp_valid = map_rsp_valid;
    v.rsp_hit = map_rsp_hit;
    v.rsp_region = int'(map_rsp_region);
    v.rsp_slot = int'(map_rsp_slot);
    v.cnt_ready[0] = map_cnt0_ready;
    v.cnt_ready[1] = map_cnt1_ready;
    v.own_valid = map_own_valid;
    v.own_ready = map_own_ready;
    v.own_op = int'(map_own_op);
    v.own_region = int'(map_own_region);
    v.ar_valid = dram_ar_valid;
    v.ar_ready = dram_ar_ready;
    v.ar_addr = longint'(dram_ar_addr);
    v.ar_len = int'(dram_ar_len);
    v.r_valid = dram_r_valid;
    v.r_ready = dram_r_ready;
    v.aw_valid = dram_aw_valid;
    v.aw_ready = dram_aw_ready;
    v.aw_addr = longint'(dram_aw_addr);
    v.aw_len = int'(dram_aw_len);
    v.w_valid = dram_w_valid;
    v.w_ready = dram_w_ready;
    v.w_data = dram_w_data;
    v.w_last = dram_w_last;
    v.b_valid = dram_b_valid;
    v.b_ready = dram_b_ready;
    v.grant_valid = cmp_grant_valid;
    v.grant_ready = cmp_grant_ready;
    v.done_valid = cmp_done_valid;
    v.done_ready = cmp_done_ready;
    v.done_kind = int'(cmp_done_kind);
    v.done_region = int'(cmp_done_region);
    v.done_dest = int'(cmp_done_dest);
    v.ack_valid = cmp_ack_valid;
    v.ack_ready = cmp_ack_ready;
    return v;
  endfunction

  // CORE PORT RULES
  logic        previous_rst_core_n = 1'b0;
  logic        previous_own_valid;
  logic        previous_own_ready;
  logic [13:0] previous_own;
  logic        previous_ar_valid;
  logic        previous_ar_ready;
  logic [39:0] previous_ar;
  logic        previous_aw_valid;
  logic        previous_aw_ready;
  logic [39:0] previous_aw;
  logic        previous_w_valid;
  logic        previous_w_ready;
  logic [512:0] previous_w;
  logic        previous_done_valid;
  logic        previous_done_ready;
  logic [25:0] previous_done;
  int          ready_low_run = 0;
  int          longest_ready_low_run = 0;     // of the current phase
  int          worst_ready_low_run = 0;       // of the whole run

  // EARLY DESTINATION UPDATES
  // A ZERO writes 16 words after the grant, so an increment that names a destination within 16 cycles of its
  // grant reaches the destination before its ZERO can have finished.
  localparam int ZERO_WORDS = 16;
  longint      grant_cycle [int];
  longint      grant_number [int];
  bit          early_grant [longint];
  int          early_increments = 0;

  realtime     core_reset_fall_time = -1.0;
  always @(negedge rst_core_n)
    core_reset_fall_time = $realtime;

  function automatic int ready_low_limit();
    return test_name inside {"fresh_destination", "destination_zero"} ? FRESH_READY_LOW_LIMIT : READY_LOW_LIMIT;
  endfunction

  function automatic void check_core_ports();
    logic [12:0] controls;
    controls = {map_lkp_ready, map_rsp_valid, map_cnt0_ready, map_cnt1_ready, map_own_valid, dram_ar_valid,
                dram_r_ready, dram_aw_valid, dram_w_valid, dram_b_ready, cmp_grant_ready, cmp_done_valid, cmp_ack_ready};

    // in reset every valid and ready is low
    // A reset that falls in the very time step of this edge has not yet reached the outputs in a zero-delay simulation.
    if (!rst_core_n && $realtime != core_reset_fall_time && controls != 0)
      fail($sformatf("core output valid or ready high during rst_core_n (%013b)", controls));

    if (core_out_of_reset > 4) begin
      if ($isunknown(controls) || $isunknown(scan_out))
        fail("control output unknown after reset");
      if (!map_lkp_ready)
        fail("map_lkp_ready low outside reset");
    end
    if (core_out_of_reset == 5 && !(map_cnt0_ready && map_cnt1_ready && cmp_ack_ready))
      fail("count-link or ack readies still low 4 clk_core cycles after rst_core_n rose");
    if (rst_core_n && map_cnt0_ready !== map_cnt1_ready)
      fail("map_cnt0_ready and map_cnt1_ready differ");

    // valid holds with its payload until ready
    if (rst_core_n && previous_rst_core_n) begin
      if (previous_own_valid && !previous_own_ready && (!map_own_valid || {map_own_op, map_own_region} != previous_own))
        fail("map_own dropped or changed before ready");
      if (previous_ar_valid && !previous_ar_ready && (!dram_ar_valid || {dram_ar_addr, dram_ar_len} != previous_ar))
        fail("dram_ar dropped or changed before ready");
      if (previous_aw_valid && !previous_aw_ready && (!dram_aw_valid || {dram_aw_addr, dram_aw_len} != previous_aw))
        fail("dram_aw dropped or changed before ready");
      if (previous_w_valid && !previous_w_ready && (!dram_w_valid || {dram_w_data, dram_w_last} != previous_w))
        fail("dram_w dropped or changed before ready");
      if (previous_done_valid && !previous_done_ready &&
          (!cmp_done_valid || {cmp_done_kind, cmp_done_region, cmp_done_dest} != previous_done))
        fail("cmp_done dropped or changed before ready");
    end

    // stalls of the count links
    if (rst_core_n && core_out_of_reset > 4 && !map_cnt0_ready) begin
      ready_low_run++;
      if (ready_low_run > longest_ready_low_run)
        longest_ready_low_run = ready_low_run;
      if (ready_low_run > worst_ready_low_run)
        worst_ready_low_run = ready_low_run;
      if (ready_low_run == ready_low_limit() + 1)
        fail($sformatf("count links held ready low for more than %0d cycles in a row", ready_low_limit()));
    end else begin
      ready_low_run = 0;
    end

    previous_rst_core_n = rst_core_n;
    previous_own_valid = map_own_valid;
    previous_own_ready = map_own_ready;
    previous_own = {map_own_op, map_own_region};
    previous_ar_valid = dram_ar_valid;
    previous_ar_ready = dram_ar_ready;
    previous_ar = {dram_ar_addr, dram_ar_len};
    previous_aw_valid = dram_aw_valid;
    previous_aw_ready = dram_aw_ready;
    previous_aw = {dram_aw_addr, dram_aw_len};
    previous_w_valid = dram_w_valid;
    previous_w_ready = dram_w_ready;
    previous_w = {dram_w_data, dram_w_last};
    previous_done_valid = cmp_done_valid;
    previous_done_ready = cmp_done_ready;
    previous_done = {cmp_done_kind, cmp_done_region, cmp_done_dest};
  endfunction

  // LOOKUP LATENCY
  // Cycles from the accepted map_lkp handshake to the edge that samples map_rsp_valid, over every lookup.
  localparam int LATENCY_BINS = 16;

  longint lookup_edges = 0;
  longint lookup_accepted [$];
  longint latency_histogram [LATENCY_BINS] = '{default: 0};
  longint latency_answered = 0;
  longint latency_unmatched = 0;
  int     latency_max = 0;

  always @(posedge clk_core) begin
    lookup_edges++;
    if (rst_core_n) begin
      if (map_rsp_valid === 1'b1) begin
        if (lookup_accepted.size() == 0) begin
          latency_unmatched++;
        end else begin
          int latency;
          latency = int'(lookup_edges - lookup_accepted.pop_front());
          latency_answered++;
          latency_histogram[latency < LATENCY_BINS - 1 ? latency : LATENCY_BINS - 1]++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
      if (map_lkp_valid === 1'b1 && map_lkp_ready === 1'b1)
        lookup_accepted.push_back(lookup_edges);
    end
  end

  // Lookups in flight are dropped by a core reset.
  always @(negedge rst_core_n)
    lookup_accepted.delete();

  // One line, for scripts/lookup_latency.py. The last bin holds every latency at or above it.
  function automatic void report_lookup_latency();
    string histogram_text;
    histogram_text = "";
    for (int i = 0; i < LATENCY_BINS; i++)
      if (latency_histogram[i] != 0) begin
        if (histogram_text != "")
          histogram_text = {histogram_text, ","};
        if (i == LATENCY_BINS - 1)
          histogram_text = {histogram_text, $sformatf("%0d+:%0d", i, latency_histogram[i])};
        else
          histogram_text = {histogram_text, $sformatf("%0d:%0d", i, latency_histogram[i])};
      end
    if (histogram_text == "")
      histogram_text = "none";
    $display("LOOKUP LATENCY answered=%0d max=%0d unanswered=%0d unmatched=%0d histogram=%s",
             latency_answered, latency_max, lookup_accepted.size(), latency_unmatched, histogram_text);
  endfunction

  // CLK_CORE STEP
  always @(posedge clk_core) begin
    port_view view;
    cycle++;
    core_edges++;
    now = cycle;
    if (rst_core_n)
      core_out_of_reset++;
    else
      core_out_of_reset = 0;

    if (models_on) begin
      bit data_beat;
      bit error_beat;
      int beat_region;
      int beat_index;
      view = sample();
      check_core_ports();

      data_beat = view.r_valid && view.r_ready && dram.presented_beat >= 3 && dram.zones[dram.presented_zone] == mapping.zone;
      error_beat = view.r_valid && view.r_ready && dram.r_err;
      beat_region = dram.presented_region;
      beat_index = dram.presented_beat;

      if (trace) begin
        if (view.own_valid && view.own_ready)
          $display("%0d own op %0d region %0d", cycle, view.own_op, view.own_region);
        if (view.ar_valid && view.ar_ready)
          $display("%0d ar region %0d beat %0d len %0d", cycle, view.ar_addr[17:6], view.ar_addr[5:0], view.ar_len);
        if (view.aw_valid && view.aw_ready)
          $display("%0d aw region %0d beat %0d len %0d", cycle, view.aw_addr[17:6], view.aw_addr[5:0], view.aw_len);
        if (view.done_valid && view.done_ready)
          $display("%0d done kind %0d region %0d dest %0d", cycle, view.done_kind, view.done_region, view.done_dest);
        if (view.grant_valid && view.grant_ready)
          $display("%0d grant %0d", cycle, engine.grant_region);
        for (int k = 0; k < 2; k++)
          if (mapping.cnt_valid[k] && view.cnt_ready[k] && mapping.cnt_kind[k] >= 2)
            $display("%0d marker %0d region %0d", cycle, mapping.cnt_kind[k], mapping.cnt_region[k]);
          else if (mapping.cnt_valid[k] && view.cnt_ready[k] && mapping.cnt_fresh[k])
            $display("%0d fresh %0d region %0d slot %0d", cycle, mapping.cnt_kind[k], mapping.cnt_region[k], mapping.cnt_slot[k]);
      end

      for (int k = 0; k < 2; k++)
        if (mapping.cnt_valid[k] && view.cnt_ready[k] && mapping.cnt_fresh[k] && mapping.cnt_kind[k] == 0
            && grant_cycle.exists(mapping.cnt_region[k]) && cycle - grant_cycle[mapping.cnt_region[k]] <= ZERO_WORDS) begin
          early_increments++;
          early_grant[grant_number[mapping.cnt_region[k]]] = 1;
        end

      mapping.observe_own(view);
      mapping.observe_links(view);
      dram.observe(view);
      if (data_beat)
        mapping.note_data_beat(beat_region, beat_index);
      if (measuring && view.r_valid && view.r_ready && dram.zones[dram.presented_zone] == zone)
        note_source_beat(beat_region, beat_index, dram.r_last);
      if (error_beat) begin
        read_errors_seen++;
        if (rise_after_error.exists(beat_region)) begin
          mapping.add_directed(rise_after_error[beat_region], 1'b0);
          rise_after_error.delete(beat_region);
        end
        if (fall_after_error.exists(beat_region)) begin
          mapping.add_directed(fall_after_error[beat_region], 1'b1);
          fall_after_error.delete(beat_region);
        end
      end
      if (view.done_valid && view.done_ready && view.done_kind < 3)
        done_seen[view.done_kind]++;
      if (view.grant_valid && view.grant_ready) begin
        mapping.note_grant(engine.grant_region);
        grant_cycle[engine.grant_region] = cycle;
        grant_number[engine.grant_region] = engine.grants;
      end
      engine.observe(view);
      mapping.observe_ack(view);
      mapping.observe_lookups(view);

      dram.drive();
      mapping.drive();
      engine.drive();
    end

    if (models_on) begin
      map_lkp_valid <= mapping.lkp_valid;
      map_lkp_region <= 12'(mapping.lkp_region);
      map_lkp_slot <= 7'(mapping.lkp_slot);
      map_cnt0_valid <= mapping.cnt_valid[0];
      map_cnt0_region <= 12'(mapping.cnt_region[0]);
      map_cnt0_slot <= 7'(mapping.cnt_slot[0]);
      map_cnt0_kind <= 2'(mapping.cnt_kind[0]);
      map_cnt1_valid <= mapping.cnt_valid[1];
      map_cnt1_region <= 12'(mapping.cnt_region[1]);
      map_cnt1_slot <= 7'(mapping.cnt_slot[1]);
      map_cnt1_kind <= 2'(mapping.cnt_kind[1]);
      map_own_ready <= mapping.own_ready;
      cmp_ack_valid <= mapping.ack_valid;
      cmp_ack_region <= 12'(mapping.ack_region);
      dram_ar_ready <= dram.ar_ready;
      dram_r_valid <= dram.r_valid;
      dram_r_data <= dram.r_data;
      dram_r_err <= dram.r_err;
      dram_r_last <= dram.r_last;
      dram_aw_ready <= dram.aw_ready;
      dram_w_ready <= dram.w_ready;
      dram_b_valid <= dram.b_valid;
      dram_b_err <= dram.b_err;
      cmp_grant_valid <= engine.grant_valid;
      cmp_grant_region <= 12'(engine.grant_region);
      cmp_done_ready <= engine.done_ready;
    end
  end

  // The neighbours' channel state is reset with the clk_core domain, and the zone goes back to its image.
  always @(negedge rst_core_n) begin
    if (models_on) begin
      zone.reset_epoch();
      if (other_zone != null)
        other_zone.reset_epoch();
      dram.reset();
      mapping.reset();
      engine.reset();
      rise_after_error.delete();
      fall_after_error.delete();
      dram.read_errors = 0;
      dram.write_errors = 0;
    end
    done_seen[0] = 0;
    done_seen[1] = 0;
    done_seen[2] = 0;
    read_errors_seen = 0;
    protocol_errors_sent = 0;
    #(0.05);
    if ({map_lkp_ready, map_rsp_valid, map_cnt0_ready, map_cnt1_ready, map_own_valid, dram_ar_valid, dram_r_ready,
         dram_aw_valid, dram_w_valid, dram_b_ready, cmp_grant_ready, cmp_done_valid, cmp_ack_ready} != 0)
      fail("core valid or ready still high just after rst_core_n asserted");
  end

  // REGISTER PORT
  // An access that the core acknowledged before its reset may still end by the third clk_reg edge of the reset.
  localparam int LATE_ACK_EDGES = 3;

  bit reg_core_access = 0;
  int sweep_delay = -1;
  bit core_reset_seen = 0;
  bit previous_reg_ack = 0;
  int core_reset_reg_edges = 0;      // clk_reg edges since rst_core_n fell
  realtime reg_rise_time = 0.0;

  always @(negedge rst_core_n)
    core_reset_seen = 1;

  always @(posedge clk_reg) begin
    reg_rise_time = $realtime;
    reg_edges++;
    if (rst_reg_n)
      reg_out_of_reset++;
    else
      reg_out_of_reset = 0;
    core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    if (reg_out_of_reset > 4) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (reg_ack && !reg_req)
        fail("reg_ack without a pending access");
      if (reg_ack && previous_reg_ack)
        fail("reg_ack high for two cycles");
      if (reg_ack && reg_core_access && core_reset_reg_edges > LATE_ACK_EDGES)
        fail($sformatf("access to core register %04h acknowledged during rst_core_n (reset placed %0d clk_core cycles after the request)",
                       reg_addr, sweep_delay));
    end
    previous_reg_ack = reg_ack;
  end

  // An acknowledge lasts a whole clk_reg cycle. Only rst_reg_n may clear it between edges.
  always @(reg_ack) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (reg_out_of_reset > 4 && rst_reg_n && changed != reg_rise_time)
      fail($sformatf("reg_ack changed to %b %0.3f ns after a clk_reg edge", reg_ack, changed - reg_rise_time));
  end

  // The requester belongs to the clk_reg domain, so its request drops with the reset.
  always @(negedge rst_reg_n)
    reg_req = 1'b0;

  function automatic bit is_core_register(logic [15:0] address);
    return (address >= REG_STATUS && address <= REG_PROTOCOL_ERRORS) || address == REG_WINDOW_DATA;
  endfunction

  // One process drives the port, so the many callers stay small when tasks are inlined.
  bit          agent_write;
  logic [15:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_read_data;
  bit          agent_completed;
  int          agent_issued = 0;
  int          agent_finished = 0;

  initial begin
    forever begin
      int waited;
      int allowance;
      @(posedge clk_reg);
      if (agent_issued != agent_finished && rst_reg_n) begin
        #(DRIVE_DELAY);
        reg_req = 1'b1;
        reg_we = agent_write;
        reg_addr = agent_address;
        reg_wdata = agent_data;
        reg_core_access = is_core_register(agent_address);
        core_reset_seen = !rst_core_n;
        allowance = reg_out_of_reset < 5 ? 5 - int'(reg_out_of_reset) : 0;
        agent_completed = 0;
        agent_read_data = '0;
        waited = 0;
        forever begin
          @(posedge clk_reg);
          if (!rst_reg_n)
            break;
          waited++;
          if (reg_ack) begin
            agent_read_data = reg_rdata;
            agent_completed = 1;
            if (!reg_core_access && waited > 3 + allowance)
              fail($sformatf("register %04h acknowledged after %0d clk_reg cycles", agent_address, waited));
            if (reg_core_access && !core_reset_seen && waited > 10 + allowance)
              fail($sformatf("core register %04h acknowledged after %0d clk_reg cycles", agent_address, waited));
            #(DRIVE_DELAY);
            reg_req = 1'b0;
            @(posedge clk_reg);
            break;
          end
          if (waited > 20000) begin
            fail($sformatf("register access to %04h not acknowledged", agent_address));
            reg_req = 1'b0;
            break;
          end
        end
        agent_finished = agent_issued;
      end
    end
  end

  // Returns 0 when a clk_reg reset cut the access short.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    while (agent_issued != agent_finished)
      @(posedge clk_reg);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_issued++;
    while (agent_issued != agent_finished)
      @(posedge clk_reg);
    read_data = agent_read_data;
    completed = agent_completed;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    register_check::result(agent_completed, agent_read_data, 1'b1, address, 1'b0, 32'h0, "");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    register_check::result(agent_completed, agent_read_data, 1'b0, address, 1'b0, 32'h0, "");
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    register_check::result(agent_completed, agent_read_data, 1'b0, address, 1'b1, expected, what);
  endtask

  // CONFIGURATION BOUND
  // An acknowledged write of CTRL, THRESHOLD or ZONE_BASE must show at the crossing's cfg outputs, which the
  // scanner and the evacuator read, within 16 clk_reg cycles (+config_bound) of the edge that raised reg_ack.
  // The count starts again at the end of a core reset, and a later write to the same register replaces the one
  // in flight. A value counts as arrived from the first edge after which the core keeps it. Only a build with
  // the configuration probe can see the cfg outputs, so the sign-off's runs measure nothing here.
  localparam int CONFIG_REGISTERS = 3;
  localparam logic [15:0] CONFIG_RESET [CONFIG_REGISTERS] = '{16'd0, 16'd128, 16'd0};
  localparam string CONFIG_NAME [CONFIG_REGISTERS] = '{"CTRL", "THRESHOLD", "ZONE_BASE"};

  int          config_bound = 16;
  logic [15:0] config_value [CONFIG_REGISTERS] = CONFIG_RESET;   // last written, as the core must see it
  bit          config_open [CONFIG_REGISTERS] = '{default: 0};
  bit          config_arrived [CONFIG_REGISTERS] = '{default: 0};
  bit          config_retake [CONFIG_REGISTERS] = '{default: 0};   // counted from a core reset, not a write
  longint      config_start [CONFIG_REGISTERS];
  longint      config_arrival [CONFIG_REGISTERS];
  longint      config_edges = 0;
  bit          config_core_reset = 0;
  bit          config_reg_reset = 0;
  int          config_writes = 0;
  int          config_retakes = 0;
  int          config_overtaken = 0;
  int          config_worst = 0;
  int          config_worst_retake = 0;

  initial
    void'($value$plusargs("config_bound=%d", config_bound));

  always @(negedge rst_core_n)
    config_core_reset = 1;

  always @(negedge rst_reg_n)
    config_reg_reset = 1;

  function automatic logic [15:0] config_core(int index);
    if (index == 0)
      return 16'(config_enable);
    if (index == 1)
      return 16'(config_threshold);
    return config_zone_base;
  endfunction

  function automatic void config_open_at(int index, longint start, bit retake);
    config_open[index] = 1;
    config_arrived[index] = 0;
    config_retake[index] = retake;
    config_start[index] = start;
  endfunction

  // Records an arrived value. One still on its way has been overtaken by a write or cut by a register reset.
  function automatic void config_close(int index);
    int count;
    count = int'(config_arrival[index] - config_start[index]);
    if (config_open[index] && config_arrived[index] && config_retake[index]) begin
      config_retakes++;
      if (count > config_worst_retake)
        config_worst_retake = count;
    end else if (config_open[index] && config_arrived[index]) begin
      config_writes++;
      if (count > config_worst)
        config_worst = count;
    end else if (config_open[index]) begin
      config_overtaken++;
    end
    config_open[index] = 0;
  endfunction

  always @(posedge clk_reg) begin
    int index;
    config_edges++;
    if (config_present) begin
      // register reset
      if (config_reg_reset || !rst_reg_n) begin
        for (int i = 0; i < CONFIG_REGISTERS; i++) begin
          config_close(i);
          config_value[i] = CONFIG_RESET[i];
        end
        config_reg_reset = !rst_reg_n;
      end

      // end of a core reset
      if (config_core_reset && rst_core_n) begin
        for (int i = 0; i < CONFIG_REGISTERS; i++)
          if (config_open[i] && !config_arrived[i]) begin
            config_start[i] = config_edges - 1;
          end else if (config_value[i] != CONFIG_RESET[i]) begin
            config_close(i);
            config_open_at(i, config_edges - 1, 1);
          end else begin
            config_close(i);
          end
        config_core_reset = 0;
      end

      // acknowledged writes
      index = reg_addr == REG_CTRL ? 0 : reg_addr == REG_THRESHOLD ? 1 : reg_addr == REG_ZONE_BASE ? 2 : -1;
      if (rst_reg_n && reg_ack && reg_req && reg_we && index >= 0) begin
        config_close(index);
        if (index == 0)
          config_value[0] = 16'(reg_wdata[0]);
        else if (index == 1)
          config_value[1] = reg_wdata[8:0] > 9'(THRESHOLD_CAP) ? 16'(THRESHOLD_CAP) : 16'(reg_wdata[8:0]);
        else
          config_value[2] = reg_wdata[15:0];
        config_open_at(index, config_edges - 1, 0);
      end

      // arrival at the core
      if (!config_core_reset && rst_core_n)
        for (int i = 0; i < CONFIG_REGISTERS; i++)
          if (config_open[i]) begin
            if (config_core(i) == config_value[i] && !config_arrived[i]) begin
              config_arrived[i] = 1;
              config_arrival[i] = config_edges;
            end else if (config_core(i) != config_value[i]) begin
              config_arrived[i] = 0;
            end
            if (!config_arrived[i] && config_edges - config_start[i] > longint'(config_bound)) begin
              string since;
              since = config_retake[i] ? "the end of a core reset" : "its acknowledge";
              fail($sformatf("config bound: %s %0h not at the core %0d clk_reg cycles after %s (bound %0d), core has %0h",
                             CONFIG_NAME[i], config_value[i], config_edges - config_start[i], since, config_bound,
                             config_core(i)));
              config_open[i] = 0;
            end
          end
    end
  end

  function automatic bit config_in_flight();
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (config_open[i] && !config_arrived[i])
        return 1;
    return 0;
  endfunction

  // Waits out the values still on their way, then prints the worst counts of the test.
  task automatic config_report();
    if (!config_present) begin
      $display("config bound: not measured, no configuration probe in this build");
      return;
    end
    for (int i = 0; i <= config_bound + 1 && config_in_flight(); i++)
      @(posedge clk_reg);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      if (config_open[i] && !config_arrived[i])
        fail($sformatf("config bound: %s %0h never reached the core", CONFIG_NAME[i], config_value[i]));
      config_close(i);
    end
    $display("config bound: worst %0d clk_reg cycles over %0d writes, worst %0d over %0d values after a core reset, %0d overtaken or cut, bound %0d",
             config_worst, config_writes, config_worst_retake, config_retakes, config_overtaken, config_bound);
    config_writes = 0;
    config_retakes = 0;
    config_overtaken = 0;
    config_worst = 0;
    config_worst_retake = 0;
  endtask

  // RESETS
  task automatic wait_edges(input longint core_count, input longint reg_count);
    longint core_start;
    longint reg_start;
    core_start = core_edges;
    reg_start = reg_edges;
    while (core_edges - core_start < core_count || reg_edges - reg_start < reg_count)
      @(posedge clk_core or posedge clk_reg);
  endtask

  // Asserted between edges, held for the given number of edges of each clock, released between edges. With
  // +release_phase the release comes a further 0 to 9.99 ns later, so that it falls at a random phase of both
  // clocks (make bench-resets); without it every run keeps its times.
  bit release_phase = 1'b0;
  initial release_phase = $test$plusargs("release_phase");

  task automatic pulse_resets(input bit core, input bit register, input int core_cycles, input int reg_cycles);
    #(0.21 + 0.01 * random_range(0, 40));
    if (core)
      rst_core_n = 1'b0;
    if (register)
      rst_reg_n = 1'b0;
    if (sweep_delay < 0)
      $display("cycle %0d: %s asserted", cycle, core && register ? "both resets" : core ? "rst_core_n" : "rst_reg_n");
    wait_edges(core_cycles, reg_cycles);
    #(0.23);
    if (release_phase)
      #(0.01 * random_range(0, 999));
    if (core)
      rst_core_n = 1'b1;
    if (register)
      rst_reg_n = 1'b1;
  endtask

  task automatic core_reset_min();
    pulse_resets(1, 0, CORE_RESET_CORE_CYCLES, CORE_RESET_REG_CYCLES);
  endtask

  task automatic reg_reset_min();
    pulse_resets(0, 1, REG_RESET_CORE_CYCLES, REG_RESET_REG_CYCLES);
  endtask

  task automatic both_resets_min();
    pulse_resets(1, 1, CORE_RESET_CORE_CYCLES, CORE_RESET_REG_CYCLES);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ZONE SETUP
  zone_builder builder = new();
  bit loading = 0;
  bit loading_stop = 0;

  task automatic load_live(zone_model z, int r, int word);
    reg_write(REG_WINDOW_REGION, 32'(r));
    reg_write(REG_WINDOW_DATA, 32'(word));
    z.loaded_live[r] = word;
    z.expected_live[r] = word;
    z.live_reason[r] = "loaded";
  endtask

  task automatic do_load_candidates(zone_model z, int first, int last);
    for (int i = first; i <= last && i < builder.candidates.size() && !loading_stop; i++)
      load_live(z, builder.candidates[i], z.initial_live(builder.candidates[i]));
  endtask

  task automatic set_threshold(int value);
    reg_write(REG_THRESHOLD, 32'(value));
    zone.threshold = value > THRESHOLD_CAP ? THRESHOLD_CAP : value;
    if (other_zone != null)
      other_zone.threshold = zone.threshold;
  endtask

  task automatic set_enable(bit enable);
    reg_write(REG_CTRL, {31'd0, enable});
  endtask

  task automatic do_wait_idle(int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.idle not set %0d cycles after disable", limit_cycles));
        break;
      end
      wait_core(50);
    end
  endtask

  task automatic wait_completions(int count, int limit_cycles, string what);
    longint start;
    start = cycle;
    while (done_seen[1] + done_seen[2] < count) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d sources completed after %0d cycles", what, done_seen[1] + done_seen[2], count, limit_cycles));
        break;
      end
      wait_core(20);
    end
  endtask

  task automatic wait_moved(int count, int limit_cycles, string what);
    longint start;
    start = cycle;
    while (done_seen[0] < count) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d sources moved after %0d cycles", what, done_seen[0], count, limit_cycles));
        break;
      end
      wait_core(20);
    end
  endtask

  task automatic stop_traffic();
    mapping.traffic = 0;
    mapping.hammer = 0;
    mapping.race_delay_max = -1;
    repeat (200) begin
      if (mapping.quiet())
        break;
      wait_core(10);
    end
    wait_core(20);
  endtask

  // Disable, drain, then compare DRAM, live counts and counters with the truth.
  task automatic do_drain_and_check(int live_checks, string what);
    logic [31:0] data;
    int checked;
    set_enable(0);
    do_wait_idle(60000);
    wait_core(100);
    stop_traffic();
    if (!mapping.quiet())
      fail($sformatf("%s: mapping side still has messages to exchange at idle", what));
    zone.final_check();

    // live counts of touched regions through the window
    checked = 0;
    for (int r = 0; r < REGIONS && checked < live_checks; r++)
      if (zone.expected_live[r] >= 0) begin
        reg_write(REG_WINDOW_REGION, 32'(r));
        reg_read(REG_WINDOW_DATA, data);
        if (data !== 32'(zone.expected_live[r]))
          fail($sformatf("%s: live-count word of region %0d reads %08h, expected %08h (%s)", what, r, data, zone.expected_live[r], zone.live_reason[r]));
        checked++;
      end
    $display("%s: %0d live-count words compared", what, checked);
    do_check_counters(what);
  endtask

  task automatic do_check_counters(string what);
    logic [15:0] address [6];
    int expected [6];
    address = '{REG_MOVED, REG_FREED, REG_KEPT, REG_READ_ERRORS, REG_WRITE_ERRORS, REG_PROTOCOL_ERRORS};
    expected = '{done_seen[0], done_seen[1], done_seen[2], read_errors_seen, int'(dram.write_errors), protocol_errors_sent};
    for (int i = 0; i < 6; i++)
      reg_expect(address[i], 32'(expected[i]), {what, " counter"});
  endtask

  task automatic check_candidates_taken(zone_model z, int first, int last, string what);
    for (int i = first; i <= last && i < builder.candidates.size(); i++)
      if (!z.acquired_ever[builder.candidates[i]])
        fail($sformatf("%s: candidate %0d (live %0d) never acquired", what, builder.candidates[i], z.initial_live(builder.candidates[i])));
  endtask

  // START OF A RUN
  task automatic start_run(logic [15:0] base, int free_regions);
    zone = builder.make_zone(base, free_regions);
    other_zone = null;
  endtask

  task automatic start_models();
    zone.reset_epoch();
    dram = new();
    dram.zones.push_back(zone);
    void'($value$plusargs("w_ready_rate=%d", dram.w_ready_rate));    // write-channel throttle, set by hand
    mapping = new(zone);
    engine = new(zone);
    models_on = 1;
  endtask

  // Both resets at their minimum length, then the reset values of the clk_reg registers.
  task automatic first_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(1.0);
    start_models();
    wait_edges(CORE_RESET_CORE_CYCLES, CORE_RESET_REG_CYCLES);
    #(0.23);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core(8);
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_THRESHOLD, 32'd128, "THRESHOLD reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS reset");
  endtask

  task automatic configure(int threshold);
    reg_write(REG_ZONE_BASE, 32'(zone.base));
    reg_expect(REG_ZONE_BASE, 32'(zone.base), "ZONE_BASE");
    set_threshold(threshold);
    reg_expect(REG_THRESHOLD, 32'(zone.threshold), "THRESHOLD");
  endtask

  // LIVENESS AT THE HEADER MERGE
  // Sampled from the truth as the last header beat of a source is accepted, which is within a few cycles
  // of the block's merge of that header with the updates since the acquire marker.
  longint merged_sources = 0;
  longint merged_lines = 0;
  longint merged_live_lines = 0;
  longint initial_live_lines = 0;
  longint merged_granules = 0;
  longint merged_live_granules = 0;
  longint merged_data_beats = 0;

  function automatic void note_source_beat(int region, int beat, bit last);
    if (!(zone.source_phase[region] inside {PHASE_ASKED, PHASE_OWNED}))
      return;
    if (beat >= 3) begin
      merged_data_beats++;
      return;
    end
    if (!(last || beat == 2))
      return;

    merged_sources++;
    for (int s = 0; s < zone.lines_at[region]; s++) begin
      int where;
      int line;
      where = region * SLOTS + s;
      line = zone.occupant[where];
      merged_lines++;
      merged_granules += zone.length_at[where];
      if (zone.init_count[where] != 0)
        initial_live_lines++;
      if (line >= 0 && zone.count[line] != 0) begin
        merged_live_lines++;
        merged_live_granules += zone.length_at[where];
      end
    end
  endfunction

  // TESTS
  task automatic test_workload();
    longint start_cycle;
    longint start_lookups;
    longint start_updates;
    longint start_beats;
    longint start_dest_beats;
    longint window;
    int preload;
    int max_length;                  // lines of 1 to max_length granules, 8 unless set by hand
    int min_beats;
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 8;
    start_run(16'(random_range(1, 16'hFFFE)), 220);
    for (int i = 0; i < 270; i++)
      void'(builder.add_candidate(zone, max_length, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    preload = 120;
    load_candidates(zone, 0, preload - 1);
    mapping.traffic = 1;
    mapping.update_focus = 0;
    mapping.lookup_focus = 100;
    mapping.acquire_latency_low = 1;
    mapping.acquire_latency_high = 4;
    if ($test$plusargs("trace"))
      trace = 1;
    set_enable(1);
    loading = 1;
    fork
      begin
        load_candidates(zone, preload, builder.candidates.size() - 1);
        loading = 0;
      end
    join_none
    wait_core(3000);

    // steady state
    start_cycle = cycle;
    start_lookups = mapping.lookups;
    start_updates = mapping.transfers;
    start_beats = dram.source_beats;
    start_dest_beats = dram.dest_beats;
    measuring = 1;
    wait_core(10000);
    measuring = 0;
    window = cycle - start_cycle;
    $display("FIGURE lookups_per_kcycle %0.1f", real'(mapping.lookups - start_lookups) * 1000.0 / real'(window));
    $display("FIGURE updates_per_kcycle %0.1f", real'(mapping.transfers - start_updates) * 1000.0 / real'(window));
    $display("FIGURE beats_per_kcycle %0.1f", real'(dram.source_beats - start_beats) * 1000.0 / real'(window));
    // +min_beats=N fails a run below N source beats per kcycle. The run with random initial values uses it, since
    // a bit that the RTL leaves unassigned takes a random value there and no value in a zero-initialized run.
    if ($value$plusargs("min_beats=%d", min_beats) &&
        real'(dram.source_beats - start_beats) * 1000.0 / real'(window) < real'(min_beats))
      fail($sformatf("workload: %0.1f source beats per kcycle, below +min_beats=%0d",
                     real'(dram.source_beats - start_beats) * 1000.0 / real'(window), min_beats));
    $display("FIGURE live_lines_per_data_beat %0.3f", real'(merged_live_lines) / real'(merged_data_beats));
    $display("workload: at the header merge of %0d sources, %0.1f of %0.1f lines live (%0.1f at the start), %0.1f%% of granules live",
             merged_sources, real'(merged_live_lines) / real'(merged_sources), real'(merged_lines) / real'(merged_sources),
             real'(initial_live_lines) / real'(merged_sources), 100.0 * real'(merged_live_granules) / real'(merged_granules));
    $display("workload: %0d cycles measured, %0d sources moved, %0d link stall cycles, lines of 1 to %0d granules",
             window, done_seen[0], mapping.link_stalls, max_length);
    $display("workload: %0d beats read from destination regions", dram.dest_beats - start_dest_beats);

    // Tracker figures come from the probe of throughput builds (make bench-probe).
    if (present) begin
      $display("workload: %0d tracker entries, occupancy mean %0.2f peak %0d, residency %0.2f cycles",
               entries, real'(occupancy_sum) / real'(cycles), occupancy_peak, real'(occupancy_sum) / real'(lines));
      $display("workload: commit wait mean %0.2f longest %0d cycles, %0d of %0d sources on their destination's bank",
               real'(commit_wait_sum) / real'(commits), longest_commit_wait, shared_bank_sources, sources_assigned);
      $display("workload: tracker refused a beat in %0d cycles and was offered none in %0d", refused_cycles, starved_cycles);
      $display("workload: residency %0.2f cycles before the commit, %0.2f waiting for its result, %0.2f at the head",
               real'(unissued_sum) / real'(lines), real'(awaiting_sum) / real'(lines),
               real'(occupancy_sum - unissued_sum - awaiting_sum) / real'(lines));
      $display("workload: a commit refused by the count unit in %0d cycles, the next line to commit incomplete in %0d",
               commit_refused_cycles, open_line_cycles);
    end else begin
      $display("workload: tracker occupancy not measured, the probe is not built in");
    end
    loading_stop = 1;
    while (loading)
      wait_core(100);
    loading_stop = 0;
    drain_and_check(16, "workload");
  endtask

  // Two sources per destination, acknowledged in both orders, with updates aimed at the source still waiting.
  // Every port of the neighbours holds its ready or valid low part of the time.
  task automatic test_two_sources();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 16; i++)
      void'(builder.add_candidate(zone, 8, 42, 49, 5, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, builder.candidates.size() - 1);
    mapping.traffic = 1;
    mapping.ack_order = 1;
    mapping.ack_gap = 300;
    mapping.update_focus = 700;
    mapping.lookup_focus = 600;
    mapping.own_ready_rate = 800;
    engine.done_ready_rate = 700;
    engine.grant_rate = 300;
    engine.grant_late = 1;
    dram.ar_ready_rate = 500;
    dram.aw_ready_rate = 600;
    dram.w_ready_rate = 700;
    set_enable(1);
    wait_completions(builder.candidates.size(), 40000, "two sources");
    $display("two sources: %0d destinations paired, %0d lookups hit", mapping.dest_order, mapping.hits);
    if (mapping.dest_order < 4)
      fail($sformatf("two sources: only %0d destinations held two sources", mapping.dest_order));
    drain_and_check(32, "two sources");
    check_candidates_taken(zone, 0, builder.candidates.size() - 1, "two sources");
  endtask

  // Updates chase each line 0..12 cycles after its last beat, where its commit happens.
  task automatic test_commit_race();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 24; i++)
      void'(builder.add_candidate(zone, 8, 35, 49, 3, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, builder.candidates.size() - 1);
    mapping.traffic = 1;
    mapping.race_delay_max = 12;
    mapping.kill_rate = 350;
    mapping.update_focus = 500;
    mapping.lookup_focus = 500;
    set_enable(1);
    wait_completions(builder.candidates.size(), 40000, "commit race");
    $display("commit race: %0d updates chased committing lines", mapping.race_updates);
    if (mapping.race_updates < 500)
      fail("commit race: too few updates near commits");
    drain_and_check(32, "commit race");
  endtask

  // A data beat with err in mid-source; kept lines hold counts 130, 127 -> 128 and 128 -> 127.
  // Then eight sources each cut a line in a different tracker entry.
  task automatic test_read_error();
    int errored;
    int plan [int];
    int error_ends_line = 0;         // error beats that end a live line begun in an earlier beat
    int error_holds_line = 0;        // error beats that hold a whole live line
    int sweep [$];                   // sources whose error beat cuts a line in each tracker entry
    int sweep_plan [int];
    int first;
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 28; i++)
      void'(builder.add_candidate(zone, 8, 30, 45, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    errored = 0;
    for (int i = 0; i < builder.candidates.size(); i += 2) begin
      int r;
      int last_beat;
      int beat;
      int granule;
      int specials;
      r = builder.candidates[i];
      last_beat = (zone.initial_granules(r) + FIRST_GRANULE - 1) / 8;
      beat = i == 0 ? 3 : i == 2 ? last_beat : random_range(3 + (last_beat - 3) / 3, last_beat - 1);
      plan[r] = beat;
      errored++;
      // three live lines after the error beat get the special counts
      granule = FIRST_GRANULE;
      specials = 0;
      for (int s = 0; s < zone.init_lines[r] && specials < 3; s++) begin
        if (granule / 8 > beat && zone.init_count[r * SLOTS + s] == 0 && zone.init_length[r * SLOTS + s] <= 2) begin
          case (specials)
            0: zone.init_count[r * SLOTS + s] = 130;
            1: begin
              zone.init_count[r * SLOTS + s] = 127;
              rise_after_error[r] = r * SLOTS + s;
            end
            default: begin
              zone.init_count[r * SLOTS + s] = 128;
              fall_after_error[r] = r * SLOTS + s;
            end
          endcase
          specials++;
        end
        granule += zone.init_length[r * SLOTS + s];
      end
    end
    // Slot 0 fills beat 3 and slots 1 to 7 start in beat 4, which errs. The move map then covers one word
    // whose lanes 1 to 7 hold kept counts, and every one of those bytes must read 0.
    begin
      int r;
      int granule;
      int n;
      r = builder.take_region(0, 0);
      zone.init_length[r * SLOTS] = 8;
      zone.init_count[r * SLOTS] = 2;
      granule = FIRST_GRANULE + 8;
      n = 1;
      while (n < 100) begin
        int length;
        length = n < 8 ? random_range(1, 2) : random_range(1, 4);
        zone.init_length[r * SLOTS + n] = byte'(length);
        zone.init_count[r * SLOTS + n] = n < 8 ? byte'(random_range(20, 100)) : chance(400) ? byte'(random_range(1, 4)) : 8'd0;
        granule += length;
        n++;
      end
      zone.init_lines[r] = byte'(n);
      builder.candidates.push_back(r);
      plan[r] = 4;
      errored++;
    end

    // A live line that ends in the error beat would be offered for commit in that beat's cycle.
    foreach (plan[r]) begin
      int granule;
      bit ends;
      bit whole;
      granule = FIRST_GRANULE;
      ends = 0;
      whole = 0;
      for (int s = 0; s < zone.init_lines[r]; s++) begin
        if (zone.init_count[r * SLOTS + s] != 0 && (granule + zone.init_length[r * SLOTS + s] - 1) / 8 == plan[r]) begin
          if (granule / 8 == plan[r])
            whole = 1;
          else
            ends = 1;
        end
        granule += zone.init_length[r * SLOTS + s];
      end
      error_ends_line += ends;
      error_holds_line += whole;
    end

    // Sweep sources
    // Each has five live lines up to its error beat, and the fifth begins in the beat before it. The
    // tracker takes its entries in turn and five is prime to eight, so over eight sources the cut line
    // sits once in every entry, whatever order they arrive in. The high counts keep the five lines live
    // at the header merge under the update traffic.
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      int r;
      int granule;
      int n;
      r = builder.take_region(0, 0);
      granule = FIRST_GRANULE;
      for (n = 0; n < SWEEP_LINES + 6; n++) begin
        int length;
        int offset;
        length = random_range(1, 4);
        if (n == SWEEP_LINES - 2 && (granule + length) % 8 == 0)
          length++;
        if (n == SWEEP_LINES - 1) begin
          offset = granule % 8;
          length = 8 - offset + random_range(1, offset);
          sweep_plan[r] = (granule + length - 1) / 8;
        end
        zone.init_length[r * SLOTS + n] = byte'(length);
        zone.init_count[r * SLOTS + n] = n < SWEEP_LINES ? byte'(random_range(150, 250)) :
                                         chance(500) ? byte'(random_range(1, 6)) : 8'd0;
        granule += length;
      end
      zone.init_lines[r] = byte'(n);
      sweep.push_back(r);
    end

    first_reset();
    configure(THRESHOLD_CAP);
    foreach (plan[r])
      dram.error_plan[r] = plan[r];
    foreach (sweep_plan[r])
      dram.error_plan[r] = sweep_plan[r];
    // a header beat with err keeps the whole source
    for (int i = 1; i < 4; i += 2) begin
      dram.header_error_plan[builder.candidates[i]] = i == 1 ? 0 : 2;
      errored++;
    end
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 400;
    load_candidates(zone, 0, builder.candidates.size() - 1);
    set_enable(1);
    wait_completions(builder.candidates.size(), 40000, "read error");
    if (done_seen[2] != errored)
      fail($sformatf("read error: %0d KEPT completions, %0d sources had an error", done_seen[2], errored));
    $display("read error: %0d kept, %0d freed, %0d error beats", done_seen[2], done_seen[1], read_errors_seen);
    $display("read error: %0d of %0d planned error beats end a live line begun earlier, %0d hold a whole live line",
             error_ends_line, plan.num(), error_holds_line);
    if (error_ends_line == 0 || error_holds_line == 0)
      fail("read error: no error beat ends a live line, or none holds a whole one");

    // The sweep starts once every other source has left the tracker.
    first = builder.candidates.size();
    foreach (sweep[i])
      builder.candidates.push_back(sweep[i]);
    load_candidates(zone, first, builder.candidates.size() - 1);
    wait_completions(builder.candidates.size(), 20000, "read error sweep");
    if (done_seen[2] != errored + sweep.size())
      fail($sformatf("read error sweep: %0d KEPT completions for %0d sources", done_seen[2] - errored, sweep.size()));
    $display("read error: %0d sweep sources kept, one cut line in each tracker entry", sweep.size());
    drain_and_check(32, "read error");
  endtask

  // Disable in mid-evacuation, drain, save and load live counts, switch zones and back.
  task automatic test_zone_switch();
    zone_model first;
    zone_model second;
    int first_candidates;
    int saved [int];
    int first_list [$];
    logic [31:0] data;
    start_run(16'(random_range(1, 16'h7FFE)), 64);
    for (int i = 0; i < 20; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_candidates = builder.candidates.size();
    first = zone;
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, first_candidates - 1);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    set_enable(1);
    wait_moved(5, 30000, "zone switch");
    drain_and_check(24, "zone switch, first zone");

    // stray markers and acknowledge count as protocol errors
    begin
      int unused_region;
      string names [3];
      unused_region = builder.candidates[first_candidates - 1];
      names = '{"stray acquire marker", "stray release marker", "stray acknowledge"};
      for (int i = 0; i < 3; i++) begin
        if (i < 2)
          mapping.send_stray_marker(unused_region, 2 + i);
        else
          mapping.send_stray_ack(unused_region);
        protocol_errors_sent++;
        wait_core(100);
        reg_read(REG_PROTOCOL_ERRORS, data);
        if (data != 32'(protocol_errors_sent)) begin
          fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected %0d", names[i], data, protocol_errors_sent));
          protocol_errors_sent = int'(data);
        end
      end
    end

    // save the first zone
    for (int r = 0; r < REGIONS; r++)
      if (first.touched[r] || first.loaded_live[r] >= 0) begin
        reg_write(REG_WINDOW_REGION, 32'(r));
        reg_read(REG_WINDOW_DATA, data);
        saved[r] = int'(data[15:0]);
        if (first.loaded_live[r] >= 0 && data[15:0] != 16'(first.loaded_live[r]))
          fail($sformatf("zone switch: untouched candidate %0d reads %04h, loaded %04h", r, data[15:0], first.loaded_live[r]));
      end

    // second zone
    second = builder.make_zone(first.base + 16'h8000, 64);
    second.threshold = first.threshold;
    first_list = builder.candidates;
    builder.candidates.delete();
    for (int i = 0; i < 8; i++)
      void'(builder.add_candidate(second, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    // First-zone sources come back as sources of at most 31 lines. Their old forwarding entries of slots 31 and up
    // stay in the macros after retirement and must not hit.
    foreach (first_list[i])
      if (first.acquired_ever[first_list[i]] && !(first_list[i] inside {builder.candidates}))
        builder.add_candidate_at(second, first_list[i], 8, 40, 50, 4, 31, THRESHOLD_CAP);
    second.reset_epoch();
    foreach (saved[r])
      load_live(second, r, 0);
    load_candidates(second, 0, builder.candidates.size() - 1);
    dram.zones.push_back(second);
    zone = second;
    other_zone = first;
    mapping.zone = second;
    engine.zone = second;
    engine.reset();
    reg_write(REG_ZONE_BASE, 32'(second.base));
    mapping.traffic = 1;
    mapping.lookup_sweep = 1;
    mapping.ack_latency_low = 200;
    mapping.ack_latency_high = 300;
    set_enable(1);
    wait_completions(done_seen[1] + done_seen[2] + builder.candidates.size(), 30000, "zone switch, second zone");
    drain_and_check(16, "zone switch, second zone");
    $display("zone switch: %0d slots of visible sources swept, %0d lookups hit", mapping.swept, mapping.hits);
    mapping.lookup_sweep = 0;
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 64;

    // back to the first zone: load the saved words, destinations open to evacuation again
    for (int i = 0; i < builder.candidates.size(); i++)
      load_live(second, builder.candidates[i], 0);
    first.new_pass();
    foreach (saved[r]) begin
      int word;
      word = saved[r][15] ? saved[r] & 16'h7FFF : saved[r];
      load_live(first, r, word);
    end
    zone = first;
    other_zone = second;
    mapping.zone = first;
    engine.zone = first;
    engine.reset();
    reg_write(REG_ZONE_BASE, 32'(first.base));
    mapping.traffic = 1;
    set_enable(1);
    wait_core(4000);
    drain_and_check(24, "zone switch, first zone again");
    builder.candidates = first_list;
    check_candidates_taken(first, 0, first_candidates - 1, "zone switch");
    way_reuse();
    link_bursts();
  endtask

  // Three same-cycle pairs into one region, on consecutive cycles, while nothing else runs in its bank. The
  // first pair queues one update and each later pair one more, so the bank's queue holds at most three and
  // the readies must stay high.
  task automatic burst_regions(int regions [$], string what);
    int low_cycles;
    longint start_updates;
    low_cycles = 0;
    start_updates = mapping.updates;
    foreach (regions[i])
      if (regions[i] < 0)
        fail($sformatf("link bursts into %s: no region to burst into", what));
    foreach (regions[i])
      for (int burst = 0; burst < 4; burst++) begin
        mapping.burst_region = regions[i];
        mapping.burst_left = 3;
        for (int quiet = 0; quiet < 12; ) begin
          @(posedge clk_core);
          if (map_cnt0_ready !== 1'b1 || map_cnt1_ready !== 1'b1)
            low_cycles++;
          if (mapping.burst_left == 0 && !mapping.cnt_valid[0] && !mapping.cnt_valid[1])
            quiet++;
        end
      end
    mapping.burst_region = -1;
    $display("link bursts into %s: %0d updates, readies low for %0d cycles", what, mapping.updates - start_updates, low_cycles);
    if (mapping.updates - start_updates < 20 * regions.size())
      fail($sformatf("link bursts into %s: only %0d updates sent", what, mapping.updates - start_updates));
    if (low_cycles != 0)
      fail($sformatf("link bursts into %s: readies low for %0d cycles under bursts of three pairs", what, low_cycles));
  endtask

  // Eight sources share destinations and spread over the banks, away from the destination banks. The
  // sources are hit while their acknowledge waits and the destinations while the release markers wait,
  // so the block is otherwise quiet and every bank is hit.
  task automatic link_bursts();
    int sources [$];
    int destinations [$];
    longint start;
    builder.candidates.delete();
    // Four sources of each parity, since only four of a parity can hold a forwarding way while their
    // acknowledges wait.
    for (int i = 0; i < 8; i++)
      sources.push_back(builder.add_candidate(zone, 1, 30, 50, 4, 31, 20, 1, i % 2));
    // the reset brings the zone model back to its image, now with the new sources
    core_reset_min();
    wait_core(10);
    mapping.traffic = 1;
    mapping.update_rate = 0;
    mapping.marker_partner = 0;
    mapping.ack_latency_low = 1000000;
    mapping.ack_latency_high = 1000000;
    set_threshold(21);
    set_enable(1);
    load_candidates(zone, 0, 7);
    start = cycle;
    wait_moved(8, 8000, "link bursts");
    $display("link bursts: 8 sources moved in %0d cycles", cycle - start);
    wait_core(100);
    burst_regions(sources, "sources");

    // acknowledge, hold the release markers
    mapping.release_latency_low = 1000000;
    mapping.release_latency_high = 1000000;
    foreach (mapping.acks[i])
      mapping.acks[i].due = cycle;
    start = cycle;
    while (mapping.markers.size() < 8 && cycle - start < 4000)
      wait_core(10);
    if (mapping.markers.size() < 8)
      fail($sformatf("link bursts: %0d of 8 release markers waiting", mapping.markers.size()));
    wait_core(100);
    foreach (sources[i])
      if (!(zone.dest_of[sources[i]] inside {destinations}))
        destinations.push_back(zone.dest_of[sources[i]]);
    burst_regions(destinations, "destinations");

    foreach (mapping.markers[i])
      mapping.markers[i].due = cycle;
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 64;
    mapping.release_latency_low = 1;
    mapping.release_latency_high = 16;
    mapping.update_rate = 1000;
    mapping.marker_partner = 500;
    drain_and_check(8, "link bursts");
  endtask

  // One even source takes forwarding way 3 twice, behind three even sources that hold ways 0 to 2 while their
  // acknowledge waits. Its slot 31 moves the first time and is dropped the second, so the entry that the first
  // pass left in way 3 must not hit. A core reset between the passes brings the sources back.
  task automatic way_reuse();
    int sources [4];
    int reused_line;
    builder.candidates.delete();
    for (int i = 0; i < 3; i++)
      sources[i] = builder.add_candidate(zone, 1, 30, 50, 4, 31, 20, 1, 0);
    sources[3] = builder.add_candidate(zone, 1, 8, 12, 4, SLOTS, 20, 1, 0);
    reused_line = sources[3] * SLOTS + 31;
    zone.init_count[reused_line] = 1;
    mapping.update_rate = 0;
    mapping.marker_partner = 0;
    mapping.lookup_sweep = 1;
    mapping.ack_latency_low = 1000000;
    mapping.ack_latency_high = 1000000;

    for (int pass = 0; pass < 2; pass++) begin
      core_reset_min();
      wait_core(10);
      mapping.traffic = 1;
      set_threshold(21);
      set_enable(1);
      for (int i = 0; i < 4; i++) begin
        if (pass == 1 && i == 3)
          mapping.add_directed(reused_line, 1'b1);
        load_live(zone, sources[i], zone.initial_live(sources[i]));
        wait_moved(i + 1, 5000, $sformatf("way reuse, pass %0d", pass));
      end
      if (pass == 0 && zone.forward[reused_line] < 0)
        fail($sformatf("way reuse: line %0d:31 not moved in the first pass", sources[3]));
      // every slot of the four visible sources is looked up
      wait_core(1500);
      foreach (mapping.acks[i])
        mapping.acks[i].due = cycle;
      mapping.ack_latency_low = 4;
      mapping.ack_latency_high = 64;
      wait_completions(4, 10000, $sformatf("way reuse, pass %0d", pass));
      if (pass == 0)
        drain_and_check(4, "way reuse");
      mapping.ack_latency_low = 1000000;
      mapping.ack_latency_high = 1000000;
    end
    if (zone.count[reused_line] != 0)
      fail($sformatf("way reuse: line %0d:31 was not dropped in the second pass", sources[3]));
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 64;
    mapping.update_rate = 1000;
    mapping.marker_partner = 500;
    drain_and_check(4, "way reuse, second pass");
    $display("way reuse: sources %0d %0d %0d and %0d, %0d slots swept", sources[0], sources[1], sources[2], sources[3], mapping.swept);
    mapping.lookup_sweep = 0;
  endtask

  // Both links name one open source every cycle; then updates aimed at open regions of both parities.
  task automatic test_bank_stress();
    longint start_cycle;
    longint start_updates;
    int rates [3];
    int pair_targets [$];
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 24; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 6, SLOTS, THRESHOLD_CAP, 0, 0));
    for (int i = 0; i < 12; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 6, SLOTS, THRESHOLD_CAP, 0, 0));
    // Sparse sources: the first and the last live line hold a count of 1, the others are fillers of count 100.
    for (int i = 0; i < SAME_SLOT_SOURCES; i++) begin
      int r;
      int live [$];
      r = builder.add_candidate(zone, 8, 4, 6, 1, SLOTS, THRESHOLD_CAP, 0, 0);
      for (int s = 0; s < zone.init_lines[r]; s++)
        if (zone.init_count[r * SLOTS + s] != 0)
          live.push_back(r * SLOTS + s);
      foreach (live[k])
        if (k == 0 || k == live.size() - 1)
          pair_targets.push_back(live[k]);
        else
          zone.init_count[live[k]] = 100;
    end
    // slot-limited sources, each alone in its destination
    for (int i = 0; i < ZERO_WAIT_SOURCES; i++)
      void'(builder.add_candidate(zone, 2, 65, 75, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    foreach (pair_targets[i])
      mapping.pair_target[pair_targets[i]] = 1;
    mapping.traffic = 1;
    set_enable(1);
    same_slot_pairs(36, 35 + SAME_SLOT_SOURCES);
    zero_behind_merges(36 + SAME_SLOT_SOURCES, 35 + SAME_SLOT_SOURCES + ZERO_WAIT_SOURCES, 4);
    longest_ready_low_run = 0;

    load_candidates(zone, 0, 11);
    mapping.hammer = 1;
    start_cycle = cycle;
    start_updates = mapping.updates;
    wait_completions(12 + SAME_SLOT_SOURCES + ZERO_WAIT_SOURCES, 30000, "bank stress, one bank");
    $display("bank stress: one bank, %0.1f updates per kcycle, %0d stall cycles, longest run %0d",
             real'(mapping.updates - start_updates) * 1000.0 / real'(cycle - start_cycle), mapping.link_stalls, longest_ready_low_run);

    mapping.hammer = 0;
    mapping.update_focus = 1000;
    load_candidates(zone, 12, 23);
    longest_ready_low_run = 0;
    start_cycle = cycle;
    start_updates = mapping.updates;
    wait_completions(24 + SAME_SLOT_SOURCES + ZERO_WAIT_SOURCES, 30000, "bank stress, both parities");
    $display("bank stress: open regions of both parities, %0.1f updates per kcycle, longest run %0d",
             real'(mapping.updates - start_updates) * 1000.0 / real'(cycle - start_cycle), longest_ready_low_run);

    // Same-cycle pairs into the bank of any open context, sources and destination alike, so every bank
    // queues behind its header merges and commits. Cycles without a pair let the queues drain to each depth.
    mapping.hammer = 1;
    mapping.hammer_spread = 1;
    rates = '{1000, 700, 400};
    foreach (rates[i]) begin
      mapping.hammer_rate = rates[i];
      load_candidates(zone, 24 + 4 * i, 27 + 4 * i);
      longest_ready_low_run = 0;
      start_cycle = cycle;
      start_updates = mapping.updates;
      wait_completions(28 + 4 * i + SAME_SLOT_SOURCES + ZERO_WAIT_SOURCES, 30000, "bank stress, every bank");
      $display("bank stress: pairs in %0d per mille of cycles, %0.1f updates per kcycle, %0d stall cycles, longest run %0d",
               mapping.hammer_rate, real'(mapping.updates - start_updates) * 1000.0 / real'(cycle - start_cycle),
               mapping.link_stalls, longest_ready_low_run);
    end
    mapping.hammer = 0;
    mapping.hammer_spread = 0;
    drain_and_check(32, "bank stress");
  endtask

  // Every destination is hammered with increments of two empty slots, taken back the next cycle, from the cycle
  // after its grant. The links then keep the bank busy while the destination is zeroed, and the internal
  // operations of other contexts finish ahead of that ZERO.
  task automatic test_fresh_destination();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 16; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 6, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, builder.candidates.size() - 1);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    mapping.fresh_cycles = 160;
    if ($test$plusargs("trace"))
      trace = 1;
    set_enable(1);
    wait_completions(builder.candidates.size(), 40000, "fresh destination");
    mapping.fresh_cycles = 0;
    $display("fresh destination: %0d pairs into destinations after their grant, %0d grants", mapping.fresh_pairs, engine.grants);
    if (mapping.fresh_pairs < 30 * engine.grants)
      fail($sformatf("fresh destination: only %0d pairs for %0d grants", mapping.fresh_pairs, engine.grants));
    drain_and_check(32, "fresh destination");
  endtask

  // Each source needs a destination of its own, and the links hammer the newest source while its header merges,
  // so the ZERO of the next destination waits behind merges that wait for their bank. Beats return after a few
  // cycles, so the first commits into that destination come early.
  task automatic zero_behind_merges(int first, int last, int read_latency);
    longint start_cycle;
    longint start_grants;
    int target;
    start_cycle = cycle;
    start_grants = engine.grants;
    target = done_seen[1] + done_seen[2] + last - first + 1;
    dram.read_latency = read_latency;
    mapping.hammer = 1;
    load_candidates(zone, first, last);
    wait_completions(target, 30000, "zero behind merges");
    $display("zero behind merges: %0d sources, %0d grants, %0d cycles", last - first + 1, engine.grants - start_grants, cycle - start_cycle);
    if (engine.grants - start_grants < last - first + 1)
      fail($sformatf("zero behind merges: %0d grants for %0d sources", engine.grants - start_grants, last - first + 1));
    mapping.hammer = 0;
    dram.read_latency = 24;
  endtask

  // Each source needs a destination of its own. The links hammer the newest source, so its header merges
  // hold the next ZERO in the operation buffer, and every other free cycle names two empty slots of the newest
  // destination, which parks in that destination's bank. Beats return one cycle after their request, so the
  // first commits into a destination follow its ZERO as closely as the block lets them. An add that reached
  // the destination before its ZERO would be cleared and show as a low count in the final check.
  task automatic test_destination_zero();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 4; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 6, SLOTS, THRESHOLD_CAP, 0, 0));
    for (int i = 0; i < DESTINATION_ZERO_SOURCES; i++)
      void'(builder.add_candidate(zone, 2, 65, 75, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    mapping.traffic = 1;
    mapping.fresh_cycles = 160;
    if ($test$plusargs("trace"))
      trace = 1;
    set_enable(1);
    load_candidates(zone, 0, 3);
    wait_completions(4, 30000, "destination zero, warm-up");

    mapping.update_focus = 300;
    zero_behind_merges(4, 3 + DESTINATION_ZERO_SOURCES, 1);
    mapping.fresh_cycles = 0;
    $display("destination zero: %0d pairs into destinations after their grant, %0d grants", mapping.fresh_pairs, engine.grants);
    drain_and_check(32, "destination zero");
    $display("destination zero: %0d of %0d grants took %0d increments within %0d cycles of the grant, before their ZERO could finish",
             early_grant.num(), engine.grants, early_increments, ZERO_WORDS);
    if (early_grant.num() == 0)
      fail("destination zero: no increment reached a destination before its ZERO could finish");

    // Probe builds only (make destination-zero-probe)
    if (present)
      $display("destination zero: %0d destination ZEROs, %0d held at the operation port, %0d of them 8 cycles or more (longest %0d), a source waiting up to %0d cycles for one",
               destination_zeros, zeros_held, zeros_held_long, longest_zero_hold, longest_zero_window);
  endtask

  // Same-slot pairs chase the first live line of each source through its commit, and the other cycles hammer
  // that source's bank with pairs of two fillers. The bank then holds parked updates, and the commit waits out
  // the age limit and takes the bank between two of them.
  task automatic same_slot_pairs(int first, int last);
    longint start_cycle;
    longint start_pairs;
    longint start_crossing;
    int target;
    mapping.pair_on = 1;
    mapping.hammer = 1;
    target = done_seen[1] + done_seen[2] + last - first + 1;
    start_cycle = cycle;
    start_pairs = mapping.same_slot_pairs;
    start_crossing = mapping.crossing_pairs;
    load_candidates(zone, first, last);
    wait_completions(target, 30000, "same-slot pairs");
    $display("same-slot pairs: %0d pairs, %0d of them a decrement and an increment of a count of 1, %0d cycles, %0d stall cycles",
             mapping.same_slot_pairs - start_pairs, mapping.crossing_pairs - start_crossing, cycle - start_cycle, mapping.link_stalls);
    if (mapping.crossing_pairs - start_crossing < 10 * (last - first + 1))
      fail($sformatf("same-slot pairs: only %0d pairs met a count of 1", mapping.crossing_pairs - start_crossing));
    mapping.pair_on = 0;
    mapping.hammer = 0;
  endtask

  // Sparse sources at threshold 61, slot-limited sources, eight sources durable awaiting their acknowledge.
  task automatic test_sparse();
    int first_slot_limited;
    int first_durable;
    int dead_source;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    for (int i = 0; i < 8; i++)
      void'(builder.add_candidate(zone, 8, 2, 12, 4, SLOTS, 61, 1, i % 2));
    first_slot_limited = builder.candidates.size();
    for (int i = 0; i < 8; i++)
      void'(builder.add_candidate(zone, 2, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_durable = builder.candidates.size();
    for (int i = 0; i < 12; i++)
      void'(builder.add_candidate(zone, 8, 8, 14, 4, SLOTS, 61, 1, i % 2));
    dead_source = builder.take_region(0, 0);
    zone.build_region(dead_source, 8, 0, 0, 4, 40);
    first_reset();
    configure(61);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 500;

    // sparse sources close their destination on the idle timeout, without a disable
    load_candidates(zone, 0, first_slot_limited - 1);
    set_enable(1);
    wait_completions(first_slot_limited, 20000, "sparse sources");

    // slot-limited sources build destinations below the threshold; none may be acquired again
    set_threshold(THRESHOLD_CAP);
    load_candidates(zone, first_slot_limited, first_durable - 1);
    wait_completions(first_durable, 20000, "slot-limited sources");
    wait_core(3000);

    // eight and more sources durable while their acknowledge waits
    set_threshold(61);
    mapping.ack_latency_low = 1500;
    mapping.ack_latency_high = 1800;
    dram.write_error_rate = 30;
    mapping.lookup_focus = 950;
    load_candidates(zone, first_durable, builder.candidates.size() - 1);
    wait_completions(builder.candidates.size(), 30000, "durable sources");
    $display("sparse: %0d lookups answered from the move maps, at most %0d sources awaiting their acknowledge",
             mapping.must_hits, zone.most_awaiting_ack);
    if (zone.most_awaiting_ack < 8)
      fail($sformatf("sparse: only %0d sources were durable and awaiting their acknowledge at once", zone.most_awaiting_ack));

    // A source whose lines are all dead, alone in its destination, so the destination writes beat 0 only.
    wait_core(1500);
    load_live(zone, dead_source, 3);
    wait_completions(builder.candidates.size() + 1, 20000, "source without a live line");
    drain_and_check(32, "sparse");
    check_candidates_taken(zone, 0, builder.candidates.size() - 1, "sparse");
  endtask

  // FULL CONTEXTS
  // Lines of 1 to 4 granules over 12 data granules, 6 of them live.
  function automatic void build_short_region(zone_model z, int r);
    forever begin
      int granule;
      int n;
      granule = 0;
      n = 0;
      while (granule < 12) begin
        int length;
        length = random_range(1, 4);
        if (granule + length > 12)
          length = 12 - granule;
        z.init_length[r * SLOTS + n] = byte'(length);
        z.init_count[r * SLOTS + n] = 0;
        granule += length;
        n++;
      end
      z.init_lines[r] = byte'(n);
      if (builder.set_live_exact(z, r, 6, 4))
        break;
    end
  endfunction

  int sources_into [int];             // MOVED sources by destination region

  task automatic full_contexts_batch(int first, int last, string what);
    int most_sources;
    sources_into.delete();
    load_candidates(zone, first, last);
    wait_completions(last + 1, 20000, what);
    most_sources = 0;
    foreach (sources_into[d])
      if (sources_into[d] > most_sources)
        most_sources = sources_into[d];
    $display("%s: %0d sources in %0d destinations, at most %0d in one", what, last - first + 1, sources_into.num(), most_sources);
    // Sources take every context but the open destination's and the two kept for destinations.
    if (done_seen[0] == last + 1 && most_sources < CTX_N - 3)
      fail($sformatf("%s: no destination held every source context (at most %0d sources)", what, most_sources));
  endtask

  // More sparse candidates than source contexts, and every context that a source may take fits one
  // destination. Neither a misfit nor an idle scanner can close that destination, while its sources wait
  // for it to become durable. The first batch holds 5 to 30 live granules in full regions, the second
  // 6 live of 12 granules.
  task automatic test_full_contexts();
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    for (int i = 0; i < FULL_CONTEXT_SOURCES; i++) begin
      int r;
      r = builder.add_candidate(zone, 8, 1, 8, 4, SLOTS, THRESHOLD_CAP, 0, 0);
      while (!builder.set_live_exact(zone, r, i % 4 == 0 ? random_range(20, 30) : random_range(5, 10), 4))
        zone.build_region(r, 8, 1, 8, 4, SLOTS);
    end
    for (int i = 0; i < FULL_CONTEXT_SOURCES; i++) begin
      int r;
      r = builder.take_region(0, 0);
      build_short_region(zone, r);
      builder.candidates.push_back(r);
    end
    first_reset();
    configure(THRESHOLD_CAP);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 200;
    fork
      forever begin
        @(posedge clk_core);
        if (cmp_done_valid && cmp_done_ready && cmp_done_kind == DONE_MOVED)
          sources_into[int'(cmp_done_dest)]++;
      end
    join_none
    set_enable(1);
    full_contexts_batch(0, FULL_CONTEXT_SOURCES - 1, "full contexts, few live granules");
    full_contexts_batch(FULL_CONTEXT_SOURCES, 2 * FULL_CONTEXT_SOURCES - 1, "full contexts, short regions");
    drain_and_check(32, "full contexts");
    check_candidates_taken(zone, 0, builder.candidates.size() - 1, "full contexts");
  endtask

  // Small sources of one- and two-granule lines, one to an entry, fill one destination. Their entry gaps are
  // about the walk's advance between two of their live-count writes at durability, so with the candidate
  // queue full the walk stops at each unwritten source and reaches the next one close to its write. DRAM
  // holds writes until fillers, raised one at a time by THRESHOLD, fill the queue, and holds reads until
  // every source is freed, so nothing is admitted meanwhile. A freed source must not be acquired again.
  task automatic test_stale_live_count();
    int sources [$];
    int fillers [$];
    int filler_live [$];
    int entry;
    int raised;
    int acquired;
    longint start;
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    entry = STALE_FIRST_ENTRY;
    for (int i = 0; i < STALE_SOURCES; i++) begin
      int r;
      r = 16 * entry + random_range(0, 15);
      builder.add_candidate_at(zone, r, 2, 40, 50, 4, 8, STALE_THRESHOLD);
      sources.push_back(r);
      entry += STALE_GAP_LOW + i % (STALE_GAP_HIGH - STALE_GAP_LOW + 1);
    end
    for (int k = 0; k < STALE_FILLERS; k++) begin
      int r;
      r = 16 * (STALE_FIRST_ENTRY - 2) + k;
      zone.build_region(r, 8, 45, 50, 4, SLOTS);
      if (!builder.set_live_exact(zone, r, STALE_THRESHOLD + 10 + 3 * k, 4))
        $fatal(1, "no exact live layout");
      fillers.push_back(r);
      filler_live.push_back(STALE_THRESHOLD + 10 + 3 * k);
      builder.candidates.push_back(r);
    end
    first_reset();
    configure(STALE_THRESHOLD);
    load_candidates(zone, 0, builder.candidates.size() - 1);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    dram.aw_ready_rate = 0;
    set_enable(1);

    // sources acquired, destination closed and its write held
    start = cycle;
    while (!(dram_aw_valid && count_acquired(sources) == sources.size()) && cycle - start < 20000)
      wait_core(20);
    if (cycle - start >= 20000)
      fail($sformatf("stale live count: %0d of %0d sources acquired, destination not closed", count_acquired(sources), sources.size()));
    dram.ar_ready_rate = 0;
    wait_core(200);

    // fillers fill the candidate queue
    raised = 0;
    acquired = 0;
    while (raised < fillers.size() && raised - acquired < CANDIDATE_QUEUE) begin
      set_threshold(filler_live[raised] + 1);
      raised++;
      wait_core(700);
      acquired = count_acquired(fillers);
    end
    $display("stale live count: %0d fillers raised, %0d acquired while DRAM reads wait", raised, acquired);
    if (raised - acquired != CANDIDATE_QUEUE)
      fail($sformatf("stale live count: %0d fillers queued, %0d expected", raised - acquired, CANDIDATE_QUEUE));

    dram.aw_ready_rate = 1000;
    wait_completions(sources.size(), 20000, "stale live count, sources");
    dram.ar_ready_rate = 1000;
    wait_completions(sources.size() + raised, 30000, "stale live count, fillers");
    wait_core(2000);
    drain_and_check(32, "stale live count");
  endtask

  function automatic int count_acquired(int regions [$]);
    int count;
    count = 0;
    foreach (regions[i])
      count += zone.acquired_ever[regions[i]];
    return count;
  endfunction

  // Threshold written above the cap; builder.candidates just below it pair up in one destination, those at it stay.
  task automatic test_threshold_cap();
    int at_cap [$];
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 12; i++) begin
      int r;
      r = builder.add_candidate(zone, 8, 45, 50, 4, SLOTS, 300, 0, 0);
      if (!builder.set_live_exact(zone, r, THRESHOLD_CAP - 1 - i % 4, 4))
        $fatal(1, "no exact live layout");
    end
    // every data beat brings eight live one-granule lines, which take every tracker entry
    for (int i = 0; i < 2; i++)
      void'(builder.add_candidate(zone, 1, 100, 100, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    for (int i = 0; i < 6; i++) begin
      int r;
      r = builder.take_region(0, 0);
      zone.build_region(r, 8, 45, 50, 4, SLOTS);
      if (!builder.set_live_exact(zone, r, THRESHOLD_CAP + i % 2, 4))
        $fatal(1, "no exact live layout");
      at_cap.push_back(r);
    end
    first_reset();
    configure(300);
    reg_expect(REG_THRESHOLD, 32'(THRESHOLD_CAP), "THRESHOLD cap");
    load_candidates(zone, 0, builder.candidates.size() - 1);
    foreach (at_cap[i])
      load_live(zone, at_cap[i], zone.initial_live(at_cap[i]));
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    set_enable(1);
    wait_completions(builder.candidates.size(), 30000, "threshold cap");
    wait_core(4000);
    drain_and_check(32, "threshold cap");
    check_candidates_taken(zone, 0, builder.candidates.size() - 1, "threshold cap");
    foreach (at_cap[i])
      if (zone.acquired_in_pass[at_cap[i]])
        fail($sformatf("threshold cap: region %0d with %0d live granules acquired", at_cap[i], zone.initial_live(at_cap[i])));
  endtask

  // Acknowledge and release markers at the slowest agreed latency.
  task automatic test_slow_ack();
    longint start_cycle;
    longint start_beats;
    longint start_updates;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    for (int i = 0; i < 30; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, builder.candidates.size() - 1);
    mapping.traffic = 1;
    mapping.ack_latency_low = SLOW_LATENCY;
    mapping.ack_latency_high = SLOW_LATENCY;
    mapping.release_latency_low = SLOW_LATENCY;
    mapping.release_latency_high = SLOW_LATENCY;
    mapping.lookup_focus = 300;
    mapping.update_focus = 100;
    // More destinations wait for release than keep their beat 0 on chip, so some read it back,
    // and the first two of those reads fail.
    dram.dest_header_errors = 2;
    set_enable(1);
    wait_core(2000);
    start_cycle = cycle;
    start_beats = dram.source_beats;
    start_updates = mapping.updates;
    wait_core(8000);
    $display("slow acknowledge (%0d cycles): %0.1f beats per kcycle, %0.1f updates per kcycle, %0d sources moved",
             SLOW_LATENCY, real'(dram.source_beats - start_beats) * 1000.0 / real'(cycle - start_cycle),
             real'(mapping.updates - start_updates) * 1000.0 / real'(cycle - start_cycle), done_seen[0]);
    drain_and_check(16, "slow acknowledge");
    if (dram.dest_header_errors != 0)
      fail("slow acknowledge: destination header reads with err were not all issued");
  endtask

  // DESTINATION TAILS
  bit tail_kills_on = 0;

  task automatic kill_destination_tails();
    while (tail_kills_on) begin
      if (mapping.directed.size() == 0)
        foreach (zone.open_regions[i]) begin
          int d;
          int where;
          int line;
          d = zone.open_regions[i];
          if (zone.dest_phase[d] != PHASE_OWNED || zone.lines_at[d] == 0)
            continue;
          where = d * SLOTS + zone.lines_at[d] - 1;
          line = zone.named[where];
          if (line >= 0)
            repeat (zone.count[line])
              mapping.add_directed(where, 1'b1);
        end
      wait_core(20);
    end
  endtask

  task automatic wait_destinations_done(int limit_cycles, string what);
    longint start;
    int open;
    start = cycle;
    forever begin
      open = 0;
      for (int d = 0; d < REGIONS; d++)
        if (zone.dest_phase[d] != PHASE_NONE)
          open++;
      if (open == 0)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d destinations without RELEASE_DONE after %0d cycles", what, open, limit_cycles));
        break;
      end
      wait_core(50);
    end
  endtask

  // Destinations of one-granule lines wait for their release with the last line dead and the rest live.
  // A line start lost after the first granule of such a beat 0 then adds a granule to the recount.
  // Slow releases hold the first four destinations at once, so every kept copy of beat 0 is used.
  task automatic test_kept_recount();
    int destinations;
    int dead_tails;
    int shortest;
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < RECOUNT_SOURCES; i++)
      void'(builder.add_candidate(zone, 1, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, builder.candidates.size() - 1);

    // no random count updates, slow releases
    mapping.traffic = 1;
    mapping.update_rate = 0;
    mapping.kill_rate = 0;
    mapping.lookup_focus = 300;
    mapping.release_latency_low = SLOW_LATENCY;
    mapping.release_latency_high = SLOW_LATENCY;
    tail_kills_on = 1;
    fork
      kill_destination_tails();
    join_none
    set_enable(1);
    wait_completions(builder.candidates.size(), 30000, "kept recount");
    wait_destinations_done(10000, "kept recount");
    tail_kills_on = 0;

    // every destination released with its last line dead
    destinations = 0;
    dead_tails = 0;
    shortest = SLOTS;
    for (int d = 0; d < REGIONS; d++)
      if (zone.built_in_pass[d] && zone.lines_at[d] > 0) begin
        int line;
        destinations++;
        line = zone.occupant[d * SLOTS + zone.lines_at[d] - 1];
        if (line >= 0 && zone.count[line] == 0)
          dead_tails++;
        if (zone.lines_at[d] < shortest)
          shortest = zone.lines_at[d];
      end
    $display("kept recount: %0d of %0d destinations released with the last line dead, the shortest of %0d lines, %0d beats 0 read back",
             dead_tails, destinations, shortest, dram.dest_beats);
    if (destinations < RECOUNT_DESTINATIONS || dead_tails != destinations)
      fail($sformatf("kept recount: %0d of %0d destinations with a dead last line, expected all of at least %0d",
                     dead_tails, destinations, RECOUNT_DESTINATIONS));
    drain_and_check(32, "kept recount");
  endtask

  // Every RELEASE_DONE waits 40 cycles for map_own_ready. FREED and KEPT must follow its transfer,
  // which the reference model checks, and the source must stay visible until then.
  task automatic test_release_order();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 16; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    for (int i = 0; i < builder.candidates.size(); i += 4)
      dram.error_plan[builder.candidates[i]] = 3;
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 500;
    mapping.own_hold = DONE_HOLD;
    mapping.own_hold_ops = 1 << 2;
    load_candidates(zone, 0, builder.candidates.size() - 1);
    set_enable(1);
    wait_completions(builder.candidates.size(), 40000, "release order");
    $display("release order: %0d RELEASE_DONE held, %0d freed, %0d kept", mapping.held.size(), done_seen[1], done_seen[2]);
    if (mapping.held.size() < builder.candidates.size() || done_seen[2] == 0)
      fail("release order: too few held RELEASE_DONE messages or no kept source");
    drain_and_check(32, "release order");
    mapping.own_hold = 0;
  endtask

  // MOVED, ACQUIRE and RELEASE are each held 20 cycles. While one is held, or in the edge of its transfer,
  // the neighbour sends the ack or marker that answers it. The block must count it and wait for the real one.
  // +early=ack or +early=marker holds only MOVED or only the ownership messages.
  task automatic test_early_answer();
    int turn;
    int early_acks;
    int early_markers;
    bit answering;
    string early;
    if (!$value$plusargs("early=%s", early))
      early = "both";
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 12; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    mapping.traffic = 1;
    mapping.update_rate = 300;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    mapping.ack_latency_low = 0;
    mapping.ack_latency_high = 3;
    mapping.own_hold = early == "ack" ? 0 : EARLY_HOLD;
    mapping.own_hold_ops = 3;
    engine.moved_hold = early == "marker" ? 0 : EARLY_HOLD;
    if ($test$plusargs("trace"))
      trace = 1;
    load_candidates(zone, 0, builder.candidates.size() - 1);
    set_enable(1);
    turn = 0;
    early_acks = 0;
    early_markers = 0;
    answering = 1;
    fork
      while (answering) begin
        @(posedge clk_core);
        while (engine.held_region.size() > 0) begin
          int region;
          longint since;
          region = engine.held_region.pop_front();
          since = engine.held_since.pop_front();
          mapping.send_stray_ack(region, turn % 2 == 0 ? since + EARLY_HOLD / 2 : since + EARLY_HOLD);
          protocol_errors_sent++;
          early_acks++;
          turn++;
        end
        while (mapping.held.size() > 0) begin
          mapping_model::held_t item;
          item = mapping.held.pop_front();
          mapping.send_stray_marker(item.region, 2 + item.op,
                                    turn % 2 == 0 ? item.since + EARLY_HOLD / 2 : item.since + EARLY_HOLD);
          protocol_errors_sent++;
          early_markers++;
          turn++;
        end
      end
    join_none
    // The holds and their answers go on through the drain, which releases the last destination.
    wait_completions(builder.candidates.size(), 40000, "early answer");
    drain_and_check(32, "early answer");
    answering = 0;
    mapping.own_hold = 0;
    engine.moved_hold = 0;
    $display("early answer: %0d acks and %0d markers sent ahead of the message they answer", early_acks, early_markers);
    if ((early != "marker" && early_acks < builder.candidates.size()) || (early != "ack" && early_markers < 2 * builder.candidates.size()))
      fail("early answer: too few early acks or markers");
  endtask

  // Errors that meet in the cycle in which the block counts them: stray markers on both links, a stray marker
  // and a stray ack, all three at once, then every acquire marker sent on both links in one cycle.
  task automatic test_protocol_errors();
    logic [31:0] data;
    string names [3];
    int added [3];
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 10; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);

    // A stray marker and a stray ack one cycle later reach the count in one cycle.
    names = '{"acquire markers on both links", "marker and ack", "markers on both links and an ack"};
    added = '{2, 2, 3};
    for (int round = 0; round < 3; round++) begin
      longint due;
      due = now + 4;
      mapping.send_stray_marker(100, 2, due);
      if (round != 1)
        mapping.send_stray_marker(200, round == 0 ? 2 : 3, due);
      if (round != 0)
        mapping.send_stray_ack(300, due + 1);
      protocol_errors_sent += added[round];
      wait_core(60);
      reg_read(REG_PROTOCOL_ERRORS, data);
      if (data != 32'(protocol_errors_sent)) begin
        fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected %0d", names[round], data, protocol_errors_sent));
        protocol_errors_sent = int'(data);
      end
    end

    // acquire markers on both links
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    mapping.marker_double = 1;
    load_candidates(zone, 0, builder.candidates.size() - 1);
    set_enable(1);
    wait_completions(builder.candidates.size(), 30000, "double markers");
    mapping.marker_double = 0;
    protocol_errors_sent += mapping.doubles;
    $display("protocol errors: %0d acquire markers sent on both links", mapping.doubles);
    if (mapping.doubles < builder.candidates.size())
      fail("protocol errors: too few acquire markers sent twice");
    drain_and_check(32, "protocol errors");
  endtask

  // Every source errs on its first data beat and is kept, and the read of beat 0 at release errs for six of
  // them. Each kept source must get a flagged live-count word, so none is acquired again in the pass.
  task automatic test_kept_beat0_error();
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    for (int i = 0; i < 10; i++)
      void'(builder.add_candidate(zone, 8, 30, 45, 4, SLOTS, THRESHOLD_CAP, 0, 0));
    first_reset();
    configure(THRESHOLD_CAP);
    foreach (builder.candidates[i])
      dram.error_plan[builder.candidates[i]] = 3;
    dram.kept_header_errors = 6;
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    load_candidates(zone, 0, builder.candidates.size() - 1);
    set_enable(1);
    wait_completions(builder.candidates.size(), 30000, "kept beat 0 error");
    wait_core(3000);
    $display("kept beat 0 error: %0d kept, %0d freed, %0d error beats", done_seen[2], done_seen[1], read_errors_seen);
    if (done_seen[2] != builder.candidates.size())
      fail($sformatf("kept beat 0 error: %0d KEPT completions for %0d kept sources", done_seen[2], builder.candidates.size()));
    if (dram.kept_header_errors != 0)
      fail("kept beat 0 error: beat 0 reads with err were not all issued");
    drain_and_check(64, "kept beat 0 error");
  endtask

  // An even source stays visible with its acknowledge held, and every lookup names one of its moved slots.
  // The sources behind it must still reach MOVED, the first odd one on the way number that the held source
  // owns. Then lookups sweep the visible sources while more sources complete at a slow acknowledge.
  task automatic test_busy_way();
    int held;
    longint start_cycle;
    longint start_lookups;
    longint start_must_hits;
    longint window;
    start_run(16'(random_range(1, 16'hFFFE)), 64);
    held = builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 1, 0);
    for (int i = 0; i < 6; i++)
      void'(builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 1, 1 - i % 2));
    for (int i = 0; i < 10; i++)
      void'(builder.add_candidate(zone, 8, 30, 50, 4, SLOTS, THRESHOLD_CAP, 1, i % 2));
    first_reset();
    configure(THRESHOLD_CAP);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.ack_latency_low = 1000000;
    mapping.ack_latency_high = 1000000;
    load_live(zone, held, zone.initial_live(held));
    set_enable(1);
    wait_moved(1, 5000, "busy way, held source");

    // a lookup of the held source in every cycle
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 64;
    mapping.pinned_region = held;
    start_cycle = cycle;
    start_lookups = mapping.lookups;
    start_must_hits = mapping.must_hits;
    load_candidates(zone, 1, 6);
    wait_moved(7, 5000, "busy way, sources behind the held one");
    window = cycle - start_cycle;
    $display("busy way: %0d lookups in %0d cycles, %0d of them on moved slots of %0d, %0d sources moved",
             mapping.lookups - start_lookups, window, mapping.must_hits - start_must_hits, held, done_seen[0]);
    if (mapping.lookups - start_lookups < window - 8 || mapping.must_hits - start_must_hits < window - 8)
      fail("busy way: the held source was not looked up in every cycle");
    mapping.pinned_region = -1;

    // every slot of the visible sources while inserts go on
    mapping.lookup_sweep = 1;
    mapping.ack_latency_low = 300;
    mapping.ack_latency_high = 600;
    load_candidates(zone, 7, builder.candidates.size() - 1);
    wait_moved(builder.candidates.size(), 20000, "busy way, swept sources");
    foreach (mapping.acks[i])
      if (mapping.acks[i].region == held)
        mapping.acks[i].due = cycle;
    wait_completions(builder.candidates.size(), 10000, "busy way");
    $display("busy way: %0d slots of visible sources swept, %0d lookups hit", mapping.swept, mapping.hits);
    mapping.lookup_sweep = 0;
    mapping.ack_latency_low = 4;
    mapping.ack_latency_high = 64;
    drain_and_check(16, "busy way");
    check_candidates_taken(zone, 0, builder.candidates.size() - 1, "busy way");
  endtask

  // core resource access with a reset at a chosen clk_core cycle after the request
  task automatic access_with_reset(bit core, bit register, int delay, int region, int word);
    logic [31:0] data;
    bit completed;
    fork
      begin
        reg_access(1'b1, REG_WINDOW_DATA, 32'(word), data, completed);
        if (!completed && !register)
          fail($sformatf("window write cut short by a core reset at delay %0d", delay));
      end
      begin
        @(posedge clk_reg);
        wait_core(delay);
        pulse_resets(core, register, core ? CORE_RESET_CORE_CYCLES : REG_RESET_CORE_CYCLES,
                     core ? CORE_RESET_REG_CYCLES : REG_RESET_REG_CYCLES);
      end
    join
    // WINDOW_REGION is a clk_reg register, so it is written again after a clk_reg reset
    if (register)
      reg_write(REG_WINDOW_REGION, 32'(region));
    reg_read(REG_WINDOW_DATA, data);
    if (!register && data[15:0] !== 16'(word))
      fail($sformatf("window write with a core reset %0d cycles after the request reads back %04h, expected %04h", delay, data[15:0], word));
  endtask

  // Latency of a window write in clk_core cycles, from the request to the acknowledge.
  task automatic measure_access(output int core_cycles);
    longint start;
    logic [31:0] data;
    bit completed;
    start = core_edges;
    reg_access(1'b1, REG_WINDOW_DATA, 32'h5, data, completed);
    core_cycles = int'(core_edges - start);
  endtask

  task automatic sweep_transfer(bit core, bit register, int step, string what);
    int latency;
    int region;
    region = builder.take_region(0, 0);
    reg_write(REG_WINDOW_REGION, 32'(region));
    measure_access(latency);
    $display("%s: a window write takes %0d clk_core cycles; a reset is placed every %0d of them", what, latency, step);
    for (int delay = 0; delay <= latency + 2; delay += step) begin
      sweep_delay = delay;
      access_with_reset(core, register, delay, region, 16'h100 + delay);
    end
    sweep_delay = -1;
    // the region now holds a word the scanner would take; clear it
    reg_write(REG_WINDOW_REGION, 32'(region));
    reg_write(REG_WINDOW_DATA, 32'h0);
  endtask

  task automatic traffic_setup(int count, int live_low, int live_high, int threshold);
    for (int i = 0; i < count; i++)
      void'(builder.add_candidate(zone, 8, live_low, live_high, 4, SLOTS, threshold, 0, 0));
  endtask

  // rst_core_n alone in mid-traffic, at minimum length, in each cycle of a register transfer
  task automatic test_reset_core();
    logic [31:0] data;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    traffic_setup(40, 40, 50, THRESHOLD_CAP);
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, 19);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    set_enable(1);
    wait_moved(4, 20000, "reset core");

    // longer than the minimum, with register accesses during it
    fork
      pulse_resets(1, 0, 300, 30);
      begin
        wait_core(30);
        reg_expect(REG_THRESHOLD, 32'(THRESHOLD_CAP), "THRESHOLD during core reset");
        reg_read(REG_STATUS, data);
        if (rst_core_n !== 1'b1)
          fail("STATUS read completed during rst_core_n");
      end
    join
    load_candidates(zone, 20, 29);
    wait_moved(3, 20000, "after the first core reset");

    // minimum length, valid held low in reset and raised in the first cycle after it
    mapping.traffic = 0;
    core_reset_min();
    @(posedge clk_core);
    mapping.traffic = 1;
    load_candidates(zone, 30, 39);
    wait_moved(3, 20000, "after the minimum core reset");

    drain_and_check(16, "reset core");
    sweep_transfer(1, 0, 1, "reset core");
    check_counters("reset core, after the sweep");
    stale_window_write();
  endtask

  // A window write, then the block changes that live count, then a core reset with the register side idle.
  // No core register is accessed after the write, so the access crossing still holds it during the reset.
  task automatic stale_window_write();
    int region;
    int expected;
    longint start;
    logic [31:0] data;
    region = builder.add_candidate(zone, 8, 40, 50, 4, SLOTS, THRESHOLD_CAP, 0, 0);
    core_reset_min();
    wait_core(10);
    load_live(zone, region, zone.initial_live(region));
    set_enable(1);
    start = cycle;
    while (zone.expected_live[region] != 0 && cycle - start < 20000)
      wait_core(20);
    set_enable(0);
    start = cycle;
    while ((zone.open_regions.size() > 0 || !mapping.quiet()) && cycle - start < 20000)
      wait_core(20);
    wait_core(100);
    expected = zone.expected_live[region];
    if (expected != 0)
      fail($sformatf("stale window write: region %0d not evacuated (live-count word %0d)", region, expected));
    core_reset_min();
    wait_core(10);
    reg_read(REG_WINDOW_DATA, data);
    if (data !== 32'(expected))
      fail($sformatf("stale window write: region %0d reads %08h after a core reset, the block wrote %08h after the window write of %08h",
                     region, data, expected, zone.initial_live(region)));
    else
      $display("stale window write: region %0d reads %08h after the core reset", region, data);
  endtask

  // rst_reg_n alone in mid-traffic, at minimum length, in each cycle of a register transfer
  task automatic test_reset_reg();
    logic [31:0] data;
    bit completed;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    traffic_setup(30, 40, 50, THRESHOLD_CAP);
    first_reset();
    configure(THRESHOLD_CAP);
    load_candidates(zone, 0, 15);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    set_enable(1);
    wait_moved(4, 20000, "reset reg");

    // the core sees the block disabled, finishes its sources and goes idle
    reg_reset_min();
    reg_access(1'b0, REG_CTRL, 32'h0, data, completed);
    if (!completed || data !== 32'h0)
      fail($sformatf("CTRL after rst_reg_n reads %08h", data));
    zone.threshold = 128;
    reg_expect(REG_THRESHOLD, 32'd128, "THRESHOLD after rst_reg_n");
    wait_idle(60000);
    configure(THRESHOLD_CAP);
    load_candidates(zone, 16, 29);
    set_enable(1);
    wait_moved(done_seen[0] + 3, 20000, "after the first reg reset");
    reg_reset_min();
    configure(THRESHOLD_CAP);
    set_enable(1);
    wait_core(2000);

    drain_and_check(16, "reset reg");
    sweep_transfer(0, 1, 5, "reset reg");
    check_counters("reset reg, after the sweep");
  endtask

  // Both resets together from a random start state, in mid-traffic and in each cycle of a register transfer.
  task automatic test_reset_both();
    start_run(16'(random_range(1, 16'hFFFE)), 32);
    traffic_setup(24, 2, 12, 61);
    first_reset();
    configure(61);
    // the scanner macros start random here, so free regions are cleared first
    for (int r = 0; r < REGIONS; r++)
      if (zone.init_lines[r] == 0)
        load_live(zone, r, 0);
    load_candidates(zone, 0, 11);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;
    set_enable(1);
    wait_moved(4, 20000, "reset both");

    both_resets_min();
    zone.threshold = 128;
    configure(61);
    load_candidates(zone, 12, 23);
    set_enable(1);
    wait_moved(3, 20000, "after both resets");

    drain_and_check(16, "reset both");
    sweep_transfer(1, 1, 3, "reset both");
    check_counters("reset both, after the sweep");
    test_mode_resets();
  endtask

  // With test_mode at 1 and scan_en at 0 the reset synchronizers pass the raw pin, so each domain is in reset
  // exactly while its pin is low. Checked: core valids and readies low during rst_core_n and up within the
  // release limit after it, a STATUS read held until rst_core_n rises, reg_ack low during rst_reg_n, register
  // writes and read-backs right after it, and a source evacuated with the pins high, which fails if either
  // domain, or the clk_reg reset seen in clk_core, stays in reset.
  int test_mode_acks = 0;

  always @(posedge clk_reg)
    if (test_mode && !rst_reg_n && reg_ack)
      test_mode_acks++;

  task automatic test_mode_resets();
    int region;
    int release_cycles;
    longint start;
    logic [31:0] data;
    region = builder.add_candidate(zone, 8, 2, 12, 4, SLOTS, 61, 0, 0);
    #(0.3);
    test_mode = 1'b1;
    wait_core(20);

    // core reset, with a STATUS read that must wait for its end
    release_cycles = 0;
    fork
      pulse_resets(1, 0, 120, 12);
      begin
        wait_core(30);
        reg_read(REG_STATUS, data);
        if (rst_core_n !== 1'b1)
          fail("test mode: STATUS read completed during rst_core_n");
      end
      begin
        @(posedge rst_core_n);
        while (!(map_lkp_ready && map_cnt0_ready && map_cnt1_ready) && release_cycles < 20) begin
          @(posedge clk_core);
          release_cycles++;
        end
      end
    join
    if (release_cycles > 4)
      fail($sformatf("test mode: core readies rose %0d clk_core cycles after rst_core_n", release_cycles));

    // register reset
    test_mode_acks = 0;
    reg_reset_min();
    if (test_mode_acks != 0)
      fail("test mode: reg_ack high during rst_reg_n");
    reg_expect(REG_CTRL, 32'h0, "test mode, CTRL after rst_reg_n");
    zone.threshold = 128;
    reg_expect(REG_THRESHOLD, 32'd128, "test mode, THRESHOLD after rst_reg_n");
    configure(61);
    load_live(zone, region, zone.initial_live(region));
    reg_expect(REG_WINDOW_DATA, 32'(zone.initial_live(region)), "test mode, window read-back");

    // a source goes through with both pins high
    set_enable(1);
    start = cycle;
    while (zone.expected_live[region] != 0 && cycle - start < 20000)
      wait_core(20);
    if (zone.expected_live[region] != 0)
      fail($sformatf("test mode: region %0d not evacuated after the resets", region));
    drain_and_check(8, "test mode");
    $display("test mode: core readies %0d clk_core cycles after rst_core_n, region %0d live-count word %0d",
             release_cycles, region, zone.expected_live[region]);
    #(0.3);
    test_mode = 1'b0;
  endtask

  // ACQUIRES
  int acquires = 0;

  always @(posedge clk_core)
    if (rst_core_n && map_own_valid === 1'b1 && map_own_ready === 1'b1 && map_own_op === 2'd0)
      acquires++;

  // A core reset asserted between edges, and released between edges after the given clk_core cycles.
  task automatic core_reset_hold_begin();
    #(0.21 + 0.01 * random_range(0, 40));
    rst_core_n = 1'b0;
    $display("cycle %0d: rst_core_n asserted", cycle);
    wait_core(20);
  endtask

  task automatic core_reset_hold_end(int hold);
    wait_core(hold);
    #(0.23);
    rst_core_n = 1'b1;
  endtask

  // CTRL and THRESHOLD written during a core reset held 60 to 500 clk_core cycles. With enable written 0 and
  // STATUS read across the reset, no source may be acquired after the read. With THRESHOLD written below every
  // candidate's count, none may be acquired after the reset.
  task automatic test_reset_config();
    logic [31:0] data;
    int hold;
    int acquired;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    traffic_setup(40, 40, 50, THRESHOLD_CAP);
    first_reset();
    configure(THRESHOLD_CAP);
    mapping.traffic = 1;
    mapping.update_focus = 300;
    mapping.lookup_focus = 300;

    // disable during the reset, STATUS across it
    for (int round = 0; round < 3; round++) begin
      load_candidates(zone, 10 * round, 10 * round + 9);
      set_enable(1);
      wait_moved(done_seen[0] + 2, 20000, "reset config");
      hold = random_range(60, 500);
      core_reset_hold_begin();
      set_enable(0);
      fork
        core_reset_hold_end(hold);
        reg_read(REG_STATUS, data);
      join
      $display("reset config: enable written 0 during a core reset held %0d clk_core cycles after the write, STATUS %08h",
               hold, data);
      if (data !== 32'h1)
        fail($sformatf("reset config: STATUS reads %08h after a core reset with CTRL.enable written 0", data));
      acquired = acquires;
      wait_core(3000);
      if (acquires != acquired)
        fail($sformatf("reset config: %0d ACQUIREs after STATUS.idle read 1 with enable 0", acquires - acquired));
    end

    // threshold below every candidate, written during the reset
    load_candidates(zone, 30, 39);
    set_enable(1);
    wait_moved(done_seen[0] + 2, 20000, "reset config");
    hold = random_range(60, 500);
    core_reset_hold_begin();
    set_threshold(20);
    core_reset_hold_end(hold);
    acquired = acquires;
    wait_core(3000);
    if (acquires != acquired)
      fail($sformatf("reset config: %0d ACQUIREs after THRESHOLD 20 was written during a core reset", acquires - acquired));
    $display("reset config: THRESHOLD written 20 during a core reset held %0d clk_core cycles after the write", hold);

    set_threshold(THRESHOLD_CAP);
    drain_and_check(16, "reset config");
  endtask

  // rst_core_n falls at points of the cycle after the edge that raised the acknowledge of a STATUS read. The
  // acknowledge is kept for its whole cycle or not given, and the next write and read of CTRL are served once each.
  task automatic test_reset_ack();
    logic [31:0] data;
    start_run(16'(random_range(1, 16'hFFFE)), 96);
    first_reset();
    configure(THRESHOLD_CAP);
    for (int step = 0; step < 10; step++) begin
      real before_edge;
      before_edge = step == 0 ? 3.0 : 0.3 + 0.95 * (step - 1);
      fork
        reg_read(REG_STATUS, data);
        begin
          @(posedge reg_ack);
          #(reg_period_ns - before_edge);
          rst_core_n = 1'b0;
          #(100.0);
          rst_core_n = 1'b1;
        end
      join
      wait_core(10);
      set_enable(1);
      reg_expect(REG_CTRL, 32'h1, "CTRL after a core reset in the acknowledge cycle");
      set_enable(0);
      reg_expect(REG_CTRL, 32'h0, "CTRL after a core reset in the acknowledge cycle");
      reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset in the acknowledge cycle");
    end
    $display("reset ack: 10 core resets placed 0.3 to 8.85 ns before the edge after the acknowledge");
  endtask

  // SERVICE PROCESS
  // Steps used many times run here once, so callers stay small when tasks are inlined.
  localparam int SERVICE_LOAD    = 0;
  localparam int SERVICE_IDLE    = 1;
  localparam int SERVICE_DRAIN   = 2;
  localparam int SERVICE_COUNTERS = 3;

  int        service_op;
  zone_model service_zone;
  int        service_first;
  int        service_last;
  string     service_what;
  int        service_issued = 0;
  int        service_finished = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (service_issued != service_finished) begin
        case (service_op)
          SERVICE_LOAD: do_load_candidates(service_zone, service_first, service_last);
          SERVICE_IDLE: do_wait_idle(service_first);
          SERVICE_DRAIN: do_drain_and_check(service_first, service_what);
          default: do_check_counters(service_what);
        endcase
        service_finished = service_issued;
      end
    end
  end

  task automatic service(int op, zone_model z, int first, int last, string what);
    while (service_issued != service_finished)
      @(posedge clk_core);
    service_op = op;
    service_zone = z;
    service_first = first;
    service_last = last;
    service_what = what;
    service_issued++;
    while (service_issued != service_finished)
      @(posedge clk_core);
  endtask

  task automatic load_candidates(zone_model z, int first, int last);
    service(SERVICE_LOAD, z, first, last, "");
  endtask

  task automatic wait_idle(int limit_cycles);
    service(SERVICE_IDLE, null, limit_cycles, 0, "");
  endtask

  task automatic drain_and_check(int live_checks, string what);
    service(SERVICE_DRAIN, null, live_checks, 0, what);
  endtask

  task automatic check_counters(string what);
    service(SERVICE_COUNTERS, null, 0, 0, what);
  endtask

  // MAIN
  // Each run has its own process, which keeps the generated code of each small.
  initial begin
    read_settings();
    $display("run %s seed %0d clk_core %0.3f ns clk_reg %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    if (!(test_name inside {"workload", "two_sources", "commit_race", "read_error", "zone_switch", "bank_stress", "sparse", "threshold_cap", "slow_ack", "reset_core", "reset_reg", "reset_both", "fresh_destination", "destination_zero", "full_contexts",
                          "stale_live_count", "release_order", "early_answer", "protocol_errors", "kept_beat0_error", "reset_config", "reset_ack", "busy_way",
                          "kept_recount"})) begin
      fail($sformatf("unknown test %s", test_name));
      then_name = "";
      finish_run();
    end
    if (then_name != "" && !(then_name inside {"reset_reg", "fresh_destination", "full_contexts", "stale_live_count", "release_order", "early_answer",
                                               "protocol_errors", "kept_beat0_error", "reset_config", "reset_ack", "busy_way",
                                               "kept_recount"})) begin
      fail($sformatf("unknown second test %s", then_name));
      then_name = "";
      finish_run();
    end
  end

  // SECOND TEST
  // A run may go on with a second test, which starts from its own reset of both domains.
  initial begin
    read_settings();
    if (then_name != "") begin
      @(first_finished);
      test_name = then_name;
      then_name = "";
      builder.candidates.delete();
      $display("run %s seed %0d follows", test_name, seed);
      if (test_name == "reset_reg")
        test_reset_reg();
      if (test_name == "fresh_destination")
        test_fresh_destination();
      if (test_name == "full_contexts")
        test_full_contexts();
      if (test_name == "stale_live_count")
        test_stale_live_count();
      if (test_name == "release_order")
        test_release_order();
      if (test_name == "early_answer")
        test_early_answer();
      if (test_name == "protocol_errors")
        test_protocol_errors();
      if (test_name == "kept_beat0_error")
        test_kept_beat0_error();
      if (test_name == "reset_config")
        test_reset_config();
      if (test_name == "reset_ack")
        test_reset_ack();
      if (test_name == "busy_way")
        test_busy_way();
      if (test_name == "kept_recount")
        test_kept_recount();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "two_sources") begin
      test_two_sources();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "commit_race") begin
      test_commit_race();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "read_error") begin
      test_read_error();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "zone_switch") begin
      test_zone_switch();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "bank_stress") begin
      test_bank_stress();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "sparse") begin
      test_sparse();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "threshold_cap") begin
      test_threshold_cap();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "slow_ack") begin
      test_slow_ack();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "fresh_destination") begin
      test_fresh_destination();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "destination_zero") begin
      test_destination_zero();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "full_contexts") begin
      test_full_contexts();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "stale_live_count") begin
      test_stale_live_count();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "busy_way") begin
      test_busy_way();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "release_order") begin
      test_release_order();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_config") begin
      test_reset_config();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "early_answer") begin
      test_early_answer();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "protocol_errors") begin
      test_protocol_errors();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "kept_beat0_error") begin
      test_kept_beat0_error();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_ack") begin
      test_reset_ack();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "kept_recount") begin
      test_kept_recount();
      finish_run();
    end
  end

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d lookups, %0d updates, %0d hits, %0d moved, %0d freed, %0d kept, %0d write errors, %0d destination beats read",
             test_name, cycle, mapping == null ? 0 : mapping.lookups, mapping == null ? 0 : mapping.updates,
             mapping == null ? 0 : mapping.hits, done_seen[0], done_seen[1], done_seen[2], dram == null ? 0 : dram.write_errors,
             dram == null ? 0 : dram.dest_beats);
    report_lookup_latency();
    $display("count links: longest ready-low run %0d cycles", worst_ready_low_run);
    config_report();
    if (then_name != "") begin
      worst_ready_low_run = 0;
      -> first_finished;
      return;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    read_settings();
    while (cycle <= watchdog_cycles)
      wait_core(1000);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    then_name = "";
    finish_run();
  end

endmodule
