// ============================================================================
// cdeq_pair.sv : two equalizer slices abutted north to south
// ============================================================================

module cdeq_pair #(
    parameter int LANES = 1
) (
    input  logic                  clk,
    input  logic                  clk_reg,
    input  logic                  rst_u0_n,
    input  logic                  rst_u1_n,
    input  logic                  rst_reg_u0_n,
    input  logic                  rst_reg_u1_n,

    input  logic                  fft_u0_valid,
    input  logic                  fft_u0_sop,
    input  logic [159:0]          fft_u0_data,
    input  logic                  fft_u1_valid,
    input  logic                  fft_u1_sop,
    input  logic [159:0]          fft_u1_data,

    input  logic                  err_u0_valid,
    input  logic [20*LANES-1:0]   err_u0_data,
    input  logic                  err_u1_valid,
    input  logic [20*LANES-1:0]   err_u1_data,

    input  logic                  reg_u0_req,
    input  logic                  reg_u0_we,
    input  logic [3:0]            reg_u0_addr,
    input  logic [31:0]           reg_u0_wdata,
    output logic                  reg_u0_ack,
    output logic [31:0]           reg_u0_rdata,
    input  logic                  reg_u1_req,
    input  logic                  reg_u1_we,
    input  logic [3:0]            reg_u1_addr,
    input  logic [31:0]           reg_u1_wdata,
    output logic                  reg_u1_ack,
    output logic [31:0]           reg_u1_rdata,

    output logic                  ifft_u0_valid,
    output logic                  ifft_u0_sop,
    output logic [159:0]          ifft_u0_data,
    output logic                  ifft_u1_valid,
    output logic                  ifft_u1_sop,
    output logic [159:0]          ifft_u1_data,

    input  logic                  chain_n_sum_valid,
    input  logic [31:0]           chain_n_sum,
    output logic                  chain_n_curv_valid,
    output logic [31:0]           chain_n_curv,
    output logic [10:0]           chain_n_count,
    output logic [3:0]            chain_n_commit,

    output logic                  chain_s_sum_valid,
    output logic [31:0]           chain_s_sum,
    input  logic                  chain_s_curv_valid,
    input  logic [31:0]           chain_s_curv,
    input  logic [10:0]           chain_s_count,
    input  logic [3:0]            chain_s_commit,

    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic [7:0]            scan_u0_in,
    output logic [7:0]            scan_u0_out,
    input  logic [7:0]            scan_u1_in,
    output logic [7:0]            scan_u1_out
);

    // Seam nets
    logic        seam_sum_valid;
    logic [31:0] seam_sum;
    logic        seam_curv_valid;
    logic [31:0] seam_curv;
    logic [10:0] seam_count;
    logic [3:0]  seam_commit;

    cdeq_slice u_north (
        .clk                (clk),
        .rst_n              (rst_u0_n),
        .clk_reg            (clk_reg),
        .rst_reg_n          (rst_reg_u0_n),
        .fft_valid          (fft_u0_valid),
        .fft_sop            (fft_u0_sop),
        .fft_data           (fft_u0_data),
        .err_valid          (err_u0_valid),
        .err_data           (err_u0_data),
        .reg_req            (reg_u0_req),
        .reg_we             (reg_u0_we),
        .reg_addr           (reg_u0_addr),
        .reg_wdata          (reg_u0_wdata),
        .reg_ack            (reg_u0_ack),
        .reg_rdata          (reg_u0_rdata),
        .ifft_valid         (ifft_u0_valid),
        .ifft_sop           (ifft_u0_sop),
        .ifft_data          (ifft_u0_data),
        .chain_n_sum_valid  (chain_n_sum_valid),
        .chain_n_sum        (chain_n_sum),
        .chain_s_sum_valid  (seam_sum_valid),
        .chain_s_sum        (seam_sum),
        .chain_s_curv_valid (seam_curv_valid),
        .chain_s_curv       (seam_curv),
        .chain_s_count      (seam_count),
        .chain_s_commit     (seam_commit),
        .chain_n_curv_valid (chain_n_curv_valid),
        .chain_n_curv       (chain_n_curv),
        .chain_n_count      (chain_n_count),
        .chain_n_commit     (chain_n_commit),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_u0_in),
        .scan_out           (scan_u0_out)
    );

    cdeq_slice u_south (
        .clk                (clk),
        .rst_n              (rst_u1_n),
        .clk_reg            (clk_reg),
        .rst_reg_n          (rst_reg_u1_n),
        .fft_valid          (fft_u1_valid),
        .fft_sop            (fft_u1_sop),
        .fft_data           (fft_u1_data),
        .err_valid          (err_u1_valid),
        .err_data           (err_u1_data),
        .reg_req            (reg_u1_req),
        .reg_we             (reg_u1_we),
        .reg_addr           (reg_u1_addr),
        .reg_wdata          (reg_u1_wdata),
        .reg_ack            (reg_u1_ack),
        .reg_rdata          (reg_u1_rdata),
        .ifft_valid         (ifft_u1_valid),
        .ifft_sop           (ifft_u1_sop),
        .ifft_data          (ifft_u1_data),
        .chain_n_sum_valid  (seam_sum_valid),
        .chain_n_sum        (seam_sum),
        .chain_s_sum_valid  (chain_s_sum_valid),
        .chain_s_sum        (chain_s_sum),
        .chain_s_curv_valid (chain_s_curv_valid),
        .chain_s_curv       (chain_s_curv),
        .chain_s_count      (chain_s_count),
        .chain_s_commit     (chain_s_commit),
        .chain_n_curv_valid (seam_curv_valid),
        .chain_n_curv       (seam_curv),
        .chain_n_count      (seam_count),
        .chain_n_commit     (seam_commit),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_u1_in),
        .scan_out           (scan_u1_out)
    );

endmodule
