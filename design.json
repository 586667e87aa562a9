{
  "top": "erromango_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/erromango_lsu.sv",
    "rtl/lsu_access.sv",
    "rtl/lsu_agen.sv",
    "rtl/lsu_align.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_dir.sv",
    "rtl/lsu_dir_ram.sv",
    "rtl/lsu_dir_state.sv",
    "rtl/lsu_ea_adder.sv",
    "rtl/lsu_fill.sv",
    "rtl/lsu_pipe.sv",
    "rtl/lsu_regs.sv",
    "rtl/lsu_replay_ctrl.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_residue_sum.sv",
    "rtl/lsu_rp_bridge.sv",
    "rtl/lsu_sync2.sv",
    "rtl/lsu_tlb.sv",
    "rtl/lsu_tlb_ram.sv",
    "rtl/lsu_way_select.sv"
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
      "tb/lsu_tb_pkg.sv",
      "tb/lsu_ref_model.sv",
      "tb/lsu_dcache_model.sv",
      "tb/lsu_core_model.sv",
      "tb/lsu_rp_host.sv",
      "tb/lsu_tb.sv"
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
  "model": "tb/lsu_ref_model.sv",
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
