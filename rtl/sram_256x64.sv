// Single-port 256x64 SRAM with registered read data
module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_done;
  logic [63:0] rdata_reg;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // Capture only after a read, so the output holds across writes and idle cycles.
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata_reg <= macro_rdata;
    end
  end

  assign rdata = rdata_reg;

endmodule
