{
  "top": "cdeq_pair",
  "files": ["rtl/cdeq_sync.sv", "rtl/cdeq_reset_sync.sv", "rtl/cdeq_reset_stretch.sv", "rtl/cdeq_clock_gate.sv", "rtl/cdeq_sincos_table.sv", "rtl/cdeq_sincos.sv", "rtl/cdeq_regen.sv", "rtl/cdeq_coef_bank.sv", "rtl/cdeq_coef_store.sv", "rtl/cdeq_blender.sv", "rtl/cdeq_cmul.sv", "rtl/cdeq_bin_input.sv", "rtl/cdeq_bin_output.sv", "rtl/cdeq_equalizer.sv", "rtl/cdeq_booth_rows.sv", "rtl/cdeq_square_rows.sv", "rtl/cdeq_csa_tree.sv", "rtl/cdeq_regport.sv", "rtl/cdeq_delay_buffer.sv", "rtl/cdeq_correlator.sv", "rtl/cdeq_chain.sv", "rtl/cdeq_loop_filter.sv", "rtl/cdeq_slice.sv", "rtl/pair/cdeq_pair.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.908, "target_ns": 0.908}, {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "rst_u0_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_u1_n", "active": "low", "sync": false}, {"port": "rst_reg_u0_n", "active": "low", "sync": false}, {"port": "rst_reg_u1_n", "active": "low", "sync": false}],
  "bench": {"top": "cdeq_pair_tb", "files": ["tb/cdeq_model_pkg.sv", "tb/pair/cdeq_pair_tb.sv"], "inc": [], "data": [], "timescale": "1ns/1ps", "seconds": 5, "plusargs": ["+test=workload", "+test=tokens", "+test=commit", "+test=reset_head", "+test=reset_end", "+test=end_north", "+test=relay", "+test=reset_south"]},
  "spec": "doc/plan.rst",
  "model": "tb/cdeq_model_pkg.sv",
  "macros": ["cdeq_slice", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cdeq_pair_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
