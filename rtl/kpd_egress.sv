// Egress: five-beat point and trailer records on the east stream.
module kpd_egress
  import kpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               record_valid,
  input  record_t            record,
  output logic               record_ready,

  input  frame_entry_t [1:0] frame_table,
  output logic               frame_retire,
  output logic               frame_retire_parity,

  // EAST STREAM
  output logic [127:0]       m_axis_tdata,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast,
  input  logic               m_axis_tready
);

  logic         unit_clk;
  logic         data_clk;
  logic         output_clk;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_last;
  logic [1:0]   slot_retire;      // slot holds the last beat of a trailer
  logic [1:0]   slot_parity;
  logic [1:0][127:0] slot_data;
  logic         write_slot;
  logic         read_slot;
  logic         output_valid;
  logic         output_last;
  logic [127:0] output_data;
  logic [2:0]   beat;
  logic         reset_pending;    // reset record not yet sent
  logic         retire_armed;     // output holds the last beat of a trailer
  logic         retire_parity;
  logic [8:0]   point_count;

  // COARSE CLOCK GATE
  logic unit_enable;

  assign unit_enable = record_valid | reset_pending | (|slot_valid) | output_valid | record_ready | frame_retire;

  kpd_clock_gate u_clock_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // BEAT SELECTION
  // Beats are written into two slots, each only while it is empty, and the output register takes
  // them in turn. Only the output register then loads on m_axis_tready, through one gate, as the
  // port arrives late. A record is consumed when its fifth beat is written, and its source holds
  // it until record_ready.
  logic         advance;
  logic         pending;
  logic         load;
  logic         final_beat;
  logic         trailer;
  logic [15:0]  sequence_number;
  logic [7:0]   flags;
  logic [8:0]   count;
  logic [127:0] header;
  logic [127:0] beat_data;

  assign advance = !output_valid || m_axis_tready;
  assign pending = reset_pending || (record_valid && !record_ready);
  assign load = pending && !slot_valid[write_slot];
  assign final_beat = beat == 3'd4;
  assign trailer = reset_pending || record.trailer;

  always_comb begin
    if (reset_pending) begin
      sequence_number = '0;
      flags = 8'(1) << FLAG_RESET;
    end
    else begin
      sequence_number = frame_table[record.frame].frame_number;
      flags = {3'b0, frame_table[record.frame].flags};
    end
    if (reset_pending)
      count = '0;
    else
      count = point_count;
    if (trailer)
      header = {64'b0, sequence_number, 16'b0, 7'b0, count, flags, RECORD_TRAILER};
    else
      header = {64'b0, sequence_number, 7'b0, record.point.y, 6'b0, record.point.x, record.point.score,
                RECORD_POINT};
    case (beat)
      3'd0: beat_data = header;
      3'd1: beat_data = trailer ? '0 : record.descriptor[127:0];
      3'd2: beat_data = trailer ? '0 : record.descriptor[255:128];
      3'd3: beat_data = trailer ? '0 : record.descriptor[383:256];
      default: beat_data = trailer ? '0 : record.descriptor[511:384];
    endcase
  end

  // BEAT SLOTS
  kpd_clock_gate u_clock_gate_data (
    .clk         (unit_clk),
    .enable      (record_valid | reset_pending),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (load && (write_slot == 1'(k)))
        slot_data[k] <= beat_data;
    end
  end

  // OUTPUT REGISTER
  kpd_clock_gate u_clock_gate_output (
    .clk         (unit_clk),
    .enable      (|slot_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance)
      output_data <= slot_data[read_slot];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_last <= '0;
      slot_retire <= '0;
      slot_parity <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      beat <= '0;
      reset_pending <= 1'b1;
      record_ready <= 1'b0;
      retire_armed <= 1'b0;
      retire_parity <= 1'b0;
      point_count <= '0;
      frame_retire <= 1'b0;
      frame_retire_parity <= 1'b0;
    end
    else begin
      record_ready <= 1'b0;
      if (advance) begin
        output_valid <= slot_valid[read_slot];
        output_last <= slot_last[read_slot];
        retire_armed <= slot_retire[read_slot];
        retire_parity <= slot_parity[read_slot];
        if (slot_valid[read_slot]) begin
          slot_valid[read_slot] <= 1'b0;
          read_slot <= !read_slot;
        end
      end
      if (load) begin
        slot_valid[write_slot] <= 1'b1;
        slot_last[write_slot] <= final_beat;
        slot_retire[write_slot] <= final_beat && !reset_pending && record.trailer;
        slot_parity[write_slot] <= record.frame;
        write_slot <= !write_slot;
        if (final_beat) begin
          beat <= '0;
          if (reset_pending) begin
            reset_pending <= 1'b0;
          end
          else begin
            record_ready <= 1'b1;
            if (record.trailer)
              point_count <= '0;
            else
              point_count <= point_count + 9'd1;
          end
        end
        else begin
          beat <= beat + 3'd1;
        end
      end
      frame_retire <= output_valid && m_axis_tready && output_last && retire_armed;
      frame_retire_parity <= retire_parity;
    end
  end

  assign m_axis_tvalid = output_valid & ~rst;
  assign m_axis_tdata = output_data;
  assign m_axis_tlast = output_last;

endmodule
