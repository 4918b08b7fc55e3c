// =============================================================================
// cdeq_regen.sv
// Shadow bank regenerator, quadratic phase recurrence
// =============================================================================

module cdeq_regen (
    input  logic         clk,
    input  logic         rst,
    input  logic         apply,
    input  logic [31:0]  apply_target,
    input  logic [4:0]   apply_base,
    input  logic [31:0]  curv_active,
    input  logic         bank_valid,
    output logic         regenerating,
    output logic [31:0]  curv_new,
    output logic         write_enable,
    output logic [5:0]   write_address,
    output logic [159:0] write_data
);

    typedef enum logic [3:0] {
        IDLE,
        LIMIT,
        CLAMP,
        STEP,
        LOAD,
        MULTIPLY,
        SEED,
        START,
        RUN,
        DRAIN
    } state_t;

    state_t state;

    logic [31:0]        target;
    logic [4:0]         base;
    logic               unlimited;
    logic signed [32:0] difference;
    logic               in_range;
    logic signed [32:0] distance;
    logic [11:0]        delta;
    logic [31:0]        next_curvature;
    logic [31:0]        curvature;

    logic [29:0]        multiplicand;
    logic [29:0]        accumulator;
    logic [4:0]         multiplier;
    logic [2:0]         multiplier_bit;
    logic               second_pass;

    logic [39:0]        phase;
    logic [39:0]        phase_step;
    logic [39:0]        twice_curvature;
    logic [8:0]         bin_count;

    logic               coefficient_valid;
    logic [9:0]         cosine;
    logic [9:0]         sine;
    logic [2:0]         slot;
    logic [159:0]       word;
    logic               word_write;
    logic [5:0]         word_address;

    // Sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (apply) begin
                        state <= LIMIT;
                    end
                end
                LIMIT: begin
                    state <= CLAMP;
                end
                CLAMP: begin
                    state <= STEP;
                end
                STEP: begin
                    state <= LOAD;
                end
                LOAD: begin
                    state <= MULTIPLY;
                end
                MULTIPLY: begin
                    if (multiplier_bit == 3'd4 && second_pass) begin
                        state <= START;
                    end else if (multiplier_bit == 3'd4) begin
                        state <= SEED;
                    end
                end
                SEED: begin
                    state <= MULTIPLY;
                end
                START: begin
                    state <= RUN;
                end
                RUN: begin
                    if (bin_count == 9'd511) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (word_write && word_address == 6'd63) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Target curvature, limited unless no bank is valid
    always_ff @(posedge clk) begin
        if (state == IDLE && apply) begin
            target    <= apply_target;
            base      <= apply_base;
            unlimited <= ~bank_valid;
        end
    end

    // Step limit
    assign difference = 33'(signed'(target)) - 33'(signed'(curv_active));

    always_ff @(posedge clk) begin
        if (state == LIMIT) begin
            distance <= difference;
        end
    end

    // Equal bits 32:10 mean -1024 <= distance <= 1023, so no clamp is needed.
    assign in_range = (distance[32:10] == '0) | (distance[32:10] == '1);

    always_ff @(posedge clk) begin
        if (state == CLAMP) begin
            if (in_range) begin
                delta <= distance[11:0];
            end else if (distance[32]) begin
                delta <= -12'sd1024;
            end else begin
                delta <= 12'sd1024;
            end
        end
    end

    assign next_curvature = unlimited ? target : curv_active + 32'(signed'(delta));

    always_ff @(posedge clk) begin
        if (state == STEP) begin
            curvature <= next_curvature;
        end
    end

    // Seeds: C*b and C*b*b for the base block b, by shift and add.
    // The base bin is 512*b, so phase = (C*b*b) << 18 and step = ((C*b) << 10) + C,
    // and only the low 30 bits of either product reach the 40-bit seeds.
    always_ff @(posedge clk) begin
        case (state)
            LOAD: begin
                multiplicand   <= curvature[29:0];
                accumulator    <= 30'd0;
                multiplier     <= base;
                multiplier_bit <= 3'd0;
                second_pass    <= 1'b0;
            end
            MULTIPLY: begin
                if (multiplier[0] && multiplier_bit == 3'd4) begin
                    accumulator <= accumulator - multiplicand;
                end else if (multiplier[0]) begin
                    accumulator <= accumulator + multiplicand;
                end
                multiplicand   <= multiplicand << 1;
                multiplier     <= multiplier >> 1;
                multiplier_bit <= multiplier_bit + 3'd1;
            end
            SEED: begin
                multiplicand   <= accumulator;
                accumulator    <= 30'd0;
                multiplier     <= base;
                multiplier_bit <= 3'd0;
                second_pass    <= 1'b1;
            end
            default: begin
            end
        endcase
    end

    // Phase recurrence
    assign twice_curvature = {{7{curvature[31]}}, curvature, 1'b0};

    always_ff @(posedge clk) begin
        case (state)
            SEED: begin
                phase_step <= {accumulator, 10'd0} + 40'(signed'(curvature));
            end
            START: begin
                phase     <= {accumulator[21:0], 18'd0};
                bin_count <= 9'd0;
            end
            RUN: begin
                phase      <= phase + phase_step;
                phase_step <= phase_step + twice_curvature;
                bin_count  <= bin_count + 9'd1;
            end
            default: begin
            end
        endcase
    end

    cdeq_sincos u_sincos (
        .clk         (clk),
        .rst         (rst),
        .phase_valid (state == RUN),
        .phase       (phase[39:29]),
        .out_valid   (coefficient_valid),
        .cosine      (cosine),
        .sine        (sine)
    );

    // Word packing, coefficient j of a word in bits 20j+19:20j
    always_ff @(posedge clk) begin
        if (coefficient_valid) begin
            word <= {sine, cosine, word[159:20]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot         <= 3'd0;
            word_write   <= 1'b0;
            word_address <= 6'd0;
        end else begin
            if (coefficient_valid) begin
                slot <= slot + 3'd1;
            end
            word_write <= coefficient_valid && slot == 3'd7;
            if (word_write) begin
                word_address <= word_address + 6'd1;
            end
        end
    end

    assign regenerating  = (state != IDLE);
    assign curv_new      = curvature;
    assign write_enable  = word_write;
    assign write_address = word_address;
    assign write_data    = word;

endmodule
