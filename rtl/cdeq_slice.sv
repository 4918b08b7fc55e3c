// ============================================================================
// cdeq_slice.sv    Chromatic-dispersion equalizer slice top
// ============================================================================

module cdeq_slice #(
  parameter int LANES = 1
) (
  // Clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_reg,
  input  logic                rst_reg_n,

  // Bins from the FFT
  input  logic                fft_valid,
  input  logic                fft_sop,
  input  logic [159:0]        fft_data,

  // Decision-directed error
  input  logic                err_valid,
  input  logic [20*LANES-1:0] err_data,

  // Register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [3:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Bins to the IFFT
  output logic                ifft_valid,
  output logic                ifft_sop,
  output logic [159:0]        ifft_data,

  // Southbound sum
  input  logic                chain_n_sum_valid,
  input  logic [31:0]         chain_n_sum,
  output logic                chain_s_sum_valid,
  output logic [31:0]         chain_s_sum,

  // Northbound token
  input  logic                chain_s_curv_valid,
  input  logic [31:0]         chain_s_curv,
  input  logic [10:0]         chain_s_count,
  input  logic [3:0]          chain_s_commit,
  output logic                chain_n_curv_valid,
  output logic [31:0]         chain_n_curv,
  output logic [10:0]         chain_n_count,
  output logic [3:0]          chain_n_commit,

  // Scan
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  localparam int SCAN_CHAINS = 8;
  localparam int ENTRY = 20 * LANES + 7;

  logic        rst_sync;
  logic        rst;
  logic        rst_reg;
  logic        rst_compute_reg;

  logic [31:0] bulk_pending;
  logic [4:0]  base_pending;
  logic [5:0]  gain;
  logic [8:0]  delay;
  logic        role_head;
  logic        role_end;
  logic        enable;
  logic        commit_command;

  logic        apply;
  logic [31:0] apply_target;
  logic [4:0]  apply_base;
  logic [10:0] apply_count;
  logic        block_start;
  logic        busy;
  logic        active_bank;
  logic [4:0]  xfade_step;
  logic        regenerating;
  logic        armed;
  logic        crossfading;
  logic        bank_valid;
  logic [31:0] curv_active;

  logic        window_close;
  logic [31:0] contribution;
  logic        delay_range;
  logic        launch_valid;
  logic [31:0] launch_curv;
  logic [3:0]  launch_commit;
  logic        commit_busy;
  logic [31:0] residual_live;
  logic [31:0] bulk_live;
  logic [4:0]  base_live;
  logic [3:0]  last_commit;
  logic [15:0] dropped;
  logic        sum_clamped;
  logic        target_clamped;
  logic        residual_clamped;

  logic             buffer_write_enable;
  logic [8:0]       buffer_write_address;
  logic [ENTRY-1:0] buffer_write_data;
  logic             buffer_read_enable;
  logic [8:0]       buffer_read_address;
  logic [ENTRY-1:0] buffer_read_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  cdeq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst_sync)
  );

  // The compute reset asserts 16 cycles late, so the register port drops
  // its acknowledge on a clk_reg edge before the compute side clears.
  cdeq_reset_stretch u_reset_stretch (
    .clk       (clk),
    .rst_sync  (rst_sync),
    .test_mode (test_mode),
    .rst       (rst)
  );

  cdeq_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  cdeq_reset_sync u_compute_reset_reg_sync (
    .clk       (clk_reg),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst_compute_reg)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  cdeq_regport u_regport (
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .rst_compute_reg (rst_compute_reg),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst             (rst),
    .bulk_pending    (bulk_pending),
    .base_pending    (base_pending),
    .gain            (gain),
    .delay           (delay),
    .role_head       (role_head),
    .role_end        (role_end),
    .enable          (enable),
    .commit_command  (commit_command),
    .active_bank     (active_bank),
    .xfade_step      (xfade_step),
    .regenerating    (regenerating),
    .armed           (armed),
    .crossfading     (crossfading),
    .bank_valid      (bank_valid),
    .delay_range     (delay_range),
    .commit_busy     (commit_busy),
    .last_commit     (last_commit),
    .residual_live   (residual_live),
    .dropped         (dropped),
    .curv_active     (curv_active),
    .bulk_live        (bulk_live),
    .sum_clamped      (sum_clamped),
    .target_clamped   (target_clamped),
    .residual_clamped (residual_clamped)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  cdeq_equalizer u_equalizer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_sop      (fft_sop),
    .fft_data     (fft_data),
    .apply        (apply),
    .apply_target (apply_target),
    .apply_base   (apply_base),
    .apply_count  (apply_count),
    .ifft_valid   (ifft_valid),
    .ifft_sop     (ifft_sop),
    .ifft_data    (ifft_data),
    .block_start  (block_start),
    .busy         (busy),
    .active_bank  (active_bank),
    .xfade_step   (xfade_step),
    .regenerating (regenerating),
    .armed        (armed),
    .crossfading  (crossfading),
    .bank_valid   (bank_valid),
    .curv_active  (curv_active)
  );

  // ==========================================================================
  // Correlator and delay buffer
  // ==========================================================================

  cdeq_correlator #(
    .LANES (LANES),
    .ENTRY (ENTRY)
  ) u_correlator (
    .clk           (clk),
    .rst           (rst),
    .ifft_valid    (ifft_valid),
    .ifft_sop      (ifft_sop),
    .ifft_data     (ifft_data),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .delay         (delay),
    .base_live     (base_live),
    .window_close  (window_close),
    .contribution  (contribution),
    .delay_range   (delay_range),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  cdeq_delay_buffer #(
    .WIDTH (ENTRY)
  ) u_delay_buffer (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // ==========================================================================
  // Chain and loop filter
  // ==========================================================================

  cdeq_chain u_chain (
    .clk                (clk),
    .rst                (rst),
    .role_head          (role_head),
    .role_end           (role_end),
    .enable             (enable),
    .bulk_pending       (bulk_pending),
    .base_pending       (base_pending),
    .block_start        (block_start),
    .chain_n_sum_valid  (chain_n_sum_valid),
    .chain_n_sum        (chain_n_sum),
    .chain_s_sum_valid  (chain_s_sum_valid),
    .chain_s_sum        (chain_s_sum),
    .chain_s_curv_valid (chain_s_curv_valid),
    .chain_s_curv       (chain_s_curv),
    .chain_s_count      (chain_s_count),
    .chain_s_commit     (chain_s_commit),
    .chain_n_curv_valid (chain_n_curv_valid),
    .chain_n_curv       (chain_n_curv),
    .chain_n_count      (chain_n_count),
    .chain_n_commit     (chain_n_commit),
    .window_close       (window_close),
    .contribution       (contribution),
    .launch_valid       (launch_valid),
    .launch_curv        (launch_curv),
    .launch_commit      (launch_commit),
    .busy               (busy),
    .apply              (apply),
    .apply_target       (apply_target),
    .apply_base         (apply_base),
    .apply_count        (apply_count),
    .residual_live      (residual_live),
    .bulk_live          (bulk_live),
    .base_live          (base_live),
    .last_commit        (last_commit),
    .dropped            (dropped),
    .sum_clamped        (sum_clamped),
    .target_clamped     (target_clamped)
  );

  cdeq_loop_filter u_loop_filter (
    .clk            (clk),
    .rst            (rst),
    .role_end       (role_end),
    .enable         (enable),
    .gain           (gain),
    .commit_command (commit_command),
    .block_start    (block_start),
    .busy           (busy),
    .sum_valid      (chain_s_sum_valid),
    .sum            (chain_s_sum),
    .launch_valid   (launch_valid),
    .launch_curv    (launch_curv),
    .launch_commit  (launch_commit),
    .commit_busy      (commit_busy),
    .residual_clamped (residual_clamped)
  );

  // Scan outputs until insertion
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
