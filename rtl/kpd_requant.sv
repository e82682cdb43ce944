// Requantization of the accumulators to INT8, one channel a cycle.
module kpd_requant
  import kpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     acc_valid,
  input  logic [GROUPS-1:0][31:0]  acc_value,
  input  logic [GROUPS-1:0][7:0]   acc_channel,
  input  logic [GROUPS-1:0][15:0]  acc_scale,
  input  logic [GROUPS-1:0][4:0]   acc_shift,
  input  cell_tag_t                acc_tag,

  output logic                     quant_valid,
  output logic [7:0]               quant_channel,
  output logic [7:0]               quant_value,
  output cell_tag_t                quant_tag
);

  localparam int DIGITS = 9;                                     // radix-4 digits of the unsigned scale
  localparam int PRODUCT_BITS = 48;

  // Each row is biased by 2^33 to stay unsigned, and the constant row removes the bias.
  localparam logic [PRODUCT_BITS-1:0] PRODUCT_START = PRODUCT_BITS'(-(64'd87381 << 33));

  logic unit_clk;
  logic input_clk;
  logic operand_clk;
  logic rows_clk;
  logic low_clk;
  logic product_clk;
  logic round_clk;
  logic output_clk;

  // serializer
  logic [GROUPS-1:0]   serial_valid;
  logic [31:0]         group_value [GROUPS];
  logic [7:0]          group_channel [GROUPS];
  logic [15:0]         group_scale [GROUPS];
  logic [4:0]          group_shift [GROUPS];
  logic [31:0]         select_value;
  logic [7:0]          select_channel;
  logic [15:0]         select_scale;
  logic [4:0]          select_shift;
  cell_tag_t           cell_tag;

  // operands
  logic [DIGITS-1:0]   select_negate;
  logic [DIGITS-1:0]   select_times_one;
  logic [DIGITS-1:0]   select_times_two;
  logic                operand_valid;
  logic [31:0]         operand_value;
  logic [DIGITS-1:0]   operand_negate;
  logic [DIGITS-1:0]   operand_times_one;
  logic [DIGITS-1:0]   operand_times_two;
  logic [4:0]          operand_shift;
  logic [7:0]          operand_channel;

  // product
  logic [DIGITS:0][PRODUCT_BITS-1:0] product_rows;
  logic [1:0][PRODUCT_BITS-1:0]      tree_rows;
  logic                rows_valid;
  logic [PRODUCT_BITS-1:0] sum_row;
  logic [PRODUCT_BITS-1:0] carry_row;
  logic [4:0]          rows_shift;
  logic [7:0]          rows_channel;
  logic                low_valid;
  logic [24:0]         low_sum;         // low half of the product and its carry
  logic [23:0]         high_sum_row;
  logic [23:0]         high_carry_row;
  logic [4:0]          low_shift;
  logic [7:0]          low_channel;
  logic                product_valid;
  logic [PRODUCT_BITS-1:0] product;
  logic [4:0]          product_shift;
  logic [7:0]          product_channel;

  // rounding
  logic [PRODUCT_BITS-1:0] shifted;
  logic                round_half;
  logic                round_sticky;
  logic                round_valid;
  logic [7:0]          round_low;
  logic                round_up;
  logic                round_over;
  logic                round_under;
  logic [7:0]          round_channel;

  // CLOCK GATES
  kpd_clock_gate u_clock_gate_unit (
    .clk         (clk),
    .enable      ((|serial_valid) | operand_valid | rows_valid | low_valid | product_valid | round_valid | quant_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  kpd_clock_gate u_clock_gate_input (
    .clk         (unit_clk),
    .enable      (acc_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  kpd_clock_gate u_clock_gate_operand (
    .clk         (unit_clk),
    .enable      (|serial_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  kpd_clock_gate u_clock_gate_rows (
    .clk         (unit_clk),
    .enable      (operand_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  kpd_clock_gate u_clock_gate_low (
    .clk         (unit_clk),
    .enable      (rows_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  kpd_clock_gate u_clock_gate_product (
    .clk         (unit_clk),
    .enable      (low_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  kpd_clock_gate u_clock_gate_round (
    .clk         (unit_clk),
    .enable      (product_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  kpd_clock_gate u_clock_gate_output (
    .clk         (unit_clk),
    .enable      (round_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // SERIALIZER
  // Group 0 is taken while the accumulators show it, the other groups in the next cycles.
  assign serial_valid[0] = acc_valid;
  assign group_value[0] = acc_value[0];
  assign group_channel[0] = acc_channel[0];
  assign group_scale[0] = acc_scale[0];
  assign group_shift[0] = acc_shift[0];

  for (genvar g = 1; g < GROUPS; g++) begin : g_hold
    always_ff @(posedge unit_clk) begin
      if (rst) begin
        serial_valid[g] <= 1'b0;
      end
      else begin
        serial_valid[g] <= serial_valid[g-1];
      end
    end

    always_ff @(posedge input_clk) begin
      group_value[g] <= acc_value[g];
      group_channel[g] <= acc_channel[g];
      group_scale[g] <= acc_scale[g];
      group_shift[g] <= acc_shift[g];
    end
  end

  always_comb begin
    select_value = group_value[0];
    select_channel = group_channel[0];
    select_scale = group_scale[0];
    select_shift = group_shift[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (serial_valid[g]) begin
        select_value = group_value[g];
        select_channel = group_channel[g];
        select_scale = group_scale[g];
        select_shift = group_shift[g];
      end
    end
  end

  // A cell's tag is kept from its channel 0 until the next cell's channel 0 leaves.
  always_ff @(posedge input_clk) begin
    if (acc_channel[0] == 8'd0) begin
      cell_tag <= acc_tag;
    end
  end

  // OPERANDS
  kpd_booth_encoder #(
    .WIDTH (2 * DIGITS)
  ) u_booth_encoder (
    .multiplier ({2'b00, select_scale}),
    .negate     (select_negate),
    .times_one  (select_times_one),
    .times_two  (select_times_two)
  );

  always_ff @(posedge operand_clk) begin
    operand_value <= select_value;
    operand_negate <= select_negate;
    operand_times_one <= select_times_one;
    operand_times_two <= select_times_two;
    operand_shift <= select_shift;
    operand_channel <= select_channel;
  end

  // PARTIAL PRODUCTS
  // The +1 of a negated digit rides in the empty low bits of the next row. The top digit is
  // never negative, and its bit goes into a zero bit of the constant row.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [33:0] magnitude;
    logic [33:0] flipped;

    assign magnitude = ({34{operand_times_one[i]}} & {{2{operand_value[31]}}, operand_value}) | ({34{operand_times_two[i]}} & {operand_value[31], operand_value, 1'b0});
    assign flipped = magnitude ^ {34{operand_negate[i]}};

    if (i == 0) begin : g_low
      assign product_rows[i] = PRODUCT_BITS'({~flipped[33], flipped[32:0]});
    end
    else begin : g_high
      assign product_rows[i] = (PRODUCT_BITS'({~flipped[33], flipped[32:0]}) << (2 * i)) | (PRODUCT_BITS'(operand_negate[i-1]) << (2 * i - 2));
    end
  end

  assign product_rows[DIGITS] = PRODUCT_START | (PRODUCT_BITS'(operand_negate[DIGITS-1]) << (2 * DIGITS - 2));

  kpd_carry_save_tree #(
    .INPUT_ROWS  (DIGITS + 1),
    .OUTPUT_ROWS (2),
    .WIDTH       (PRODUCT_BITS)
  ) u_tree (
    .rows_in  (product_rows),
    .rows_out (tree_rows)
  );

  always_ff @(posedge rows_clk) begin
    sum_row <= tree_rows[0];
    carry_row <= tree_rows[1];
    rows_shift <= operand_shift;
    rows_channel <= operand_channel;
  end

  // CARRY PROPAGATE ADD
  // The add is split into halves over two cycles to keep its carry chain short after mapping.
  always_ff @(posedge low_clk) begin
    low_sum <= {1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]};
    high_sum_row <= sum_row[47:24];
    high_carry_row <= carry_row[47:24];
    low_shift <= rows_shift;
    low_channel <= rows_channel;
  end

  always_ff @(posedge product_clk) begin
    product <= {high_sum_row + high_carry_row + 24'(low_sum[24]), low_sum[23:0]};
    product_shift <= low_shift;
    product_channel <= low_channel;
  end

  // ROUNDING
  // Half to even: up when the first dropped bit is set and either a lower dropped bit or the
  // kept LSB is set.
  assign shifted = PRODUCT_BITS'($signed(product) >>> product_shift);

  always_comb begin
    round_half = 1'b0;
    round_sticky = 1'b0;
    for (int i = 0; i < 31; i++) begin
      round_half = round_half | (product[i] & (product_shift == 5'(i + 1)));
      round_sticky = round_sticky | (product[i] & (product_shift > 5'(i + 1)));
    end
  end

  always_ff @(posedge round_clk) begin
    round_low <= shifted[7:0];
    round_up <= round_half & (round_sticky | shifted[0]);
    round_over <= ~shifted[PRODUCT_BITS-1] & (|shifted[PRODUCT_BITS-2:7]);
    round_under <= shifted[PRODUCT_BITS-1] & ~(&shifted[PRODUCT_BITS-2:7]);
    round_channel <= product_channel;
  end

  // CLAMP
  always_ff @(posedge output_clk) begin
    if (round_under) begin
      quant_value <= 8'h80;
    end
    else if (round_over | (round_up & (round_low == 8'h7F))) begin
      quant_value <= 8'h7F;
    end
    else begin
      quant_value <= round_low + 8'(round_up);
    end
    quant_channel <= round_channel;
    if (round_channel == 8'd0) begin
      quant_tag <= cell_tag;
    end
  end

  // VALIDS
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      rows_valid <= 1'b0;
      low_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
      quant_valid <= 1'b0;
    end
    else begin
      operand_valid <= |serial_valid;
      rows_valid <= operand_valid;
      low_valid <= rows_valid;
      product_valid <= low_valid;
      round_valid <= product_valid;
      quant_valid <= round_valid;
    end
  end

endmodule
