`timescale 1ns / 1ps

module kpd_xcheck_tb;

  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES = 400;
  localparam int CELL_BEATS = 8;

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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // MAIN
  // Outputs are judged at each falling edge, from the second rising edge of reset on, as the
  // synchronizer needs two edges to pass it. m_axis_tlast is judged once reset has ended.
  int edge_number;
  int unknown_edges;
  int beats_in;
  int beats_out;

  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_edges = 0;
    beats_in = 0;
    beats_out = 0;

    for (edge_number = 0; edge_number < RUN_EDGES; edge_number++) begin
      @(negedge clk);
      if (edge_number == RESET_EDGES)
        rst_n = 1'b1;

      if (edge_number >= 2) begin
        if ((^{s_axis_tready, m_axis_tvalid}) === 1'bx
            || (edge_number > RESET_EDGES && m_axis_tlast === 1'bx)) begin
          if (unknown_edges < 8)
            $display("edge %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b", edge_number,
                     s_axis_tready, m_axis_tvalid, m_axis_tlast);
          unknown_edges++;
        end
      end

      // one cell of feature beats that starts a frame, offered once reset is over
      if (edge_number > RESET_EDGES && beats_in < CELL_BEATS) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = (beats_in == 0) ? 2'b10 : 2'b00;
        s_axis_tlast = (beats_in == CELL_BEATS - 1);
        s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 2'b00;
      end

      // transfers at the coming edge
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        beats_in++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        beats_out++;
    end

    $display("XCHECK beats in %0d, east beats out %0d", beats_in, beats_out);
    if (unknown_edges == 0 && beats_in == CELL_BEATS && beats_out > 0)
      $display("XCHECK PASS 0 of %0d edges with an unknown control output", RUN_EDGES - 2);
    else if (unknown_edges != 0)
      $display("XCHECK FAIL %0d of %0d edges with an unknown control output", unknown_edges, RUN_EDGES - 2);
    else
      $display("XCHECK FAIL the block took %0d of %0d beats and sent %0d, so it did not run", beats_in,
               CELL_BEATS, beats_out);
    $finish;
  end

endmodule
