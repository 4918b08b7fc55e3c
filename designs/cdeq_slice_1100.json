{
  "top": "cdeq_slice",
  "files": ["rtl/cdeq_sync.sv", "rtl/cdeq_reset_sync.sv", "rtl/cdeq_reset_stretch.sv", "rtl/cdeq_clock_gate.sv", "rtl/cdeq_sincos_table.sv", "rtl/cdeq_sincos.sv", "rtl/cdeq_regen.sv", "rtl/cdeq_coef_bank.sv", "rtl/cdeq_coef_store.sv", "rtl/cdeq_blender.sv", "rtl/cdeq_cmul.sv", "rtl/cdeq_bin_input.sv", "rtl/cdeq_bin_output.sv", "rtl/cdeq_equalizer.sv", "rtl/cdeq_booth_rows.sv", "rtl/cdeq_square_rows.sv", "rtl/cdeq_csa_tree.sv", "rtl/cdeq_regport.sv", "rtl/cdeq_delay_buffer.sv", "rtl/cdeq_correlator.sv", "rtl/cdeq_chain.sv", "rtl/cdeq_loop_filter.sv", "rtl/cdeq_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.908, "target_ns": 0.908},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cdeq_slice_tb",
    "files": ["tb/cdeq_model_pkg.sv", "tb/cdeq_slice_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload", "+test=regen", "+test=correlator", "+test=chain_roles",
      "+test=tokens", "+test=commit", "+test=launch", "+test=regport+saturation",
      "+test=reset_reg", "+test=reset_compute", "+test=stale",
      "+test=delay_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cdeq_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cdeq_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
