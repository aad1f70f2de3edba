`timescale 1ns/1ps

// Activity capture around the unchanged testbench
module power_dump;

  cahow_dfe_tb bench ();

  string file;
  real from_ns = 0.0;

  // The bench prints its steady-state window only at the end of a run, so a
  // first run without a dump finds the window and a second run dumps from
  // just before its start. The window is cut out of the dump afterwards.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
