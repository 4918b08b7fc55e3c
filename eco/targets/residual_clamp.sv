// ============================================================================
// residual_clamp.sv    Clamp of the loop filter residual add
// ============================================================================

// Inputs are release 1.1 register bits by instance name, without the _reg
// suffix.
module residual_clamp (
  input  logic [39:0]  \u_loop_filter.shifted ,
  input  logic [31:0]  \u_loop_filter.residual ,
  input  logic         \u_loop_filter.update_shifted ,
  input  logic         \u_reset_sync.second_stage ,
  input  logic [15:15] \u_reset_stretch.stretch ,
  input  logic         test_mode,
  input  logic         rst_n,
  output logic         update_shifted,
  output logic         update_or_rst,
  output logic         clamp,
  output logic         clamp_positive,
  output logic         clamp_negative,
  output logic         update_clamp,
  output logic         update_clamp_run,
  output logic         upper_agrees,
  output logic         lower_agree
);

  logic        rst;
  logic [40:0] residual_wide;

  assign rst = test_mode ? ~rst_n : (\u_reset_sync.second_stage & \u_reset_stretch.stretch [15]);
  assign update_shifted = \u_loop_filter.update_shifted ;
  assign update_or_rst = update_shifted | rst;

  // Residual add
  assign residual_wide = {\u_loop_filter.shifted [39], \u_loop_filter.shifted } + {{9{\u_loop_filter.residual [31]}}, \u_loop_filter.residual };

  // Clamps
  assign clamp = (residual_wide[40:31] != {10{residual_wide[40]}});
  assign clamp_positive = clamp & ~residual_wide[40];
  assign clamp_negative = clamp & residual_wide[40];
  assign update_clamp = update_shifted & clamp;
  assign update_clamp_run = update_shifted & clamp & ~rst;

  // In range: bit 39 and bits 38:31 equal to bit 40
  assign upper_agrees = (residual_wide[39] == residual_wide[40]);
  assign lower_agree = (residual_wide[38:31] == {8{residual_wide[40]}});

endmodule
