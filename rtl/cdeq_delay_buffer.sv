// ============================================================================
// cdeq_delay_buffer.sv    512-deep 1R1W buffer of register files
// ============================================================================

module cdeq_delay_buffer #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int COLUMNS = (WIDTH + 63) / 64;
  localparam int PADDED = COLUMNS * 64;

  logic [PADDED-1:0]      padded_data;
  logic [4*PADDED-1:0]    bank_data;
  logic [1:0]             read_bank;

  assign padded_data = PADDED'(write_data);

  // Four banks of 128 words, each COLUMNS macros wide
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic write_select;
    logic read_select;

    assign write_select = write_enable & (write_address[8:7] == 2'(bank));
    assign read_select = read_enable & (read_address[8:7] == 2'(bank));

    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      localparam int POSITION = PADDED * bank + 64 * column;

      logic [63:0] column_data;

      fakeregfile_128x64 u_regfile (
        .wclk      (clk),
        .wen_in    (write_select),
        .waddr_in  (write_address[6:0]),
        .wdata_in  (padded_data[64*column +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_select),
        .raddr_in  (read_address[6:0]),
        .rdata_out (column_data)
      );

      assign bank_data[POSITION +: 64] = column_data;
    end
  end

  // Output select follows the registered read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_address[8:7];
    end
  end

  assign read_data = bank_data[PADDED*read_bank +: WIDTH];

endmodule
