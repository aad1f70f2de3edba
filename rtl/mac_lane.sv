// One MAC lane: a coefficient times the I and Q of both antennas into four 40-bit accumulators
module mac_lane (
  input  logic        clk,
  input  logic        clk_ant0,
  input  logic        clk_ant1,
  input  logic        rst,

  input  logic        load,
  input  logic        load_first,
  input  logic [17:0] coeff_in,
  input  logic [63:0] sample_in,

  output logic [63:0] result
);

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
    logic [31:0] operand;
    logic [17:0] coeff;
    logic        multiply_first;
    logic        accumulate_first;

    if (half == 0) begin : g_ant0
      assign half_clk = clk_ant0;
    end else begin : g_ant1
      assign half_clk = clk_ant1;
    end

    always_ff @(posedge half_clk) begin
      if (load) begin
        operand <= sample_in[32*half +: 32];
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

      logic [39:0] accumulator;
      logic [39:0] addend;
      logic [39:0] sum;

      assign addend = accumulate_first ? '0 : accumulator;

      mul_csa #(
        .AW(16),
        .BW(18),
        .OW(40)
      ) u_multiplier (
        .clk   (half_clk),
        .enable(multiply_valid),
        .a     (operand[16*component +: 16]),
        .b     (coeff),
        .addend(addend),
        .result(sum)
      );

      always_ff @(posedge half_clk) begin
        if (accumulate_valid) begin
          accumulator <= sum;
        end
      end

      // Round half up and saturate: floor((acc + 2^16) / 2^17) is acc[39:17] + acc[16]
      logic [22:0] scaled;
      logic        overflow_high;
      logic        overflow_low;

      assign scaled = accumulator[39:17] + {22'd0, accumulator[16]};
      assign overflow_high = !scaled[22] && (scaled[21:15] != '0);
      assign overflow_low = scaled[22] && (scaled[21:15] != '1);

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
