// ============================================================================
// cdeq_loop_filter.sv    Residual loop filter and token launch
// ============================================================================

module cdeq_loop_filter (
  input  logic        clk,
  input  logic        rst,

  // Configuration
  input  logic        role_end,
  input  logic        enable,
  input  logic [5:0]  gain,
  input  logic        commit_command,

  // Block timing and equalizer state
  input  logic        block_start,
  input  logic        busy,

  // Sum leaving the southbound hop
  input  logic        sum_valid,
  input  logic [31:0] sum,

  // Launched token
  output logic        launch_valid,
  output logic [31:0] launch_curv,
  output logic [3:0]  launch_commit,
  output logic        commit_busy,

  // Clamp flag
  output logic        residual_clamped
);

  localparam logic [11:0] RESET_WAIT = 12'd2110;
  localparam logic [11:0] LAUNCH_SPACING = 12'd2174;
  localparam logic [5:0]  IDLE_CYCLES = 6'd63;
  localparam logic [9:0]  COMMIT_FLIGHT = 10'd1023;

  logic [39:0] integrator;
  logic [39:0] integrator_base;
  logic [39:0] integrator_term;
  logic [40:0] integrator_wide;
  logic [5:0]  block_count;
  logic        role_end_sampled;
  logic [5:0]  gain_sampled;
  logic        sum_sampled_valid;
  logic [31:0] sum_sampled;
  logic        update;

  logic        update_biased;
  logic [41:0] half;
  logic [41:0] below;
  logic [41:0] addend;
  logic [41:0] biased;
  logic [5:0]  biased_gain;
  logic        update_shifted;
  logic [39:0] shifted_wide;
  logic [39:0] shifted;
  logic [40:0] residual_wide;
  logic [31:0] residual;
  logic        periodic_due;

  logic        commit_queued;
  logic        commit_busy_sampled;
  logic [3:0]  commit_number;
  logic [9:0]  commit_flight;
  logic        accept;
  logic [5:0]  idle_count;
  logic [11:0] since_reset;
  logic [11:0] since_launch;
  logic        token_due;
  logic        idle_block;
  logic        waits_done;
  logic        launch_next;

  // ==========================================================================
  // Integrator
  // ==========================================================================

  // Block count, the first block start after reset counting as 1
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
    end else if (block_start) begin
      block_count <= block_count + 6'd1;
    end
  end

  // Registers, state and sum of the pin cycle that a registered block start
  // or command pulse stands for
  always_ff @(posedge clk) begin
    if (rst) begin
      role_end_sampled <= 1'b0;
      gain_sampled <= '0;
      commit_busy_sampled <= 1'b0;
      sum_sampled_valid <= 1'b0;
    end else begin
      role_end_sampled <= role_end;
      gain_sampled <= gain;
      commit_busy_sampled <= commit_busy;
      sum_sampled_valid <= role_end & sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_sampled <= sum;
  end

  assign update = role_end_sampled & block_start & (block_count == 6'd63);

  // A sum leaving the hop in the cycle of the update's block start starts
  // the new integration
  assign integrator_base = update ? 40'd0 : integrator;
  assign integrator_term = sum_sampled_valid ? {{8{sum_sampled[31]}}, sum_sampled} : 40'd0;
  assign integrator_wide = {integrator_base[39], integrator_base} + {integrator_term[39], integrator_term};

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator <= '0;
    end else if (integrator_wide[40] != integrator_wide[39]) begin
      integrator <= integrator_wide[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      integrator <= integrator_wide[39:0];
    end
  end

  // ==========================================================================
  // Residual update
  // ==========================================================================

  // Rounding bias, one less for negative values so ties go away from zero
  assign half = (gain_sampled == 6'd0) ? 42'd0 : (42'd1 << (gain_sampled - 6'd1));
  assign below = (gain_sampled == 6'd0) ? 42'd0 : ~({42{1'b1}} << (gain_sampled - 6'd1));
  assign addend = integrator[39] ? below : half;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_biased <= 1'b0;
    end else begin
      update_biased <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      biased <= {{2{integrator[39]}}, integrator} + addend;
      biased_gain <= gain_sampled;
    end
  end

  // Arithmetic shift; gains above 40 always round to zero
  assign shifted_wide = 40'($signed(biased) >>> biased_gain);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_shifted <= 1'b0;
    end else begin
      update_shifted <= update_biased;
    end
  end

  always_ff @(posedge clk) begin
    if (update_biased) begin
      shifted <= (biased_gain > 6'd40) ? 40'd0 : shifted_wide;
    end
  end

  // Saturating residual
  assign residual_wide = {shifted[39], shifted} + {{9{residual[31]}}, residual};
  assign residual_clamped = update_shifted & (residual_wide[40:31] != {10{residual_wide[40]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      residual <= '0;
    end else if (update_shifted) begin
      if (residual_wide[40:31] == {10{residual_wide[40]}}) begin
        residual <= residual_wide[31:0];
      end else begin
        residual <= residual_wide[40] ? 32'h8000_0000 : 32'h7fff_ffff;
      end
    end
  end

  // ==========================================================================
  // Launch rule
  // ==========================================================================

  assign commit_busy = commit_queued | (commit_flight != 10'd0);
  assign accept = commit_command & role_end_sampled & ~commit_busy_sampled;

  // Idle cycles before the current one
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
    end else if (busy) begin
      idle_count <= '0;
    end else if (idle_count != IDLE_CYCLES) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  // Cycles since reset and since the previous launch
  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= '0;
    end else if (since_reset != RESET_WAIT) begin
      since_reset <= since_reset + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_launch <= LAUNCH_SPACING;
    end else if (launch_next) begin
      since_launch <= '0;
    end else if (since_launch != LAUNCH_SPACING) begin
      since_launch <= since_launch + 12'd1;
    end
  end

  // Decision for the next cycle
  assign token_due = periodic_due | commit_queued;
  assign idle_block = (idle_count == IDLE_CYCLES) & ~busy;
  assign waits_done = (since_reset == RESET_WAIT) & (since_launch == LAUNCH_SPACING);
  assign launch_next = role_end & enable & token_due & idle_block & waits_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      periodic_due <= 1'b0;
    end else if (update_shifted) begin
      periodic_due <= 1'b1;
    end else if (launch_next) begin
      periodic_due <= 1'b0;
    end
  end

  // Commit queue and number
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_queued <= 1'b0;
      commit_number <= '0;
    end else if (launch_next & commit_queued) begin
      commit_queued <= 1'b0;
      commit_number <= commit_number + 4'd1;
    end else if (accept) begin
      commit_queued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_flight <= '0;
    end else if (launch_next & commit_queued) begin
      commit_flight <= COMMIT_FLIGHT;
    end else if (commit_flight != 10'd0) begin
      commit_flight <= commit_flight - 10'd1;
    end
  end

  // Launch register, seen by the chain as its south pins
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_next) begin
      launch_curv <= residual;
      launch_commit <= commit_queued ? commit_number + 4'd1 : commit_number;
    end
  end

endmodule
