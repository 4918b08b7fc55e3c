// ============================================================================
// correlator_window_next.sv    Next state of the correlator window register
// ============================================================================

// Proves the register names used by chain_sum_clamp.sv against the D pins of
// the window flops, including the MSB held by u_correlator.scaled_limit[31]_reg.
module correlator_window_next (
  input  logic        role_head,
  input  logic        block_start,
  input  logic        \u_chain.sum_in_valid ,
  input  logic [8:0]  delay,
  input  logic [8:0]  \u_correlator.delay_live ,
  input  logic [35:0] \u_correlator.total6 ,
  input  logic [46:0] \u_correlator.window ,
  input  logic [31:31] \u_correlator.scaled_limit ,
  input  logic        \u_reset_sync.second_stage ,
  input  logic [15:15] \u_reset_stretch.stretch ,
  input  logic        test_mode,
  input  logic        rst_n,
  output logic [47:0] window_next
);

  logic        rst;
  logic        window_close;
  logic        window_hold;
  logic [47:0] window;
  logic [47:0] window_base;
  logic [48:0] window_wide;

  assign rst = test_mode ? ~rst_n : (\u_reset_sync.second_stage & \u_reset_stretch.stretch [15]);
  assign window_close = role_head ? block_start : \u_chain.sum_in_valid ;
  assign window = {\u_correlator.scaled_limit [31], \u_correlator.window };

  // Window accumulator
  assign window_base = window_close ? 48'd0 : window;
  assign window_wide = {window_base[47], window_base} + 49'($signed(\u_correlator.total6 ));
  assign window_hold = window_close ? ~(delay >= 9'd4) : ~(\u_correlator.delay_live >= 9'd4);

  always_comb begin
    if (rst | window_hold) begin
      window_next = '0;
    end else if (window_wide[48] != window_wide[47]) begin
      window_next = window_wide[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end else begin
      window_next = window_wide[47:0];
    end
  end

endmodule
