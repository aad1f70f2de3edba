`timescale 1ns/1ps

// Activity capture around the unchanged testbench
module power_dump;

  cahow_dfe_tb bench ();

  string file;

  // The bench prints its steady-state window only at the end of a run, so the
  // whole run after reset is dumped and the window is cut out afterwards.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
