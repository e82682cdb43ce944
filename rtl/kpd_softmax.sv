// Table softmax of the heatmap logits of a cell into 64 pixel scores.
module kpd_softmax
  import kpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         quant_valid,
  input  logic [7:0]   quant_channel,
  input  logic [7:0]   quant_value,
  input  cell_tag_t    quant_tag,

  output logic         score_valid,
  output cell_tag_t    score_tag,
  output logic [511:0] score_data,
  input  logic         score_ready
);

  localparam int PAIRS = (HEAT_CHANNELS + 1) / 2;
  localparam int SCORE_PAIRS = (HEAT_CHANNELS - 1) / 2;
  localparam int SUM_WIDTH = 22;
  localparam int QUOTIENT_WIDTH = 18;
  localparam int REMAINDER_WIDTH = SUM_WIDTH;

  function automatic logic [15:0] exponential(input logic [7:0] distance);
    logic [15:0] mantissa;
    case (distance[3:0])
      4'd0:    mantissa = 16'd32768;
      4'd1:    mantissa = 16'd31379;
      4'd2:    mantissa = 16'd30048;
      4'd3:    mantissa = 16'd28774;
      4'd4:    mantissa = 16'd27554;
      4'd5:    mantissa = 16'd26386;
      4'd6:    mantissa = 16'd25268;
      4'd7:    mantissa = 16'd24196;
      4'd8:    mantissa = 16'd23170;
      4'd9:    mantissa = 16'd22188;
      4'd10:   mantissa = 16'd21247;
      4'd11:   mantissa = 16'd20347;
      4'd12:   mantissa = 16'd19484;
      4'd13:   mantissa = 16'd18658;
      4'd14:   mantissa = 16'd17867;
      default: mantissa = 16'd17109;
    endcase
    return mantissa >> distance[7:4];
  endfunction

  function automatic logic [7:0] saturate(input logic [9:0] product_top);
    if (product_top[9:8] != 2'd0)
      return 8'd255;
    return product_top[7:0];
  endfunction

  logic clk_unit;
  logic clk_input;
  logic clk_collect;
  logic clk_work;
  logic clk_stage_a;
  logic clk_stage_b;
  logic clk_sum;
  logic clk_divide;
  logic clk_stage_c;
  logic clk_scores;

  logic        input_valid;
  logic [6:0]  input_channel;
  logic [7:0]  input_value;
  cell_tag_t   input_tag;

  logic [HEAT_CHANNELS-1:0][7:0] collect;
  logic [HEAT_CHANNELS-1:0]      collect_enable;
  logic [HEAT_CHANNELS-1:0]      clk_entry;
  logic [6:0]  collect_count;
  logic [7:0]  collect_max;
  cell_tag_t   collect_tag;
  logic        collect_full;

  logic [HEAT_CHANNELS-1:0][7:0] work;
  logic [7:0]  work_max;
  cell_tag_t   work_tag;

  logic        summing;
  logic        sum_draining;
  logic        dividing;
  logic        scoring;
  logic        score_draining;
  logic        output_valid;
  logic [5:0]  issue_index;
  logic [4:0]  divide_count;

  logic [7:0]  lane_0_logit;
  logic [7:0]  lane_1_logit;
  logic        lane_1_used;

  logic        stage_a_valid;
  logic        stage_a_score;
  logic        stage_a_lane_1;
  logic [7:0]  stage_a_distance_0;
  logic [7:0]  stage_a_distance_1;

  logic        stage_b_sum;
  logic        stage_b_score;
  logic [15:0] stage_b_exponent_0;
  logic [15:0] stage_b_exponent_1;

  logic [SUM_WIDTH-1:0]       sum;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [REMAINDER_WIDTH:0]   remainder_doubled;
  logic [QUOTIENT_WIDTH-1:0]  reciprocal;

  logic        stage_c_valid;
  logic [1:0][33:0] stage_c_rows_0;   // carry-save product
  logic [1:0][33:0] stage_c_rows_1;

  logic [9:0]  product_0;         // bits 33 to 24 of the product
  logic [9:0]  product_1;

  logic        busy;
  logic        unit_enable;

  // CLOCK GATES
  assign busy = summing | sum_draining | dividing | scoring | score_draining | output_valid;
  assign unit_enable = quant_valid | input_valid | collect_full | busy;

  kpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // The requant drives quant_valid from a flop, so it serves as a registered load enable here.
  kpd_clock_gate u_clock_gate_input (
    .clk         (clk_unit),
    .enable      (quant_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  kpd_clock_gate u_clock_gate_collect (
    .clk         (clk_unit),
    .enable      (input_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_collect)
  );

  kpd_clock_gate u_clock_gate_work (
    .clk         (clk_unit),
    .enable      (collect_full),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_work)
  );

  kpd_clock_gate u_clock_gate_stage_a (
    .clk         (clk_unit),
    .enable      (summing | scoring),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_a)
  );

  kpd_clock_gate u_clock_gate_stage_b (
    .clk         (clk_unit),
    .enable      (stage_a_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_b)
  );

  kpd_clock_gate u_clock_gate_sum (
    .clk         (clk_unit),
    .enable      (collect_full | stage_b_sum),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  kpd_clock_gate u_clock_gate_divide (
    .clk         (clk_unit),
    .enable      (collect_full | dividing),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_divide)
  );

  kpd_clock_gate u_clock_gate_stage_c (
    .clk         (clk_unit),
    .enable      (stage_b_score),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_c)
  );

  kpd_clock_gate u_clock_gate_scores (
    .clk         (clk_unit),
    .enable      (stage_c_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_scores)
  );

  // INPUT REGISTER
  always_ff @(posedge clk_unit) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= quant_valid && (quant_channel < 8'(HEAT_CHANNELS));
  end

  always_ff @(posedge clk_input) begin
    input_channel <= quant_channel[6:0];
    input_value <= quant_value;
    input_tag <= quant_tag;
  end

  // COLLECT BUFFER
  // One gate per logit, so each entry loads without a multiplexer.
  for (genvar k = 0; k < HEAT_CHANNELS; k++) begin : g_entry
    assign collect_enable[k] = input_valid && (input_channel == 7'(k));

    kpd_clock_gate u_clock_gate_entry (
      .clk         (clk_unit),
      .enable      (collect_enable[k]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (clk_entry[k])
    );

    logic [7:0] value;

    always_ff @(posedge clk_entry[k])
      value <= input_value;

    assign collect[k] = value;
  end

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      collect_count <= '0;
      collect_full <= 1'b0;
    end
    else begin
      collect_full <= input_valid && (collect_count == 7'(HEAT_CHANNELS - 1));
      if (input_valid) begin
        if (collect_count == 7'(HEAT_CHANNELS - 1))
          collect_count <= '0;
        else
          collect_count <= collect_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_collect) begin
    collect_tag <= input_tag;
    if ((collect_count == 7'd0) || ($signed(input_value) > $signed(collect_max)))
      collect_max <= input_value;
  end

  // WORK BUFFER
  // The next cell may start to fill the collect buffer at the same edge.
  always_ff @(posedge clk_work) begin
    work <= collect;
    work_max <= collect_max;
    work_tag <= collect_tag;
  end

  // SEQUENCE
  always_ff @(posedge clk_unit) begin
    if (rst) begin
      summing <= 1'b0;
      sum_draining <= 1'b0;
      dividing <= 1'b0;
      scoring <= 1'b0;
      score_draining <= 1'b0;
      output_valid <= 1'b0;
      issue_index <= '0;
      divide_count <= '0;
    end
    else begin
      if (collect_full) begin
        summing <= 1'b1;
        issue_index <= '0;
      end
      else if (summing) begin
        issue_index <= issue_index + 6'd1;
        if (issue_index == 6'(PAIRS - 1)) begin
          summing <= 1'b0;
          sum_draining <= 1'b1;
        end
      end

      if (sum_draining && !stage_a_valid && !stage_b_sum) begin
        sum_draining <= 1'b0;
        dividing <= 1'b1;
        divide_count <= '0;
      end

      if (dividing) begin
        divide_count <= divide_count + 5'd1;
        if (divide_count == 5'(QUOTIENT_WIDTH - 1)) begin
          dividing <= 1'b0;
          scoring <= 1'b1;
          issue_index <= '0;
        end
      end

      if (scoring) begin
        issue_index <= issue_index + 6'd1;
        if (issue_index == 6'(SCORE_PAIRS - 1)) begin
          scoring <= 1'b0;
          score_draining <= 1'b1;
        end
      end

      if (score_draining && !stage_a_valid && !stage_b_score && !stage_c_valid) begin
        score_draining <= 1'b0;
        output_valid <= 1'b1;
      end

      if (output_valid && score_ready)
        output_valid <= 1'b0;
    end
  end

  // STAGE A, DISTANCE TO THE MAXIMUM
  assign lane_0_logit = work[{issue_index, 1'b0}];
  assign lane_1_used = (issue_index != 6'(PAIRS - 1));
  assign lane_1_logit = lane_1_used ? work[{issue_index[4:0], 1'b1}] : work_max;

  always_ff @(posedge clk_unit) begin
    if (rst)
      stage_a_valid <= 1'b0;
    else
      stage_a_valid <= summing | scoring;
  end

  always_ff @(posedge clk_stage_a) begin
    stage_a_score <= scoring;
    stage_a_lane_1 <= lane_1_used;
    stage_a_distance_0 <= work_max - lane_0_logit;
    stage_a_distance_1 <= work_max - lane_1_logit;
  end

  // STAGE B, TABLE EXPONENTIAL
  always_ff @(posedge clk_unit) begin
    if (rst) begin
      stage_b_sum <= 1'b0;
      stage_b_score <= 1'b0;
    end
    else begin
      stage_b_sum <= stage_a_valid && !stage_a_score;
      stage_b_score <= stage_a_valid && stage_a_score;
    end
  end

  always_ff @(posedge clk_stage_b) begin
    stage_b_exponent_0 <= exponential(stage_a_distance_0);
    if (stage_a_lane_1)
      stage_b_exponent_1 <= exponential(stage_a_distance_1);
    else
      stage_b_exponent_1 <= '0;
  end

  // SUM
  always_ff @(posedge clk_sum) begin
    if (collect_full)
      sum <= '0;
    else
      sum <= sum + SUM_WIDTH'(stage_b_exponent_0) + SUM_WIDTH'(stage_b_exponent_1);
  end

  // RECIPROCAL
  // The sum is at least 2^15, so the quotient of 2^32 has no bit above 17 and the remainder
  // starts at 2^14, the dividend bits above bit 17 already shifted in.
  assign remainder_doubled = {remainder, 1'b0};

  always_ff @(posedge clk_divide) begin
    if (collect_full) begin
      remainder <= REMAINDER_WIDTH'(1 << 14);
    end
    else if (remainder_doubled >= (REMAINDER_WIDTH + 1)'(sum)) begin
      remainder <= REMAINDER_WIDTH'(remainder_doubled - (REMAINDER_WIDTH + 1)'(sum));
      reciprocal <= {reciprocal[QUOTIENT_WIDTH-2:0], 1'b1};
    end
    else begin
      remainder <= REMAINDER_WIDTH'(remainder_doubled);
      reciprocal <= {reciprocal[QUOTIENT_WIDTH-2:0], 1'b0};
    end
  end

  // STAGE C, PARTIAL PRODUCTS
  always_ff @(posedge clk_unit) begin
    if (rst)
      stage_c_valid <= 1'b0;
    else
      stage_c_valid <= stage_b_score;
  end

  // The product is kept as two carry-save rows, and the carry propagation is left to stage D.
  logic [QUOTIENT_WIDTH-1:0][33:0] partial_0;
  logic [QUOTIENT_WIDTH-1:0][33:0] partial_1;
  logic [1:0][33:0]                rows_0;
  logic [1:0][33:0]                rows_1;

  always_comb begin
    for (int j = 0; j < QUOTIENT_WIDTH; j++) begin
      partial_0[j] = reciprocal[j] ? 34'(stage_b_exponent_0) << j : '0;
      partial_1[j] = reciprocal[j] ? 34'(stage_b_exponent_1) << j : '0;
    end
  end

  kpd_carry_save_tree #(
    .INPUT_ROWS  (QUOTIENT_WIDTH),
    .OUTPUT_ROWS (2),
    .WIDTH       (34)
  ) u_product_tree_0 (
    .rows_in  (partial_0),
    .rows_out (rows_0)
  );

  kpd_carry_save_tree #(
    .INPUT_ROWS  (QUOTIENT_WIDTH),
    .OUTPUT_ROWS (2),
    .WIDTH       (34)
  ) u_product_tree_1 (
    .rows_in  (partial_1),
    .rows_out (rows_1)
  );

  always_ff @(posedge clk_stage_c) begin
    stage_c_rows_0 <= rows_0;
    stage_c_rows_1 <= rows_1;
  end

  // STAGE D, SCORES
  assign product_0 = 10'((stage_c_rows_0[0] + stage_c_rows_0[1]) >> 24);
  assign product_1 = 10'((stage_c_rows_1[0] + stage_c_rows_1[1]) >> 24);

  // Pairs enter at the top, so pixel 0 ends in byte 0 after the last pair.
  always_ff @(posedge clk_scores) begin
    score_data <= {saturate(product_1), saturate(product_0), score_data[511:16]};
  end

  assign score_valid = output_valid;
  assign score_tag = work_tag;

endmodule
