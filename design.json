{
  "top": "mallee_dsf",
  "files": [
    "rtl/dsf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_follow.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/in_port.sv",
    "rtl/ring_slave.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/outer_enc.sv",
    "rtl/fill_ctrl.sv",
    "rtl/rd_sched.sv",
    "rtl/trk_enc.sv",
    "rtl/seq_ctrl.sv",
    "rtl/dsf_core.sv",
    "rtl/mallee_dsf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "in_clk",   "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mallee_dsf_tb",
    "files": ["tb/dsf_ref_pkg.sv", "tb/mallee_dsf_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload_tracks.mem"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=skid +seed=3",
      "+test=underrun +seed=4",
      "+test=late +seed=5",
      "+test=runlength +seed=6",
      "+test=rst_n +seed=7",
      "+test=softreset +seed=8",
      "+test=resets +seed=9",
      "+test=ring +seed=10",
      "+test=capture +seed=11",
      "+test=release +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsf_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_subset_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
