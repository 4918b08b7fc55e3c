// ============================================================================
// cdeq_regport.sv    Register port handshake and register file
// ============================================================================

module cdeq_regport (
  // Register-port domain
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        rst_compute_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Compute domain
  input  logic        clk,
  input  logic        rst,

  // Configuration
  output logic [31:0] bulk_pending,
  output logic [4:0]  base_pending,
  output logic [5:0]  gain,
  output logic [8:0]  delay,
  output logic        role_head,
  output logic        role_end,
  output logic        enable,
  output logic        commit_command,

  // Status
  input  logic        active_bank,
  input  logic [4:0]  xfade_step,
  input  logic        regenerating,
  input  logic        armed,
  input  logic        crossfading,
  input  logic        bank_valid,
  input  logic        delay_range,
  input  logic        commit_busy,
  input  logic [3:0]  last_commit,
  input  logic [31:0] residual_live,
  input  logic [15:0] dropped,
  input  logic [31:0] curv_active,
  input  logic [31:0] bulk_live,

  // Clamp flags
  input  logic        sum_clamped,
  input  logic        target_clamped,
  input  logic        residual_clamped
);

  logic        request;
  logic        capture;
  logic        hold_we;
  logic [3:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        ack_clear;
  logic [31:0] read_data;
  logic        request_seen;
  logic        ack_compute;
  logic        access;
  logic        write;
  logic [31:0] status;
  logic [31:0] selected;
  logic [2:0]  saturation;
  logic [2:0]  saturation_set;
  logic [2:0]  saturation_clear;

  // ==========================================================================
  // Register-port domain
  // ==========================================================================

  // Request flop
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Address and data capture
  assign capture = reg_req & ~request & ~rst_reg;

  always_ff @(posedge clk_reg) begin
    if (capture) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Acknowledge return
  assign ack_clear = rst_reg | rst_compute_reg;

  cdeq_sync u_ack_sync (
    .clk (clk_reg),
    .rst (ack_clear),
    .d   (ack_compute),
    .q   (ack_seen)
  );

  // The extra acknowledge flop gives read data one clk_reg cycle to
  // settle before it is loaded, and loads it as the acknowledge rises.
  always_ff @(posedge clk_reg) begin
    if (ack_clear) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ack_clear) begin
      reg_rdata <= '0;
    end else if (ack_seen & ~reg_ack & ~hold_we) begin
      reg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Compute domain
  // ==========================================================================

  cdeq_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  // One access per request
  assign access = request_seen & ~ack_compute;
  assign write = access & hold_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_compute <= 1'b0;
    end else begin
      ack_compute <= request_seen;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bulk_pending <= '0;
      base_pending <= '0;
      gain <= '0;
      delay <= '0;
      role_head <= 1'b0;
      role_end <= 1'b0;
      enable <= 1'b0;
    end else if (write) begin
      case (hold_addr)
        4'd0: bulk_pending <= hold_wdata;
        4'd1: base_pending <= hold_wdata[13:9];
        4'd2: gain <= hold_wdata[5:0];
        4'd3: delay <= hold_wdata[8:0];
        4'd4: {role_end, role_head} <= hold_wdata[1:0];
        4'd5: enable <= hold_wdata[0];
        default: ;
      endcase
    end
  end

  // Commit command pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_command <= 1'b0;
    end else begin
      commit_command <= write & (hold_addr == 4'd6) & hold_wdata[0];
    end
  end

  // Saturation flags
  // A flag set and cleared in one cycle stays set, so no clamp is lost to a
  // clear that software issued before reading the register.
  assign saturation_set = {residual_clamped, target_clamped, sum_clamped};
  assign saturation_clear = (write & (hold_addr == 4'd13)) ? hold_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation <= '0;
    end else begin
      saturation <= saturation_set | (saturation & ~saturation_clear);
    end
  end

  // Read multiplexer
  assign status = {16'd0, last_commit, commit_busy, delay_range, bank_valid, crossfading, armed, regenerating, xfade_step, active_bank};

  always_comb begin
    case (hold_addr)
      4'd0: selected = bulk_pending;
      4'd1: selected = {18'd0, base_pending, 9'd0};
      4'd2: selected = {26'd0, gain};
      4'd3: selected = {23'd0, delay};
      4'd4: selected = {30'd0, role_end, role_head};
      4'd5: selected = {31'd0, enable};
      4'd8: selected = status;
      4'd9: selected = residual_live;
      4'd10: selected = {16'd0, dropped};
      4'd11: selected = curv_active;
      4'd12: selected = bulk_live;
      4'd13: selected = {29'd0, saturation};
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (access & ~hold_we) begin
      read_data <= selected;
    end
  end

endmodule
