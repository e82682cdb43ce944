// One channel lane of the descriptor sampler, from corner bytes to the rounded INT8 output.
module kpd_sample_lane
  import kpd_pkg::*;
(
  // STAGE CLOCKS
  input  logic            clk_blend,
  input  logic            clk_vertical,
  input  logic            clk_multiply,
  input  logic            clk_product,
  input  logic            clk_round,

  // BLEND
  input  logic [3:0][7:0] corner,            // bank order, INT8
  input  logic [3:1]      column_weight,     // odd column, weight bit 0 always set
  input  logic [3:1]      row_weight,        // odd slot row

  // MULTIPLY
  input  logic            normalize,         // second pass, magnitude times the inverse root
  input  logic [14:0]     inverse_root,
  input  logic            direct,            // operands from the inverse root steps
  input  logic [14:0]     direct_left,
  input  logic [15:0]     direct_right,
  input  logic            scale,             // product times 127
  input  logic [4:0]      exponent,

  output logic [37:0]     product,
  output logic [7:0]      result
);

  logic signed [11:0] upper;
  logic signed [11:0] lower;
  logic               sign;
  logic [14:0]        magnitude;
  logic [23:0]        low_part;
  logic [22:0]        high_part;
  logic               product_sign;
  logic               multiply_sign;
  logic [8:0]         shifted;
  logic               sticky;
  logic               round_sign;

  // HORIZONTAL BLEND
  // (16 - w) x near + w x far is formed as 16 x near + w x (far - near). Every weight is odd.
  logic signed [11:0] upper_difference;
  logic signed [11:0] lower_difference;
  logic signed [11:0] upper_next;
  logic signed [11:0] lower_next;

  always_comb begin
    upper_difference = 12'($signed(corner[1])) - 12'($signed(corner[0]));
    lower_difference = 12'($signed(corner[3])) - 12'($signed(corner[2]));
    upper_next = (12'($signed(corner[0])) <<< 4)
                 + upper_difference
                 + (column_weight[1] ? upper_difference <<< 1 : 12'sd0)
                 + (column_weight[2] ? upper_difference <<< 2 : 12'sd0)
                 + (column_weight[3] ? upper_difference <<< 3 : 12'sd0);
    lower_next = (12'($signed(corner[2])) <<< 4)
                 + lower_difference
                 + (column_weight[1] ? lower_difference <<< 1 : 12'sd0)
                 + (column_weight[2] ? lower_difference <<< 2 : 12'sd0)
                 + (column_weight[3] ? lower_difference <<< 3 : 12'sd0);
  end

  always_ff @(posedge clk_blend) begin
    upper <= upper_next;
    lower <= lower_next;
  end

  // VERTICAL BLEND
  // The value is kept as sign and ones' complement so that the multiplier takes 15 bits, and the
  // missing one is added back there as an extra row.
  logic signed [15:0] vertical_difference;
  logic signed [15:0] value;

  always_comb begin
    vertical_difference = 16'(lower) - 16'(upper);
    value = (16'(upper) <<< 4)
            + vertical_difference
            + (row_weight[1] ? vertical_difference <<< 1 : 16'sd0)
            + (row_weight[2] ? vertical_difference <<< 2 : 16'sd0)
            + (row_weight[3] ? vertical_difference <<< 3 : 16'sd0);
  end

  always_ff @(posedge clk_vertical) begin
    sign <= value[15];
    magnitude <= value[14:0] ^ {15{value[15]}};
  end

  // MULTIPLY
  logic [14:0] left;
  logic [15:0] right;
  logic [15:0] extra;

  always_comb begin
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

  always_ff @(posedge clk_multiply) begin
    low_part <= left * right[7:0] + {8'b0, extra};
    high_part <= left * right[15:8];
    multiply_sign <= sign & ~direct;
  end

  // PRODUCT
  always_ff @(posedge clk_product) begin
    if (scale)
      product <= {high_part, 15'b0} + {7'b0, low_part, 7'b0} - {7'b0, high_part, 8'b0} - {14'b0, low_part};
    else
      product <= {7'b0, high_part, 8'b0} + {14'b0, low_part};
    product_sign <= multiply_sign;
  end

  // ROUND
  logic [5:0]  position;
  logic [37:0] dropped;

  assign position = 6'd14 + {1'b0, exponent};
  assign dropped = product & ~({38{1'b1}} << position);

  always_ff @(posedge clk_round) begin
    shifted <= 9'(product >> position);
    sticky <= |dropped;
    round_sign <= product_sign;
  end

  // OUTPUT
  logic [8:0] rounded;
  logic [6:0] limited;

  assign rounded = {1'b0, shifted[8:1]} + {8'b0, shifted[0] & (sticky | shifted[1])};
  assign limited = (rounded > 9'd127) ? 7'd127 : rounded[6:0];
  assign result = round_sign ? 8'(-{1'b0, limited}) : {1'b0, limited};

endmodule
