{
  "top": "nusakan_xip",
  "files": [
    "rtl/xip_clock_gate.v",
    "rtl/xip_reset_sync.v",
    "rtl/xip_sram_256x64.v",
    "rtl/xip_sram_64x64.v",
    "rtl/xip_aes_sbox.v",
    "rtl/xip_aes_round.v",
    "rtl/xip_aes_key_step.v",
    "rtl/xip_aes_engine.v",
    "rtl/xip_ghash.v",
    "rtl/xip_key_store.v",
    "rtl/xip_config.v",
    "rtl/xip_line_cache.v",
    "rtl/xip_tag_cache.v",
    "rtl/xip_fetch_port.v",
    "rtl/xip_sequencer.v",
    "rtl/nusakan_xip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nusakan_xip_tb",
    "files": [
      "tb/xip_bench_pkg.sv",
      "tb/xip_ref_pkg.sv",
      "tb/xip_flash_model.sv",
      "tb/xip_fetch_master.sv",
      "tb/xip_cfg_master.sv",
      "tb/xip_key_driver.sv",
      "tb/xip_scoreboard.sv",
      "tb/nusakan_xip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=realistic",
      "+test=latency,tag_victim,miss_beat_latency",
      "+test=prefetch,line_victim,fill_bypass,prefetch_idle",
      "+test=faults,prefetch_demand",
      "+test=errors",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+7",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xip_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nusakan_xip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
