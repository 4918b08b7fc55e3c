// ============================================================================
// cdeq_csa_tree.sv    Carry-save reduction of rows to two
// ============================================================================

module cdeq_csa_tree #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = 2 * GROUPS + ROWS % 3;

  if (ROWS <= 2) begin : gen_done
    assign sum = rows[0];
    assign carry = (ROWS == 2) ? rows[ROWS-1] : '0;
  end else begin : gen_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // Full adders on every group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*group] = a ^ b ^ c;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // Rows left over pass down
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : gen_pass
      assign reduced[2*GROUPS+row-3*GROUPS] = rows[row];
    end

    cdeq_csa_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
