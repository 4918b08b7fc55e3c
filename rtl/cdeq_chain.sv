// ============================================================================
// cdeq_chain.sv    Chain hops and token reception
// ============================================================================

module cdeq_chain (
  input  logic        clk,
  input  logic        rst,

  // Configuration
  input  logic        role_head,
  input  logic        role_end,
  input  logic        enable,
  input  logic [31:0] bulk_pending,
  input  logic [4:0]  base_pending,

  // Block timing from the bin input register
  input  logic        block_start,

  // Southbound sum
  input  logic        chain_n_sum_valid,
  input  logic [31:0] chain_n_sum,
  output logic        chain_s_sum_valid,
  output logic [31:0] chain_s_sum,

  // Northbound token
  input  logic        chain_s_curv_valid,
  input  logic [31:0] chain_s_curv,
  input  logic [10:0] chain_s_count,
  input  logic [3:0]  chain_s_commit,
  output logic        chain_n_curv_valid,
  output logic [31:0] chain_n_curv,
  output logic [10:0] chain_n_count,
  output logic [3:0]  chain_n_commit,

  // Correlation window
  output logic        window_close,
  input  logic [31:0] contribution,

  // Own tokens of the end instance
  input  logic        launch_valid,
  input  logic [31:0] launch_curv,
  input  logic [3:0]  launch_commit,

  // Equalizer
  input  logic        busy,
  output logic        apply,
  output logic [31:0] apply_target,
  output logic [4:0]  apply_base,
  output logic [10:0] apply_count,

  // Live registers
  output logic [31:0] residual_live,
  output logic [31:0] bulk_live,
  output logic [4:0]  base_live,
  output logic [3:0]  last_commit,
  output logic [15:0] dropped,

  // Clamp flags
  output logic        sum_clamped,
  output logic        target_clamped
);

  localparam logic [10:0] LAUNCH_COUNT = 11'd1023;

  logic        sum_in_valid;
  logic [31:0] sum_in;
  logic        wave;
  logic [31:0] wave_sum;
  logic [32:0] sum_wide;
  logic [31:0] sum_next;
  logic        sum_op_valid;
  logic [31:0] sum_op;

  logic        token_valid;
  logic [31:0] token_curv;
  logic [10:0] token_count;
  logic [3:0]  token_commit;
  logic        token_op_valid;
  logic [31:0] token_op_curv;
  logic [10:0] token_op_count;
  logic [3:0]  token_op_commit;

  logic        role_head_sampled;
  logic        enable_sampled;
  logic [31:0] bulk_sampled;
  logic [4:0]  base_sampled;

  logic        first_token;
  logic        copy;
  logic [31:0] bulk_select;
  logic [32:0] target_wide;
  logic        drop;

  // ==========================================================================
  // Southbound sum hop
  // ==========================================================================

  // North input register
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_in_valid <= 1'b0;
    end else begin
      sum_in_valid <= chain_n_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_in <= chain_n_sum;
  end

  // Role of the pin cycle that the input registers stand for
  always_ff @(posedge clk) begin
    if (rst) begin
      role_head_sampled <= 1'b0;
    end else begin
      role_head_sampled <= role_head;
    end
  end

  // The head starts a wave of sum zero at each block start
  assign wave = role_head_sampled ? block_start : sum_in_valid;
  assign wave_sum = role_head_sampled ? 32'd0 : sum_in;
  assign window_close = wave;

  // Saturating add of the closed window
  assign sum_wide = {wave_sum[31], wave_sum} + {contribution[31], contribution};
  assign sum_next = (sum_wide[32] == sum_wide[31]) ? sum_wide[31:0] : (sum_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff);
  assign sum_clamped = wave & (sum_wide[32] != sum_wide[31]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_op_valid <= 1'b0;
      sum_op <= '0;
    end else begin
      sum_op_valid <= wave;
      sum_op <= wave ? sum_next : 32'd0;
    end
  end

  // South output register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_s_sum_valid <= 1'b0;
      chain_s_sum <= '0;
    end else begin
      chain_s_sum_valid <= sum_op_valid;
      chain_s_sum <= sum_op;
    end
  end

  // ==========================================================================
  // Northbound token hop
  // ==========================================================================

  // South input register, fed by the own launch in the end instance
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= role_end ? launch_valid : chain_s_curv_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_curv <= role_end ? launch_curv : chain_s_curv;
    token_count <= role_end ? LAUNCH_COUNT : chain_s_count;
    token_commit <= role_end ? launch_commit : chain_s_commit;
  end

  // Copy and count down
  always_ff @(posedge clk) begin
    if (rst) begin
      token_op_valid <= 1'b0;
      token_op_curv <= '0;
      token_op_count <= '0;
      token_op_commit <= '0;
    end else if (token_valid) begin
      token_op_valid <= 1'b1;
      token_op_curv <= token_curv;
      token_op_count <= (token_count > 11'd3) ? token_count - 11'd3 : 11'd0;
      token_op_commit <= token_commit;
    end else begin
      token_op_valid <= 1'b0;
      token_op_curv <= '0;
      token_op_count <= '0;
      token_op_commit <= '0;
    end
  end

  // North output register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_n_curv_valid <= 1'b0;
      chain_n_curv <= '0;
      chain_n_count <= '0;
      chain_n_commit <= '0;
    end else begin
      chain_n_curv_valid <= token_op_valid;
      chain_n_curv <= token_op_curv;
      chain_n_count <= token_op_count;
      chain_n_commit <= token_op_commit;
    end
  end

  // ==========================================================================
  // Token reception
  // ==========================================================================

  // Registers as held in the cycle that the token was on the south pins, so
  // that a write performed in that cycle counts from the next token
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_sampled <= 1'b0;
    end else begin
      enable_sampled <= enable;
    end
  end

  always_ff @(posedge clk) begin
    bulk_sampled <= bulk_pending;
    base_sampled <= base_pending;
  end

  assign apply = token_valid & enable_sampled & ~busy;
  assign drop = token_valid & enable_sampled & busy;

  // Pending copy on a new commit number or the first token after reset
  assign copy = first_token | (token_commit != last_commit);
  assign bulk_select = copy ? bulk_sampled : bulk_live;
  assign apply_base = copy ? base_sampled : base_live;
  assign apply_count = token_count;

  // Regeneration target
  assign target_wide = {bulk_select[31], bulk_select} + {token_curv[31], token_curv};
  assign apply_target = (target_wide[32] == target_wide[31]) ? target_wide[31:0] : (target_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff);
  assign target_clamped = apply & (target_wide[32] != target_wide[31]);

  // Live registers
  always_ff @(posedge clk) begin
    if (rst) begin
      first_token <= 1'b1;
      residual_live <= '0;
      bulk_live <= '0;
      base_live <= '0;
      last_commit <= '0;
    end else if (apply) begin
      first_token <= 1'b0;
      residual_live <= token_curv;
      bulk_live <= bulk_select;
      base_live <= apply_base;
      last_commit <= token_commit;
    end
  end

  // Dropped-token counter
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (drop & (dropped != 16'hffff)) begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
