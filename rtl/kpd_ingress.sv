// West stream port, configuration parser, frame table and feature cell buffers.
module kpd_ingress
  import kpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // WEST STREAM
  input  logic [127:0]       s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  input  logic [1:0]         s_axis_tuser,
  output logic               s_axis_tready,

  // CELLS TO THE HEAD ARRAY
  output logic               feature_valid,
  output cell_tag_t          feature_tag,
  output logic [1023:0]      feature_data,
  input  logic               feature_release,
  input  logic               head_idle,

  // WEIGHT AND SCALE WRITES
  output logic               weight_write_valid,
  output logic [1:0]         weight_write_macro,
  output logic [7:0]         weight_write_addr,
  output logic [255:0]       weight_write_data,
  input  logic               weight_write_ready,

  // FRAME TABLE
  output frame_entry_t [1:0] frame_table,
  input  logic               frame_retire,
  input  logic               frame_retire_parity
);

  // BEAT KINDS AND PACKET KINDS
  localparam logic [1:0] USER_FEATURE = 2'b00;
  localparam logic [1:0] USER_DATA = 2'b01;
  localparam logic [1:0] USER_START = 2'b10;
  localparam logic [1:0] USER_HEADER = 2'b11;
  localparam logic [1:0] PACKET_EMPTY = 2'd0;     // frame size or threshold
  localparam logic [1:0] PACKET_SCALES = 2'd1;
  localparam logic [1:0] PACKET_WEIGHTS = 2'd2;
  localparam logic [1:0] PACKET_UNKNOWN = 2'd3;   // unknown type, its data beats are dropped
  localparam logic [10:0] SCALE_LIMIT = 11'(SCALE_BEATS);
  localparam logic [10:0] WEIGHT_LIMIT = 11'(WEIGHT_BEATS);
  localparam logic [7:0] WEIGHT_LAST_ADDR = 8'(WEIGHT_WORDS - 1);
  localparam logic [7:0] SCALE_ADDR_0 = 8'(SCALE_BASE);
  localparam logic [7:0] SCALE_ADDR_1 = 8'(SCALE_BASE + SCALE_WORDS);
  localparam logic [7:0] SCALE_ADDR_2 = 8'(SCALE_BASE + 2 * SCALE_WORDS);
  localparam logic [7:0] SCALE_LAST_0 = 8'(SCALE_BASE + SCALE_WORDS - 1);
  localparam logic [7:0] SCALE_LAST_1 = 8'(SCALE_BASE + 2 * SCALE_WORDS - 1);
  localparam logic [7:0] SCALE_LAST_2 = 8'(SCALE_BASE + 3 * SCALE_WORDS - 1);

  // CLOCKS
  logic unit_clk;
  logic skid_clk;
  logic beat_clk;
  logic parser_clk;
  logic table_clk;
  logic write_clk;
  logic write_low_clk;
  logic write_high_clk;

  // INPUT HANDSHAKE
  logic         input_ready;
  logic         input_ready_next;
  logic         input_take;

  // SKID AND BEAT REGISTERS
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [1:0]   skid_user;
  logic         beat_valid;
  logic         beat_valid_next;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [1:0]   beat_user;
  logic [1:0]   beat_user_next;
  logic         beat_take;
  logic         head_free;
  logic         beat_load;

  // GATE ENABLES
  logic         unit_enable;
  logic         beat_enable;
  logic         beat_gate;
  logic         beat_gate_next;
  logic         parser_enable;
  logic         parser_enable_next;
  logic         table_enable;
  logic         table_enable_next;
  logic         write_gate;
  logic         write_gate_next;
  logic         write_low_strobe;
  logic         write_low_strobe_next;
  logic         write_high_strobe;
  logic         write_high_strobe_next;
  logic [1:0][7:0] slot_strobe;
  logic [1:0][7:0] slot_strobe_next;
  logic         cell_strobe_next;
  logic [7:0]   slot_select_next;          // no slot for the ninth beat of a cell

  // CELL BUFFERS
  logic [1:0][1023:0] buffer_data;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_full_next;
  logic         fill;
  logic         fill_next;
  logic         present;
  logic         present_next;
  logic         release_cell;
  logic         feature_valid_next;
  cell_tag_t    feature_tag_next;
  cell_tag_t [1:0] buffer_tag;
  cell_tag_t [1:0] buffer_tag_next;
  logic         both_full;
  logic         both_full_next;
  logic [3:0]   slot_next;

  // FRAME STATE
  logic         frame_open;
  logic         frame_open_next;
  logic [15:0]  next_sequence;
  logic [15:0]  next_sequence_next;
  logic [5:0]   row;
  logic [5:0]   row_next;
  logic [6:0]   col;
  logic [6:0]   col_next;
  logic [3:0]   cell_beat;                 // beats of the cell so far, 8 waits for its tlast
  logic [3:0]   cell_beat_next;
  logic [3:0]   slot_row;
  logic [3:0]   slot_row_next;
  logic         row_used;                  // a cell of this slot row is complete
  logic         row_used_next;
  logic [3:0]   slot_row_advanced;
  logic         current_parity;
  logic         start_parity;
  logic         col_end;
  logic         row_end;
  cell_tag_t    cell_tag;

  // SETTINGS FOR THE NEXT FRAME
  logic [6:0]   size_width;
  logic [6:0]   size_width_next;
  logic [5:0]   size_height;
  logic [5:0]   size_height_next;
  logic [7:0]   threshold;
  logic [7:0]   threshold_next;
  logic [1:0]   scale_set;                 // set for the next frame
  logic [1:0]   scale_set_next;
  logic         scale_default;
  logic         scale_default_next;
  logic         weights_valid;
  logic         weights_valid_next;
  logic         pending_error;
  logic         pending_error_next;

  // PACKET STATE
  logic         packet_open;
  logic         packet_open_next;
  logic [1:0]   packet_kind;
  logic [1:0]   packet_kind_next;
  logic [10:0]  packet_count;              // data beats so far, held at the limit
  logic [10:0]  packet_count_next;
  logic [1:0]   packet_set;
  logic [1:0]   packet_set_next;
  logic [10:0]  packet_limit;
  logic         packet_in_range;
  logic         packet_known;
  logic         packet_writes;

  // FRAME TABLE
  logic [1:0]   entry_live;
  logic [1:0][2:0] entry_holds_set;        // live, not on default scales, on that scale set
  logic [2:0]   set_used;                  // the next frame's set or a set of a frame in flight
  logic         start_blocked;
  logic [6:0]   current_width;
  logic [5:0]   current_height;
  logic         retire_pending;
  logic         retire_parity;

  // WEIGHT WRITE PORT
  logic         weight_write_valid_next;
  logic [1:0]   weight_write_macro_next;
  logic [7:0]   weight_write_addr_next;
  logic         write_issue;
  logic         write_grant;
  logic [1:0]   macro_advanced;
  logic [127:0] write_data_low;
  logic [127:0] write_data_high;

  // DECODE
  logic         beat_is_feature;
  logic         beat_is_start;
  logic         beat_is_header;
  logic         beat_is_data;
  logic [7:0]   header_type;
  logic [7:0]   header_byte_1;
  logic [7:0]   header_byte_2;
  logic         header_is_size;
  logic         header_is_threshold;
  logic         header_is_scales;
  logic         header_is_weights;
  logic         size_in_range;
  logic [1:0]   scale_target;
  logic [7:0]   scale_target_addr;
  logic [7:0]   packet_set_first;
  logic [7:0]   packet_set_last;
  logic         scale_conflict;
  logic         head_idle_held;
  logic         weights_clear;
  logic         take_feature;
  logic         take_start;
  logic         take_header;
  logic         take_data;
  logic         cell_fault;                // bad length of a cell of the open frame
  logic [4:0]   start_flags;
  logic         beat_accept;
  logic         cell_complete;
  logic         frame_done;
  logic         packet_error;
  logic         packet_exact_end;

  // COARSE GATE
  // Everything below changes only on a beat, a cell release, a write grant or a frame retire, and
  // each of those needs one of these flops high in the cycle before the edge.
  assign unit_enable = input_ready | skid_valid | beat_valid | feature_valid | weight_write_valid
                     | entry_live[0] | entry_live[1] | retire_pending;

  kpd_clock_gate u_clock_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // INPUT HANDSHAKE
  // The ready flop also waits for s_axis_tvalid, so an idle stream keeps the input registers stopped.
  // The first beat after a gap costs one cycle.
  assign s_axis_tready = input_ready & ~rst;
  assign input_take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst)
      input_ready <= 1'b0;
    else
      input_ready <= input_ready_next;
  end

  // SKID AND BEAT REGISTERS
  assign head_free = ~beat_valid | beat_take;
  assign beat_load = head_free & (skid_valid | input_take);
  assign beat_valid_next = ~head_free | skid_valid | input_take;
  assign skid_valid_next = ~head_free & (skid_valid | input_take);
  assign input_ready_next = ~skid_valid_next & s_axis_tvalid;

  always_comb begin
    beat_user_next = beat_user;
    if (head_free)
      beat_user_next = skid_valid ? skid_user : s_axis_tuser;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      beat_valid <= beat_valid_next;
    end
  end

  kpd_clock_gate u_clock_gate_skid (
    .clk         (unit_clk),
    .enable      (input_ready),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The skid register is empty whenever input_ready is high, so it may follow the port.
  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
    skid_user <= s_axis_tuser;
  end

  // The coarse clock is stopped at the edge where input_ready rises, so input_ready enables this
  // gate directly and the beat_gate flop only covers a load from the skid register.
  assign beat_enable = input_ready | beat_gate;

  kpd_clock_gate u_clock_gate_beat (
    .clk         (unit_clk),
    .enable      (beat_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (beat_load) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_last <= skid_last;
        beat_user <= skid_user;
      end
      else begin
        beat_data <= s_axis_tdata;
        beat_last <= s_axis_tlast;
        beat_user <= s_axis_tuser;
      end
    end
  end

  // BEAT DECODE
  assign beat_is_feature = beat_user == USER_FEATURE;
  assign beat_is_start = beat_user == USER_START;
  assign beat_is_header = beat_user == USER_HEADER;
  assign beat_is_data = beat_user == USER_DATA;
  assign header_type = beat_data[7:0];
  assign header_byte_1 = beat_data[15:8];
  assign header_byte_2 = beat_data[23:16];
  assign header_is_size = header_type == TYPE_SIZE;
  assign header_is_threshold = header_type == TYPE_THRESHOLD;
  assign header_is_scales = header_type == TYPE_SCALES;
  assign header_is_weights = header_type == TYPE_WEIGHTS;
  assign size_in_range = header_byte_1 >= 8'(MIN_SIZE) && header_byte_1 <= 8'(MAX_WIDTH)
                      && header_byte_2 >= 8'(MIN_SIZE) && header_byte_2 <= 8'(MAX_HEIGHT);

  assign both_full = buffer_full[0] & buffer_full[1];
  assign current_parity = ~next_sequence[0];
  assign start_parity = next_sequence[0];

  // A scale packet writes a set that neither the next frame nor a frame in flight uses. With three
  // sets the only wait is for the older frame in flight, which is closed and retires on its own.
  always_comb begin
    for (int s = 0; s < SCALE_SETS; s++)
      set_used[s] = entry_holds_set[0][s] | entry_holds_set[1][s] | scale_set == 2'(s);
  end

  assign scale_conflict = &set_used;
  assign scale_target = ~set_used[0] ? 2'd0 : ~set_used[1] ? 2'd1 : 2'd2;
  assign scale_target_addr = scale_target == 2'd0 ? SCALE_ADDR_0
                           : scale_target == 2'd1 ? SCALE_ADDR_1 : SCALE_ADDR_2;
  assign packet_set_first = packet_set == 2'd0 ? SCALE_ADDR_0
                          : packet_set == 2'd1 ? SCALE_ADDR_1 : SCALE_ADDR_2;
  assign packet_set_last = packet_set == 2'd0 ? SCALE_LAST_0
                         : packet_set == 2'd1 ? SCALE_LAST_1 : SCALE_LAST_2;

  // A cell released this cycle still had its last weight read in the cycle before, so the held
  // head_idle together with empty buffers means that no cell can still read a weight word.
  assign weights_clear = head_idle_held & ~buffer_full[0] & ~buffer_full[1];

  always_comb begin
    case (packet_kind)
      PACKET_SCALES:  packet_limit = SCALE_LIMIT;
      PACKET_WEIGHTS: packet_limit = WEIGHT_LIMIT;
      default:        packet_limit = '0;
    endcase
  end

  assign packet_in_range = packet_count != packet_limit;
  assign packet_known = packet_kind != PACKET_UNKNOWN;
  assign packet_writes = packet_open & (packet_kind == PACKET_SCALES | packet_kind == PACKET_WEIGHTS)
                       & packet_in_range;

  // BEAT ACCEPTANCE
  // Feature beats wait while both buffers are full, dropped ones too, so that a waiting beat
  // stops the parser clock.
  always_comb begin
    case (beat_user)
      USER_FEATURE:
        beat_accept = ~both_full;
      USER_START:
        beat_accept = ~both_full & ~start_blocked;
      USER_HEADER:
        if (header_is_scales)
          beat_accept = ~scale_conflict & ~weight_write_valid;
        else if (header_is_weights)
          beat_accept = weights_clear & ~weight_write_valid;
        else
          beat_accept = 1'b1;
      default:
        if (packet_writes)
          beat_accept = ~weight_write_valid & (weights_clear | packet_kind != PACKET_WEIGHTS);
        else
          beat_accept = 1'b1;
    endcase
  end

  assign beat_take = beat_valid & beat_accept;

  assign take_feature = beat_take & beat_is_feature & frame_open;
  assign take_start = beat_take & beat_is_start;
  assign take_header = beat_take & beat_is_header;
  assign take_data = beat_take & beat_is_data;

  // CELLS AND FRAMES
  assign col_end = col + 7'd1 == current_width;
  assign row_end = row + 6'd1 == current_height;
  assign cell_fault = take_feature & (cell_beat == 4'd8 | (beat_last & cell_beat != 4'd7));
  assign cell_complete = take_feature & cell_beat == 4'd7 & beat_last;
  assign frame_done = cell_complete & col_end & row_end;

  always_comb begin
    start_flags = '0;
    start_flags[FLAG_CELL_LENGTH] = beat_last;
    start_flags[FLAG_CONFIG_ERROR] = pending_error;
    start_flags[FLAG_WEIGHTS_IN_FRAME] = packet_open & packet_kind == PACKET_WEIGHTS;
    start_flags[FLAG_WEIGHTS_VALID] = beat_last & weights_valid;
  end

  assign slot_row_advanced = slot_row == 4'd11 ? 4'd0 : slot_row + 4'd1;

  always_comb begin
    cell_tag.frame = current_parity;
    cell_tag.row = row;
    cell_tag.col = col;
    cell_tag.slot_row = slot_row;
  end

  always_comb begin
    frame_open_next = frame_open;
    next_sequence_next = next_sequence;
    row_next = row;
    col_next = col;
    cell_beat_next = cell_beat;
    slot_row_next = slot_row;
    row_used_next = row_used;
    buffer_tag_next = buffer_tag;

    // frame start
    if (take_start) begin
      frame_open_next = ~beat_last;
      next_sequence_next = next_sequence + 16'd1;
      row_next = '0;
      col_next = '0;
      cell_beat_next = 4'd1;
      row_used_next = 1'b0;
      if (row_used)
        slot_row_next = slot_row_advanced;
    end

    // feature beat of an open frame
    if (take_feature) begin
      cell_beat_next = cell_beat + 4'd1;
      if (cell_fault) begin
        frame_open_next = 1'b0;
        cell_beat_next = '0;
      end
      if (cell_complete) begin
        cell_beat_next = '0;
        if (fill)
          buffer_tag_next[1] = cell_tag;
        else
          buffer_tag_next[0] = cell_tag;
        col_next = col + 7'd1;
        row_used_next = 1'b1;
        if (col_end) begin
          col_next = '0;
          row_next = row + 6'd1;
          slot_row_next = slot_row_advanced;
          row_used_next = 1'b0;
        end
        if (frame_done)
          frame_open_next = 1'b0;
      end
    end
  end

  // CONFIGURATION PACKETS
  always_comb begin
    packet_error = 1'b0;
    if (take_header) begin
      if (packet_open && packet_known)
        packet_error = 1'b1;
      if (!(header_is_size || header_is_threshold || header_is_scales || header_is_weights))
        packet_error = 1'b1;
      if (header_is_size && !size_in_range)
        packet_error = 1'b1;
      if (beat_last && (header_is_scales || header_is_weights))
        packet_error = 1'b1;
    end
    if (take_data) begin
      if (!packet_open || (packet_known && !packet_in_range))
        packet_error = 1'b1;
      if (packet_open && packet_in_range && beat_last && packet_count + 11'd1 != packet_limit)
        packet_error = 1'b1;
    end
  end

  assign packet_exact_end = take_data & packet_open & packet_in_range & beat_last
                          & packet_count + 11'd1 == packet_limit;

  always_comb begin
    packet_open_next = packet_open;
    packet_kind_next = packet_kind;
    packet_count_next = packet_count;
    packet_set_next = packet_set;
    size_width_next = size_width;
    size_height_next = size_height;
    threshold_next = threshold;
    scale_set_next = scale_set;
    scale_default_next = scale_default;
    weights_valid_next = weights_valid;
    pending_error_next = pending_error;

    // header
    if (take_header) begin
      packet_open_next = ~beat_last;
      packet_count_next = '0;
      packet_kind_next = PACKET_UNKNOWN;
      if (header_is_size || header_is_threshold)
        packet_kind_next = PACKET_EMPTY;
      if (header_is_size && size_in_range) begin
        size_width_next = header_byte_1[6:0];
        size_height_next = header_byte_2[5:0];
      end
      if (header_is_threshold)
        threshold_next = header_byte_1;
      if (header_is_scales) begin
        packet_kind_next = PACKET_SCALES;
        packet_set_next = scale_target;
      end
      if (header_is_weights) begin
        packet_kind_next = PACKET_WEIGHTS;
        weights_valid_next = 1'b0;
      end
    end

    // data beat
    if (take_data) begin
      if (beat_last)
        packet_open_next = 1'b0;
      if (packet_open && packet_in_range)
        packet_count_next = packet_count + 11'd1;
    end

    // packet end
    if (packet_exact_end && packet_kind == PACKET_SCALES) begin
      scale_set_next = packet_set;
      scale_default_next = 1'b0;
    end
    if (packet_exact_end && packet_kind == PACKET_WEIGHTS)
      weights_valid_next = 1'b1;

    // error flag
    if (packet_error)
      pending_error_next = 1'b1;
    if (take_start)
      pending_error_next = 1'b0;
  end

  // PARSER REGISTERS
  kpd_clock_gate u_clock_gate_parser (
    .clk         (unit_clk),
    .enable      (parser_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      next_sequence <= '0;
      row <= '0;
      col <= '0;
      cell_beat <= '0;
      slot_row <= '0;
      row_used <= 1'b0;
      buffer_tag <= '0;
      packet_open <= 1'b0;
      packet_kind <= PACKET_EMPTY;
      packet_count <= '0;
      packet_set <= 2'd0;
      size_width <= DEFAULT_WIDTH;
      size_height <= DEFAULT_HEIGHT;
      threshold <= DEFAULT_THRESHOLD;
      scale_set <= 2'd0;
      scale_default <= 1'b1;
      weights_valid <= 1'b0;
      pending_error <= 1'b0;
    end
    else begin
      frame_open <= frame_open_next;
      next_sequence <= next_sequence_next;
      row <= row_next;
      col <= col_next;
      cell_beat <= cell_beat_next;
      slot_row <= slot_row_next;
      row_used <= row_used_next;
      buffer_tag <= buffer_tag_next;
      packet_open <= packet_open_next;
      packet_kind <= packet_kind_next;
      packet_count <= packet_count_next;
      packet_set <= packet_set_next;
      size_width <= size_width_next;
      size_height <= size_height_next;
      threshold <= threshold_next;
      scale_set <= scale_set_next;
      scale_default <= scale_default_next;
      weights_valid <= weights_valid_next;
      pending_error <= pending_error_next;
    end
  end

  // FRAME TABLE
  kpd_clock_gate u_clock_gate_table (
    .clk         (unit_clk),
    .enable      (table_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_entry
    localparam logic PARITY = p == 1;

    frame_entry_t entry;
    frame_entry_t entry_next;
    logic [4:0]   flags_next;
    logic         holds_current;

    assign holds_current = frame_open & current_parity == PARITY;

    always_comb begin
      entry_next = entry;
      flags_next = entry.flags;
      if (retire_pending && retire_parity == PARITY)
        entry_next.live = 1'b0;

      // open frame
      if (holds_current) begin
        if (take_start) begin
          entry_next.closed = 1'b1;
          flags_next[FLAG_CUT_BY_FRAME] = 1'b1;
          flags_next[FLAG_WEIGHTS_VALID] = weights_valid;
        end
        if (cell_fault) begin
          entry_next.closed = 1'b1;
          flags_next[FLAG_CELL_LENGTH] = 1'b1;
          flags_next[FLAG_WEIGHTS_VALID] = weights_valid;
        end
        if (cell_complete) begin
          entry_next.has_cells = 1'b1;
          entry_next.end_row = row;
          entry_next.end_col = col;
        end
        if (frame_done) begin
          entry_next.closed = 1'b1;
          flags_next[FLAG_WEIGHTS_VALID] = weights_valid;
        end
        if (take_header && header_is_weights)
          flags_next[FLAG_WEIGHTS_IN_FRAME] = 1'b1;
      end
      entry_next.flags = flags_next;

      // new frame, closed at once by a start beat that carries tlast
      if (take_start && start_parity == PARITY)
        entry_next = {1'b1, size_width, size_height, threshold, scale_set, scale_default, next_sequence,
                      beat_last, 1'b0, 6'd0, 7'd0, start_flags};
    end

    always_ff @(posedge table_clk) begin
      if (rst)
        entry <= '0;
      else
        entry <= entry_next;
    end

    assign frame_table[p] = entry;
    assign entry_live[p] = entry.live;
    for (genvar s = 0; s < SCALE_SETS; s++) begin : g_set
      assign entry_holds_set[p][s] = entry.live & ~entry.scale_default & entry.scale_set == 2'(s);
    end
  end

  assign start_blocked = start_parity ? entry_live[1] : entry_live[0];
  assign current_width = current_parity ? frame_table[1].width : frame_table[0].width;
  assign current_height = current_parity ? frame_table[1].height : frame_table[0].height;

  // CELL BUFFER CONTROL
  assign release_cell = feature_release & feature_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_full_next[b] = buffer_full[b];
      if (release_cell && present == 1'(b))
        buffer_full_next[b] = 1'b0;
      if (cell_complete && fill == 1'(b))
        buffer_full_next[b] = 1'b1;
    end
  end

  assign fill_next = fill ^ cell_complete;
  assign present_next = present ^ release_cell;
  assign feature_valid_next = buffer_full_next[present_next];

  always_comb begin
    feature_tag_next = present_next ? buffer_tag[1] : buffer_tag[0];
    if (cell_complete && fill == present_next)
      feature_tag_next = cell_tag;
  end

  // GATE ENABLES FOR THE NEXT CYCLE
  // Each enable repeats the acceptance condition on the next state, so a register group is clocked
  // in every cycle in which it may load. A slot strobe also fires for a beat that waits or is
  // dropped, which only writes a slot that holds no cell.
  assign both_full_next = buffer_full_next[0] & buffer_full_next[1];
  assign slot_next = beat_user_next[1] ? 4'd0 : cell_beat_next;
  assign parser_enable_next = beat_valid_next & ~(~beat_user_next[0] & both_full_next);
  assign table_enable_next = parser_enable_next | frame_retire;
  assign beat_gate_next = skid_valid_next & (~beat_valid_next | parser_enable_next);
  assign write_gate_next = parser_enable_next | weight_write_valid_next;

  assign cell_strobe_next = beat_valid_next & ~beat_user_next[0] & ~both_full_next
                          & (beat_user_next[1] | frame_open_next);
  assign slot_select_next = {7'd0, cell_strobe_next} << slot_next;
  assign slot_strobe_next[0] = fill_next ? 8'd0 : slot_select_next;
  assign slot_strobe_next[1] = fill_next ? slot_select_next : 8'd0;

  assign write_low_strobe_next = beat_valid_next & beat_user_next == USER_DATA & packet_open_next
                               & ~weight_write_valid_next
                               & (packet_kind_next == PACKET_SCALES
                                  | (packet_kind_next == PACKET_WEIGHTS & ~packet_count_next[0]));
  assign write_high_strobe_next = beat_valid_next & beat_user_next == USER_DATA & packet_open_next
                                & ~weight_write_valid_next
                                & (packet_kind_next == PACKET_SCALES
                                   | (packet_kind_next == PACKET_WEIGHTS & packet_count_next[0]));

  // CONTROL REGISTERS
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      buffer_full <= '0;
      fill <= 1'b0;
      present <= 1'b0;
      feature_valid <= 1'b0;
      feature_tag <= '0;
      head_idle_held <= 1'b0;
      retire_pending <= 1'b0;
      retire_parity <= 1'b0;
      beat_gate <= 1'b0;
      parser_enable <= 1'b0;
      table_enable <= 1'b0;
      write_gate <= 1'b0;
      write_low_strobe <= 1'b0;
      write_high_strobe <= 1'b0;
      slot_strobe <= '0;
    end
    else begin
      buffer_full <= buffer_full_next;
      fill <= fill_next;
      present <= present_next;
      feature_valid <= feature_valid_next;
      feature_tag <= feature_tag_next;
      head_idle_held <= head_idle;
      retire_pending <= frame_retire;
      retire_parity <= frame_retire_parity;
      beat_gate <= beat_gate_next;
      parser_enable <= parser_enable_next;
      table_enable <= table_enable_next;
      write_gate <= write_gate_next;
      write_low_strobe <= write_low_strobe_next;
      write_high_strobe <= write_high_strobe_next;
      slot_strobe <= slot_strobe_next;
    end
  end

  // CELL BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_data;

      kpd_clock_gate u_clock_gate_slot (
        .clk         (unit_clk),
        .enable      (slot_strobe[b][k]),
        .force_on    (rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_data <= beat_data;

      assign buffer_data[b][128*k +: 128] = slot_data;
    end
  end

  assign feature_data = present ? buffer_data[1] : buffer_data[0];

  // WEIGHT WRITE PORT
  assign write_issue = take_data & packet_writes
                     & (packet_kind == PACKET_SCALES | packet_count[0]);
  assign write_grant = weight_write_valid & weight_write_ready;
  assign weight_write_valid_next = (weight_write_valid & ~weight_write_ready) | write_issue;
  assign macro_advanced = weight_write_macro == 2'd2 ? 2'd0 : weight_write_macro + 2'd1;

  always_comb begin
    weight_write_macro_next = weight_write_macro;
    weight_write_addr_next = weight_write_addr;
    if (take_header && header_is_scales) begin
      weight_write_macro_next = 2'd1;
      weight_write_addr_next = scale_target_addr;
    end
    if (take_header && header_is_weights) begin
      weight_write_macro_next = 2'd0;
      weight_write_addr_next = '0;
    end
    if (write_grant) begin
      weight_write_addr_next = weight_write_addr + 8'd1;
      if (packet_kind == PACKET_SCALES) begin
        if (weight_write_addr == packet_set_last) begin
          weight_write_addr_next = packet_set_first;
          weight_write_macro_next = macro_advanced;
        end
      end
      else if (weight_write_addr == WEIGHT_LAST_ADDR) begin
        weight_write_addr_next = '0;
        weight_write_macro_next = macro_advanced;
      end
    end
  end

  kpd_clock_gate u_clock_gate_write (
    .clk         (unit_clk),
    .enable      (write_gate),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      weight_write_valid <= 1'b0;
      weight_write_macro <= '0;
      weight_write_addr <= '0;
    end
    else begin
      weight_write_valid <= weight_write_valid_next;
      weight_write_macro <= weight_write_macro_next;
      weight_write_addr <= weight_write_addr_next;
    end
  end

  kpd_clock_gate u_clock_gate_write_low (
    .clk         (unit_clk),
    .enable      (write_low_strobe),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (write_low_clk)
  );

  kpd_clock_gate u_clock_gate_write_high (
    .clk         (unit_clk),
    .enable      (write_high_strobe),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (write_high_clk)
  );

  // A scale word carries zeros in its upper half.
  always_ff @(posedge write_low_clk)
    write_data_low <= beat_data;

  always_ff @(posedge write_high_clk)
    write_data_high <= beat_data & {128{packet_kind == PACKET_WEIGHTS}};

  assign weight_write_data = {write_data_high, write_data_low};

endmodule
