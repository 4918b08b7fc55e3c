// ============================================================================
// regport_access.sv    Register port access decodes and compute reset
// ============================================================================

// Inputs are release 1.1 register bits by instance name, without the _reg
// suffix, and the ports test_mode and rst_n.
module regport_access (
  input  logic         \u_regport.request_seen ,
  input  logic         \u_regport.ack_compute ,
  input  logic         \u_regport.hold_we ,
  input  logic [3:0]   \u_regport.hold_addr ,
  input  logic         \u_reset_sync.second_stage ,
  input  logic [15:15] \u_reset_stretch.stretch ,
  input  logic         test_mode,
  input  logic         rst_n,
  output logic         access,
  output logic         write,
  output logic         read,
  output logic         read_or_rst,
  output logic         address_12,
  output logic         address_12_to_15,
  output logic         address_1_mod_4,
  output logic         address_13,
  output logic         write_13,
  output logic         read_13,
  output logic         rst
);

  // Compute reset after the synchronizer and the stretch
  assign rst = test_mode ? ~rst_n : (\u_reset_sync.second_stage & \u_reset_stretch.stretch [15]);

  // Access decodes
  assign access = \u_regport.request_seen & ~\u_regport.ack_compute ;
  assign write = access & \u_regport.hold_we ;
  assign read = access & ~\u_regport.hold_we ;
  assign read_or_rst = read | rst;
  assign address_12 = (\u_regport.hold_addr == 4'd12);
  assign address_12_to_15 = (\u_regport.hold_addr [3:2] == 2'b11);
  assign address_1_mod_4 = (\u_regport.hold_addr [1:0] == 2'b01);
  assign address_13 = (\u_regport.hold_addr == 4'd13);
  assign write_13 = write & address_13;
  assign read_13 = read & address_13;

endmodule
