{
  "top": "smu",
  "files": [
    "rtl/smu_consts_pkg.sv",
    "rtl/smu_perm_pkg.sv",
    "rtl/smu_rst_sync.sv",
    "rtl/smu_clock_gate.sv",
    "rtl/smu_sram_256x128.sv",
    "rtl/smu_sram_64x256.sv",
    "rtl/smu_mulmod.sv",
    "rtl/smu_sbox.sv",
    "rtl/smu_lanes.sv",
    "rtl/smu_rc_rom.sv",
    "rtl/smu_perm_context.sv",
    "rtl/smu_perm.sv",
    "rtl/smu_regs.sv",
    "rtl/smu_cfg_bridge.sv",
    "rtl/smu_intake.sv",
    "rtl/smu_nodeport.sv",
    "rtl/smu_batch.sv",
    "rtl/smu_result.sv",
    "rtl/smu_walker.sv",
    "rtl/smu_hazard.sv",
    "rtl/smu_seq.sv",
    "rtl/smu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smu_tb",
    "files": [
      "tb/smu_tb_axi.sv",
      "tb/smu_tb_monitor.sv",
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=errors +seed=3",
      "+test=fill_drain",
      "+test=core_reset +seed=4",
      "+test=cfg_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=crossing",
      "+test=regs",
      "+test=offsets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trie.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_compression",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
