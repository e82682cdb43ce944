// Descriptor sampler: band hand-off, corner reads, interpolation, L2 normalization and records.
module kpd_sampler
  import kpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  frame_entry_t [1:0]     frame_table,

  // BANDS FROM THE SELECTION
  input  logic                   band_valid,
  input  band_t                  band,
  output logic                   band_ready,

  // WRITE PROGRESS, LAST CELL WRITTEN PER FRAME PARITY
  input  logic [1:0]             written_any,
  input  logic [1:0][5:0]        written_row,
  input  logic [1:0][6:0]        written_col,

  // SLOT RELEASE
  output logic                   release_valid,
  output logic                   release_all,     // every row of release_frame
  output logic                   release_frame,
  output logic [1:0]             release_slot,

  // CORNER READS, ONE WORD OF ALL FOUR BANKS
  output logic                   read_request,
  output logic [3:0][7:0]        read_address,
  input  logic                   read_grant,
  input  logic [3:0][255:0]      read_data,

  // RECORDS
  output logic                   record_valid,
  output record_t                record,
  input  logic                   record_ready,

  output logic                   busy
);

  localparam int SAMPLE_LANES = 4;
  localparam int WORD_SLICES = 32 / SAMPLE_LANES;
  localparam int POINT_SLICES = 2 * WORD_SLICES;
  localparam int SLICE_BITS = $clog2(WORD_SLICES);
  localparam int GROUP_BITS = $clog2(POINT_SLICES);

  // POINT SCHEDULE
  // Steps of one point. Only the three read steps and the record reservation can hold. A slice
  // reaches the accumulator six cycles after its issue step, and a direct multiply gives its
  // product three steps after its own.
  localparam int STEP_LOAD = 0;
  localparam int STEP_SETUP = 1;
  localparam int STEP_READ_FIRST = 2;
  localparam int STEP_FIRST_PASS = 4;
  localparam int STEP_READ_SECOND = STEP_FIRST_PASS + WORD_SLICES - 2;
  localparam int STEP_NORM = STEP_FIRST_PASS + POINT_SLICES + 6;
  localparam int STEP_SEED = STEP_NORM + 1;
  localparam int STEP_MULTIPLY_A = STEP_NORM + 2;
  localparam int STEP_MULTIPLY_B = STEP_NORM + 5;
  localparam int STEP_SUM = STEP_NORM + 8;
  localparam int STEP_DIFFERENCE = STEP_NORM + 9;
  localparam int STEP_MULTIPLY_C = STEP_NORM + 10;
  localparam int STEP_SECOND_PASS = STEP_NORM + 11;
  localparam int STEP_INVERSE = STEP_NORM + 13;
  localparam int STEP_READ_THIRD = STEP_SECOND_PASS + WORD_SLICES - 2;
  localparam int STEP_LAST = STEP_SECOND_PASS + POINT_SLICES - 1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_POP,
    STATE_START,
    STATE_POINTS,
    STATE_DONE,
    STATE_TRAILER,
    STATE_TRAILER_LOAD
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic [5:0]              step;
  logic [5:0]              step_next;
  logic [2:0]              point_index;
  logic                    advance;
  logic                    record_filling;
  logic                    record_busy;

  // CLOCK GATES
  logic                    clk_band;
  logic                    clk_point;
  logic                    clk_setup;
  logic                    clk_corner;
  logic                    clk_select;
  logic                    clk_blend;
  logic                    clk_vertical;
  logic                    clk_operand;
  logic                    clk_multiply;
  logic                    clk_product;
  logic                    clk_scale;
  logic                    clk_round;
  logic                    clk_accumulator;
  logic                    clk_resolve;
  logic                    clk_norm;
  logic                    clk_seed;
  logic                    clk_sum;
  logic                    clk_difference;
  logic                    clk_inverse;
  logic                    clk_header;
  logic [POINT_SLICES-1:0] clk_descriptor;

  // STEP ENABLES, REGISTERED DECODES OF THE STEP
  logic                    load_enable;
  logic                    setup_enable;
  logic                    issue_enable;
  logic [SLICE_BITS-1:0]   issue_slice;
  logic [GROUP_BITS-1:0]   issue_group;
  logic                    issue_pass2;
  logic                    issue_first;
  logic                    issue_last;
  logic                    direct_enable;
  logic [1:0]              direct_select;
  logic                    norm_enable;
  logic                    seed_enable;
  logic                    sum_enable;
  logic                    difference_enable;
  logic                    inverse_enable;
  logic                    header_enable;
  logic                    trailer_enable;
  logic                    capture;

  // PIPELINE CONTROL
  logic                    issue_valid;
  logic                    select_valid;
  logic [GROUP_BITS-1:0]   select_group;
  logic                    select_pass2;
  logic                    select_first;
  logic                    select_last;
  logic                    blend_valid;
  logic [GROUP_BITS-1:0]   blend_group;
  logic                    blend_pass2;
  logic                    blend_first;
  logic                    blend_last;
  logic                    vertical_valid;
  logic [GROUP_BITS-1:0]   vertical_group;
  logic                    vertical_pass2;
  logic                    vertical_first;
  logic                    vertical_last;
  logic                    operand_valid;
  logic                    operand_direct;
  logic [GROUP_BITS-1:0]   operand_group;
  logic                    operand_pass2;
  logic                    operand_first;
  logic                    operand_last;
  logic                    multiply_accumulate;
  logic                    multiply_round;
  logic                    multiply_direct;
  logic [GROUP_BITS-1:0]   multiply_group;
  logic                    multiply_pass2;
  logic                    multiply_first;
  logic                    multiply_last;
  logic                    resolve_valid;
  logic                    product_round;
  logic [GROUP_BITS-1:0]   product_group;
  logic                    product_last;
  logic                    scale_round;
  logic [GROUP_BITS-1:0]   scale_group;
  logic                    scale_last;
  logic [POINT_SLICES-1:0] round_select;
  logic                    round_last;

  // BAND AND POINT
  band_t                   band_held;
  point_t                  point;
  logic [3:0][6:0]         base;            // address of word 0, halved
  logic [3:1]              column_weight;   // weights are odd, bit 0 is not kept
  logic [3:1]              row_weight;

  // CORNERS AND LANES
  logic [3:0][255:0]       corner;
  logic [SAMPLE_LANES-1:0][30:0] product;
  logic [SAMPLE_LANES-1:0][1:0][30:0] product_rows;
  logic [SAMPLE_LANES-1:0][7:0]  result;

  // INVERSE ROOT
  logic [1:0][36:0]        accumulator_rows;  // carry-save squared norm
  logic [36:0]             accumulator;
  logic [4:0]              exponent;
  logic [15:0]             mantissa;
  logic [14:0]             seed;
  logic [14:0]             seed_value;
  logic [15:0]             third;           // t
  logic [16:0]             difference;      // 98304 - t
  logic [14:0]             inverse_root;

  // RECORD
  logic                    record_trailer;
  logic                    record_frame;
  point_t                  record_point;
  logic [POINT_SLICES-1:0][8*SAMPLE_LANES-1:0] record_descriptor;

  // BAND CHECK
  // A band is taken once the last cell below it is written, or the frame's last cell for the
  // frame's last entry. Cells of one frame are written in raster order.
  logic [6:0]              band_width;
  logic                    band_has_cells;
  logic [5:0]              band_end_row;
  logic [6:0]              band_end_col;
  logic [5:0]              progress_row;
  logic [6:0]              progress_col;
  logic [5:0]              below_row;
  logic                    band_written;

  assign band_width = frame_table[band.frame].width;
  assign band_has_cells = frame_table[band.frame].has_cells;
  assign band_end_row = frame_table[band.frame].end_row;
  assign band_end_col = frame_table[band.frame].end_col;
  assign progress_row = written_row[band.frame];
  assign progress_col = written_col[band.frame];
  assign below_row = band.row + 6'd1;

  always_comb begin
    if (band.frame_end)
      band_written = !band_has_cells
                     || (written_any[band.frame]
                         && ((progress_row > band_end_row)
                             || ((progress_row == band_end_row) && (progress_col >= band_end_col))));
    else
      band_written = written_any[band.frame]
                     && ((progress_row > below_row)
                         || ((progress_row == below_row) && (progress_col >= band_width - 7'd1)));
  end

  // BAND STATE
  logic points_next;
  logic last_point;

  assign last_point = ({1'b0, point_index} + 4'd1) >= band_held.count;
  assign record_busy = record_valid | record_filling;

  always_comb begin
    advance = state == STATE_POINTS;
    if (read_request && !read_grant)
      advance = 1'b0;
    if ((step == 6'(STEP_MULTIPLY_C)) && record_busy)
      advance = 1'b0;
  end

  always_comb begin
    state_next = state;
    step_next = step;
    case (state)
      STATE_IDLE: begin
        if (band_valid && band_written)
          state_next = STATE_POP;
      end
      STATE_POP: begin
        state_next = STATE_START;
      end
      STATE_START: begin
        step_next = '0;
        if (band_held.count == 4'd0)
          state_next = STATE_DONE;
        else
          state_next = STATE_POINTS;
      end
      STATE_POINTS: begin
        if (advance) begin
          if (step == 6'(STEP_LAST)) begin
            step_next = '0;
            if (last_point)
              state_next = STATE_DONE;
          end
          else begin
            step_next = step + 6'd1;
          end
        end
      end
      STATE_DONE: begin
        if (band_held.frame_end)
          state_next = STATE_TRAILER;
        else
          state_next = STATE_IDLE;
      end
      STATE_TRAILER: begin
        if (!record_busy)
          state_next = STATE_TRAILER_LOAD;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign points_next = state_next == STATE_POINTS;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      step <= '0;
      point_index <= '0;
      band_ready <= 1'b0;
      release_valid <= 1'b0;
    end
    else begin
      state <= state_next;
      step <= step_next;
      band_ready <= (state == STATE_IDLE) && (state_next == STATE_POP);
      release_valid <= (state == STATE_DONE) && (band_held.frame_end || (band_held.row != 6'd0));
      if (state == STATE_START)
        point_index <= '0;
      else if (advance && (step == 6'(STEP_LAST)))
        point_index <= point_index + 3'd1;
    end
  end

  // Row j is free once band j + 1 is sampled, and every row of the frame at its last entry.
  always_ff @(posedge clk) begin
    release_all <= band_held.frame_end;
    release_frame <= band_held.frame;
    release_slot <= band_held.slot_row[1:0] - 2'd1;
  end

  // STEP DECODES
  logic                  slice_next;
  logic                  pass2_next;
  logic [5:0]            slice_offset;
  logic [GROUP_BITS-1:0] slice_group;

  always_comb begin
    pass2_next = step_next >= 6'(STEP_SECOND_PASS);
    slice_next = points_next
                 && (((step_next >= 6'(STEP_FIRST_PASS)) && (step_next < 6'(STEP_FIRST_PASS + POINT_SLICES)))
                     || ((step_next >= 6'(STEP_SECOND_PASS)) && (step_next <= 6'(STEP_LAST))));
    if (pass2_next)
      slice_offset = step_next - 6'(STEP_SECOND_PASS);
    else
      slice_offset = step_next - 6'(STEP_FIRST_PASS);
    // The second pass starts on word 1, which the corner registers still hold.
    if (pass2_next)
      slice_group = GROUP_BITS'(slice_offset) ^ GROUP_BITS'(WORD_SLICES);
    else
      slice_group = GROUP_BITS'(slice_offset);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_enable <= 1'b0;
      setup_enable <= 1'b0;
      issue_enable <= 1'b0;
      direct_enable <= 1'b0;
      norm_enable <= 1'b0;
      seed_enable <= 1'b0;
      sum_enable <= 1'b0;
      difference_enable <= 1'b0;
      inverse_enable <= 1'b0;
      header_enable <= 1'b0;
      trailer_enable <= 1'b0;
    end
    else begin
      load_enable <= points_next && (step_next == 6'(STEP_LOAD));
      setup_enable <= points_next && (step_next == 6'(STEP_SETUP));
      issue_enable <= slice_next;
      direct_enable <= points_next
                       && ((step_next == 6'(STEP_MULTIPLY_A))
                           || (step_next == 6'(STEP_MULTIPLY_B))
                           || (step_next == 6'(STEP_MULTIPLY_C)));
      norm_enable <= points_next && (step_next == 6'(STEP_NORM));
      seed_enable <= points_next && (step_next == 6'(STEP_SEED));
      sum_enable <= points_next && (step_next == 6'(STEP_SUM));
      difference_enable <= points_next && (step_next == 6'(STEP_DIFFERENCE));
      inverse_enable <= points_next && (step_next == 6'(STEP_INVERSE));
      header_enable <= points_next && (step_next == 6'(STEP_SECOND_PASS));
      trailer_enable <= state_next == STATE_TRAILER_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    issue_slice <= SLICE_BITS'(slice_offset);
    issue_group <= slice_group;
    issue_pass2 <= pass2_next;
    issue_first <= slice_offset == 6'd0;
    issue_last <= slice_offset == 6'(POINT_SLICES - 1);
    if (step_next == 6'(STEP_MULTIPLY_A))
      direct_select <= 2'd0;
    else if (step_next == 6'(STEP_MULTIPLY_B))
      direct_select <= 2'd1;
    else
      direct_select <= 2'd2;
  end

  // CORNER READS
  logic read_word;

  assign read_request = (state == STATE_POINTS)
                        && ((step == 6'(STEP_READ_FIRST))
                            || (step == 6'(STEP_READ_SECOND))
                            || (step == 6'(STEP_READ_THIRD)));
  assign read_word = step == 6'(STEP_READ_SECOND);

  always_comb begin
    for (int b = 0; b < 4; b++)
      read_address[b] = {base[b], read_word};
  end

  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= read_request && read_grant;
  end

  always_ff @(posedge clk_corner) begin
    corner <= read_data;
  end

  // BAND AND POINT REGISTERS
  always_ff @(posedge clk_band) begin
    band_held <= band;
  end

  always_ff @(posedge clk_point) begin
    point <= band_held.points[point_index];
  end

  // POINT SETUP
  // u = 2x - 7 and v = 2y - 7 in sixteenths of a cell, so the fraction is 2 (x mod 8) + 9 mod 16.
  // Banks hold the even column and the even slot row in their low bits, so the weights are swapped
  // instead of the corner data.
  logic [6:0] column_start;
  logic [3:1] column_fraction;
  logic [1:0] top_slot;
  logic       even_half;
  logic       odd_half;
  logic [3:1] row_fraction;
  logic [5:0] even_pair;
  logic [5:0] odd_pair;

  always_comb begin
    column_start = point.x[9:3] + {6'd0, point.x[2]} - 7'd1;
    column_fraction = {~point.x[2], point.x[1:0]};
    row_fraction = {~point.y[2], point.y[1:0]};
    top_slot = band_held.slot_row[1:0] + {1'b0, point.y[2]} - 2'd1;
    even_half = top_slot[1] ^ top_slot[0];
    odd_half = top_slot[1];
    even_pair = 6'((column_start + 7'd1) >> 1);
    odd_pair = column_start[6:1];
  end

  // For an odd weight w, bits 3:1 of 16 - w are those of w inverted.
  always_ff @(posedge clk_setup) begin
    column_weight <= column_start[0] ? ~column_fraction : column_fraction;
    row_weight <= top_slot[0] ? ~row_fraction : row_fraction;
    base[0] <= (even_half ? 7'd40 : 7'd0) + {1'b0, even_pair};
    base[1] <= (even_half ? 7'd40 : 7'd0) + {1'b0, odd_pair};
    base[2] <= (odd_half ? 7'd40 : 7'd0) + {1'b0, even_pair};
    base[3] <= (odd_half ? 7'd40 : 7'd0) + {1'b0, odd_pair};
  end

  // LANES
  logic [14:0] direct_right_high;
  logic [15:0] direct_right;

  assign direct_right_high = product[0][30:16];

  always_comb begin
    case (direct_select)
      2'd0: direct_right = mantissa;
      2'd1: direct_right = product[0][15:0];
      default: direct_right = difference[15:0];
    endcase
  end

  for (genvar lane = 0; lane < SAMPLE_LANES; lane++) begin : gen_lane
    logic [3:0][7:0] lane_corner;
    logic            lane_direct;
    logic [15:0]     lane_right;

    always_comb begin
      for (int b = 0; b < 4; b++)
        lane_corner[b] = corner[b][(SAMPLE_LANES * 8) * issue_slice + 8 * lane +: 8];
    end

    if (lane == 0) begin : gen_first
      assign lane_direct = direct_enable;
      assign lane_right = direct_right;
    end
    else if (lane == 1) begin : gen_second
      assign lane_direct = direct_enable && (direct_select == 2'd1);
      assign lane_right = {1'b0, direct_right_high};
    end
    else begin : gen_other
      assign lane_direct = 1'b0;
      assign lane_right = '0;
    end

    kpd_sample_lane u_lane (
      .clk_select    (clk_select),
      .clk_blend     (clk_blend),
      .clk_vertical  (clk_vertical),
      .clk_operand   (clk_operand),
      .clk_multiply  (clk_multiply),
      .clk_product   (clk_product),
      .clk_scale     (clk_scale),
      .clk_round     (clk_round),
      .corner        (lane_corner),
      .column_weight (column_weight),
      .row_weight    (row_weight),
      .pass2         (blend_pass2),
      .inverse_root  (inverse_root),
      .direct        (lane_direct),
      .direct_left   (seed),
      .direct_right  (lane_right),
      .exponent      (exponent),
      .product       (product[lane]),
      .product_rows  (product_rows[lane]),
      .result        (result[lane])
    );
  end

  // PIPELINE CONTROL
  assign issue_valid = issue_enable && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      blend_valid <= 1'b0;
      vertical_valid <= 1'b0;
      operand_valid <= 1'b0;
      operand_direct <= 1'b0;
      multiply_accumulate <= 1'b0;
      multiply_round <= 1'b0;
      multiply_direct <= 1'b0;
      resolve_valid <= 1'b0;
      product_round <= 1'b0;
      scale_round <= 1'b0;
      round_select <= '0;
      round_last <= 1'b0;
    end
    else begin
      select_valid <= issue_valid;
      blend_valid <= select_valid;
      vertical_valid <= blend_valid;
      operand_valid <= vertical_valid;
      operand_direct <= direct_enable;
      multiply_accumulate <= operand_valid && !operand_pass2;
      multiply_round <= operand_valid && operand_pass2;
      multiply_direct <= operand_direct;
      resolve_valid <= multiply_accumulate;
      product_round <= multiply_round;
      scale_round <= product_round;
      round_select <= scale_round ? POINT_SLICES'(1) << scale_group : '0;
      round_last <= scale_round && scale_last;
    end
  end

  always_ff @(posedge clk) begin
    select_group <= issue_group;
    select_pass2 <= issue_pass2;
    select_first <= issue_first;
    select_last <= issue_last;
    blend_group <= select_group;
    blend_pass2 <= select_pass2;
    blend_first <= select_first;
    blend_last <= select_last;
    vertical_group <= blend_group;
    vertical_pass2 <= blend_pass2;
    vertical_first <= blend_first;
    vertical_last <= blend_last;
    operand_group <= vertical_group;
    operand_pass2 <= vertical_pass2;
    operand_first <= vertical_first;
    operand_last <= vertical_last;
    multiply_group <= operand_group;
    multiply_pass2 <= operand_pass2;
    multiply_first <= operand_first;
    multiply_last <= operand_last;
    product_group <= multiply_group;
    product_last <= multiply_last;
    scale_group <= product_group;
    scale_last <= product_last;
  end

  // SQUARED NORM
  // The squares are summed from the carry-save products and kept in carry-save form, and the
  // carries are resolved in the next cycle.
  logic [2*SAMPLE_LANES+1:0][36:0] square_terms;
  logic [1:0][36:0]                square_rows;

  always_comb begin
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      square_terms[2*lane] = 37'(product_rows[lane][0]);
      square_terms[2*lane+1] = 37'(product_rows[lane][1]);
    end
    square_terms[2*SAMPLE_LANES] = multiply_first ? '0 : accumulator_rows[0];
    square_terms[2*SAMPLE_LANES+1] = multiply_first ? '0 : accumulator_rows[1];
  end

  kpd_carry_save_tree #(
    .INPUT_ROWS  (2 * SAMPLE_LANES + 2),
    .OUTPUT_ROWS (2),
    .WIDTH       (37)
  ) u_square_tree (
    .rows_in  (square_terms),
    .rows_out (square_rows)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator_rows <= square_rows;
  end

  always_ff @(posedge clk_resolve) begin
    accumulator <= accumulator_rows[0] + accumulator_rows[1];
  end

  // INVERSE ROOT
  // p = floor(log2 N) / 2 from the leading nonzero bit pair, and the mantissa a = N x 2^(14 - 2p).
  logic [4:0]  exponent_next;
  logic [15:0] window;
  logic [37:0] accumulator_pairs;   // one zero bit on top, so every pair is in range

  assign accumulator_pairs = {1'b0, accumulator};

  always_comb begin
    exponent_next = '0;
    for (int pair = 0; pair < 19; pair++) begin
      if (|accumulator_pairs[2 * pair +: 2])
        exponent_next = 5'(pair);
    end
    window = 16'({accumulator, 14'b0} >> {exponent_next, 1'b0});
  end

  always_ff @(posedge clk_norm) begin
    exponent <= exponent_next;
    mantissa <= window;
  end

  // SEED[i] = round(32768 / sqrt((i + 0.5) / 16)). A zero norm gives 0 and an all-zero output.
  always_comb begin
    case (mantissa[15:10])
      6'd16: seed_value = 15'd32268;
      6'd17: seed_value = 15'd31332;
      6'd18: seed_value = 15'd30474;
      6'd19: seed_value = 15'd29682;
      6'd20: seed_value = 15'd28949;
      6'd21: seed_value = 15'd28268;
      6'd22: seed_value = 15'd27632;
      6'd23: seed_value = 15'd27038;
      6'd24: seed_value = 15'd26481;
      6'd25: seed_value = 15'd25956;
      6'd26: seed_value = 15'd25462;
      6'd27: seed_value = 15'd24994;
      6'd28: seed_value = 15'd24552;
      6'd29: seed_value = 15'd24132;
      6'd30: seed_value = 15'd23733;
      6'd31: seed_value = 15'd23354;
      6'd32: seed_value = 15'd22992;
      6'd33: seed_value = 15'd22646;
      6'd34: seed_value = 15'd22315;
      6'd35: seed_value = 15'd21999;
      6'd36: seed_value = 15'd21695;
      6'd37: seed_value = 15'd21404;
      6'd38: seed_value = 15'd21124;
      6'd39: seed_value = 15'd20855;
      6'd40: seed_value = 15'd20596;
      6'd41: seed_value = 15'd20346;
      6'd42: seed_value = 15'd20106;
      6'd43: seed_value = 15'd19873;
      6'd44: seed_value = 15'd19649;
      6'd45: seed_value = 15'd19431;
      6'd46: seed_value = 15'd19221;
      6'd47: seed_value = 15'd19018;
      6'd48: seed_value = 15'd18821;
      6'd49: seed_value = 15'd18630;
      6'd50: seed_value = 15'd18444;
      6'd51: seed_value = 15'd18264;
      6'd52: seed_value = 15'd18090;
      6'd53: seed_value = 15'd17920;
      6'd54: seed_value = 15'd17755;
      6'd55: seed_value = 15'd17594;
      6'd56: seed_value = 15'd17438;
      6'd57: seed_value = 15'd17285;
      6'd58: seed_value = 15'd17137;
      6'd59: seed_value = 15'd16992;
      6'd60: seed_value = 15'd16851;
      6'd61: seed_value = 15'd16714;
      6'd62: seed_value = 15'd16579;
      6'd63: seed_value = 15'd16448;
      default: seed_value = 15'd0;
    endcase
  end

  always_ff @(posedge clk_seed) begin
    seed <= seed_value;
  end

  // t = (a x Y0 x Y0) >> 29 from the two halves of a x Y0
  logic [45:0] cube;

  assign cube = {product[1][29:0], 16'b0} + {15'b0, product[0][30:0]};

  always_ff @(posedge clk_sum) begin
    third <= 16'(cube >> 29);
  end

  always_ff @(posedge clk_difference) begin
    difference <= 17'd98304 - {1'b0, third};
  end

  // Y1 = (Y0 x (98304 - t)) >> 16, bit 16 of the difference added as Y0
  always_ff @(posedge clk_inverse) begin
    inverse_root <= product[0][30:16] + (difference[16] ? seed : 15'd0);
  end

  // RECORD
  always_ff @(posedge clk_header) begin
    record_trailer <= trailer_enable;
    record_frame <= band_held.frame;
    record_point <= point;
  end

  for (genvar group = 0; group < POINT_SLICES; group++) begin : gen_descriptor
    kpd_clock_gate u_clock_gate_descriptor (
      .clk         (clk),
      .enable      (round_select[group]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (clk_descriptor[group])
    );

    logic [8*SAMPLE_LANES-1:0] stored;

    always_ff @(posedge clk_descriptor[group]) begin
      stored <= result;
    end

    assign record_descriptor[group] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_filling <= 1'b0;
    end
    else begin
      if (round_last || trailer_enable)
        record_valid <= 1'b1;
      else if (record_ready)
        record_valid <= 1'b0;
      if ((step == 6'(STEP_MULTIPLY_C)) && advance)
        record_filling <= 1'b1;
      else if (round_last)
        record_filling <= 1'b0;
    end
  end

  assign record.trailer = record_trailer;
  assign record.frame = record_frame;
  assign record.point = record_point;
  assign record.descriptor = record_descriptor;

  assign busy = (state != STATE_IDLE)
                || band_ready
                || release_valid
                || capture
                || select_valid
                || blend_valid
                || vertical_valid
                || operand_valid
                || operand_direct
                || multiply_accumulate
                || multiply_round
                || multiply_direct
                || resolve_valid
                || product_round
                || scale_round
                || (|round_select)
                || record_valid;

  // FINE CLOCK GATES
  kpd_clock_gate u_clock_gate_band (
    .clk         (clk),
    .enable      (band_ready),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_band)
  );

  kpd_clock_gate u_clock_gate_point (
    .clk         (clk),
    .enable      (load_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_point)
  );

  kpd_clock_gate u_clock_gate_setup (
    .clk         (clk),
    .enable      (setup_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_setup)
  );

  kpd_clock_gate u_clock_gate_corner (
    .clk         (clk),
    .enable      (capture),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_corner)
  );

  kpd_clock_gate u_clock_gate_select (
    .clk         (clk),
    .enable      (issue_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  kpd_clock_gate u_clock_gate_blend (
    .clk         (clk),
    .enable      (select_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_blend)
  );

  kpd_clock_gate u_clock_gate_vertical (
    .clk         (clk),
    .enable      (blend_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_vertical)
  );

  kpd_clock_gate u_clock_gate_operand (
    .clk         (clk),
    .enable      (vertical_valid | direct_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  kpd_clock_gate u_clock_gate_multiply (
    .clk         (clk),
    .enable      (operand_valid | operand_direct),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_multiply)
  );

  kpd_clock_gate u_clock_gate_product (
    .clk         (clk),
    .enable      (multiply_round | multiply_direct),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  kpd_clock_gate u_clock_gate_scale (
    .clk         (clk),
    .enable      (product_round),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_scale)
  );

  kpd_clock_gate u_clock_gate_round (
    .clk         (clk),
    .enable      (scale_round),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_round)
  );

  kpd_clock_gate u_clock_gate_accumulator (
    .clk         (clk),
    .enable      (multiply_accumulate),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  kpd_clock_gate u_clock_gate_resolve (
    .clk         (clk),
    .enable      (resolve_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_resolve)
  );

  kpd_clock_gate u_clock_gate_norm (
    .clk         (clk),
    .enable      (norm_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_norm)
  );

  kpd_clock_gate u_clock_gate_seed (
    .clk         (clk),
    .enable      (seed_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_seed)
  );

  kpd_clock_gate u_clock_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  kpd_clock_gate u_clock_gate_difference (
    .clk         (clk),
    .enable      (difference_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_difference)
  );

  kpd_clock_gate u_clock_gate_inverse (
    .clk         (clk),
    .enable      (inverse_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_inverse)
  );

  kpd_clock_gate u_clock_gate_header (
    .clk         (clk),
    .enable      (header_enable | trailer_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_header)
  );

endmodule
