{
  "top": "boomslang_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_count.sv",
    "rtl/dfe_sram_256x64.sv",
    "rtl/dfe_sram_build.sv",
    "rtl/dfe_reg_block.sv",
    "rtl/dfe_crossing.sv",
    "rtl/dfe_zone_scanner.sv",
    "rtl/dfe_lookup.sv",
    "rtl/dfe_beat_buffer.sv",
    "rtl/dfe_beat_path.sv",
    "rtl/dfe_beat_plan.sv",
    "rtl/dfe_context_table.sv",
    "rtl/dfe_count_arbiter.sv",
    "rtl/dfe_count_link.sv",
    "rtl/dfe_count_pipe.sv",
    "rtl/dfe_count_queue.sv",
    "rtl/dfe_count_unit.sv",
    "rtl/dfe_evac_admit.sv",
    "rtl/dfe_evac_arbiter.sv",
    "rtl/dfe_evac_dram_read.sv",
    "rtl/dfe_evac_dram_write.sv",
    "rtl/dfe_evac_durable.sv",
    "rtl/dfe_evac_front.sv",
    "rtl/dfe_evac_header_writer.sv",
    "rtl/dfe_evac_live_count.sv",
    "rtl/dfe_evac_release.sv",
    "rtl/dfe_evacuator.sv",
    "rtl/dfe_packer.sv",
    "rtl/dfe_race_tracker.sv",
    "rtl/boomslang_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boomslang_dfe_tb",
    "files": [
      "tb/dfe_probe_pkg.sv",
      "tb/dfe_ref_model.sv",
      "tb/dfe_dram_model.sv",
      "tb/dfe_mapping_model.sv",
      "tb/dfe_engine_model.sv",
      "tb/boomslang_dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +zone_cleared +verilator+rand+reset+2 +verilator+seed+1 +min_beats=812",
      "+test=two_sources +seed=2 +then=release_order +zone_cleared",
      "+test=commit_race +seed=3 +then=early_answer +zone_cleared",
      "+test=read_error +seed=4 +then=kept_beat0_error +zone_cleared",
      "+test=zone_switch +seed=5 +then=reset_ack +zone_cleared",
      "+test=bank_stress +seed=2 +then=busy_way +zone_cleared",
      "+test=sparse +seed=7 +then=full_contexts +zone_cleared",
      "+test=threshold_cap +seed=8 +then=protocol_errors +zone_cleared",
      "+test=slow_ack +seed=9 +then=kept_recount +zone_cleared",
      "+test=reset_core +seed=10 +then=reset_reg +zone_cleared",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +zone_cleared +then=reset_config",
      "+test=destination_zero +seed=13 +then=stale_live_count +zone_cleared"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dfe_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
