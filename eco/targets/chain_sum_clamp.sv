// ============================================================================
// chain_sum_clamp.sv    Clamp of the southbound sum add
// ============================================================================

// Inputs are release 1.1 register bits by instance name, without the _reg
// suffix. The MSB of the correlator window is held by the flop named
// u_correlator.scaled_limit[31]_reg, because synthesis named it after an alias.
module chain_sum_clamp (
  input  logic         role_head,
  input  logic         block_start,
  input  logic         \u_chain.sum_in_valid ,
  input  logic [31:0]  \u_chain.sum_in ,
  input  logic [6:0]   \u_correlator.since_wave ,
  input  logic [46:0]  \u_correlator.window ,
  input  logic [31:31] \u_correlator.scaled_limit ,
  input  logic         \u_reset_sync.second_stage ,
  input  logic [15:15] \u_reset_stretch.stretch ,
  input  logic         test_mode,
  input  logic         rst_n,
  output logic         wave,
  output logic         clamp,
  output logic         clamp_positive,
  output logic         clamp_negative,
  output logic         wave_clamp,
  output logic         wave_clamp_run,
  output logic         wave_positive_run,
  output logic         wave_negative_run
);

  logic        rst;
  logic [47:0] window;
  logic [35:0] window_scaled;
  logic        stale;
  logic        scaled_fits;
  logic [31:0] contribution;
  logic [31:0] wave_sum;
  logic [32:0] sum_wide;

  assign rst = test_mode ? ~rst_n : (\u_reset_sync.second_stage & \u_reset_stretch.stretch [15]);

  // Correlator contribution
  assign window = {\u_correlator.scaled_limit [31], \u_correlator.window };
  assign window_scaled = window[47:12];
  assign stale = (\u_correlator.since_wave > 7'd64);
  assign scaled_fits = (window_scaled[35:31] == {5{window_scaled[35]}});
  assign contribution = stale ? 32'd0 : (scaled_fits ? window_scaled[31:0] : (window_scaled[35] ? 32'h8000_0000 : 32'h7fff_ffff));

  // Chain add
  assign wave = role_head ? block_start : \u_chain.sum_in_valid ;
  assign wave_sum = role_head ? 32'd0 : \u_chain.sum_in ;
  assign sum_wide = {wave_sum[31], wave_sum} + {contribution[31], contribution};

  // Clamps, also qualified as the sum_op update sees them
  assign clamp = sum_wide[32] ^ sum_wide[31];
  assign clamp_positive = ~sum_wide[32] & sum_wide[31];
  assign clamp_negative = sum_wide[32] & ~sum_wide[31];
  assign wave_clamp = wave & clamp;
  assign wave_clamp_run = wave & clamp & ~rst;
  assign wave_positive_run = wave & clamp_positive & ~rst;
  assign wave_negative_run = wave & clamp_negative & ~rst;

endmodule
