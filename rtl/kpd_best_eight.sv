// Sorted list of the eight best points of a band, one insertion a cycle.
module kpd_best_eight
  import kpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic                          insert_valid,
  input  logic [20:0]                   insert_point,   // score, row in band, column
  output logic [BAND_POINTS-1:0][20:0]  points,         // best first
  output logic [3:0]                    count
);

  logic                   clk_list;
  logic [BAND_POINTS-1:0] valid;
  logic [BAND_POINTS-1:0] better;
  logic [20:0]            insert_key;

  // Score descending, then row and column ascending, as one unsigned key.
  function automatic logic [20:0] order_key(input logic [20:0] point);
    return {point[20:13], ~point[12:0]};
  endfunction

  kpd_clock_gate u_clock_gate_list (
    .clk         (clk),
    .enable      (clear | insert_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_list)
  );

  // COMPARE
  assign insert_key = order_key(insert_point);

  for (genvar k = 0; k < BAND_POINTS; k++) begin : g_compare
    assign better[k] = !valid[k] || (insert_key > order_key(points[k]));
  end

  // INSERT
  always_ff @(posedge clk_list) begin
    if (rst || clear) begin
      valid <= '0;
    end
    else begin
      if (better[0]) begin
        valid[0] <= 1'b1;
        points[0] <= insert_point;
      end
      for (int k = 1; k < BAND_POINTS; k++) begin
        if (better[k - 1]) begin
          valid[k] <= valid[k - 1];
          points[k] <= points[k - 1];
        end
        else if (better[k]) begin
          valid[k] <= 1'b1;
          points[k] <= insert_point;
        end
      end
    end
  end

  // COUNT
  always_comb begin
    count = '0;
    for (int k = 0; k < BAND_POINTS; k++)
      count = count + 4'(valid[k]);
  end

endmodule
