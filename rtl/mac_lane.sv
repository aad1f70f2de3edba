// One MAC lane: a coefficient times the I and Q of both antennas into four accumulators.
// Each half can keep one sample in its hold register and later load the sum of that sample
// and the next one into the multiplier operand, so a symmetric tap pair costs one product.
module mac_lane (
  input  logic        clk,
  input  logic        clk_ant0,
  input  logic        clk_ant1,
  input  logic        rst,

  input  logic        load,
  input  logic        hold,
  input  logic        pair,
  input  logic        load_first,
  input  logic [17:0] coeff_in,
  input  logic [63:0] sample_in,

  output logic [63:0] result
);

  // Every sum of a filter stays below 2^33 in magnitude (HB1's taps add up to 190,520 in
  // absolute value, times 2^15), so 35 bits hold it exactly, as in the decimator.
  localparam int ACC_WIDTH = 35;

  // Step valid flags
  logic multiply_valid;
  logic accumulate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      multiply_valid <= load;
      accumulate_valid <= multiply_valid;
    end
  end

  // Antenna halves
  // Each half keeps its own copy of the coefficient and the first flag on its own gated
  // clock. With one shared coefficient register the idle half's Booth trees and accumulate
  // fold kept switching in single-antenna parts although their operands were held.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        half_clk;
    logic [31:0] held;
    logic [33:0] operand;
    logic [33:0] pre_sum;
    logic [17:0] coeff;
    logic        multiply_first;
    logic        accumulate_first;

    if (half == 0) begin : g_ant0
      assign half_clk = clk_ant0;
    end else begin : g_ant1
      assign half_clk = clk_ant1;
    end

    always_ff @(posedge half_clk) begin
      if (hold) begin
        held <= sample_in[32*half +: 32];
      end
    end

    // Pre-add of a tap pair, 17 bits because two full-scale samples can add to -65536
    for (genvar component = 0; component < 2; component++) begin : g_pre_add
      logic signed [16:0] sample_value;
      logic signed [16:0] held_value;

      assign sample_value = 17'(signed'(sample_in[32*half + 16*component +: 16]));
      assign held_value = pair ? 17'(signed'(held[16*component +: 16])) : 17'sd0;
      assign pre_sum[17*component +: 17] = sample_value + held_value;
    end

    always_ff @(posedge half_clk) begin
      if (load) begin
        operand <= pre_sum;
        coeff <= coeff_in;
        multiply_first <= load_first;
      end
    end

    always_ff @(posedge half_clk) begin
      if (multiply_valid) begin
        accumulate_first <= multiply_first;
      end
    end

    for (genvar component = 0; component < 2; component++) begin : g_component
      localparam int PART = 2 * half + component;

      logic [ACC_WIDTH-1:0] accumulator;
      logic [ACC_WIDTH-1:0] addend;
      logic [ACC_WIDTH-1:0] sum;

      assign addend = accumulate_first ? '0 : accumulator;

      mul_csa #(
        .AW(17),
        .BW(18),
        .OW(ACC_WIDTH)
      ) u_multiplier (
        .clk   (half_clk),
        .enable(multiply_valid),
        .a     (operand[17*component +: 17]),
        .b     (coeff),
        .addend(addend),
        .result(sum)
      );

      always_ff @(posedge half_clk) begin
        if (accumulate_valid) begin
          accumulator <= sum;
        end
      end

      // Round half up and saturate: floor((acc + 2^16) / 2^17) is acc[34:17] + acc[16]
      logic [ACC_WIDTH-18:0] scaled;
      logic                  overflow_high;
      logic                  overflow_low;

      assign scaled = accumulator[ACC_WIDTH-1:17] + (ACC_WIDTH-17)'(accumulator[16]);
      assign overflow_high = !scaled[ACC_WIDTH-18] && (scaled[ACC_WIDTH-19:15] != '0);
      assign overflow_low = scaled[ACC_WIDTH-18] && (scaled[ACC_WIDTH-19:15] != '1);

      always_comb begin
        if (overflow_high) begin
          result[16*PART +: 16] = 16'h7fff;
        end else if (overflow_low) begin
          result[16*PART +: 16] = 16'h8000;
        end else begin
          result[16*PART +: 16] = scaled[15:0];
        end
      end
    end
  end

endmodule
