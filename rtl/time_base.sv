// Input sample count K with its phase K mod 5, the tick and the strobe index.
// We do not count the decimated index but divide the group start by five (a multiply by the
// inverse of five modulo 2^29), so a loaded count needs no second counter to stay in step.
// The index waits in a two-entry queue, and a token delay line places the tick exactly.
module time_base #(
  parameter int TICK_DELAY = 18,
  parameter int SET_DELAY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic        sample_strobe,
  input  logic        set_count,
  input  logic [31:0] set_count_value,
  output logic [31:0] count,
  output logic        group_last,
  output logic        tick,
  output logic [28:0] tick_n,
  output logic [1:0]  tick_epoch,
  output logic        strobe_valid,
  output logic [28:0] strobe_n,
  output logic [1:0]  strobe_epoch,
  output logic [1:0]  count_epoch_next
);

  localparam logic [31:0] COUNT_WRAP = 32'd5 << 29;
  localparam logic signed [29:0] INVERSE_OF_FIVE = 30'sh0ccccccd;

  // Count load, delayed to the first sample presented after the set_count cycle
  logic [SET_DELAY:0] set_pending;
  logic [31:0]        set_value;

  assign set_pending[0] = set_count;

  if (SET_DELAY > 0) begin : g_set_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        set_pending[SET_DELAY:1] <= '0;
      end else begin
        set_pending[SET_DELAY:1] <= set_pending[SET_DELAY-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (set_count) begin
        set_value <= set_count_value;
      end
    end
  end else begin : g_set_direct
    assign set_value = set_count_value;
  end

  // Sample count and phase
  logic [31:0] count_reg;
  logic [2:0]  phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_reg <= '0;
      phase <= '0;
    end else if (set_pending[SET_DELAY]) begin
      count_reg <= set_value;
      phase <= '0;
    end else if (sample_valid) begin
      count_reg <= (count_reg == COUNT_WRAP - 32'd1) ? 32'd0 : count_reg + 32'd1;
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    end
  end

  assign count = count_reg;
  assign group_last = (phase == 3'd4);

  // Count epoch
  // Each load starts a new numbering. The epoch of a sample travels beside it,
  // so the alignment buffer can tell the strobes and ticks of the old numbering
  // from those of the new one. Accepted loads are at least two pclk cycles
  // apart and a tick spends about 20 cycles in here, so two bits never alias.
  logic [1:0] epoch;

  assign count_epoch_next = epoch + {1'b0, set_pending[SET_DELAY]};

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
    end else begin
      epoch <= count_epoch_next;
    end
  end

  // Group start and division by five
  logic        entry_valid;
  logic        base_valid;
  logic [28:0] base;
  logic        base_tick;
  logic        base_strobe;
  logic        base_round;
  logic        product_valid;
  logic        product_tick;
  logic        product_strobe;
  logic        product_round;
  logic [28:0] product;
  logic        index_valid;
  logic [28:0] index;
  logic        index_tick;
  logic        index_strobe;
  logic        index_round;
  logic [1:0]  base_epoch;
  logic [1:0]  product_epoch;
  logic [1:0]  index_epoch;

  assign entry_valid = sample_valid & (group_last | sample_strobe);

  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= 1'b0;
      product_valid <= 1'b0;
      index_valid <= 1'b0;
      base_epoch <= '0;
      product_epoch <= '0;
      index_epoch <= '0;
    end else begin
      base_valid <= entry_valid;
      product_valid <= base_valid;
      index_valid <= product_valid;
      base_epoch <= epoch;
      product_epoch <= base_epoch;
      index_epoch <= product_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      base <= count_reg[28:0] - 29'(phase);
      base_tick <= group_last;
      base_strobe <= sample_strobe;
      base_round <= (phase != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      product_tick <= base_tick;
      product_strobe <= base_strobe;
      product_round <= base_round;
    end
  end

  mul_csa #(
    .AW(30),
    .BW(30),
    .OW(29)
  ) u_divide (
    .clk   (clk),
    .enable(base_valid),
    .a     ({1'b0, base}),
    .b     (INVERSE_OF_FIVE),
    .addend(29'd0),
    .result(product)
  );

  always_ff @(posedge clk) begin
    if (product_valid) begin
      index <= product;
      index_tick <= product_tick;
      index_strobe <= product_strobe;
      index_round <= product_round;
    end
  end

  // Strobe index, rounded up to the next group start
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_valid <= 1'b0;
      strobe_epoch <= '0;
    end else begin
      strobe_valid <= index_valid & index_strobe;
      strobe_epoch <= index_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid && index_strobe) begin
      strobe_n <= index + 29'(index_round);
    end
  end

  // Index queue
  logic [28:0] queue [2];
  logic [1:0]  queue_epoch [2];
  logic        write_slot;
  logic        read_slot;
  logic [TICK_DELAY:1] token;

  always_ff @(posedge clk) begin
    if (index_valid && index_tick) begin
      queue[write_slot] <= index;
      queue_epoch[write_slot] <= index_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      tick_n <= '0;
      tick_epoch <= '0;
    end else begin
      if (index_valid && index_tick) begin
        write_slot <= ~write_slot;
      end
      if (token[TICK_DELAY-1]) begin
        read_slot <= ~read_slot;
        tick_n <= queue[read_slot];
        tick_epoch <= queue_epoch[read_slot];
      end
    end
  end

  // Tick delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      token <= '0;
    end else begin
      token <= {token[TICK_DELAY-1:1], sample_valid & group_last};
    end
  end

  assign tick = token[TICK_DELAY];

endmodule
