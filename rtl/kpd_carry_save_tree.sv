// Carry-save reduction of unsigned rows to fewer rows of the same sum.
module kpd_carry_save_tree #(
  parameter int INPUT_ROWS = 3,
  parameter int OUTPUT_ROWS = 2,
  parameter int WIDTH = 8
) (
  input  logic [INPUT_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Each level compresses as many triples as it can, but never below OUTPUT_ROWS.
  function automatic int rows_at(int level);
    int rows;
    rows = INPUT_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = (rows - rows / 3 < OUTPUT_ROWS) ? OUTPUT_ROWS : rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUTPUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // LEVELS
  // A carry out of the top bit is dropped, so the rows keep their sum modulo 2^WIDTH.
  if (LEVELS == 0) begin : g_wire
    assign rows_out = rows_in;
  end
  else begin : g_tree
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN = rows_at(l);
      localparam int OUT = rows_at(l + 1);
      localparam int ADDERS = IN - OUT;

      logic [IN-1:0][WIDTH-1:0]  rows_before;
      logic [OUT-1:0][WIDTH-1:0] rows_after;

      if (l == 0) begin : g_first
        assign rows_before = rows_in;
      end
      else begin : g_next
        assign rows_before = g_level[l-1].rows_after;
      end

      for (genvar j = 0; j < ADDERS; j++) begin : g_adder
        assign rows_after[2*j] = rows_before[3*j] ^ rows_before[3*j+1] ^ rows_before[3*j+2];
        assign rows_after[2*j+1] = ((rows_before[3*j] & rows_before[3*j+1]) | (rows_before[3*j] & rows_before[3*j+2]) | (rows_before[3*j+1] & rows_before[3*j+2])) << 1;
      end

      for (genvar j = 3 * ADDERS; j < IN; j++) begin : g_pass
        assign rows_after[j-ADDERS] = rows_before[j];
      end
    end

    assign rows_out = g_level[LEVELS-1].rows_after;
  end

endmodule
