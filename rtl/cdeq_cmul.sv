// =============================================================================
// cdeq_cmul.sv
// Complex multiplier with rounding and saturation
// =============================================================================

module cdeq_cmul (
    input  logic        clk,
    input  logic [19:0] bin,
    input  logic [19:0] coefficient,
    output logic [19:0] product
);

    localparam int WIDTH = 21;

    // Every Booth row puts its inverted sign bit in place of the sign extension,
    // so the constant below adds -2^(10+2j) for each of the ten rows of a part.
    localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-2 * (2**10 + 2**12 + 2**14 + 2**16 + 2**18));

    typedef logic [WIDTH-1:0] row_t;

    // Carry-save adder, carry in the upper half
    function automatic logic [2*WIDTH-1:0] csa(input row_t a, input row_t b, input row_t c);
        row_t sum;
        row_t carry;

        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Booth digits of x_I (operand 0) and x_Q (operand 1). The bin arrives one
    // cycle ahead of its coefficient, so its digits are registered before stage 1.
    logic [1:0][4:0] next_one;
    logic [1:0][4:0] next_two;
    logic [1:0][4:0] next_negative;
    logic [1:0][4:0] digit_one;
    logic [1:0][4:0] digit_two;
    logic [1:0][4:0] digit_negative;

    for (genvar operand = 0; operand < 2; operand++) begin : g_operand
        logic [10:0] extended;

        assign extended = {bin[10*operand+9:10*operand], 1'b0};

        for (genvar digit = 0; digit < 5; digit++) begin : g_digit
            logic [2:0] triplet;

            assign triplet                       = extended[2*digit +: 3];
            assign next_one[operand][digit]      = triplet[1] ^ triplet[0];
            assign next_two[operand][digit]      = (triplet[2] & ~triplet[1] & ~triplet[0])
                                                 | (~triplet[2] & triplet[1] & triplet[0]);
            assign next_negative[operand][digit] = triplet[2];
        end
    end

    always_ff @(posedge clk) begin
        digit_one      <= next_one;
        digit_two      <= next_two;
        digit_negative <= next_negative;
    end

    // Terms: real part x_I c_I - x_Q c_Q, imaginary part x_I c_Q + x_Q c_I
    localparam logic [3:0] TERM_OPERAND  = 4'b1010;
    localparam logic [3:0] TERM_SUBTRACT = 4'b0010;

    logic [3:0][9:0] multiplicands;

    assign multiplicands = {coefficient[9:0], coefficient[19:10], coefficient[19:10], coefficient[9:0]};

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [11:0][WIDTH-1:0]  rows;
        logic [7:0][WIDTH-1:0]   level1;
        logic [5:0][WIDTH-1:0]   level2;
        logic [3:0][WIDTH-1:0]   level3;
        logic [2:0][WIDTH-1:0]   level4;
        logic [1:0][WIDTH-1:0]   level5;
        logic [WIDTH-1:0]        sum_row;
        logic [WIDTH-1:0]        carry_row;
        logic [WIDTH-1:0]        total;
        logic signed [WIDTH-1:0] biased;
        logic [11:0]             rounded;
        logic [9:0]              limited;
        logic [1:0]              last_negate;

        // Stage 1: radix-4 Booth rows of both products. The negation bit of a
        // digit sits in the next row, and the last ones in rows 10 and 11.
        for (genvar term = 0; term < 2; term++) begin : g_term
            localparam int TERM    = 2 * part + term;
            localparam int OPERAND = int'(TERM_OPERAND[TERM]);

            logic [4:0] negate;

            for (genvar digit = 0; digit < 5; digit++) begin : g_digit
                logic [10:0]      magnitude;
                logic [10:0]      selected;
                logic [WIDTH-1:0] carry_in;

                assign magnitude = digit_one[OPERAND][digit] ? {multiplicands[TERM][9], multiplicands[TERM]}
                                 : (digit_two[OPERAND][digit] ? {multiplicands[TERM], 1'b0} : 11'd0);
                assign negate[digit] = digit_negative[OPERAND][digit] ^ TERM_SUBTRACT[TERM];
                assign selected  = magnitude ^ {11{negate[digit]}};
                if (digit == 0) begin : g_first
                    assign carry_in = '0;
                end else begin : g_next
                    assign carry_in = WIDTH'(negate[digit-1]) << (2 * digit - 2);
                end
                assign rows[5*term+digit] = (WIDTH'({~selected[10], selected[9:0]}) << (2 * digit)) | carry_in;
            end

            assign last_negate[term] = negate[4];
        end

        assign rows[10] = SIGN_CONSTANT | (WIDTH'(last_negate[0]) << 8);
        assign rows[11] = WIDTH'(last_negate[1]) << 8;

        // Stage 1: compression tree, twelve rows to two
        assign {level1[1], level1[0]} = csa(rows[0], rows[1], rows[2]);
        assign {level1[3], level1[2]} = csa(rows[3], rows[4], rows[5]);
        assign {level1[5], level1[4]} = csa(rows[6], rows[7], rows[8]);
        assign {level1[7], level1[6]} = csa(rows[9], rows[10], rows[11]);

        assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
        assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
        assign level2[4]              = level1[6];
        assign level2[5]              = level1[7];

        assign {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
        assign {level3[3], level3[2]} = csa(level2[3], level2[4], level2[5]);

        assign {level4[1], level4[0]} = csa(level3[0], level3[1], level3[2]);
        assign level4[2]              = level3[3];

        assign {level5[1], level5[0]} = csa(level4[0], level4[1], level4[2]);

        always_ff @(posedge clk) begin
            sum_row   <= level5[0];
            carry_row <= level5[1];
        end

        // Stage 2: final addition
        always_ff @(posedge clk) begin
            total <= sum_row + carry_row;
        end

        // Stage 3: shift by 9 with ties away from zero, then saturate to 10 bits
        assign biased  = total + WIDTH'(255) + {{(WIDTH-1){1'b0}}, ~total[WIDTH-1]};
        assign rounded = 12'(biased >>> 9);

        always_ff @(posedge clk) begin
            if (rounded[11:9] == 3'b000 || rounded[11:9] == 3'b111) begin
                limited <= rounded[9:0];
            end else if (rounded[11]) begin
                limited <= 10'h200;
            end else begin
                limited <= 10'h1ff;
            end
        end

        assign product[10*part+9:10*part] = limited;
    end

endmodule
