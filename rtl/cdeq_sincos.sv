// =============================================================================
// cdeq_sincos.sv
// Cosine and sine from the upper phase bits
// =============================================================================

module cdeq_sincos (
    input  logic        clk,
    input  logic        rst,
    input  logic        phase_valid,
    input  logic [10:0] phase,
    output logic        out_valid,
    output logic [9:0]  cosine,
    output logic [9:0]  sine
);

    logic [1:0] quadrant;
    logic [8:0] offset;
    logic [8:0] sine_address;
    logic [8:0] cosine_address;
    logic [8:0] sine_entry;
    logic [8:0] cosine_entry;

    logic       lookup_valid;
    logic [8:0] sine_magnitude;
    logic [8:0] cosine_magnitude;
    logic       sine_negative;
    logic       cosine_negative;

    // Quarter-wave folding
    assign quadrant       = phase[10:9];
    assign offset         = phase[8:0];
    assign sine_address   = quadrant[0] ? ~offset : offset;
    assign cosine_address = quadrant[0] ? offset : ~offset;

    cdeq_sincos_table u_sine_table (
        .address (sine_address),
        .value   (sine_entry)
    );

    cdeq_sincos_table u_cosine_table (
        .address (cosine_address),
        .value   (cosine_entry)
    );

    // Stage 1: table lookup
    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= phase_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_valid) begin
            sine_magnitude   <= sine_entry;
            cosine_magnitude <= cosine_entry;
            sine_negative    <= quadrant[1];
            cosine_negative  <= quadrant[1] ^ quadrant[0];
        end
    end

    // Stage 2: sign
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
            cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
        end
    end

endmodule
