{
  "top": "erromango_lsu",
  "files": [
    "build/lsu_eco/src/rtl/lsu_pkg.sv",
    "build/lsu_eco/src/rtl/erromango_lsu.sv",
    "build/lsu_eco/src/rtl/lsu_access.sv",
    "build/lsu_eco/src/rtl/lsu_agen.sv",
    "build/lsu_eco/src/rtl/lsu_align.sv",
    "build/lsu_eco/src/rtl/lsu_clock_gate.sv",
    "build/lsu_eco/src/rtl/lsu_dir.sv",
    "build/lsu_eco/src/rtl/lsu_dir_ram.sv",
    "build/lsu_eco/src/rtl/lsu_dir_state.sv",
    "build/lsu_eco/src/rtl/lsu_ea_adder.sv",
    "build/lsu_eco/src/rtl/lsu_fill.sv",
    "build/lsu_eco/src/rtl/lsu_pipe.sv",
    "build/lsu_eco/src/rtl/lsu_regs.sv",
    "build/lsu_eco/src/rtl/lsu_replay_ctrl.sv",
    "build/lsu_eco/src/rtl/lsu_reset_sync.sv",
    "build/lsu_eco/src/rtl/lsu_residue_sum.sv",
    "build/lsu_eco/src/rtl/lsu_rp_bridge.sv",
    "build/lsu_eco/src/rtl/lsu_sync2.sv",
    "build/lsu_eco/src/rtl/lsu_tlb.sv",
    "build/lsu_eco/src/rtl/lsu_tlb_ram.sv",
    "build/lsu_eco/src/rtl/lsu_way_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "build/lsu_eco/src/tb/lsu_tb_pkg.sv",
      "build/lsu_eco/src/tb/lsu_ref_model.sv",
      "build/lsu_eco/src/tb/lsu_dcache_model.sv",
      "build/lsu_eco/src/tb/lsu_core_model.sv",
      "build/lsu_eco/src/tb/lsu_rp_host.sv",
      "build/lsu_eco/src/tb/lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=sizes",
      "+test=ecc",
      "+test=core_reset",
      "+test=rp_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +rp_period_ns=4.952 +rp_phase_ns=3.07",
      "+test=report_phases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lsu_eco/src/tb/lsu_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
