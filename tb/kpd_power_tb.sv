`timescale 1ns / 1ps

module kpd_power_tb;

  kpd_tb bench ();

  real   from_ns;
  real   to_ns;
  string saif_path;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("saif=%s", saif_path)) begin
      $display("POWER WINDOW FAIL +window_from_ns, +window_to_ns and +saif are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW from %0.1f ns, edge %0d, beats in %0d, records out %0d",
             $realtime, bench.edge_number, bench.beats_in, bench.records_out);
    #(to_ns - from_ns);
    $display("POWER WINDOW to %0.1f ns, edge %0d, beats in %0d, records out %0d",
             $realtime, bench.edge_number, bench.beats_in, bench.records_out);
    $finish;
  end

endmodule
