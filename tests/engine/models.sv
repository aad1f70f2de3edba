// Simulation models of the macros and the clock gate cell
`timescale 1ns/1ps
`include "rtl/models/fakeram_256x64.v"
`include "rtl/models/fakeregfile_128x64.v"

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
