`timescale 1ns / 1ps

module kpd_tb;

  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int RESETS_MAX = 1024;
  localparam int LATENCY_LIMIT = 2048;
  localparam int PROGRESS_LIMIT = 100000;
  localparam int DRAIN_CYCLES = 4096;
  localparam int ERRORS_MAX = 8;
  localparam int NONE = -1;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  real half_period_ns;

  initial begin
    clk = 1'b0;
    half_period_ns = 0.5;
    if ($value$plusargs("period_ns=%f", half_period_ns))
      half_period_ns = half_period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  // VECTORS
  logic [159:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [191:0] expected [0:EXPECT_DEPTH-1];
  int           accept_edge [0:STIMULUS_DEPTH-1];
  int           reset_line [0:RESETS_MAX];    // expect line of each reset record, then the end
  int           stimulus_count;
  int           expect_count;
  int           stimulus_resets;
  int           expect_resets;
  int           stimulus_gap_total;
  string        test_name;

  // RUN OPTIONS
  int           seed;
  int           gap_percent;
  int           gap_max;
  int           stall_percent;
  int           stall_max;
  int           long_stall_cycles;
  int           long_stall_band;
  int           reset_hold;
  int           timeout_edges;
  int           stop_edge;
  logic         stopped;
  real          period_ns;
  logic [31:0]  random_state;

  // DRIVER STATE
  int           edge_number;
  int           stimulus_index;
  int           gap_left;
  logic         reset_pending;
  int           reset_count;
  int           reset_a0;
  int           reset_b0;
  int           offer_edge;
  logic         first_after_reset;
  int           random_stall_left;
  int           long_stall_left;
  logic         long_stall_done;
  logic         egress_stalled_ever;
  int           drain_left;
  logic         finished;

  // MONITOR STATE
  int           expect_index;
  int           segment_start;
  int           segment_end;
  int           record_beat;
  logic         hold_previous;
  logic [127:0] held_data;
  logic         held_last;
  int           idle_edges;
  int           errors;
  int           beats_in;
  int           beats_out;
  int           records_out;
  int           points_out;
  int           trailers_out;
  int           bands_out;
  int           cut_beats;
  int           first_beat_checks;
  int           latency_worst;
  int           latency_count;
  int           cell_previous_edge;
  int           cell_beats;
  logic         cell_idle;
  logic         cell_pressured;
  logic         cell_frame_start;
  logic         cell_previous_steady;
  int           cell_interval_max;
  int           cell_interval_min;
  int           cell_interval_count;
  int           cell_boundary_max;
  int           cell_boundary_count;

  // EVENT LOG STATE
  logic         events;
  logic         event_stall_seen;
  int           event_segment;
  int           event_frames;
  int           event_frame;
  logic         event_open;
  int           event_cells;
  int           event_cell_beats;
  int           event_width;
  int           event_height;
  int           event_next_width;
  int           event_next_height;

  // FIELDS
  function automatic int stimulus_gap(input logic [159:0] line);
    return {16'h0000, line[159:144]};
  endfunction

  function automatic logic [7:0] stimulus_control(input logic [159:0] line);
    return line[143:136];
  endfunction

  function automatic logic [7:0] expect_control(input logic [191:0] line);
    return line[143:136];
  endfunction

  function automatic logic [31:0] expect_reference(input logic [191:0] line);
    return line[191:160];
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // REPORTING
  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR edge %0d: %s", edge_number, message);
    if (errors >= ERRORS_MAX)
      finish_run();
  endtask

  task automatic finish_run();
    if (events)
      $display("EVENT end %0d %0d %0d %0d", edge_number, egress_stalled_ever, errors, stopped);
    $display("SUMMARY test=%s seed=%0d beats_in=%0d records_out=%0d points=%0d trailers=%0d bands=%0d resets=%0d cut_beats=%0d first_beat_checks=%0d edges=%0d",
             test_name, seed, beats_in, records_out, points_out, trailers_out, bands_out, reset_count,
             cut_beats, first_beat_checks, edge_number);
    if (errors == 0 && !stopped) begin
      $display("FIGURE dot_width %0d", kpd_pkg::DOT_WIDTH);
      if (cell_boundary_count > 0 && gap_percent == 0 && !egress_stalled_ever) begin
        $display("CELLS steady intervals %0d, min %0d, max %0d, across frame boundaries %0d (worst %0d)",
                 cell_interval_count, cell_interval_min, cell_interval_max, cell_boundary_count, cell_boundary_max);
        $display("FIGURE cell_cycles %0d", cell_interval_max);
      end
      if (!egress_stalled_ever && latency_count > 0) begin
        $display("BANDS latency measured on %0d bands, worst %0d", latency_count, latency_worst);
        $display("FIGURE band_latency_cycles %0d", latency_worst);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
    forever
      @(posedge clk);
  endtask

  // LOADING
  task automatic load_vectors();
    string stimulus_path;
    string expect_path;
    int    file;
    logic [7:0] control;

    stimulus_path = {"tests/cases/", test_name, "/stimulus.hex"};
    expect_path = {"tests/cases/", test_name, "/expect.hex"};
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      report_error({"cannot open ", stimulus_path});
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      report_error({"cannot open ", expect_path});
      finish_run();
    end
    $fclose(file);

    // Unread lines are filled with ones, which no valid line has in bits 135:128, so a file that
    // lacks its end line is caught instead of running into leftover memory.
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '1;
      accept_edge[i] = NONE;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = '1;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expect_path, expected);

    // stimulus
    stimulus_count = NONE;
    stimulus_resets = 0;
    stimulus_gap_total = 0;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      control = stimulus_control(stimulus[i]);
      if (stimulus[i][135:128] != 8'h00 || control[6:4] != 3'b000) begin
        report_error($sformatf("stimulus line %0d is malformed or the end line is missing", i));
        finish_run();
      end
      if (control[7]) begin
        stimulus_count = i;
        break;
      end
      if (control[3])
        stimulus_resets = stimulus_resets + 1;
      stimulus_gap_total = stimulus_gap_total + stimulus_gap(stimulus[i]);
    end
    if (stimulus_count == NONE) begin
      report_error("stimulus has no end line");
      finish_run();
    end

    // expected records
    expect_count = NONE;
    expect_resets = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      control = expect_control(expected[i]);
      if (expected[i][159:144] != 16'h0000 || expected[i][135:128] != 8'h00 || control[6:3] != 4'b0000) begin
        report_error($sformatf("expect line %0d is malformed or the end line is missing", i));
        finish_run();
      end
      if (control[7]) begin
        expect_count = i;
        break;
      end
      if (control[1]) begin
        if (expect_resets >= RESETS_MAX) begin
          report_error("too many reset points");
          finish_run();
        end
        reset_line[expect_resets] = i;
        expect_resets = expect_resets + 1;
      end
    end
    if (expect_count == NONE) begin
      report_error("expect has no end line");
      finish_run();
    end
    reset_line[expect_resets] = expect_count;
    if (expect_resets == 0 || reset_line[0] != 0) begin
      report_error("expect does not begin with a reset record");
      finish_run();
    end
    if (expect_resets != stimulus_resets + 1) begin
      report_error($sformatf("expect has %0d reset points, stimulus %0d resets after the first",
                             expect_resets, stimulus_resets));
      finish_run();
    end

    // record framing
    for (int k = 0; k < expect_resets; k++) begin
      for (int i = reset_line[k]; i < reset_line[k + 1]; i++) begin
        control = expect_control(expected[i]);
        if (control[2] != ((i - reset_line[k]) % 5 == 0) || control[0] != ((i - reset_line[k]) % 5 == 4)) begin
          report_error($sformatf("expect line %0d breaks the five-beat record framing", i));
          finish_run();
        end
        if (expect_reference(expected[i]) != 32'hFFFFFFFF
            && (!control[2] || expect_reference(expected[i]) >= stimulus_count)) begin
          report_error($sformatf("expect line %0d has a bad latency reference", i));
          finish_run();
        end
      end
      if ((reset_line[k + 1] - reset_line[k]) % 5 != 0) begin
        report_error($sformatf("expect segment from line %0d is not whole records", reset_line[k]));
        finish_run();
      end
    end
  endtask

  // OPTIONS
  task automatic read_options();
    events = $test$plusargs("events");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      report_error("no +test=<case> given");
      finish_run();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    gap_percent = (seed != 0) ? 10 : 0;
    gap_max = 24;
    stall_percent = (seed != 0) ? 3 : 0;
    stall_max = 60;
    long_stall_cycles = 0;
    long_stall_band = 0;
    reset_hold = 6;
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("stall_cycles=%d", long_stall_cycles));
    void'($value$plusargs("stall_band=%d", long_stall_band));
    void'($value$plusargs("reset_hold=%d", reset_hold));
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    stop_edge = NONE;
    void'($value$plusargs("stop_edge=%d", stop_edge));
    if (gap_max < 1)
      gap_max = 1;
    if (stall_max < 1)
      stall_max = 1;
    if (reset_hold < 4) begin
      report_error("+reset_hold must be at least 4");
      finish_run();
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 32'h0)
      random_state = 32'h1;
  endtask

  // STIMULUS SEQUENCING
  task automatic load_next_beat();
    logic [7:0] control;

    if (stimulus_index >= stimulus_count) begin
      gap_left = 0;
      reset_pending = 1'b0;
      return;
    end
    control = stimulus_control(stimulus[stimulus_index]);
    gap_left = stimulus_gap(stimulus[stimulus_index]);
    reset_pending = control[3];
    if (!control[3] && stimulus_index > 0 && chance(gap_percent))
      gap_left = gap_left + 1 + next_random() % gap_max;
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    reset_pending = 1'b0;
    reset_count = reset_count + 1;
    reset_a0 = edge_number;
    if (events)
      $display("EVENT reset %0d %0d", edge_number, reset_count);
    reset_b0 = edge_number + (seed != 0 ? reset_hold + next_random() % 8 : reset_hold);
    first_after_reset = 1'b1;
    offer_edge = NONE;
  endtask

  function automatic logic in_reset_guard();
    return edge_number >= reset_a0 + 2 && edge_number <= reset_b0 + 2;
  endfunction

  function automatic string reset_edge_name();
    if (edge_number < reset_b0)
      return $sformatf("A%0d", edge_number - reset_a0);
    return $sformatf("B%0d", edge_number - reset_b0);
  endfunction

  // DRIVE INPUTS FOR THE COMING EDGE
  task automatic drive();
    logic [159:0] line;

    // reset
    if (reset_pending && gap_left == 0 && edge_number >= reset_b0)
      start_reset();
    if (!rst_n && edge_number == reset_b0)
      rst_n = 1'b1;

    // west
    if (stimulus_index >= stimulus_count || edge_number <= reset_a0 + 1) begin
      s_axis_tvalid = 1'b0;
    end else if (gap_left > 0) begin
      s_axis_tvalid = 1'b0;
      if (edge_number >= reset_b0)
        gap_left = gap_left - 1;
    end else begin
      line = stimulus[stimulus_index];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = line[127:0];
      s_axis_tlast = line[136];
      s_axis_tuser = line[138:137];
      if (offer_edge == NONE)
        offer_edge = edge_number;
    end

    // east
    if (reset_count == 0 && edge_number <= 1) begin
      m_axis_tready = 1'b0;
    end else if (edge_number >= reset_a0 && edge_number <= reset_b0 + 2) begin
      m_axis_tready = 1'b1;
      random_stall_left = 0;
      long_stall_left = 0;
    end else if (drain_left != NONE) begin
      m_axis_tready = 1'b1;
    end else if (long_stall_left > 0) begin
      m_axis_tready = 1'b0;
      long_stall_left = long_stall_left - 1;
    end else if (long_stall_cycles > 0 && !long_stall_done && m_axis_tvalid === 1'b1
                 && expect_index < segment_end && expect_reference(expected[expect_index]) != 32'hFFFFFFFF
                 && bands_out == long_stall_band) begin
      $display("STALL east port held for %0d cycles from edge %0d at expect line %0d",
               long_stall_cycles, edge_number, expect_index);
      m_axis_tready = 1'b0;
      long_stall_left = long_stall_cycles - 1;
      long_stall_done = 1'b1;
      egress_stalled_ever = 1'b1;
    end else if (random_stall_left > 0) begin
      m_axis_tready = 1'b0;
      random_stall_left = random_stall_left - 1;
    end else if (chance(stall_percent)) begin
      m_axis_tready = 1'b0;
      random_stall_left = next_random() % stall_max;
      egress_stalled_ever = 1'b1;
    end else begin
      m_axis_tready = 1'b1;
    end
  endtask

  // EVENT LOG
  // The bench must not write files, so the lines go to the transcript and are picked out by their
  // first word. A segment is the stretch after a reset, numbered by the reset count, and frames are
  // numbered from 0 in each, as in the records.
  task automatic log_expected_bands();
    logic [191:0] line;

    for (int k = 0; k < expect_resets; k++) begin
      for (int i = reset_line[k]; i < reset_line[k + 1]; i++) begin
        line = expected[i];
        if (expect_reference(line) != 32'hFFFFFFFF)
          $display("EVENT expect %0d %0d %0d", k, line[63:48], line[47:35]);
      end
    end
  endtask

  task automatic log_west_beat(input logic [159:0] line);
    int    row;
    string place;

    if (event_segment != reset_count) begin
      event_segment = reset_count;
      event_frames = 0;
      event_open = 1'b0;
      event_next_width = 80;
      event_next_height = 60;
    end

    // configuration, frame size taken at the header
    if (line[137]) begin
      if (line[138] && line[7:0] == 8'h01 && line[15:8] >= 2 && line[15:8] <= 80
          && line[23:16] >= 2 && line[23:16] <= 60) begin
        event_next_width = line[15:8];
        event_next_height = line[23:16];
      end
      $display("EVENT west %0d %0d - - config", edge_number, reset_count);
      return;
    end

    // frame start
    if (line[138]) begin
      event_frame = event_frames;
      event_frames = event_frames + 1;
      event_open = 1'b1;
      event_cells = 0;
      event_cell_beats = 0;
      event_width = event_next_width;
      event_height = event_next_height;
    end

    // beats outside a frame, and the ninth beat of a cell, which closes its frame
    if (!event_open || event_cell_beats == 8) begin
      event_open = 1'b0;
      $display("EVENT west %0d %0d - - dropped", edge_number, reset_count);
      return;
    end

    // cell rows
    row = event_cells / event_width;
    place = "beat";
    event_cell_beats = event_cell_beats + 1;
    if (line[136] && event_cell_beats < 8) begin
      event_open = 1'b0;
    end else if (line[136]) begin
      event_cells = event_cells + 1;
      event_cell_beats = 0;
      if (event_cells == event_width * event_height) begin
        place = "frame";
        event_open = 1'b0;
      end else if (event_cells % event_width == 0) begin
        place = "row";
      end
    end
    $display("EVENT west %0d %0d %0d %0d %s", edge_number, reset_count, event_frame, row, place);
  endtask

  task automatic log_east_record();
    string kind;

    if (m_axis_tdata[7:0] == 8'h01)
      kind = $sformatf("%0d", m_axis_tdata[47:35]);
    else if (m_axis_tdata[7:0] == 8'h02 && m_axis_tdata[13])
      kind = "reset";
    else if (m_axis_tdata[7:0] == 8'h02)
      kind = "trailer";
    else
      kind = "other";
    $display("EVENT east %0d %0d %0d %s", edge_number, reset_count, m_axis_tdata[63:48], kind);
  endtask

  // WEST TRANSFER
  task automatic take_west_beat();
    logic [159:0] line;
    logic         feature;
    int           interval;
    logic         steady;

    line = stimulus[stimulus_index];
    accept_edge[stimulus_index] = edge_number;
    beats_in = beats_in + 1;
    if (events)
      log_west_beat(line);

    if (first_after_reset && offer_edge != NONE && offer_edge <= reset_b0)
      first_beat_checks = first_beat_checks + 1;
    first_after_reset = 1'b0;

    // cell interval
    feature = (line[137] == 1'b0);
    if (!feature) begin
      cell_previous_edge = NONE;
      cell_previous_steady = 1'b0;
      cell_beats = 0;
    end else begin
      cell_beats = cell_beats + 1;
      if (line[138])
        cell_frame_start = 1'b1;
      if (line[136]) begin
        steady = (cell_beats == 8) && !cell_idle && cell_pressured;
        if (cell_previous_edge != NONE && steady && cell_previous_steady) begin
          interval = edge_number - cell_previous_edge;
          cell_interval_count = cell_interval_count + 1;
          if (interval > cell_interval_max)
            cell_interval_max = interval;
          if (interval < cell_interval_min)
            cell_interval_min = interval;
          if (cell_frame_start) begin
            cell_boundary_count = cell_boundary_count + 1;
            if (interval > cell_boundary_max)
              cell_boundary_max = interval;
          end
        end
        cell_previous_edge = (cell_beats == 8) ? edge_number : NONE;
        cell_previous_steady = steady;
        cell_beats = 0;
      end
    end
    if (line[136] || !feature) begin
      cell_idle = 1'b0;
      cell_pressured = 1'b0;
      cell_frame_start = 1'b0;
    end

    stimulus_index = stimulus_index + 1;
    offer_edge = NONE;
    load_next_beat();
  endtask

  // EAST TRANSFER
  task automatic take_east_beat();
    logic [191:0] line;
    logic [31:0]  reference;
    int           latency;

    beats_out = beats_out + 1;
    if (m_axis_tlast !== (record_beat == 4))
      report_error($sformatf("tlast is %b on beat %0d of a record", m_axis_tlast, record_beat));
    if (record_beat == 0) begin
      if (events)
        log_east_record();
      if (m_axis_tdata[7:0] == 8'h01)
        points_out = points_out + 1;
      else if (m_axis_tdata[7:0] == 8'h02)
        trailers_out = trailers_out + 1;
    end
    if (m_axis_tlast === 1'b1)
      records_out = records_out + 1;
    record_beat = (record_beat + 1) % 5;

    if (expect_index >= segment_end) begin
      report_error($sformatf("unexpected east beat %h, %0d beats were expected in this reset segment",
                             m_axis_tdata, segment_end - segment_start));
      return;
    end
    line = expected[expect_index];
    if ({m_axis_tlast, m_axis_tdata} !== {line[136], line[127:0]})
      report_error($sformatf("east beat mismatch at expect line %0d\n  got      %b %h\n  expected %b %h",
                             expect_index, m_axis_tlast, m_axis_tdata, line[136], line[127:0]));

    // band latency
    reference = expect_reference(line);
    if (reference != 32'hFFFFFFFF) begin
      bands_out = bands_out + 1;
      if (accept_edge[reference] == NONE || reference >= stimulus_index) begin
        report_error($sformatf("band at expect line %0d sent before its reference beat %0d was accepted",
                               expect_index, reference));
      end else begin
        latency = edge_number - accept_edge[reference];
        if (!egress_stalled_ever) begin
          latency_count = latency_count + 1;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > LATENCY_LIMIT)
            report_error($sformatf("band at expect line %0d left %0d cycles after beat %0d, limit %0d",
                                   expect_index, latency, reference, LATENCY_LIMIT));
        end
      end
    end
    expect_index = expect_index + 1;
  endtask

  // OBSERVE THE COMING EDGE
  // Outputs change only after a rising edge, so the values seen at the falling edge are the ones
  // the coming rising edge samples, together with the inputs just driven.
  task automatic observe();
    logic west_transfer;
    logic east_transfer;
    logic guard;

    if (edge_number < 2)
      return;
    guard = in_reset_guard();

    // unknowns, seen only by a four-state simulator
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
      report_error($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    if (edge_number > reset_b0 && $isunknown(m_axis_tlast))
      report_error("m_axis_tlast is unknown after reset");
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      report_error($sformatf("m_axis_tdata %h has unknown bits while m_axis_tvalid is high", m_axis_tdata));

    west_transfer = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    east_transfer = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);

    // reset
    if (guard) begin
      if (west_transfer)
        report_error({"west transfer while in reset, at edge ", reset_edge_name()});
      if (east_transfer)
        report_error({"east transfer while in reset, at edge ", reset_edge_name()});
      west_transfer = 1'b0;
      east_transfer = 1'b0;
      hold_previous = 1'b0;
      if (reset_count > 0 && edge_number == reset_a0 + 2) begin
        cut_beats = cut_beats + segment_end - expect_index;
        segment_start = reset_line[reset_count];
        segment_end = reset_line[reset_count + 1];
        expect_index = segment_start;
        record_beat = 0;
        cell_previous_edge = NONE;
        cell_previous_steady = 1'b0;
        cell_beats = 0;
      end
    end
    if (first_after_reset && offer_edge != NONE && offer_edge <= reset_b0
        && edge_number == reset_b0 + 3 && !west_transfer)
      report_error("first beat after reset, offered from B0, not accepted at B3");

    // AXI hold rule on the east port
    if (hold_previous) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        report_error($sformatf("east beat changed while stalled: %b %h became %b %h",
                               held_last, held_data, m_axis_tlast, m_axis_tdata));
    end
    hold_previous = !guard && (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b0);
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // cell interval conditions
    if (s_axis_tvalid !== 1'b1)
      cell_idle = 1'b1;
    else if (s_axis_tready !== 1'b1)
      cell_pressured = 1'b1;

    // progress watchdog
    if (west_transfer || east_transfer)
      idle_edges = 0;
    else if (m_axis_tready === 1'b1 && !guard
             && (s_axis_tvalid === 1'b1 || (stimulus_index >= stimulus_count && expect_index < expect_count)))
      idle_edges = idle_edges + 1;
    if (idle_edges > PROGRESS_LIMIT) begin
      report_error($sformatf("no progress for %0d cycles at stimulus beat %0d, expect line %0d",
                             PROGRESS_LIMIT, stimulus_index, expect_index));
      finish_run();
    end

    if (events && egress_stalled_ever && !event_stall_seen) begin
      $display("EVENT stall %0d", edge_number);
      event_stall_seen = 1'b1;
    end

    if (west_transfer)
      take_west_beat();
    if (east_transfer)
      take_east_beat();
  endtask

  // END OF RUN
  task automatic check_end();
    if (drain_left == NONE) begin
      if (stimulus_index >= stimulus_count && expect_index >= expect_count && reset_count == stimulus_resets
          && !reset_pending && edge_number > reset_b0 + 2)
        drain_left = DRAIN_CYCLES;
    end else if (drain_left > 0) begin
      drain_left = drain_left - 1;
    end else begin
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid still high after every expected record was received");
      finished = 1'b1;
    end
    if (edge_number == stop_edge) begin
      $display("STOPPED at edge %0d by +stop_edge, the rest of the case is not judged", edge_number);
      stopped = 1'b1;
      finished = 1'b1;
    end
    if (edge_number > timeout_edges) begin
      report_error($sformatf("watchdog after %0d edges at stimulus beat %0d of %0d, expect line %0d of %0d",
                             edge_number, stimulus_index, stimulus_count, expect_index, expect_count));
      finish_run();
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    edge_number = 0;
    errors = 0;
    beats_in = 0;
    beats_out = 0;
    records_out = 0;
    points_out = 0;
    trailers_out = 0;
    bands_out = 0;
    cut_beats = 0;
    first_beat_checks = 0;
    reset_count = 0;
    reset_a0 = 0;
    test_name = "";
    seed = 0;
    stopped = 1'b0;
    read_options();
    load_vectors();

    stimulus_index = 0;
    offer_edge = NONE;
    first_after_reset = 1'b1;
    random_stall_left = 0;
    long_stall_left = 0;
    long_stall_done = 1'b0;
    egress_stalled_ever = 1'b0;
    drain_left = NONE;
    finished = 1'b0;
    expect_index = 0;
    segment_start = 0;
    segment_end = reset_line[1];
    record_beat = 0;
    hold_previous = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    idle_edges = 0;
    latency_worst = 0;
    latency_count = 0;
    cell_previous_edge = NONE;
    cell_beats = 0;
    cell_idle = 1'b0;
    cell_pressured = 1'b0;
    cell_frame_start = 1'b0;
    cell_previous_steady = 1'b0;
    cell_interval_max = 0;
    cell_interval_min = 1 << 30;
    cell_interval_count = 0;
    cell_boundary_max = 0;
    cell_boundary_count = 0;
    reset_b0 = reset_hold;
    event_stall_seen = 1'b0;
    event_segment = 0;
    event_frames = 0;
    event_frame = NONE;
    event_open = 1'b0;
    event_cells = 0;
    event_cell_beats = 0;
    event_width = 80;
    event_height = 60;
    event_next_width = 80;
    event_next_height = 60;
    load_next_beat();
    timeout_edges = 1000000 + 128 * stimulus_count + stimulus_gap_total + long_stall_cycles
                    + stimulus_count * (gap_percent > 0 ? gap_max : 0) + 64 * stimulus_resets;
    void'($value$plusargs("timeout_edges=%d", timeout_edges));
    $display("RUN test=%s seed=%0d beats=%0d expected_beats=%0d resets=%0d period_ns=%0.3f",
             test_name, seed, stimulus_count, expect_count, stimulus_resets, period_ns);
    if (events) begin
      $display("EVENT run %s %0d", test_name, seed);
      log_expected_bands();
    end

    while (!finished) begin
      drive();
      observe();
      check_end();
      @(negedge clk);
      edge_number = edge_number + 1;
    end

    if (long_stall_cycles > 0 && !long_stall_done && !stopped)
      report_error($sformatf("the east port stall of %0d cycles was never applied, band %0d not seen",
                             long_stall_cycles, long_stall_band));
    if (test_name == "workload" && !stopped) begin
      if (cell_boundary_count == 0)
        report_error("no steady cell interval across a frame boundary was measured");
      if (latency_count == 0 || egress_stalled_ever)
        report_error("no band latency was measured with the east port never stalled");
    end
    finish_run();
  end

endmodule
