// ============================================================================
// cdeq_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module cdeq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both edges pass through the flops, so logic never sees the pin
  // change away from a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_pin;
    second_stage <= first_stage;
  end

  // Test bypass
  assign rst = test_mode ? ~rst_n_pin : second_stage;

endmodule
