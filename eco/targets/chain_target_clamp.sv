// ============================================================================
// chain_target_clamp.sv    Clamp of the regeneration target add
// ============================================================================

// Inputs are release 1.1 register bits by instance name, without the _reg
// suffix. Busy is rebuilt from the regenerator state (IDLE is 0), the armed
// flag and the crossfade step.
module chain_target_clamp (
  input  logic         \u_chain.first_token ,
  input  logic         \u_chain.token_valid ,
  input  logic [3:0]   \u_chain.token_commit ,
  input  logic [31:0]  \u_chain.token_curv ,
  input  logic [3:0]   last_commit,
  input  logic [31:0]  bulk_pending,
  input  logic [31:0]  bulk_live,
  input  logic         enable,
  input  logic         armed,
  input  logic [3:0]   \u_equalizer.u_regen.state ,
  input  logic [4:0]   \u_equalizer.u_coef_store.step ,
  input  logic         \u_reset_sync.second_stage ,
  input  logic [15:15] \u_reset_stretch.stretch ,
  input  logic         test_mode,
  input  logic         rst_n,
  output logic         busy,
  output logic         apply,
  output logic         apply_or_rst,
  output logic         clamp,
  output logic         clamp_positive,
  output logic         clamp_negative,
  output logic         apply_clamp,
  output logic         apply_positive,
  output logic         apply_negative
);

  logic        rst;
  logic        copy;
  logic [31:0] bulk_select;
  logic [32:0] target_wide;

  assign rst = test_mode ? ~rst_n : (\u_reset_sync.second_stage & \u_reset_stretch.stretch [15]);

  // Token reception
  assign busy = (\u_equalizer.u_regen.state != 4'd0) | armed | (\u_equalizer.u_coef_store.step != 5'd0);
  assign apply = \u_chain.token_valid & enable & ~busy;
  assign apply_or_rst = apply | rst;

  // Target add
  assign copy = \u_chain.first_token | (\u_chain.token_commit != last_commit);
  assign bulk_select = copy ? bulk_pending : bulk_live;
  assign target_wide = {bulk_select[31], bulk_select} + {\u_chain.token_curv [31], \u_chain.token_curv };

  // Clamps
  assign clamp = target_wide[32] ^ target_wide[31];
  assign clamp_positive = ~target_wide[32] & target_wide[31];
  assign clamp_negative = target_wide[32] & ~target_wide[31];
  assign apply_clamp = apply & clamp;
  assign apply_positive = apply & clamp_positive;
  assign apply_negative = apply & clamp_negative;

endmodule
