// =============================================================================
// cdeq_bin_input.sv
// Bin input register, cycle index and alignment delay
// =============================================================================

module cdeq_bin_input (
    input  logic         clk,
    input  logic         rst,
    input  logic         fft_valid,
    input  logic         fft_sop,
    input  logic [159:0] fft_data,
    output logic         read_valid,
    output logic [5:0]   read_address,
    output logic         block_start,
    output logic         bin_valid,
    output logic         bin_sop,
    output logic [159:0] bin_data
);

    // The bins wait two cycles for the bank read and one for the blender, and the
    // multiplier registers their Booth digits while the blender finishes.
    localparam int DELAY = 3;

    logic         input_valid;
    logic         input_sop;
    logic [159:0] input_data;
    logic [5:0]   next_index;
    logic [5:0]   index;

    logic [DELAY-1:0] delay_valid;
    logic [DELAY-1:0] delay_sop;
    logic [159:0]     delay_data [DELAY];

    // Input register
    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            input_sop   <= 1'b0;
        end else begin
            input_valid <= fft_valid;
            input_sop   <= fft_valid & fft_sop;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= fft_data;
    end

    // Cycle index within the block
    assign index = input_sop ? 6'd0 : next_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_index <= 6'd0;
        end else if (input_valid) begin
            next_index <= index + 6'd1;
        end
    end

    assign read_valid   = input_valid;
    assign read_address = index;
    assign block_start  = input_sop;

    // Alignment delay
    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid <= '0;
            delay_sop   <= '0;
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], input_valid};
            delay_sop   <= {delay_sop[DELAY-2:0], input_sop};
        end
    end

    always_ff @(posedge clk) begin
        delay_data[0] <= input_data;
        for (int stage = 1; stage < DELAY; stage++) begin
            delay_data[stage] <= delay_data[stage-1];
        end
    end

    assign bin_valid = delay_valid[DELAY-1];
    assign bin_sop   = delay_sop[DELAY-1];
    assign bin_data  = delay_data[DELAY-1];

endmodule
