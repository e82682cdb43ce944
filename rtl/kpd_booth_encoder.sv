// Radix-4 Booth recoding of a signed multiplier.
module kpd_booth_encoder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] negate,
  output logic [WIDTH/2-1:0] times_one,
  output logic [WIDTH/2-1:0] times_two
);

  logic [WIDTH:0] bits;

  assign bits = {multiplier, 1'b0};

  // DIGIT SELECTS
  // A digit of -0 (bits 111) sets negate alone, and the row's +1 then cancels its inverted zero.
  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    assign negate[i] = bits[2*i+2];
    assign times_one[i] = bits[2*i+1] ^ bits[2*i];
    assign times_two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
  end

endmodule
