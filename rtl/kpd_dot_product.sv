// Sum of LANES INT8 products in carry-save form, over three pipeline stages.
module kpd_dot_product #(
  parameter int LANES = 32,
  localparam int WIDTH = 16 + $clog2(LANES)
) (
  input  logic                  tree_clk,
  input  logic                  merge_clk,
  input  logic                  sum_clk,
  input  logic [LANES-1:0][7:0] multiplicand,
  input  logic [LANES-1:0][3:0] negate,
  input  logic [LANES-1:0][3:0] times_one,
  input  logic [LANES-1:0][3:0] times_two,
  output logic [WIDTH-1:0]      sum_row,
  output logic [WIDTH-1:0]      carry_row
);

  localparam int ROWS = 5 * LANES;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // The first stage also selects the partial products, so it takes the fewest levels.
  localparam int LEVELS = level_count();
  localparam int FIRST_LEVELS = LEVELS / 3;
  localparam int LAST_LEVELS = LEVELS / 4;
  localparam int MIDDLE_ROWS = rows_after(FIRST_LEVELS);
  localparam int LATE_ROWS = rows_after(LEVELS - LAST_LEVELS);

  logic [ROWS-1:0][WIDTH-1:0]        product_rows;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] first_rows;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] middle_rows;
  logic [LATE_ROWS-1:0][WIDTH-1:0]   second_rows;
  logic [LATE_ROWS-1:0][WIDTH-1:0]   late_rows;
  logic [1:0][WIDTH-1:0]             last_rows;

  // PARTIAL PRODUCTS
  // Each row is biased by 2^9 to stay unsigned, so the rows sum to the dot product plus
  // 43,520 per lane. The +1 of a negated digit rides in the empty low bits of the next row.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic [9:0] magnitude;
      logic [9:0] flipped;

      assign magnitude = ({10{times_one[l][i]}} & {{2{multiplicand[l][7]}}, multiplicand[l]}) | ({10{times_two[l][i]}} & {multiplicand[l][7], multiplicand[l], 1'b0});
      assign flipped = magnitude ^ {10{negate[l][i]}};

      if (i == 0) begin : g_low
        assign product_rows[l] = WIDTH'({~flipped[9], flipped[8:0]});
      end
      else begin : g_high
        assign product_rows[i*LANES+l] = (WIDTH'({~flipped[9], flipped[8:0]}) << (2 * i)) | (WIDTH'(negate[l][i-1]) << (2 * i - 2));
      end
    end

    assign product_rows[4*LANES+l] = WIDTH'(negate[l][3]) << 6;
  end

  // FIRST STAGE
  kpd_carry_save_tree #(
    .INPUT_ROWS  (ROWS),
    .OUTPUT_ROWS (MIDDLE_ROWS),
    .WIDTH       (WIDTH)
  ) u_first_tree (
    .rows_in  (product_rows),
    .rows_out (first_rows)
  );

  always_ff @(posedge tree_clk) middle_rows <= first_rows;

  // SECOND STAGE
  kpd_carry_save_tree #(
    .INPUT_ROWS  (MIDDLE_ROWS),
    .OUTPUT_ROWS (LATE_ROWS),
    .WIDTH       (WIDTH)
  ) u_middle_tree (
    .rows_in  (middle_rows),
    .rows_out (second_rows)
  );

  always_ff @(posedge merge_clk) late_rows <= second_rows;

  // THIRD STAGE
  kpd_carry_save_tree #(
    .INPUT_ROWS  (LATE_ROWS),
    .OUTPUT_ROWS (2),
    .WIDTH       (WIDTH)
  ) u_last_tree (
    .rows_in  (late_rows),
    .rows_out (last_rows)
  );

  always_ff @(posedge sum_clk) begin
    sum_row <= last_rows[0];
    carry_row <= last_rows[1];
  end

endmodule
