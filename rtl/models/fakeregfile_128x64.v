// Simulation model of the fakeregfile_128x64 macro: one read and one write port, read data after the clock edge
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer    word;

  // Write with bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < 128; word = word + 1) begin
          mem[word] <= 64'bx;
        end
      end else begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end
    end
  end

  // A read of the word being written in the same cycle returns X, because
  // the macro gives no ordering between its two ports.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= 64'bx;
      end else if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
