// ============================================================================
// cdeq_booth_rows.sv    Radix-4 Booth partial-product rows
// ============================================================================

module cdeq_booth_rows #(
  parameter int  MULTIPLICAND_WIDTH = 10,
  parameter int  MULTIPLIER_WIDTH = 10,  // even
  parameter int  WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH,
  parameter bit  SUBTRACT = 1'b0,
  parameter int  DIGITS = MULTIPLIER_WIDTH / 2,
  parameter int  ROWS = DIGITS + 2
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [ROWS-1:0][WIDTH-1:0]    rows
);

  // Each row carries an inverted sign bit instead of its sign extension,
  // and this constant takes back the 2^(MULTIPLICAND_WIDTH + 2i) it adds.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (MULTIPLICAND_WIDTH + 2 * digit < WIDTH) begin
        total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  logic [MULTIPLIER_WIDTH:0] extended;
  logic [DIGITS:0]           negative;

  assign extended = {multiplier, 1'b0};
  assign negative[0] = 1'b0;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]                  triplet;
    logic                        one;
    logic                        two;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] selected;
    logic [WIDTH-1:0]            placed;

    localparam int GAP = (digit > 0) ? 2 * digit - 2 : 0;

    // Digit select
    assign triplet = extended[2*digit +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[digit+1] = triplet[2] ^ SUBTRACT;
    assign magnitude = one ? {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign selected = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative[digit+1]}};

    // Row at 4^digit, with the previous digit's negation bit in the gap below
    assign placed = WIDTH'({~selected[MULTIPLICAND_WIDTH], selected[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit);
    assign rows[digit] = placed | (WIDTH'(negative[digit]) << GAP);
  end

  // Last negation bit and the sign constant
  assign rows[DIGITS] = WIDTH'({negative[DIGITS], {(2 * DIGITS - 2){1'b0}}});
  assign rows[DIGITS+1] = sign_constant();

endmodule
