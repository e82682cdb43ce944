// One channel lane of the descriptor sampler, from corner bytes to the rounded INT8 output.
module kpd_sample_lane
  import kpd_pkg::*;
(
  // STAGE CLOCKS
  input  logic            clk_select,
  input  logic            clk_blend,
  input  logic            clk_vertical,
  input  logic            clk_operand,
  input  logic            clk_multiply,
  input  logic            clk_product,
  input  logic            clk_scale,
  input  logic            clk_round,

  // BLEND
  input  logic [3:0][7:0] corner,            // bank order, INT8
  input  logic [3:1]      column_weight,     // odd column, weight bit 0 always set
  input  logic [3:1]      row_weight,        // odd slot row
  input  logic            pass2,             // slice in the blend stage is from the second pass

  // MULTIPLY
  input  logic [14:0]     inverse_root,
  input  logic            direct,            // operands from the inverse root steps
  input  logic [14:0]     direct_left,
  input  logic [15:0]     direct_right,
  input  logic [4:0]      exponent,

  output logic [30:0]     product,
  output logic [1:0][30:0] product_rows,     // carry-save, one cycle ahead of the product
  output logic [7:0]      result
);

  logic [3:0][7:0]    selected;
  logic signed [11:0] upper;
  logic signed [11:0] lower;
  logic [15:0]        value;
  logic               normalize;         // second pass, magnitude times the inverse root
  logic [14:0]        left_operand;
  logic [15:0]        right_operand;
  logic [15:0]        extra_operand;
  logic               operand_sign;
  logic [1:0][30:0]   multiply_rows;     // carry-save product
  logic               multiply_sign;
  logic               product_sign;
  logic [37:0]        scaled;            // product times 127
  logic               scale_sign;
  logic [8:0]         shifted;
  logic               sticky;
  logic               round_sign;

  // SELECT
  always_ff @(posedge clk_select) begin
    selected <= corner;
  end

  // HORIZONTAL BLEND
  // (16 - w) x near + w x far is the sum of near, far and 2^k x (w_k ? far : near) for k = 1..3,
  // because 16 - w has bits 3:1 of w inverted and bit 0 set.
  logic [4:0][11:0] upper_terms;
  logic [4:0][11:0] lower_terms;
  logic [1:0][11:0] upper_rows;
  logic [1:0][11:0] lower_rows;

  always_comb begin
    upper_terms[0] = 12'($signed(selected[0]));
    upper_terms[1] = 12'($signed(selected[1]));
    lower_terms[0] = 12'($signed(selected[2]));
    lower_terms[1] = 12'($signed(selected[3]));
    for (int k = 1; k <= 3; k++) begin
      upper_terms[k+1] = 12'($signed(column_weight[k] ? selected[1] : selected[0])) << k;
      lower_terms[k+1] = 12'($signed(column_weight[k] ? selected[3] : selected[2])) << k;
    end
  end

  kpd_carry_save_tree #(
    .INPUT_ROWS  (5),
    .OUTPUT_ROWS (2),
    .WIDTH       (12)
  ) u_upper_tree (
    .rows_in  (upper_terms),
    .rows_out (upper_rows)
  );

  kpd_carry_save_tree #(
    .INPUT_ROWS  (5),
    .OUTPUT_ROWS (2),
    .WIDTH       (12)
  ) u_lower_tree (
    .rows_in  (lower_terms),
    .rows_out (lower_rows)
  );

  always_ff @(posedge clk_blend) begin
    upper <= upper_rows[0] + upper_rows[1];
    lower <= lower_rows[0] + lower_rows[1];
  end

  // VERTICAL BLEND
  logic [4:0][15:0] vertical_terms;
  logic [1:0][15:0] vertical_rows;

  always_comb begin
    vertical_terms[0] = 16'(upper);
    vertical_terms[1] = 16'(lower);
    for (int k = 1; k <= 3; k++)
      vertical_terms[k+1] = 16'(row_weight[k] ? lower : upper) << k;
  end

  kpd_carry_save_tree #(
    .INPUT_ROWS  (5),
    .OUTPUT_ROWS (2),
    .WIDTH       (16)
  ) u_vertical_tree (
    .rows_in  (vertical_terms),
    .rows_out (vertical_rows)
  );

  always_ff @(posedge clk_vertical) begin
    value <= vertical_rows[0] + vertical_rows[1];
    normalize <= pass2;
  end

  // OPERANDS
  // The value is taken as sign and ones' complement so that the multiplier takes 15 bits, and the
  // missing one is added back as an extra row.
  logic        sign;
  logic [14:0] magnitude;
  logic [14:0] left;
  logic [15:0] right;
  logic [15:0] extra;

  always_comb begin
    sign = value[15];
    magnitude = value[14:0] ^ {15{sign}};
    if (direct) begin
      left = direct_left;
      right = direct_right;
      extra = '0;
    end
    else if (normalize) begin
      left = magnitude;
      right = {1'b0, inverse_root};
      extra = sign ? {1'b0, inverse_root} : '0;
    end
    else begin
      left = magnitude;
      right = {1'b0, magnitude};
      extra = sign ? {magnitude, 1'b1} : '0;
    end
  end

  always_ff @(posedge clk_operand) begin
    left_operand <= left;
    right_operand <= right;
    extra_operand <= extra;
    operand_sign <= sign & ~direct;
  end

  // MULTIPLY
  logic [16:0][30:0] partial;
  logic [1:0][30:0]  rows;

  always_comb begin
    for (int j = 0; j < 16; j++)
      partial[j] = right_operand[j] ? 31'(left_operand) << j : '0;
    partial[16] = 31'(extra_operand);
  end

  kpd_carry_save_tree #(
    .INPUT_ROWS  (17),
    .OUTPUT_ROWS (2),
    .WIDTH       (31)
  ) u_multiply_tree (
    .rows_in  (partial),
    .rows_out (rows)
  );

  always_ff @(posedge clk_multiply) begin
    multiply_rows <= rows;
    multiply_sign <= operand_sign;
  end

  // PRODUCT
  assign product_rows = multiply_rows;

  always_ff @(posedge clk_product) begin
    product <= multiply_rows[0] + multiply_rows[1];
    product_sign <= multiply_sign;
  end

  // SCALE
  always_ff @(posedge clk_scale) begin
    scaled <= (38'(product) << 7) - 38'(product);
    scale_sign <= product_sign;
  end

  // ROUND
  logic [5:0]  position;
  logic [37:0] dropped;

  assign position = 6'd14 + {1'b0, exponent};
  assign dropped = scaled & ~({38{1'b1}} << position);

  always_ff @(posedge clk_round) begin
    shifted <= 9'(scaled >> position);
    sticky <= |dropped;
    round_sign <= scale_sign;
  end

  // OUTPUT
  logic [8:0] rounded;
  logic [6:0] limited;

  assign rounded = {1'b0, shifted[8:1]} + {8'b0, shifted[0] & (sticky | shifted[1])};
  assign limited = (rounded > 9'd127) ? 7'd127 : rounded[6:0];
  assign result = round_sign ? 8'(-{1'b0, limited}) : {1'b0, limited};

endmodule
