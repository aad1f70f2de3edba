// Two-port 128x64 register file, one read and one write port, registered read data
module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;
  logic        read_done;
  logic [63:0] rdata_reg;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read),
    .wen_in   (write),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_done <= read;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata_reg <= macro_rdata;
    end
  end

  assign rdata = rdata_reg;

endmodule
