// ============================================================================
// cdeq_correlator.sv    Error correlation and window accumulator
// ============================================================================

module cdeq_correlator #(
  parameter int LANES = 2,
  parameter int ENTRY = 20 * LANES + 7
) (
  input  logic                  clk,
  input  logic                  rst,

  // Equalized bins at the east pins
  input  logic                  ifft_valid,
  input  logic                  ifft_sop,
  input  logic [159:0]          ifft_data,

  // Decision-directed error
  input  logic                  err_valid,
  input  logic [20*LANES-1:0]   err_data,

  // Configuration
  input  logic [8:0]            delay,
  input  logic [4:0]            base_live,

  // Window
  input  logic                  window_close,
  output logic [31:0]           contribution,
  output logic                  delay_range,

  // Delay buffer
  output logic                  write_enable,
  output logic [8:0]            write_address,
  output logic [ENTRY-1:0]      write_data,
  output logic                  read_enable,
  output logic [8:0]            read_address,
  input  logic [ENTRY-1:0]      read_data
);

  localparam int INDEX_LSB = 20 * LANES + 1;
  // Every product lies below 2^35 in magnitude
  localparam int SUM_WIDTH = 36 + $clog2(LANES);
  localparam logic [6:0] STALE_LIMIT = 7'd64;
  localparam logic [6:0] LOOKAHEAD_LIMIT = STALE_LIMIT - 7'd8;

  // Lane capture
  logic [5:0]  next_index;
  logic [5:0]  out_index;
  logic [2:0]  write_select [LANES];
  logic [19:0] lane_bin [LANES];
  logic [8:0]  write_pointer;

  // Read control
  logic [8:0]  delay_live;
  logic        live_in_range;
  logic        next_in_range;
  logic        read_ahead;
  logic [8:0]  read_delay;
  logic        read_in_range;
  logic [9:0]  since_reset;
  logic        read_fresh;
  logic        read_pending;
  logic        read_fresh_data;
  logic        read_use;
  logic [5:0]  read_index;
  logic [2:0]  read_select [LANES];

  // Product pipeline
  logic [19:0] error1 [LANES];
  logic [19:0] bin1 [LANES];
  logic [13:0] magnitude1 [LANES];
  logic [20:0] score_sum2 [LANES];
  logic [20:0] score_carry2 [LANES];
  logic [27:0] square_sum2 [LANES];
  logic [27:0] square_carry2 [LANES];
  logic [20:0] score3 [LANES];
  logic [16:0] weight3 [LANES];
  logic [SUM_WIDTH-1:0] product_sum4 [LANES];
  logic [SUM_WIDTH-1:0] product_carry4 [LANES];
  logic [SUM_WIDTH-1:0] total6;

  // Window
  logic [47:0] window;
  logic [47:0] window_base;
  logic [48:0] window_wide;
  logic        window_hold;
  logic [6:0]  since_wave;
  logic        stale;
  logic [35:0] window_scaled;
  logic        scaled_fits;
  logic [31:0] scaled_limit;

  // ==========================================================================
  // Lane capture and buffer write
  // ==========================================================================

  // Output cycle index
  assign out_index = (ifft_valid & ifft_sop) ? 6'd0 : next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
    end else if (ifft_valid) begin
      next_index <= out_index + 6'd1;
    end
  end

  // Lane l takes bin (LANES i + l) mod 8
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_write_lane
    assign write_select[lane] = 3'(LANES * out_index + lane);
    assign lane_bin[lane] = ifft_data[20*write_select[lane] +: 20];

    always_ff @(posedge clk) begin
      write_data[20*lane +: 20] <= lane_bin[lane];
    end
  end

  always_ff @(posedge clk) begin
    write_data[20*LANES] <= ifft_valid;
    write_data[INDEX_LSB +: 6] <= out_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  assign write_enable = 1'b1;
  assign write_address = write_pointer;

  // ==========================================================================
  // Buffer read
  // ==========================================================================

  // The delay in use is loaded when a window opens
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_live <= '0;
    end else if (window_close) begin
      delay_live <= delay;
    end
  end

  assign live_in_range = (delay_live >= 9'd4);
  assign next_in_range = (delay >= 9'd4);
  assign delay_range = ~next_in_range;

  // The read for an error is issued 8 cycles before its product meets the
  // window, so the first reads of a window precede the wave that opens it.
  // While the open window is stale whenever it closes, the reads already
  // take the delay that the next wave will load, so a new window starts
  // with its own delay after a reset and after a gap in the waves.
  assign read_ahead = window_close | (since_wave >= LOOKAHEAD_LIMIT);
  assign read_delay = read_ahead ? delay : delay_live;
  assign read_in_range = read_ahead ? next_in_range : live_in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= '0;
    end else if (since_reset != 10'h3ff) begin
      since_reset <= since_reset + 10'd1;
    end
  end

  // The entry for the error of cycle e is read in cycle e - 1 and was
  // written in cycle e - D + 1, so the read trails the write by D - 2.
  // Entries written before the reset ended are never used.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= '0;
      read_enable <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_address <= write_pointer + 9'd3 - read_delay;
      read_enable <= read_in_range;
      read_fresh <= read_in_range & ({1'b0, since_reset} + 11'd2 >= {2'd0, read_delay});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_fresh_data <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_fresh_data <= read_fresh;
    end
  end

  assign read_use = read_pending & read_fresh_data & read_data[20*LANES];
  assign read_index = read_data[INDEX_LSB +: 6];

  // ==========================================================================
  // Product pipeline
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_product_lane
    logic [13:0]       offset;
    logic [6:0][20:0]  score_plus;
    logic [6:0][20:0]  score_minus;
    logic [13:0][27:0] square_rows;
    logic [10:0][SUM_WIDTH-1:0] product_rows;
    logic [20:0]       score_sum;
    logic [20:0]       score_carry;
    logic [27:0]       square_sum;
    logic [27:0]       square_carry;
    logic [16:0]       weight;
    logic [SUM_WIDTH-1:0] product_sum;
    logic [SUM_WIDTH-1:0] product_carry;

    // Bin offset
    assign read_select[lane] = 3'(LANES * read_index + lane);
    assign offset = {base_live, read_index, read_select[lane]};

    // Error, bin and offset magnitude, zero when the sample does not count
    always_ff @(posedge clk) begin
      error1[lane] <= (err_valid & ~rst) ? err_data[20*lane +: 20] : 20'd0;
      bin1[lane] <= read_use ? read_data[20*lane +: 20] : 20'd0;
      magnitude1[lane] <= read_use ? (offset[13] ? 14'(-offset) : offset) : 14'd0;
    end

    // Score rows, e_Q y_I - e_I y_Q
    cdeq_booth_rows #(
      .MULTIPLICAND_WIDTH (10),
      .MULTIPLIER_WIDTH   (10),
      .WIDTH              (21),
      .SUBTRACT           (1'b0)
    ) u_score_plus (
      .multiplicand (bin1[lane][9:0]),
      .multiplier   (error1[lane][19:10]),
      .rows         (score_plus)
    );

    cdeq_booth_rows #(
      .MULTIPLICAND_WIDTH (10),
      .MULTIPLIER_WIDTH   (10),
      .WIDTH              (21),
      .SUBTRACT           (1'b1)
    ) u_score_minus (
      .multiplicand (bin1[lane][19:10]),
      .multiplier   (error1[lane][9:0]),
      .rows         (score_minus)
    );

    cdeq_csa_tree #(
      .WIDTH (21),
      .ROWS  (14)
    ) u_score_tree (
      .rows  ({score_plus, score_minus}),
      .sum   (score_sum),
      .carry (score_carry)
    );

    // Offset squared
    cdeq_square_rows #(
      .INPUT_WIDTH (14),
      .WIDTH       (28)
    ) u_square (
      .value (magnitude1[lane]),
      .rows  (square_rows)
    );

    cdeq_csa_tree #(
      .WIDTH (28),
      .ROWS  (14)
    ) u_square_tree (
      .rows  (square_rows),
      .sum   (square_sum),
      .carry (square_carry)
    );

    always_ff @(posedge clk) begin
      score_sum2[lane] <= score_sum;
      score_carry2[lane] <= score_carry;
      square_sum2[lane] <= square_sum;
      square_carry2[lane] <= square_carry;
    end

    // Score and weight
    assign weight = 17'((square_sum2[lane] + square_carry2[lane]) >> 10);

    always_ff @(posedge clk) begin
      score3[lane] <= score_sum2[lane] + score_carry2[lane];
      weight3[lane] <= weight;
    end

    // Weighted score, kept in carry-save form as wide as the lane sum
    cdeq_booth_rows #(
      .MULTIPLICAND_WIDTH (21),
      .MULTIPLIER_WIDTH   (18),
      .WIDTH              (SUM_WIDTH),
      .SUBTRACT           (1'b0)
    ) u_product (
      .multiplicand (score3[lane]),
      .multiplier   ({1'b0, weight3[lane]}),
      .rows         (product_rows)
    );

    cdeq_csa_tree #(
      .WIDTH (SUM_WIDTH),
      .ROWS  (11)
    ) u_product_tree (
      .rows  (product_rows),
      .sum   (product_sum),
      .carry (product_carry)
    );

    always_ff @(posedge clk) begin
      product_sum4[lane] <= product_sum;
      product_carry4[lane] <= product_carry;
    end
  end

  // One lane has no lane sum, so its final addition moves up a stage and
  // the sixth stage only delays the result to keep the window boundary.
  if (LANES == 1) begin : gen_single_lane
    logic [SUM_WIDTH-1:0] total5;

    always_ff @(posedge clk) begin
      total5 <= product_sum4[0] + product_carry4[0];
    end

    always_ff @(posedge clk) begin
      total6 <= total5;
    end
  end else begin : gen_lane_sum
    logic [2*LANES-1:0][SUM_WIDTH-1:0] lane_rows;
    logic [SUM_WIDTH-1:0] lane_sum;
    logic [SUM_WIDTH-1:0] lane_carry;
    logic [SUM_WIDTH-1:0] total_sum5;
    logic [SUM_WIDTH-1:0] total_carry5;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_row
      assign lane_rows[2*lane] = product_sum4[lane];
      assign lane_rows[2*lane+1] = product_carry4[lane];
    end

    cdeq_csa_tree #(
      .WIDTH (SUM_WIDTH),
      .ROWS  (2 * LANES)
    ) u_lane_tree (
      .rows  (lane_rows),
      .sum   (lane_sum),
      .carry (lane_carry)
    );

    always_ff @(posedge clk) begin
      total_sum5 <= lane_sum;
      total_carry5 <= lane_carry;
    end

    always_ff @(posedge clk) begin
      total6 <= total_sum5 + total_carry5;
    end
  end

  // ==========================================================================
  // Window accumulator
  // ==========================================================================

  // The closing cycle's sample opens the next window
  assign window_base = window_close ? 48'd0 : window;
  assign window_wide = {window_base[47], window_base} + 49'($signed(total6));
  assign window_hold = window_close ? ~next_in_range : ~live_in_range;

  always_ff @(posedge clk) begin
    if (rst | window_hold) begin
      window <= '0;
    end else if (window_wide[48] != window_wide[47]) begin
      window <= window_wide[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end else begin
      window <= window_wide[47:0];
    end
  end

  // Cycles since the previous wave, saturating above the stale limit
  always_ff @(posedge clk) begin
    if (rst) begin
      since_wave <= 7'h7f;
    end else if (window_close) begin
      since_wave <= 7'd1;
    end else if (since_wave != 7'h7f) begin
      since_wave <= since_wave + 7'd1;
    end
  end

  assign stale = (since_wave > STALE_LIMIT);

  // Scaled contribution
  assign window_scaled = window[47:12];
  assign scaled_fits = (window_scaled[35:31] == {5{window_scaled[35]}});
  assign scaled_limit = window_scaled[35] ? 32'h8000_0000 : 32'h7fff_ffff;
  assign contribution = stale ? 32'd0 : (scaled_fits ? window_scaled[31:0] : scaled_limit);

endmodule
