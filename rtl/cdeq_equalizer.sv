// =============================================================================
// cdeq_equalizer.sv
// Equalizer data path, coefficient banks and regenerator
// =============================================================================

module cdeq_equalizer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         fft_valid,
    input  logic         fft_sop,
    input  logic [159:0] fft_data,
    input  logic         apply,
    input  logic [31:0]  apply_target,
    input  logic [4:0]   apply_base,
    input  logic [10:0]  apply_count,
    output logic         ifft_valid,
    output logic         ifft_sop,
    output logic [159:0] ifft_data,
    output logic         block_start,
    output logic         busy,
    output logic         active_bank,
    output logic [4:0]   xfade_step,
    output logic         regenerating,
    output logic         armed,
    output logic         crossfading,
    output logic         bank_valid,
    output logic [31:0]  curv_active
);

    logic         read_valid;
    logic [5:0]   read_address;
    logic         bin_valid;
    logic         bin_sop;
    logic [159:0] bin_data;

    logic [31:0]  curv_new;
    logic         write_enable;
    logic [5:0]   write_address;
    logic [159:0] write_data;

    logic [159:0] active_data;
    logic [159:0] shadow_data;
    logic [4:0]   blend_step;
    logic [159:0] coefficient;
    logic [159:0] product;

    cdeq_bin_input u_bin_input (
        .clk          (clk),
        .rst          (rst),
        .fft_valid    (fft_valid),
        .fft_sop      (fft_sop),
        .fft_data     (fft_data),
        .read_valid   (read_valid),
        .read_address (read_address),
        .block_start  (block_start),
        .bin_valid    (bin_valid),
        .bin_sop      (bin_sop),
        .bin_data     (bin_data)
    );

    cdeq_coef_store u_coef_store (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .read_valid    (read_valid),
        .read_address  (read_address),
        .block_start   (block_start),
        .apply         (apply),
        .apply_count   (apply_count),
        .regenerating  (regenerating),
        .curv_new      (curv_new),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .active_data   (active_data),
        .shadow_data   (shadow_data),
        .blend_step    (blend_step),
        .active_bank   (active_bank),
        .xfade_step    (xfade_step),
        .armed         (armed),
        .crossfading   (crossfading),
        .bank_valid    (bank_valid),
        .curv_active   (curv_active)
    );

    cdeq_regen u_regen (
        .clk           (clk),
        .rst           (rst),
        .apply         (apply),
        .apply_target  (apply_target),
        .apply_base    (apply_base),
        .curv_active   (curv_active),
        .bank_valid    (bank_valid),
        .regenerating  (regenerating),
        .curv_new      (curv_new),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    cdeq_blender u_blender (
        .clk          (clk),
        .active_data (active_data),
        .shadow_data (shadow_data),
        .blend_step  (blend_step),
        .coefficient (coefficient)
    );

    // Complex multipliers, one per bin of a cycle
    for (genvar lane = 0; lane < 8; lane++) begin : g_cmul
        cdeq_cmul u_cmul (
            .clk         (clk),
            .bin         (bin_data[20*lane+19:20*lane]),
            .coefficient (coefficient[20*lane+19:20*lane]),
            .product     (product[20*lane+19:20*lane])
        );
    end

    cdeq_bin_output u_bin_output (
        .clk        (clk),
        .rst        (rst),
        .bin_valid  (bin_valid),
        .bin_sop    (bin_sop),
        .product    (product),
        .ifft_valid (ifft_valid),
        .ifft_sop   (ifft_sop),
        .ifft_data  (ifft_data)
    );

    assign busy = regenerating | armed | crossfading;

endmodule
