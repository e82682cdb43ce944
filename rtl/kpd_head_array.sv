// Head array, the 1x1 convolution of each cell's features with the head weights.
module kpd_head_array
  import kpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // FEATURES
  input  logic                     feature_valid,
  input  cell_tag_t                feature_tag,
  input  logic [1023:0]            feature_data,
  output logic                     feature_release,
  input  logic                     score_slot_ready,
  input  logic                     desc_slot_ready,
  output logic                     head_idle,

  // WEIGHT AND SCALE WRITES
  input  logic                     weight_write_valid,
  input  logic [1:0]               weight_write_macro,
  input  logic [7:0]               weight_write_addr,
  input  logic [255:0]             weight_write_data,
  output logic                     weight_write_ready,

  input  frame_entry_t [1:0]       frame_table,

  // ACCUMULATORS
  output logic                     acc_valid,
  output logic [GROUPS-1:0][31:0]  acc_value,
  output logic [GROUPS-1:0][7:0]   acc_channel,
  output logic [GROUPS-1:0][15:0]  acc_scale,
  output logic [GROUPS-1:0][4:0]   acc_shift,
  output cell_tag_t                acc_tag
);

  localparam int WORD_STEPS = 32 / LANES;                        // steps per weight word
  localparam int CHANNEL_STEPS = INPUT_CHANNELS / LANES;
  localparam int STEP_BITS = $clog2(CHANNEL_STEPS);
  localparam int MACRO_CHANNELS = OUTPUT_CHANNELS / 3;
  localparam int DOT_BITS = 16 + $clog2(LANES);
  localparam int ACC_BITS = 23;                                  // holds +-128 x 2^14
  localparam int SCALE_STEP = 3;                                 // never a weight step at three groups
  localparam int BOOTH_BIAS = 43520;                             // 2^9 x 85 per product

  // The dot products carry the Booth bias, so each channel starts from minus its total.
  localparam logic [ACC_BITS-1:0] ACC_START = ACC_BITS'(-(BOOTH_BIAS * INPUT_CHANNELS));

  logic unit_clk;
  logic weight_clk;
  logic feature_clk;
  logic scale_clk;
  logic scale_hold_clk;
  logic tag_clk;
  logic tree_clk;
  logic merge_clk;
  logic sum_clk;
  logic accumulator_clk;
  logic complete_clk;

  // read stage
  logic                 read_active;
  logic [STEP_BITS-1:0] read_step;
  logic [5:0]           read_round;
  logic [1:0]           read_macro;
  logic                 step_last;
  logic                 cell_last;
  logic                 cell_end;
  logic                 decide;
  logic                 go;
  logic                 accept;
  logic                 reject;
  logic                 start;
  logic                 scale_read_step;
  logic [7:0]           weight_address;
  logic [7:0]           scale_address;
  cell_tag_t            cell_tag;
  logic [1:0]           frame_scale_set;
  logic                 frame_scale_default;

  // macros
  logic [2:0]           weight_read;
  logic [2:0]           scale_read;
  logic [2:0]           macro_busy;
  logic [2:0]           write_grant;
  logic [2:0]           sram_ce;
  logic [2:0][7:0]      sram_addr;
  logic [2:0][255:0]    read_data;

  // data stage
  logic                 feature_active;
  logic [STEP_BITS-1:0] feature_step;
  logic                 feature_live;
  logic                 feature_first;
  logic                 feature_last;
  logic                 weight_load;
  logic                 scale_load;
  logic [1:0]           scale_field;
  logic                 scale_default;
  logic [LANES*8-1:0]   feature_selected;
  logic [LANES-1:0][3:0] select_negate;
  logic [LANES-1:0][3:0] select_times_one;
  logic [LANES-1:0][3:0] select_times_two;
  logic [GROUPS-1:0][255:0] weight_word;
  logic [GROUPS-1:0][127:0] scale_word;
  logic                 scale_hold;

  // multiply and accumulate stages
  logic                 operand_valid;
  logic                 operand_first;
  logic                 operand_last;
  logic                 tree_valid;
  logic                 tree_first;
  logic                 tree_last;
  logic                 merge_valid;
  logic                 merge_first;
  logic                 merge_last;
  logic                 sum_valid;
  logic                 sum_first;
  logic                 sum_complete;
  logic [LANES-1:0][3:0] negate;
  logic [LANES-1:0][3:0] times_one;
  logic [LANES-1:0][3:0] times_two;
  logic [GROUPS-1:0][LANES-1:0][7:0] multiplicand;
  logic [GROUPS-1:0][DOT_BITS-1:0]   sum_row;
  logic [GROUPS-1:0][DOT_BITS-1:0]   carry_row;
  logic [GROUPS-1:0][ACC_BITS-1:0]   accumulator;

  // CLOCK GATES
  kpd_clock_gate u_clock_gate_unit (
    .clk         (clk),
    .enable      (feature_valid | weight_write_valid | read_active | feature_active | operand_valid | tree_valid | merge_valid | sum_valid | acc_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  kpd_clock_gate u_clock_gate_weight (
    .clk         (unit_clk),
    .enable      (weight_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  kpd_clock_gate u_clock_gate_feature (
    .clk         (unit_clk),
    .enable      (feature_active),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  kpd_clock_gate u_clock_gate_scale (
    .clk         (unit_clk),
    .enable      (scale_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  kpd_clock_gate u_clock_gate_scale_hold (
    .clk         (unit_clk),
    .enable      (scale_hold),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (scale_hold_clk)
  );

  kpd_clock_gate u_clock_gate_tag (
    .clk         (unit_clk),
    .enable      (head_idle),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  kpd_clock_gate u_clock_gate_tree (
    .clk         (unit_clk),
    .enable      (operand_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  kpd_clock_gate u_clock_gate_merge (
    .clk         (unit_clk),
    .enable      (tree_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  kpd_clock_gate u_clock_gate_sum (
    .clk         (unit_clk),
    .enable      (merge_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  kpd_clock_gate u_clock_gate_accumulator (
    .clk         (unit_clk),
    .enable      (sum_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  kpd_clock_gate u_clock_gate_complete (
    .clk         (unit_clk),
    .enable      (sum_complete),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (complete_clk)
  );

  // CELL SCHEDULE
  // After the last step of a cell the first two steps of the next one are read ahead, since
  // the next cell is only presented after the release. Its start is decided when its first
  // features are read, and a refused start drops both steps and waits idle.
  assign step_last = read_step == STEP_BITS'(CHANNEL_STEPS - 1);
  assign cell_last = step_last & (read_round == 6'(MACRO_CHANNELS - 1)) & ((GROUPS == 3) | (read_macro == 2'd2));
  assign cell_end = read_active & ~head_idle & cell_last;
  assign decide = read_active & head_idle & (read_step == STEP_BITS'(1));
  assign go = feature_valid & score_slot_ready & desc_slot_ready;
  assign accept = decide & go;
  assign reject = decide & ~go;
  assign start = ~read_active & go;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      head_idle <= 1'b1;
      read_step <= '0;
      read_round <= '0;
      read_macro <= '0;
    end
    else begin
      read_active <= read_active ? ~reject : start;
      head_idle <= read_active ? (head_idle ? ~accept : cell_end) : ~start;
      if (reject) begin
        read_step <= '0;
      end
      else if (read_active) begin
        read_step <= step_last ? '0 : read_step + 1'b1;
      end
      if (read_active & step_last) begin
        read_round <= (read_round == 6'(MACRO_CHANNELS - 1)) ? '0 : read_round + 1'b1;
      end
      if (read_active & step_last & (read_round == 6'(MACRO_CHANNELS - 1))) begin
        read_macro <= (read_macro == 2'd2) ? '0 : read_macro + 1'b1;
      end
    end
  end

  // The tag follows the presented cell until a start is accepted.
  always_ff @(posedge tag_clk) cell_tag <= feature_tag;

  assign frame_scale_set = frame_table[cell_tag.frame].scale_set;
  assign frame_scale_default = frame_table[cell_tag.frame].scale_default;

  // MACRO ACCESS
  // Channel c of a group is words 4c to 4c + 3, and its scale is word c / 4 of the frame's set
  // in the next macro.
  assign scale_read_step = read_active & ~head_idle & (read_step == STEP_BITS'(SCALE_STEP));
  assign weight_address = {read_round, read_step[STEP_BITS-1 -: 2]};
  assign scale_address = 8'(SCALE_BASE) + 8'(SCALE_WORDS) * 8'(frame_scale_set) + 8'(read_round[5:2]);

  for (genvar m = 0; m < 3; m++) begin : g_macro
    if (GROUPS == 1) begin : g_turn
      assign weight_read[m] = read_active & (read_macro == 2'(m));
      assign scale_read[m] = scale_read_step & (read_macro == 2'((m + 2) % 3));
    end
    else begin : g_together
      assign weight_read[m] = read_active & (read_step[$clog2(WORD_STEPS)-1:0] == '0);
      assign scale_read[m] = scale_read_step;
    end

    assign macro_busy[m] = weight_read[m] | scale_read[m];
    assign write_grant[m] = weight_write_valid & (weight_write_macro == 2'(m)) & ~macro_busy[m];
    assign sram_ce[m] = macro_busy[m] | write_grant[m];
    assign sram_addr[m] = weight_read[m] ? weight_address : (scale_read[m] ? scale_address : weight_write_addr);
  end

  assign weight_write_ready = (weight_write_macro == 2'd3) | ~macro_busy[weight_write_macro];

  kpd_sram u_weight_sram_0 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (write_grant[0]),
    .addr    (sram_addr[0]),
    .wdata   (weight_write_data),
    .rdata   (read_data[0])
  );

  kpd_sram u_weight_sram_1 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (write_grant[1]),
    .addr    (sram_addr[1]),
    .wdata   (weight_write_data),
    .rdata   (read_data[1])
  );

  kpd_sram u_weight_sram_2 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (write_grant[2]),
    .addr    (sram_addr[2]),
    .wdata   (weight_write_data),
    .rdata   (read_data[2])
  );

  // DATA STAGE CONTROL
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      feature_active <= 1'b0;
      feature_live <= 1'b0;
      feature_release <= 1'b0;
      weight_load <= 1'b0;
      scale_load <= 1'b0;
      scale_hold <= 1'b0;
    end
    else begin
      feature_active <= read_active;
      feature_live <= read_active & (~head_idle | accept);
      feature_release <= cell_end;
      weight_load <= |weight_read;
      scale_load <= scale_read_step;
      scale_hold <= scale_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    feature_step <= read_step;
    feature_first <= read_step == '0;
    feature_last <= step_last;
    scale_field <= read_round[1:0];
    scale_default <= frame_scale_default;
  end

  // FEATURE OPERANDS
  // The features are Booth recoded before their register, which keeps the recoding out of the
  // partial product stage.
  always_comb begin
    feature_selected = '0;
    for (int q = 0; q < CHANNEL_STEPS; q++) begin
      feature_selected = feature_selected | (feature_data[q*LANES*8 +: LANES*8] & {(LANES * 8){feature_step == STEP_BITS'(q)}});
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_booth
    kpd_booth_encoder #(
      .WIDTH (8)
    ) u_booth_encoder (
      .multiplier (feature_selected[8*l +: 8]),
      .negate     (select_negate[l]),
      .times_one  (select_times_one[l]),
      .times_two  (select_times_two[l])
    );
  end

  always_ff @(posedge feature_clk) begin
    negate <= select_negate;
    times_one <= select_times_one;
    times_two <= select_times_two;
  end

  // WEIGHT AND SCALE WORDS
  // At one group the macros take turns, and a macro's data is masked unless it was read for
  // this use, because its output is undefined otherwise.
  if (GROUPS == 1) begin : g_single
    logic [2:0] weight_taken;
    logic [2:0] scale_taken;

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        weight_taken <= '0;
        scale_taken <= '0;
      end
      else begin
        weight_taken <= weight_read;
        scale_taken <= scale_read;
      end
    end

    always_ff @(posedge weight_clk) begin
      weight_word[0] <= (read_data[0] & {256{weight_taken[0]}}) | (read_data[1] & {256{weight_taken[1]}}) | (read_data[2] & {256{weight_taken[2]}});
    end

    assign scale_word[0] = (read_data[0][127:0] & {128{scale_taken[0]}}) | (read_data[1][127:0] & {128{scale_taken[1]}}) | (read_data[2][127:0] & {128{scale_taken[2]}});
    assign multiplicand[0] = weight_word[0];
  end
  else begin : g_triple
    logic [$clog2(WORD_STEPS)-1:0] operand_lane;

    always_ff @(posedge unit_clk) operand_lane <= feature_step[$clog2(WORD_STEPS)-1:0];

    for (genvar g = 0; g < 3; g++) begin : g_group
      always_ff @(posedge weight_clk) weight_word[g] <= read_data[g];

      assign scale_word[g] = read_data[(g+1)%3][127:0];

      always_comb begin
        multiplicand[g] = '0;
        for (int k = 0; k < WORD_STEPS; k++) begin
          multiplicand[g] = multiplicand[g] | (weight_word[g][k*LANES*8 +: LANES*8] & {(LANES * 8){operand_lane == k[$clog2(WORD_STEPS)-1:0]}});
        end
      end
    end
  end

  // A scale is held one cycle before it reaches the outputs, so that it changes in the cycle after
  // its channel's accumulator leaves. Moving the scale read step would not fit at one group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_scale
    logic [20:0] scale_entry;
    logic [15:0] held_scale;
    logic [4:0]  held_shift;

    assign scale_entry = scale_word[g][32*scale_field +: 21];

    always_ff @(posedge scale_clk) begin
      held_scale <= scale_default ? 16'd1 : scale_entry[15:0];
      held_shift <= scale_default ? 5'd0 : scale_entry[20:16];
    end

    always_ff @(posedge scale_hold_clk) begin
      acc_scale[g] <= held_scale;
      acc_shift[g] <= held_shift;
    end
  end

  // MULTIPLY STAGE CONTROL
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      tree_valid <= 1'b0;
      merge_valid <= 1'b0;
      sum_valid <= 1'b0;
      sum_complete <= 1'b0;
      acc_valid <= 1'b0;
    end
    else begin
      operand_valid <= feature_active & (feature_live | accept);
      tree_valid <= operand_valid;
      merge_valid <= tree_valid;
      sum_valid <= merge_valid;
      sum_complete <= merge_valid & merge_last;
      acc_valid <= sum_complete;
    end
  end

  always_ff @(posedge unit_clk) begin
    operand_first <= feature_first;
    operand_last <= feature_last;
    tree_first <= operand_first;
    tree_last <= operand_last;
    merge_first <= tree_first;
    merge_last <= tree_last;
    sum_first <= merge_first;
  end

  // DOT PRODUCTS

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [ACC_BITS-1:0] addend;
    logic [ACC_BITS-1:0] partial_sum;
    logic [ACC_BITS-1:0] partial_carry;

    kpd_dot_product #(
      .LANES (LANES)
    ) u_dot_product (
      .tree_clk     (tree_clk),
      .merge_clk    (merge_clk),
      .sum_clk      (sum_clk),
      .multiplicand (multiplicand[g]),
      .negate       (negate),
      .times_one    (times_one),
      .times_two    (times_two),
      .sum_row      (sum_row[g]),
      .carry_row    (carry_row[g])
    );

    // ACCUMULATE
    assign addend = sum_first ? ACC_START : accumulator[g];
    assign partial_sum = addend ^ ACC_BITS'(sum_row[g]) ^ ACC_BITS'(carry_row[g]);
    assign partial_carry = ((addend & ACC_BITS'(sum_row[g])) | (addend & ACC_BITS'(carry_row[g])) | (ACC_BITS'(sum_row[g]) & ACC_BITS'(carry_row[g]))) << 1;

    always_ff @(posedge accumulator_clk) accumulator[g] <= partial_sum + partial_carry;

    assign acc_value[g] = 32'(signed'(accumulator[g]));

    // OUTPUT CHANNELS
    always_ff @(posedge complete_clk) begin
      if (rst) begin
        acc_channel[g] <= 8'(MACRO_CHANNELS * g + OUTPUT_CHANNELS / GROUPS - 1);
      end
      else begin
        acc_channel[g] <= (acc_channel[g] == 8'(MACRO_CHANNELS * g + OUTPUT_CHANNELS / GROUPS - 1)) ? 8'(MACRO_CHANNELS * g) : acc_channel[g] + 1'b1;
      end
    end
  end

  // The tag is taken as a cell's first channel completes, after the previous cell's last.
  always_ff @(posedge complete_clk) begin
    if (acc_channel[0] == 8'(OUTPUT_CHANNELS / GROUPS - 1)) begin
      acc_tag <= cell_tag;
    end
  end

endmodule
