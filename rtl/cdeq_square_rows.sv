// ============================================================================
// cdeq_square_rows.sv    Folded partial-product rows of a square
// ============================================================================

module cdeq_square_rows #(
  parameter int INPUT_WIDTH = 14,
  parameter int WIDTH = 2 * INPUT_WIDTH
) (
  input  logic [INPUT_WIDTH-1:0]            value,
  output logic [INPUT_WIDTH-1:0][WIDTH-1:0] rows
);

  // Row i holds x_i x_j at i + j + 1 for j > i, and the square term x_i at 2i
  for (genvar row = 0; row < INPUT_WIDTH - 1; row++) begin : gen_row
    logic [WIDTH-1:0] upper;

    assign upper = WIDTH'(value >> (row + 1)) & {WIDTH{value[row]}};
    assign rows[row] = (WIDTH'(value[row]) << (2 * row)) | (upper << (2 * row + 2));
  end

  assign rows[INPUT_WIDTH-1] = WIDTH'(value[INPUT_WIDTH-1]) << (2 * INPUT_WIDTH - 2);

endmodule
