`timescale 1ns / 1ps

module kpd_scan_tb;

  localparam int CHAINS = 8;
  localparam int MACROS = 9;
  localparam int CHECKED_CYCLES = 64;
  localparam int LENGTH_MAX = 4096;
  localparam int CYCLES_MAX = LENGTH_MAX + CHECKED_CYCLES + 16;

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
  // Shift runs at the shift mode's period of 10 ns.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SRAM ENABLES
  wire [MACROS-1:0] macro_enable = {
    dut.\u_descriptor.u_desc_sram_0.u_macro .ce_in,
    dut.\u_descriptor.u_desc_sram_1.u_macro .ce_in,
    dut.\u_descriptor.u_desc_sram_2.u_macro .ce_in,
    dut.\u_descriptor.u_desc_sram_3.u_macro .ce_in,
    dut.\u_head_array.u_weight_sram_0.u_macro .ce_in,
    dut.\u_head_array.u_weight_sram_1.u_macro .ce_in,
    dut.\u_head_array.u_weight_sram_2.u_macro .ce_in,
    dut.\u_select.u_score_sram_0.u_macro .ce_in,
    dut.\u_select.u_score_sram_1.u_macro .ce_in
  };

  function automatic logic [255:0] known_word(input int macro, input int address);
    return {8{macro[7:0], address[7:0], 16'h5AC3}} ^ {64{address[3:0]}};
  endfunction

  task automatic write_known_words();
    for (int a = 0; a < 256; a++) begin
      dut.\u_descriptor.u_desc_sram_0.u_macro .mem[a] = known_word(0, a);
      dut.\u_descriptor.u_desc_sram_1.u_macro .mem[a] = known_word(1, a);
      dut.\u_descriptor.u_desc_sram_2.u_macro .mem[a] = known_word(2, a);
      dut.\u_descriptor.u_desc_sram_3.u_macro .mem[a] = known_word(3, a);
      dut.\u_head_array.u_weight_sram_0.u_macro .mem[a] = known_word(4, a);
      dut.\u_head_array.u_weight_sram_1.u_macro .mem[a] = known_word(5, a);
      dut.\u_head_array.u_weight_sram_2.u_macro .mem[a] = known_word(6, a);
      dut.\u_select.u_score_sram_0.u_macro .mem[a] = known_word(7, a);
      dut.\u_select.u_score_sram_1.u_macro .mem[a] = known_word(8, a);
    end
  endtask

  function automatic int changed_words();
    int count = 0;
    for (int a = 0; a < 256; a++) begin
      count += (dut.\u_descriptor.u_desc_sram_0.u_macro .mem[a] !== known_word(0, a));
      count += (dut.\u_descriptor.u_desc_sram_1.u_macro .mem[a] !== known_word(1, a));
      count += (dut.\u_descriptor.u_desc_sram_2.u_macro .mem[a] !== known_word(2, a));
      count += (dut.\u_descriptor.u_desc_sram_3.u_macro .mem[a] !== known_word(3, a));
      count += (dut.\u_head_array.u_weight_sram_0.u_macro .mem[a] !== known_word(4, a));
      count += (dut.\u_head_array.u_weight_sram_1.u_macro .mem[a] !== known_word(5, a));
      count += (dut.\u_head_array.u_weight_sram_2.u_macro .mem[a] !== known_word(6, a));
      count += (dut.\u_select.u_score_sram_0.u_macro .mem[a] !== known_word(7, a));
      count += (dut.\u_select.u_score_sram_1.u_macro .mem[a] !== known_word(8, a));
    end
    return count;
  endfunction

  // EXPECTED CHAINS
  int   chain_length [CHAINS];
  logic chain_invert [CHAINS];
  int   length_min;
  int   length_max;

  task automatic read_chains();
    int length;
    int invert;
    length_min = LENGTH_MAX;
    length_max = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length)
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), invert)) begin
        $display("SCAN FAIL chain %0d has no +chain_length_%0d and +chain_invert_%0d", c, c, c);
        $finish;
      end
      chain_length[c] = length;
      chain_invert[c] = invert[0];
      if (chain_length[c] < 1 || chain_length[c] > LENGTH_MAX) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", c, chain_length[c], LENGTH_MAX);
        $finish;
      end
      if (chain_length[c] < length_min)
        length_min = chain_length[c];
      if (chain_length[c] > length_max)
        length_max = chain_length[c];
    end
  endtask

  // SHIFT
  logic [7:0] pattern [CYCLES_MAX];
  logic [7:0] observed [CYCLES_MAX];
  int         cycles;
  int         enabled_macro_edges;

  always @(posedge clk)
    if (scan_en === 1'b1 && macro_enable !== '0)
      enabled_macro_edges <= enabled_macro_edges + 1;

  function automatic logic chain_matches(input int c, input int length, input logic invert);
    for (int t = length_max + 16; t < cycles; t++)
      if (observed[t][c] !== (pattern[t - length + 1][c] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  // MAIN
  int failures;
  int changed;
  int seed;

  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    enabled_macro_edges = 0;
    failures = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    cycles = length_max + 16 + CHECKED_CYCLES;
    for (int t = 0; t < cycles; t++)
      pattern[t] = $urandom;

    // functional reset, then shift with the SRAMs holding known words
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    write_known_words();
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      @(negedge clk);
      observed[t] = scan_out;
    end

    // The words are compared before scan_en falls: the capture edge that follows runs the block from
    // the random shifted state, and may write an SRAM legitimately.
    changed = changed_words();
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);

    // chains
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_matches(c, chain_length[c], chain_invert[c])) begin
        $display("chain %0d: %0d flops, %0s, %0d shifted bits as expected", c, chain_length[c],
                 chain_invert[c] ? "inverting" : "not inverting", CHECKED_CYCLES);
      end else begin
        int found;
        found = 0;
        failures++;
        for (int length = 1; length <= length_max + 16 && found == 0; length++)
          for (int invert = 0; invert < 2 && found == 0; invert++)
            if (chain_matches(c, length, invert[0])) begin
              $display("chain %0d: expected %0d flops %0s, shifts as %0d flops %0s", c, chain_length[c],
                       chain_invert[c] ? "inverting" : "not inverting", length,
                       invert ? "inverting" : "not inverting");
              found = 1;
            end
        if (found == 0)
          $display("chain %0d: expected %0d flops, output matches no length (last bit %b)", c,
                   chain_length[c], observed[cycles - 1][c]);
      end
    end

    // SRAMs
    $display("SRAMs: enabled at %0d shift edges, %0d of %0d known words changed during shift, %0d after the capture edge",
             enabled_macro_edges, changed, MACROS * 256, changed_words());
    if (enabled_macro_edges != 0 || changed != 0)
      failures++;

    if (failures == 0)
      $display("SCAN PASS %0d chains shifted at 10 ns (lengths %0d to %0d), SRAMs untouched", CHAINS,
               length_min, length_max);
    else
      $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

endmodule
