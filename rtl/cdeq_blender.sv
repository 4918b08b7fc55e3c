// =============================================================================
// cdeq_blender.sv
// Crossfade between the active and shadow coefficients
// =============================================================================

module cdeq_blender (
    input  logic         clk,
    input  logic [159:0] active_data,
    input  logic [159:0] shadow_data,
    input  logic [4:0]   blend_step,
    output logic [159:0] coefficient
);

    localparam int COMPONENTS = 16;
    localparam int DIGITS     = 3;

    logic [6:0]        step_extended;
    logic [DIGITS-1:0] next_one;
    logic [DIGITS-1:0] next_two;
    logic [DIGITS-1:0] next_negative;
    logic [DIGITS-1:0] digit_one;
    logic [DIGITS-1:0] digit_two;
    logic [DIGITS-1:0] digit_negative;

    // Radix-4 Booth digits of the step
    assign step_extended = {1'b0, blend_step, 1'b0};

    always_comb begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            next_one[digit]      = step_extended[2*digit+1] ^ step_extended[2*digit];
            next_two[digit]      = (step_extended[2*digit+2] & ~step_extended[2*digit+1] & ~step_extended[2*digit])
                                 | (~step_extended[2*digit+2] & step_extended[2*digit+1] & step_extended[2*digit]);
            next_negative[digit] = step_extended[2*digit+2];
        end
    end

    always_ff @(posedge clk) begin
        digit_one      <= next_one;
        digit_two      <= next_two;
        digit_negative <= next_negative;
    end

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
        logic signed [9:0]  active_value;
        logic signed [9:0]  shadow_value;
        logic signed [9:0]  base;
        logic signed [10:0] difference;
        logic [13:0]        rows [DIGITS];
        logic [13:0]        total;
        logic [9:0]         blended;

        assign active_value = active_data[10*component+9:10*component];
        assign shadow_value = shadow_data[10*component+9:10*component];

        // Stage 1: active value and difference. Outside a crossfade the shadow
        // read register holds stale data, so the difference is forced to zero.
        always_ff @(posedge clk) begin
            base <= active_value;
            if (blend_step == 5'd0) begin
                difference <= 11'sd0;
            end else begin
                difference <= 11'(shadow_value) - 11'(active_value);
            end
        end

        // Stage 2: base + round(difference * step / 16), ties away from zero
        always_comb begin
            for (int digit = 0; digit < DIGITS; digit++) begin
                if (digit_one[digit]) begin
                    rows[digit] = 14'(difference);
                end else if (digit_two[digit]) begin
                    rows[digit] = 14'(difference) << 1;
                end else begin
                    rows[digit] = 14'd0;
                end
                rows[digit] = (rows[digit] ^ {14{digit_negative[digit]}}) << (2 * digit);
            end
        end

        assign total = {base, 4'd0}
                     + rows[0]
                     + rows[1]
                     + rows[2]
                     + {9'd0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]}
                     + 14'd7
                     + {13'd0, ~difference[10]};

        always_ff @(posedge clk) begin
            blended <= 10'(total >> 4);
        end

        assign coefficient[10*component+9:10*component] = blended;
    end

endmodule
