// Write and read control of the two history memories.
// Each pair of decimated samples is written as one word at the tick of the odd sample, and
// that is the only cycle outside reset in which a read request is refused. The access
// registers drive both memories one cycle after the grant.
module history_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  input  logic [28:0] tick_n,
  input  logic [1:0]  enable,
  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  input  logic        rd_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [28:0] limit,
  output logic        gate_enable,
  output logic [1:0]  mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata0,
  output logic [63:0] mem_wdata1
);

  logic        write_now;
  logic        access_now;
  logic        access_reg;
  logic [31:0] even_sample0;
  logic [31:0] even_sample1;
  logic [1:0]  read_delay;

  assign write_now = tick & tick_n[0];
  assign rd_gnt = rd_req & ~write_now & ~rst;
  assign access_now = write_now | rd_gnt;

  // Even sample of each pair
  always_ff @(posedge clk) begin
    if (tick && !tick_n[0] && enable[0]) begin
      even_sample0 <= sample0;
    end
  end

  always_ff @(posedge clk) begin
    if (tick && !tick_n[0] && enable[1]) begin
      even_sample1 <= sample1;
    end
  end

  // The odd sample comes straight from the decimator output, which holds for
  // several cycles after the tick, so the write data needs no register here.
  assign mem_wdata0 = {sample0, even_sample0};
  assign mem_wdata1 = {sample1, even_sample1};

  // Access registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
      access_reg <= 1'b0;
      gate_enable <= 1'b1;
      read_delay <= '0;
      rd_valid <= 1'b0;
    end else begin
      mem_enable <= {2{access_now}} & enable;
      mem_write <= write_now;
      access_reg <= access_now;
      gate_enable <= access_now | access_reg;
      read_delay <= {read_delay[0], rd_gnt};
      rd_valid <= read_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (access_now) begin
      mem_addr <= write_now ? tick_n[8:1] : rd_word[7:0];
    end
  end

  // Readable limit, the start of the next unwritten pair
  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= '0;
    end else if (write_now) begin
      limit <= tick_n + 29'd1;
    end
  end

endmodule
