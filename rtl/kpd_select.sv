// Score storage, keypoint selection and the band queue.
module kpd_select
  import kpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               score_valid,
  input  cell_tag_t          score_tag,
  input  logic [511:0]       score_data,
  output logic               score_ready,

  input  cell_tag_t          next_tag,
  output logic               score_slot_ready,

  input  frame_entry_t [1:0] frame_table,

  output logic               band_valid,
  output band_t              band,
  input  logic               band_ready
);

  localparam int CHAIN_ROWS = 16;
  localparam int WINDOW_COLUMNS = 5;
  localparam int BUFFER_COLUMNS = 8;
  localparam int GROUPS_OF_ROWS = 5;
  localparam logic [6:0] FRONT_ALL = 7'd127;

  // The sequence field is addressed by position, as its name is a keyword.
  localparam int SEQUENCE_LSB = 20;

  // Chain rows per buffer group (chain row = pixel row of the band + 2)
  localparam int GROUP_FIRST [GROUPS_OF_ROWS] = '{0, 2, 6, 10, 14};
  localparam int GROUP_ROWS [GROUPS_OF_ROWS] = '{2, 4, 4, 4, 2};
  localparam int GROUP_MACRO [GROUPS_OF_ROWS] = '{1, 0, 1, 0, 1};
  localparam int GROUP_WORD_ROW [GROUPS_OF_ROWS] = '{2, 0, 0, 0, 0};
  localparam int GROUP_STEP [GROUPS_OF_ROWS] = '{2, 1, 1, 2, 3};

  typedef enum logic [2:0] {
    S_WAIT,
    S_START,
    S_PASS_START,
    S_PASS,
    S_DRAIN,
    S_PUSH,
    S_PUSH_HOLD,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    PUSH_UPPER,
    PUSH_LOWER,
    PUSH_END
  } push_kind_t;

  typedef struct packed {
    logic       frame;
    logic [3:0] slot_row;
    logic [6:0] front;      // columns below are free, FRONT_ALL frees the row
  } slot_record_t;

  typedef struct packed {
    logic [BAND_POINTS-1:0][20:0] points;   // score, row in band, column
    logic [3:0]                   count;
    logic                         frame;
    logic [5:0]                   row;
    logic [3:0]                   slot_row;
    logic                         frame_end;
  } queue_entry_t;

  function automatic logic [1:0] slot_of(input logic [3:0] slot_row);
    case (slot_row)
      4'd0, 4'd3, 4'd6, 4'd9:  return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      default:                 return 2'd2;
    endcase
  endfunction

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    return 8'd0;
      2'd1:    return 8'd80;
      default: return 8'd160;
    endcase
  endfunction

  function automatic logic [3:0] slot_row_after(input logic [3:0] slot_row);
    if (slot_row == 4'd11)
      return 4'd0;
    return slot_row + 4'd1;
  endfunction

  function automatic logic [3:0] slot_row_before(input logic [3:0] slot_row);
    if (slot_row == 4'd0)
      return 4'd11;
    return slot_row - 4'd1;
  endfunction

  logic clk_unit;
  logic clk_settings;
  logic clk_window;
  logic clk_window_bottom;
  logic clk_candidate;
  logic clk_queue_head;
  logic clk_queue_tail;
  logic [GROUPS_OF_ROWS-1:0] clk_buffer;
  logic [GROUPS_OF_ROWS-1:0] buffer_enable;

  // score writes
  logic        score_ready_q;
  logic        write_now;
  logic [7:0]  write_address;

  // progress of the score writes per frame parity
  logic [1:0]       written_any;
  logic [1:0][5:0]  written_row;
  logic [1:0][6:0]  written_column;
  logic [1:0][3:0]  first_slot_row;

  // slot ownership
  slot_record_t [2:0] current_owner;
  slot_record_t [2:0] previous_owner;
  slot_record_t [2:0] current_after;
  slot_record_t [2:0] previous_after;
  logic [1:0]         next_slot;
  logic               next_match;
  logic [6:0]         next_front;

  // frame and pass
  state_t      state;
  push_kind_t  push_kind;
  logic [1:0]  frame_count;
  logic        frame_parity;
  frame_entry_t frame_entry;
  logic        frame_start;
  logic        loading_settings;
  logic [6:0]  width;
  logic [5:0]  height;
  logic [7:0]  threshold;
  logic [9:0]  column_limit;
  logic [5:0]  pass_row;
  logic [5:0]  need_row;
  logic [3:0]  slot_row;
  logic        joint;
  logic [2:0]  pair_low;
  logic [2:0]  pair_high;
  logic        begin_pass;
  logic [5:0]  begin_row;
  logic        list_clear;
  logic [1:0]  drain_count;
  logic        row_done;
  logic        finish;

  // fetch
  logic [6:0]  fetch_column;
  logic [1:0]  fetch_step;
  logic [1:0]  step_now;
  logic [1:0]  last_step;
  logic        fetch_start;
  logic        fetch_want;
  logic        issue;
  logic        issue_last;
  logic        read_0;
  logic        read_1;
  logic [7:0]  read_address_0;
  logic [7:0]  read_address_1;
  logic [7:0]  address_above;
  logic [7:0]  address_middle;
  logic [7:0]  address_below;
  logic        capture_middle;
  logic        capture_edges;
  logic        capture_bottom;
  logic        capture_last;
  logic        fetch_ready;
  logic        fetch_abandon;
  logic        abandon;
  logic        closed_empty;
  logic        closed_cells;
  logic        end_row_before;
  logic        end_row_at;
  logic        end_column_before;
  logic        written_row_after;
  logic        written_row_at;
  logic        written_column_after;
  logic        release_fire;
  logic [6:0]  release_front;
  logic        release_above;

  // score macros
  logic        sram_0_ce;
  logic        sram_1_ce;
  logic [7:0]  sram_0_address;
  logic [7:0]  sram_1_address;
  logic [255:0] sram_0_rdata;
  logic [255:0] sram_1_rdata;

  // window chain
  logic [WINDOW_COLUMNS-1:0][CHAIN_ROWS-1:0][7:0] window;
  logic [WINDOW_COLUMNS-1:0][CHAIN_ROWS-5:0][7:0] window_main;
  logic [WINDOW_COLUMNS-1:0][3:0][7:0]            window_bottom;
  logic [CHAIN_ROWS-1:0][7:0]                     buffer_head;
  logic [3:0]  buffer_count;
  logic [9:0]  next_column;
  logic        pending;
  logic [2:0]  pair;
  logic [5:0]  pair_select;   // one-hot pair, the last bit standing for pairs 5 and above
  logic        shift_q;
  logic        shift_joint_q;
  logic [9:0]  column_after;
  logic        pending_after;
  logic [2:0]  pair_after;
  logic [5:0]  pair_select_after;
  logic [3:0]  count_after;
  logic        shift_after;

  // suppression
  logic [5:0][4:0][7:0] area;
  logic        peak_upper;
  logic        peak_lower;
  logic        candidate_upper;
  logic        candidate_lower;
  logic [7:0]  candidate_score;
  logic [2:0]  candidate_row;
  logic [9:0]  candidate_column;
  logic [20:0] candidate_point;

  // lists
  logic [BAND_POINTS-1:0][20:0] upper_points;
  logic [BAND_POINTS-1:0][20:0] lower_points;
  logic [3:0]  upper_count;
  logic [3:0]  lower_count;

  // queue
  queue_entry_t push_entry;
  queue_entry_t queue_head;
  queue_entry_t queue_tail;
  logic        head_valid;
  logic        tail_valid;
  logic        move_q;
  logic        load_q;
  logic        pop;
  logic        head_valid_after;
  logic        tail_valid_after;
  logic        move_after;
  logic        push_grant;

  logic        unit_enable;

  // CLOCK GATES
  assign frame_parity = frame_count[0];
  assign frame_entry = frame_table[frame_parity];
  assign frame_start = (state == S_WAIT) && frame_entry.live && (frame_entry[SEQUENCE_LSB +: 2] == frame_count);

  assign unit_enable = score_valid | score_ready_q | (state != S_WAIT) | frame_start | head_valid | tail_valid
                     | move_q | load_q;

  kpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  kpd_clock_gate u_clock_gate_settings (
    .clk         (clk_unit),
    .enable      (loading_settings),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_settings)
  );

  kpd_clock_gate u_clock_gate_window (
    .clk         (clk_unit),
    .enable      (shift_q),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  kpd_clock_gate u_clock_gate_window_bottom (
    .clk         (clk_unit),
    .enable      (shift_joint_q),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_window_bottom)
  );

  kpd_clock_gate u_clock_gate_candidate (
    .clk         (clk_unit),
    .enable      (pending),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_candidate)
  );

  kpd_clock_gate u_clock_gate_queue_head (
    .clk         (clk_unit),
    .enable      (move_q),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_queue_head)
  );

  kpd_clock_gate u_clock_gate_queue_tail (
    .clk         (clk_unit),
    .enable      (load_q),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_queue_tail)
  );

  // SCORE WRITES
  // Ready is raised the cycle after valid, and that cycle is kept free of reads.
  assign write_now = score_ready_q & score_valid;
  assign score_ready = score_ready_q;

  always_ff @(posedge clk_unit) begin
    if (rst)
      score_ready_q <= 1'b0;
    else
      score_ready_q <= score_valid && !score_ready_q;
  end

  always_ff @(posedge clk_unit) begin
    if (score_valid && !score_ready_q)
      write_address <= slot_base(slot_of(score_tag.slot_row)) + 8'(score_tag.col);
  end

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      written_any <= '0;
    end
    else begin
      if (write_now) begin
        written_any[score_tag.frame] <= 1'b1;
        written_row[score_tag.frame] <= score_tag.row;
        written_column[score_tag.frame] <= score_tag.col;
        if ((score_tag.row == 6'd0) && (score_tag.col == 7'd0))
          first_slot_row[score_tag.frame] <= score_tag.slot_row;
      end
      if (finish)
        written_any[frame_parity] <= 1'b0;
    end
  end

  // SCORE MACROS
  assign sram_0_ce = write_now | read_0;
  assign sram_1_ce = write_now | read_1;
  assign sram_0_address = write_now ? write_address : read_address_0;
  assign sram_1_address = write_now ? write_address : read_address_1;

  kpd_sram u_score_sram_0 (
    .clk     (clk_unit),
    .scan_en (scan_en),
    .ce      (sram_0_ce),
    .we      (write_now),
    .addr    (sram_0_address),
    .wdata   (score_data[255:0]),
    .rdata   (sram_0_rdata)
  );

  kpd_sram u_score_sram_1 (
    .clk     (clk_unit),
    .scan_en (scan_en),
    .ce      (sram_1_ce),
    .we      (write_now),
    .addr    (sram_1_address),
    .wdata   (score_data[511:256]),
    .rdata   (sram_1_rdata)
  );

  // SLOT OWNERSHIP
  // Each score slot row remembers its present row and the row it replaced, so a cell may write a
  // column once the row before it in that slot has been read there for the last time.
  assign release_front = (fetch_column == width - 7'd1) ? FRONT_ALL : fetch_column + 7'd1;
  assign release_above = pass_row != 6'd0;

  function automatic logic release_hit(input logic owner_frame, input logic [3:0] owner_slot_row, input logic fire,
                                       input logic parity, input logic [3:0] pass_slot_row, input logic above,
                                       input logic all_rows);
    logic hit;
    hit = (owner_slot_row == slot_row_before(pass_slot_row)) && above;
    hit = hit || ((owner_slot_row == pass_slot_row) && all_rows);
    hit = hit || ((owner_slot_row == slot_row_after(pass_slot_row)) && all_rows);
    return fire && (owner_frame == parity) && hit;
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      current_after[k] = current_owner[k];
      previous_after[k] = previous_owner[k];
      if (write_now && (slot_of(score_tag.slot_row) == 2'(k))
          && !((current_owner[k].frame == score_tag.frame) && (current_owner[k].slot_row == score_tag.slot_row))) begin
        previous_after[k] = current_owner[k];
        current_after[k].frame = score_tag.frame;
        current_after[k].slot_row = score_tag.slot_row;
        current_after[k].front = 7'd0;
      end

      if (release_hit(current_after[k].frame, current_after[k].slot_row, release_fire, frame_parity, slot_row,
                      release_above, joint))
        current_after[k].front = release_front;
      if (release_hit(previous_after[k].frame, previous_after[k].slot_row, release_fire, frame_parity, slot_row,
                      release_above, joint))
        previous_after[k].front = release_front;

      if (finish && (current_after[k].frame == frame_parity))
        current_after[k].front = FRONT_ALL;
      if (finish && (previous_after[k].frame == frame_parity))
        previous_after[k].front = FRONT_ALL;
    end
  end

  // Reset records name slot row 15, which no cell row uses, so no release or cell matches them.
  always_ff @(posedge clk_unit) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        current_owner[k] <= '{frame: 1'b0, slot_row: 4'd15, front: FRONT_ALL};
        previous_owner[k] <= '{frame: 1'b0, slot_row: 4'd15, front: FRONT_ALL};
      end
    end
    else begin
      current_owner <= current_after;
      previous_owner <= previous_after;
    end
  end

  assign next_slot = slot_of(next_tag.slot_row);
  assign next_match = (current_owner[next_slot].frame == next_tag.frame)
                    && (current_owner[next_slot].slot_row == next_tag.slot_row);
  assign next_front = next_match ? previous_owner[next_slot].front : current_owner[next_slot].front;
  assign score_slot_ready = next_tag.col < next_front;

  // FRAME SEQUENCE
  assign begin_row = (state == S_START) ? 6'd0 : pass_row + 6'd1;
  assign begin_pass = (state == S_START) || ((state == S_PUSH_HOLD) && (push_kind == PUSH_UPPER) && !joint);
  assign row_done = (state == S_PASS) && (next_column == column_limit) && !pending && !shift_q;
  assign finish = state == S_FINISH;

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      state <= S_WAIT;
      push_kind <= PUSH_UPPER;
      frame_count <= '0;
      loading_settings <= 1'b0;
      list_clear <= 1'b0;
      drain_count <= '0;
    end
    else begin
      loading_settings <= frame_start;
      list_clear <= begin_pass;
      case (state)
        S_WAIT: begin
          if (frame_start)
            state <= S_START;
        end
        S_START: begin
          state <= S_PASS_START;
          drain_count <= '0;
        end
        S_PASS_START: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd1)
            state <= S_PASS;
        end
        S_PASS: begin
          if (abandon) begin
            state <= S_PUSH;
            push_kind <= PUSH_END;
          end
          else if (row_done) begin
            state <= S_DRAIN;
            drain_count <= '0;
          end
        end
        S_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd1) begin
            state <= S_PUSH;
            push_kind <= PUSH_UPPER;
          end
        end
        S_PUSH: begin
          if (push_grant)
            state <= S_PUSH_HOLD;
        end
        S_PUSH_HOLD: begin
          if (push_kind == PUSH_UPPER && joint) begin
            state <= S_PUSH;
            push_kind <= PUSH_LOWER;
          end
          else if (push_kind == PUSH_UPPER) begin
            state <= S_PASS_START;
            drain_count <= '0;
          end
          else begin
            state <= S_FINISH;
          end
        end
        default: begin
          state <= S_WAIT;
          frame_count <= frame_count + 2'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_settings) begin
    width <= frame_entry.width;
    height <= frame_entry.height;
    threshold <= frame_entry.threshold;
    column_limit <= {frame_entry.width, 3'd0} - 10'd2;
  end

  // A pass starts with two settling cycles, after which its row, slot row, read addresses and
  // readiness are all valid. The first pass takes the slot row of cell (0, 0), which is written
  // before its first fetch.
  always_ff @(posedge clk_unit) begin
    if (begin_pass)
      pass_row <= begin_row;
    if (state == S_PASS_START) begin
      joint <= (pass_row + 6'd2) == height;
      pair_low <= (pass_row == 6'd0) ? 3'd2 : 3'd0;
      pair_high <= ((pass_row + 6'd2) == height) ? 3'd5 : 3'd3;
    end
    if (((state == S_PASS_START) || (state == S_PASS)) && (pass_row == 6'd0))
      slot_row <= first_slot_row[frame_parity];
    else if (begin_pass && (state != S_START))
      slot_row <= slot_row_after(slot_row);
  end

  // FETCH
  // A column is fetched once the cell below it is written; the whole frame is dropped instead
  // when the frame has closed before that cell and every cell up to its end is written. The
  // drop decision is registered as separate comparisons of the frame table's end cell and
  // combined after the flops, so the frame table only reaches short compares.
  assign need_row = pass_row + 6'd1;

  always_ff @(posedge clk_unit) begin
    fetch_ready <= written_any[frame_parity]
                 && ((written_row[frame_parity] > need_row)
                     || ((written_row[frame_parity] == need_row) && (written_column[frame_parity] >= fetch_column)));
    closed_empty <= frame_entry.closed && !frame_entry.has_cells;
    closed_cells <= frame_entry.closed && frame_entry.has_cells && written_any[frame_parity];
    end_row_before <= frame_entry.end_row < need_row;
    end_row_at <= frame_entry.end_row == need_row;
    end_column_before <= frame_entry.end_col < fetch_column;
    written_row_after <= written_row[frame_parity] > frame_entry.end_row;
    written_row_at <= written_row[frame_parity] == frame_entry.end_row;
    written_column_after <= written_column[frame_parity] >= frame_entry.end_col;
    address_above <= slot_base(slot_of(slot_row_before(slot_row))) + 8'(fetch_column);
    address_middle <= slot_base(slot_of(slot_row)) + 8'(fetch_column);
    address_below <= slot_base(slot_of(slot_row_after(slot_row))) + 8'(fetch_column);
  end

  assign fetch_abandon = closed_empty
                       || (closed_cells
                           && (end_row_before || (end_row_at && end_column_before))
                           && (written_row_after || (written_row_at && written_column_after)));

  assign last_step = joint ? 2'd3 : 2'd2;
  assign capture_last = joint ? capture_bottom : capture_edges;
  assign fetch_start = (state == S_PASS) && (fetch_step == 2'd0) && (buffer_count == 4'd0)
                     && !capture_middle && !capture_edges && !capture_bottom && (fetch_column < width);
  assign fetch_want = (fetch_step != 2'd0) || (fetch_start && fetch_ready);
  assign abandon = fetch_start && !fetch_ready && fetch_abandon;
  assign step_now = (fetch_step != 2'd0) ? fetch_step : 2'd1;
  assign issue = fetch_want && !score_ready_q;
  assign issue_last = issue && (step_now == last_step);
  assign release_fire = issue_last;

  assign read_0 = issue && (step_now != 2'd3);
  assign read_1 = issue && ((step_now != 2'd2) || release_above);
  assign read_address_0 = (step_now == 2'd1) ? address_middle : address_below;
  assign read_address_1 = (step_now == 2'd1) ? address_middle
                        : (step_now == 2'd2) ? address_above
                        : address_below;

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      fetch_step <= '0;
      capture_middle <= 1'b0;
      capture_edges <= 1'b0;
      capture_bottom <= 1'b0;
    end
    else begin
      capture_middle <= issue && (step_now == 2'd1);
      capture_edges <= issue && (step_now == 2'd2);
      capture_bottom <= issue && (step_now == 2'd3);
      if (state != S_PASS)
        fetch_step <= '0;
      else if (issue)
        fetch_step <= issue_last ? 2'd0 : step_now + 2'd1;
      else if (fetch_want)
        fetch_step <= step_now;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (state == S_PASS_START)
      fetch_column <= '0;
    else if (issue_last)
      fetch_column <= fetch_column + 7'd1;
  end

  // WINDOW CHAIN
  // Pixel columns move from the buffer into the five-column window, one per centre column. The
  // shift of a cycle is decided the cycle before, so the chain gates load from flops.
  always_comb begin
    column_after = next_column;
    pending_after = pending;
    pair_after = pair;
    if (shift_q) begin
      column_after = next_column + 10'd1;
      pending_after = (column_after >= 10'd7) && (column_after <= column_limit);
      pair_after = pair_low;
    end
    else if (pending) begin
      pair_after = pair + 3'd1;
      pending_after = pair != pair_high;
    end
    count_after = capture_last ? 4'(BUFFER_COLUMNS) : buffer_count - 4'(shift_q);
    shift_after = (column_after < column_limit) && (count_after != 4'd0) && (!pending_after || (pair_after == pair_high));
    for (int k = 0; k < 5; k++) begin
      pair_select_after[k] = pair_after == 3'(k);
    end
    pair_select_after[5] = pair_after >= 3'd5;
  end

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      next_column <= '0;
      pending <= 1'b0;
      pair <= '0;
      pair_select <= 6'b000001;
      shift_q <= 1'b0;
      shift_joint_q <= 1'b0;
      buffer_count <= '0;
    end
    else if (state == S_PASS) begin
      next_column <= column_after;
      pending <= pending_after && !abandon;
      pair <= pair_after;
      pair_select <= pair_select_after;
      shift_q <= shift_after && !abandon;
      shift_joint_q <= shift_after && !abandon && joint;
      buffer_count <= count_after;
    end
    else begin
      next_column <= '0;
      pending <= 1'b0;
      pair <= '0;
      pair_select <= 6'b000001;
      shift_q <= 1'b0;
      shift_joint_q <= 1'b0;
      buffer_count <= '0;
    end
  end

  for (genvar g = 0; g < GROUPS_OF_ROWS; g++) begin : g_buffer
    logic capture;

    if (GROUP_STEP[g] == 1) begin : g_middle
      assign capture = capture_middle;
    end
    else if (GROUP_STEP[g] == 2) begin : g_edges
      assign capture = capture_edges;
    end
    else begin : g_bottom
      assign capture = capture_bottom;
    end

    if (g == GROUPS_OF_ROWS - 1) begin : g_joint_only
      assign buffer_enable[g] = shift_joint_q | capture;
    end
    else begin : g_always
      assign buffer_enable[g] = shift_q | capture;
    end

    kpd_clock_gate u_clock_gate_buffer (
      .clk         (clk_unit),
      .enable      (buffer_enable[g]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (clk_buffer[g])
    );

    logic [BUFFER_COLUMNS-1:0][GROUP_ROWS[g]-1:0][7:0] columns;
    logic [255:0] word;

    assign word = (GROUP_MACRO[g] == 0) ? sram_0_rdata : sram_1_rdata;

    always_ff @(posedge clk_buffer[g]) begin
      for (int c = 0; c < BUFFER_COLUMNS; c++) begin
        for (int r = 0; r < GROUP_ROWS[g]; r++) begin
          if (capture)
            columns[c][r] <= word[8 * (8 * (GROUP_WORD_ROW[g] + r) + c) +: 8];
          else if (c < BUFFER_COLUMNS - 1)
            columns[c][r] <= columns[c + 1][r];
        end
      end
    end

    assign buffer_head[GROUP_FIRST[g] +: GROUP_ROWS[g]] = columns[0];
  end

  // Rows 12 to 15 only serve the last two bands of a frame.
  always_ff @(posedge clk_window) begin
    window_main[WINDOW_COLUMNS-2:0] <= window_main[WINDOW_COLUMNS-1:1];
    window_main[WINDOW_COLUMNS-1] <= buffer_head[CHAIN_ROWS-5:0];
  end

  always_ff @(posedge clk_window_bottom) begin
    window_bottom[WINDOW_COLUMNS-2:0] <= window_bottom[WINDOW_COLUMNS-1:1];
    window_bottom[WINDOW_COLUMNS-1] <= buffer_head[CHAIN_ROWS-1:CHAIN_ROWS-4];
  end

  for (genvar c = 0; c < WINDOW_COLUMNS; c++) begin : g_window
    assign window[c] = {window_bottom[c], window_main[c]};
  end

  // SUPPRESSION
  // Two pixels of the centre column a cycle. A neighbour earlier in raster order must be lower,
  // a later one may be equal. Border pixels never reach here, as the schedule skips them.
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < WINDOW_COLUMNS; c++) begin
        area[r][c] = '0;
        for (int k = 0; k < 6; k++) begin
          area[r][c] = area[r][c] | (window[c][r + 2 * k] & {8{pair_select[k]}});
        end
      end
    end
  end

  always_comb begin
    peak_upper = area[2][2] > threshold;
    peak_lower = area[3][2] > threshold;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < WINDOW_COLUMNS; c++) begin
        if ((r < 2) || ((r == 2) && (c < 2))) begin
          peak_upper = peak_upper && (area[r][c] < area[2][2]);
          peak_lower = peak_lower && (area[r + 1][c] < area[3][2]);
        end
        else if ((r > 2) || (c > 2)) begin
          peak_upper = peak_upper && (area[r][c] <= area[2][2]);
          peak_lower = peak_lower && (area[r + 1][c] <= area[3][2]);
        end
      end
    end
  end

  // At most one pixel of a pair is a peak, since each lies in the other's window.
  always_ff @(posedge clk_unit) begin
    if (rst) begin
      candidate_upper <= 1'b0;
      candidate_lower <= 1'b0;
    end
    else begin
      candidate_upper <= pending && (peak_upper || peak_lower) && (pair < 3'd4);
      candidate_lower <= pending && (peak_upper || peak_lower) && (pair >= 3'd4);
    end
  end

  always_ff @(posedge clk_candidate) begin
    candidate_score <= peak_upper ? area[2][2] : area[3][2];
    candidate_row <= {pair[1:0], !peak_upper};
    candidate_column <= next_column - 10'd3;
  end

  assign candidate_point = {candidate_score, candidate_row, candidate_column};

  // BEST EIGHT
  kpd_best_eight u_upper_list (
    .clk          (clk_unit),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (list_clear),
    .insert_valid (candidate_upper),
    .insert_point (candidate_point),
    .points       (upper_points),
    .count        (upper_count)
  );

  kpd_best_eight u_lower_list (
    .clk          (clk_unit),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (list_clear),
    .insert_valid (candidate_lower),
    .insert_point (candidate_point),
    .points       (lower_points),
    .count        (lower_count)
  );

  // BAND QUEUE
  // Bands enter at the tail and move to the head, which drives the port.
  always_comb begin
    push_entry.points = upper_points;
    push_entry.count = upper_count;
    push_entry.frame = frame_parity;
    push_entry.row = pass_row;
    push_entry.slot_row = slot_row;
    push_entry.frame_end = 1'b0;
    if (push_kind == PUSH_LOWER) begin
      push_entry.points = lower_points;
      push_entry.count = lower_count;
      push_entry.row = pass_row + 6'd1;
      push_entry.slot_row = slot_row_after(slot_row);
      push_entry.frame_end = 1'b1;
    end
    else if (push_kind == PUSH_END) begin
      push_entry.count = 4'd0;
      push_entry.frame_end = 1'b1;
    end
  end

  assign pop = head_valid & band_ready;
  assign head_valid_after = (head_valid && !pop) || move_q;
  assign tail_valid_after = (tail_valid && !move_q) || load_q;
  assign move_after = tail_valid_after && !head_valid_after;
  assign push_grant = (state == S_PUSH) && (!tail_valid_after || move_after);

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      move_q <= 1'b0;
      load_q <= 1'b0;
    end
    else begin
      head_valid <= head_valid_after;
      tail_valid <= tail_valid_after;
      move_q <= move_after;
      load_q <= push_grant;
    end
  end

  always_ff @(posedge clk_queue_tail)
    queue_tail <= push_entry;

  always_ff @(posedge clk_queue_head)
    queue_head <= queue_tail;

  always_comb begin
    band_valid = head_valid;
    band.count = queue_head.count;
    band.frame = queue_head.frame;
    band.row = queue_head.row;
    band.slot_row = queue_head.slot_row;
    band.frame_end = queue_head.frame_end;
    for (int k = 0; k < BAND_POINTS; k++) begin
      band.points[k].score = queue_head.points[k][20:13];
      band.points[k].y = {queue_head.row, queue_head.points[k][12:10]};
      band.points[k].x = queue_head.points[k][9:0];
    end
  end

endmodule
