// Simulation model of the fakeram_256x64 macro: single port, read data after the clock edge
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    word;

  // Read data changes only on a read and holds otherwise. An unknown address
  // reads X, and a write to an unknown address makes the whole array unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            mem[word] <= 64'bx;
          end
        end else begin
          mem[addr_in] <= wd_in;
        end
      end else begin
        if (^addr_in === 1'bx) begin
          rd_out <= 64'bx;
        end else begin
          rd_out <= mem[addr_in];
        end
      end
    end
  end

endmodule
