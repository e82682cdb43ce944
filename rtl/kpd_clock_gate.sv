// Integrated clock gate with a test enable and a reset override.
module kpd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,     // synchronized reset, so resets reach gated flops
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
