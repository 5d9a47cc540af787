// Scan shift test of a stitched netlist. Every chain shifts on one clock with scan_mode
// and scan_en high. The stream at the scan outputs is compared cycle by cycle, and at the
// end of each load every probed flop is compared with the value the chain list gives it.
`timescale 1ns / 1ps

module kva_scan_tb;

  `include "kva_scan_sizes.svh"

  logic clk_shift;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;
  logic [PROBES-1:0] probe;

  logic [PORTS-1:0] stimulus [CYCLES];
  logic [PORTS-1:0] expected [CYCLES];
  logic [PORTS-1:0] care [CYCLES];
  logic [PROBES-1:0] probe_expected [CHECKS];
  int check_cycle [CHECKS];

  `include "kva_scan_dut.svh"

  int stream_errors;
  int probe_errors;

  initial begin
    clk_shift = 1'b0;
    scan_in = '0;
    stream_errors = 0;
    probe_errors = 0;
    $readmemb({DATA_DIR, "/stimulus.mem"}, stimulus);
    $readmemb({DATA_DIR, "/expected.mem"}, expected);
    $readmemb({DATA_DIR, "/care.mem"}, care);
    $readmemb({DATA_DIR, "/probe.mem"}, probe_expected);
    $readmemh({DATA_DIR, "/checks.mem"}, check_cycle);
    #20;

    for (int cycle = 0, check = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk_shift = 1'b1;
      #5 clk_shift = 1'b0;

      // Stream
      for (int port = 0; port < PORTS; port++) begin
        if (care[cycle][port] && scan_out[port] !== expected[cycle][port]) begin
          stream_errors++;
          if (stream_errors <= 50) begin
            $display("mismatch stream cycle %0d port %0d expected %b got %b", cycle, port,
                     expected[cycle][port], scan_out[port]);
          end
        end
      end

      // Flops after a whole load
      if (check < CHECKS && cycle == check_cycle[check]) begin
        for (int index = 0; index < PROBES; index++) begin
          if (probe[index] !== probe_expected[check][index]) begin
            probe_errors++;
            if (probe_errors <= 50) begin
              $display("mismatch probe check %0d index %0d expected %b got %b", check, index,
                       probe_expected[check][index], probe[index]);
            end
          end
        end
        check++;
      end
    end

    $display("scan shift: %0d cycles, %0d chains, %0d probed flops, %0d stream and %0d probe mismatches",
             CYCLES, PORTS, PROBES, stream_errors, probe_errors);
    if (stream_errors || probe_errors) begin
      $error("scan shift failed");
    end else begin
      $display("scan shift: pass");
    end
    $finish;
  end

endmodule
