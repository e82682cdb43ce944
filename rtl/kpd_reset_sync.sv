// Two-stage reset synchronizer, both edges taken on the clock.
module kpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // Neither stage has an asynchronous clear, so the ports never change between clock edges.
  always_ff @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  assign rst = ~stage_2;

endmodule
