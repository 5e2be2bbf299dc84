`timescale 1ns / 1ps

// Bench wrapper for power: everything below the design goes to a VCD for the whole run
module rap_power_bench;
  rap_tb bench ();

  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "workload.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end
endmodule
