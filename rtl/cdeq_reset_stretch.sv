// ============================================================================
// cdeq_reset_stretch.sv    Delayed assertion of the compute reset
// ============================================================================

module cdeq_reset_stretch #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_sync,
  input  logic test_mode,
  output logic rst
);

  logic [CYCLES-1:0] stretch;

  // A shift register rather than a counter, so power-on unknowns flush
  // out while the synchronized reset is held.
  always_ff @(posedge clk) begin
    stretch <= {stretch[CYCLES-2:0], 1'b1} & {CYCLES{rst_sync}};
  end

  // Assert late, release with the synchronizer
  assign rst = test_mode ? rst_sync : (rst_sync & stretch[CYCLES-1]);

endmodule
