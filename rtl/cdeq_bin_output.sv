// =============================================================================
// cdeq_bin_output.sv
// Bin output registers toward the IFFT
// =============================================================================

module cdeq_bin_output (
    input  logic         clk,
    input  logic         rst,
    input  logic         bin_valid,
    input  logic         bin_sop,
    input  logic [159:0] product,
    output logic         ifft_valid,
    output logic         ifft_sop,
    output logic [159:0] ifft_data
);

    // Valid and start of packet follow the multiplier, which takes the bins one
    // cycle ahead of the coefficients and has three stages after that.
    localparam int DELAY = 4;

    logic [DELAY-1:0] delay_valid;
    logic [DELAY-1:0] delay_sop;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid <= '0;
            delay_sop   <= '0;
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], bin_valid};
            delay_sop   <= {delay_sop[DELAY-2:0], bin_sop};
        end
    end

    // Output register, data zero while not valid
    always_ff @(posedge clk) begin
        if (rst) begin
            ifft_valid <= 1'b0;
            ifft_sop   <= 1'b0;
            ifft_data  <= 160'd0;
        end else begin
            ifft_valid <= delay_valid[DELAY-1];
            ifft_sop   <= delay_sop[DELAY-1];
            ifft_data  <= delay_valid[DELAY-1] ? product : 160'd0;
        end
    end

endmodule
