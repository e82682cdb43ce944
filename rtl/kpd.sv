// Keypoint detector and descriptor engine, top level.
module kpd
  import kpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WEST STREAM FROM THE NPU
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic         s_axis_tready,

  // EAST STREAM TO THE DSP
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst;

  // ingress to head array
  logic                   feature_valid;
  cell_tag_t              feature_tag;
  logic [1023:0]          feature_data;
  logic                   feature_release;
  logic                   head_idle;

  // weight and scale writes
  logic                   weight_write_valid;
  logic [1:0]             weight_write_macro;
  logic [7:0]             weight_write_addr;
  logic [255:0]           weight_write_data;
  logic                   weight_write_ready;

  // frame table
  frame_entry_t [1:0]     frame_table;
  logic                   frame_retire;
  logic                   frame_retire_parity;

  // slot state for the next cell
  logic                   score_slot_ready;
  logic                   desc_slot_ready;

  // head array to requant
  logic                   acc_valid;
  logic [GROUPS-1:0][31:0] acc_value;
  logic [GROUPS-1:0][7:0]  acc_channel;
  logic [GROUPS-1:0][15:0] acc_scale;
  logic [GROUPS-1:0][4:0]  acc_shift;
  cell_tag_t              acc_tag;

  // requant to softmax and descriptor
  logic                   quant_valid;
  logic [7:0]             quant_channel;
  logic [7:0]             quant_value;
  cell_tag_t              quant_tag;

  // softmax to select
  logic                   score_valid;
  cell_tag_t              score_tag;
  logic [511:0]           score_data;
  logic                   score_ready;

  // select to descriptor
  logic                   band_valid;
  band_t                  band;
  logic                   band_ready;

  // descriptor to egress
  logic                   record_valid;
  record_t                record;
  logic                   record_ready;

  // SCAN OUTPUTS
  // Driven by the chain stitching in the back end.
  assign scan_out = '0;

  kpd_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  kpd_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tready       (s_axis_tready),
    .feature_valid       (feature_valid),
    .feature_tag         (feature_tag),
    .feature_data        (feature_data),
    .feature_release     (feature_release),
    .head_idle           (head_idle),
    .weight_write_valid  (weight_write_valid),
    .weight_write_macro  (weight_write_macro),
    .weight_write_addr   (weight_write_addr),
    .weight_write_data   (weight_write_data),
    .weight_write_ready  (weight_write_ready),
    .frame_table         (frame_table),
    .frame_retire        (frame_retire),
    .frame_retire_parity (frame_retire_parity)
  );

  kpd_head_array u_head_array (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .feature_valid      (feature_valid),
    .feature_tag        (feature_tag),
    .feature_data       (feature_data),
    .feature_release    (feature_release),
    .score_slot_ready   (score_slot_ready),
    .desc_slot_ready    (desc_slot_ready),
    .head_idle          (head_idle),
    .weight_write_valid (weight_write_valid),
    .weight_write_macro (weight_write_macro),
    .weight_write_addr  (weight_write_addr),
    .weight_write_data  (weight_write_data),
    .weight_write_ready (weight_write_ready),
    .frame_table        (frame_table),
    .acc_valid          (acc_valid),
    .acc_value          (acc_value),
    .acc_channel        (acc_channel),
    .acc_scale          (acc_scale),
    .acc_shift          (acc_shift),
    .acc_tag            (acc_tag)
  );

  kpd_requant u_requant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_value     (acc_value),
    .acc_channel   (acc_channel),
    .acc_scale     (acc_scale),
    .acc_shift     (acc_shift),
    .acc_tag       (acc_tag),
    .quant_valid   (quant_valid),
    .quant_channel (quant_channel),
    .quant_value   (quant_value),
    .quant_tag     (quant_tag)
  );

  kpd_softmax u_softmax (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .quant_valid   (quant_valid),
    .quant_channel (quant_channel),
    .quant_value   (quant_value),
    .quant_tag     (quant_tag),
    .score_valid   (score_valid),
    .score_tag     (score_tag),
    .score_data    (score_data),
    .score_ready   (score_ready)
  );

  kpd_select u_select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .score_valid      (score_valid),
    .score_tag        (score_tag),
    .score_data       (score_data),
    .score_ready      (score_ready),
    .next_tag         (feature_tag),
    .score_slot_ready (score_slot_ready),
    .frame_table      (frame_table),
    .band_valid       (band_valid),
    .band             (band),
    .band_ready       (band_ready)
  );

  kpd_descriptor u_descriptor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .quant_valid     (quant_valid),
    .quant_channel   (quant_channel),
    .quant_value     (quant_value),
    .quant_tag       (quant_tag),
    .next_tag        (feature_tag),
    .desc_slot_ready (desc_slot_ready),
    .frame_table     (frame_table),
    .band_valid      (band_valid),
    .band            (band),
    .band_ready      (band_ready),
    .record_valid    (record_valid),
    .record          (record),
    .record_ready    (record_ready)
  );

  kpd_egress u_egress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record              (record),
    .record_ready        (record_ready),
    .frame_table         (frame_table),
    .frame_retire        (frame_retire),
    .frame_retire_parity (frame_retire_parity),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready)
  );

endmodule
