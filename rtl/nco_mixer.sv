// Shared complex mixer, z = x * e^(-j phi), one sample per cycle and five cycles of latency.
// phi[23:14] indexes the quarter-wave table, and the quadrant picks the address direction and
// the sign of sine and cosine. Four two-stage multipliers form the products, the rounding
// constant rides on one addend of each pair, and the last stage adds, shifts and saturates.
module nco_mixer #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_enable,
  input  logic [31:0]          in_sample,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]          in_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_sample
);

  import dfe_coeff_pkg::SINQ;

  localparam logic [31:0] ROUNDING = 32'd1 << 14;

  // Valid pipeline on the free clock
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;
  logic gate_enable_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid0 <= in_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      out_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable_reg <= rst | in_valid | valid0 | valid1 | valid2;
  end

  logic mix_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable_reg),
    .test_enable(scan_en),
    .gated_clk  (mix_clk)
  );

  // Stage 0: input register and table addresses
  logic [TAG_WIDTH-1:0] tag0;
  logic                 enable0;
  logic [31:0]          sample0;
  logic [7:0]           sin_address0;
  logic [7:0]           cos_address0;
  logic                 sin_negative0;
  logic                 cos_negative0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag0 <= in_tag;
      enable0 <= in_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_enable) begin
      sample0 <= in_sample;
      sin_address0 <= in_phase[22] ? ~in_phase[21:14] : in_phase[21:14];
      cos_address0 <= in_phase[22] ? in_phase[21:14] : ~in_phase[21:14];
      sin_negative0 <= in_phase[23];
      cos_negative0 <= in_phase[23] ^ in_phase[22];
    end
  end

  // Stage 1: sine and cosine
  logic [TAG_WIDTH-1:0] tag1;
  logic                 enable1;
  logic signed [15:0]   sample_i1;
  logic signed [15:0]   sample_q1;
  logic signed [15:0]   sine1;
  logic signed [15:0]   cosine1;
  logic signed [15:0]   sin_magnitude;
  logic signed [15:0]   cos_magnitude;

  assign sin_magnitude = SINQ[sin_address0];
  assign cos_magnitude = SINQ[cos_address0];

  always_ff @(posedge mix_clk) begin
    if (valid0) begin
      tag1 <= tag0;
      enable1 <= enable0;
    end
  end

  always_ff @(posedge mix_clk) begin
    if (valid0 && enable0) begin
      sample_i1 <= sample0[15:0];
      sample_q1 <= sample0[31:16];
      sine1 <= sin_negative0 ? -sin_magnitude : sin_magnitude;
      cosine1 <= cos_negative0 ? -cos_magnitude : cos_magnitude;
    end
  end

  // Stages 2 and 3: products
  logic                 operands_valid;
  logic [TAG_WIDTH-1:0] tag2;
  logic                 enable2;
  logic [31:0]          product_ic;
  logic [31:0]          product_qs;
  logic [31:0]          product_qc;
  logic [31:0]          product_is;

  assign operands_valid = valid1 & enable1;

  always_ff @(posedge mix_clk) begin
    if (valid1) begin
      tag2 <= tag1;
      enable2 <= enable1;
    end
  end

  mul_csa #(.AW(16), .BW(16), .OW(32)) u_mul_ic (
    .clk   (mix_clk),
    .enable(operands_valid),
    .a     (sample_i1),
    .b     (cosine1),
    .addend(32'd0),
    .result(product_ic)
  );

  mul_csa #(.AW(16), .BW(16), .OW(32)) u_mul_qs (
    .clk   (mix_clk),
    .enable(operands_valid),
    .a     (sample_q1),
    .b     (sine1),
    .addend(ROUNDING),
    .result(product_qs)
  );

  mul_csa #(.AW(16), .BW(16), .OW(32)) u_mul_qc (
    .clk   (mix_clk),
    .enable(operands_valid),
    .a     (sample_q1),
    .b     (cosine1),
    .addend(ROUNDING),
    .result(product_qc)
  );

  mul_csa #(.AW(16), .BW(16), .OW(32)) u_mul_is (
    .clk   (mix_clk),
    .enable(operands_valid),
    .a     (sample_i1),
    .b     (sine1),
    .addend(32'd0),
    .result(product_is)
  );

  logic [TAG_WIDTH-1:0] tag3;
  logic                 enable3;
  logic [31:0]          real_a3;
  logic [31:0]          real_b3;
  logic [31:0]          imag_a3;
  logic [31:0]          imag_b3;

  always_ff @(posedge mix_clk) begin
    if (valid2) begin
      tag3 <= tag2;
      enable3 <= enable2;
    end
  end

  always_ff @(posedge mix_clk) begin
    if (valid2 && enable2) begin
      real_a3 <= product_ic;
      real_b3 <= product_qs;
      imag_a3 <= product_qc;
      imag_b3 <= product_is;
    end
  end

  // Stage 4: pair sums, scale and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        real_out;
  logic [15:0]        imag_out;

  assign real_sum = real_a3 + real_b3;
  assign imag_sum = imag_a3 - imag_b3;

  always_comb begin
    real_out = real_sum[30:15];
    if (real_sum[31:30] == 2'b01) begin
      real_out = 16'h7fff;
    end else if (real_sum[31:30] == 2'b10) begin
      real_out = 16'h8000;
    end
  end

  always_comb begin
    imag_out = imag_sum[30:15];
    if (imag_sum[31:30] == 2'b01) begin
      imag_out = 16'h7fff;
    end else if (imag_sum[31:30] == 2'b10) begin
      imag_out = 16'h8000;
    end
  end

  always_ff @(posedge mix_clk) begin
    if (valid3) begin
      out_tag <= tag3;
      out_sample <= enable3 ? {imag_out, real_out} : 32'd0;
    end
  end

endmodule
