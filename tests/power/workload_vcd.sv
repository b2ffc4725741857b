// Workload activity dump
module workload_vcd;

  string vcd_file;

  // Start the dump at the first event
  // Dumping starts late rather than being switched off, since a dump that
  // is switched off writes every net as X, which counts as switching.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "workload_vcd: no +vcd=FILE given");
    end
    $dumpfile(vcd_file);
    wait (jet_finder_tb.last_start >= 0);
    $display("workload_vcd: dumping jet_finder_tb.dut from %0t", $realtime);
    $dumpvars(0, jet_finder_tb.dut);
  end

endmodule
