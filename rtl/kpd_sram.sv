// Single-port 256 x 256 SRAM, one fakeram7_256x256 macro.
module kpd_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_ce;

  // Shift must never write or read the array.
  assign macro_ce = ce & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
