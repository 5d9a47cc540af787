// Testbench wrapper that dumps the activity of one time window of a test
module kva_power_tb;
  kva_tb tb ();

  real start_ns;
  real end_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns))
      $fatal(1, "power dump: +dump_start_ns missing");
    if (!$value$plusargs("dump_end_ns=%f", end_ns))
      $fatal(1, "power dump: +dump_end_ns missing");
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "power dump: +dump_file missing");
    if (end_ns <= start_ns)
      $fatal(1, "power dump: the window ends before it starts");

    #(start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    // The simulator's SAIF writer counts on until the run ends and ignores $dumpoff, so the run
    // ends with the window.
    #(end_ns - start_ns);
    $display("POWER DUMP %0.3f %0.3f %s", start_ns, end_ns, dump_file);
    $finish;
  end
endmodule
