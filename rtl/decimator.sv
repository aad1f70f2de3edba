// Decimate-by-five FIR of one antenna, 60 symmetric taps on both components.
// New samples wait in a four-sample buffer, and the delay line shifts by five at once with
// the last sample of a group (K mod 5 = 4), so it stays still for the ten cycles we need.
// Three two-stage multipliers per component each take ten pre-added tap pairs into their own
// accumulator, and the three sums are added, rounded half-up and saturated.
module decimator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  import dfe_coeff_pkg::HD;

  localparam int TAPS = 60;
  localparam int PAIRS = TAPS / 2;
  localparam int MULTIPLIERS = 3;
  localparam int STEPS = PAIRS / MULTIPLIERS;
  localparam int ACC_WIDTH = 35;
  localparam logic [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1) << 16;

  // Unit clock gate, held open during reset so that the control registers clear
  logic gate_enable_reg;
  logic dec_clk;

  always_ff @(posedge clk) begin
    gate_enable_reg <= enable | rst;
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable_reg),
    .test_enable(scan_en),
    .gated_clk  (dec_clk)
  );

  // Step sequence
  logic       running;
  logic [3:0] step;
  logic       op_valid;
  logic       op_first;
  logic       op_last;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       sum_valid;

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (in_valid && in_last) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= (step != 4'(STEPS - 1));
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      op_valid <= running;
      product_valid <= op_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  // One-hot copy of the step (change F-6): step_hot[k] is set exactly when step is k
  // and k < STEPS, so the pre-adders select their taps with registered bits and no
  // decode. It follows step on the same three conditions.
  logic [STEPS-1:0] step_hot;

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      step_hot <= STEPS'(1);
    end else if (in_valid && in_last) begin
      step_hot <= STEPS'(1);
    end else if (running) begin
      step_hot <= step_hot << 1;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (running) begin
      op_first <= (step == 4'd0);
      op_last <= (step == 4'(STEPS - 1));
    end
  end

  always_ff @(posedge dec_clk) begin
    if (op_valid) begin
      product_first <= op_first;
      product_last <= op_last;
    end
  end

  // Coefficients, shared by both components
  logic signed [17:0] coefficient [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_coefficient
    always_ff @(posedge dec_clk) begin
      if (running) begin
        coefficient[m] <= HD[STEPS*m + 32'(step)];
      end
    end
  end

  // Datapath per component
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0]          buffer [4];
    logic signed [15:0]          line [TAPS];
    logic signed [16:0]          pair_sum [MULTIPLIERS];
    logic [ACC_WIDTH-1:0]        product [MULTIPLIERS];
    logic [ACC_WIDTH-1:0]        accumulator [MULTIPLIERS];
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [ACC_WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [ACC_WIDTH-18:0] scaled;
    logic [15:0]                 rounded;

    // Input buffer and delay line
    always_ff @(posedge dec_clk) begin
      if (in_valid) begin
        buffer[0] <= in_sample[16*c +: 16];
        for (int i = 1; i < 4; i++) begin
          buffer[i] <= buffer[i-1];
        end
      end
    end

    always_ff @(posedge dec_clk) begin
      if (in_valid && in_last) begin
        line[0] <= in_sample[16*c +: 16];
        for (int i = 1; i < 5; i++) begin
          line[i] <= buffer[i-1];
        end
        for (int i = 5; i < TAPS; i++) begin
          line[i] <= line[i-5];
        end
      end
    end

    // Pre-adders and multipliers
    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
      logic [ACC_WIDTH-1:0] addend;
      logic signed [15:0]   low_tap;
      logic signed [15:0]   high_tap;

      // Taps STEPS*m + step and TAPS - 1 - STEPS*m - step, selected by the one-hot step
      always_comb begin
        low_tap = '0;
        high_tap = '0;
        for (int k = 0; k < STEPS; k++) begin
          low_tap = low_tap | (line[STEPS*m + k] & {16{step_hot[k]}});
          high_tap = high_tap | (line[TAPS - 1 - STEPS*m - k] & {16{step_hot[k]}});
        end
      end

      always_ff @(posedge dec_clk) begin
        if (running) begin
          pair_sum[m] <= 17'(low_tap) + 17'(high_tap);
        end
      end

      if (m == 0) begin : g_round
        assign addend = product_first ? ROUNDING : accumulator[m];
      end else begin : g_plain
        assign addend = product_first ? '0 : accumulator[m];
      end

      mul_csa #(
        .AW(17),
        .BW(18),
        .OW(ACC_WIDTH)
      ) u_mul (
        .clk   (dec_clk),
        .enable(op_valid),
        .a     (pair_sum[m]),
        .b     (coefficient[m]),
        .addend(addend),
        .result(product[m])
      );

      always_ff @(posedge dec_clk) begin
        if (product_valid) begin
          accumulator[m] <= product[m];
        end
      end
    end

    // Final sum, round and saturate
    logic [ACC_WIDTH-1:0] final_sum;
    logic [ACC_WIDTH-2:0] final_majority;

    assign final_sum = accumulator[0] ^ accumulator[1] ^ accumulator[2];
    assign final_majority = (accumulator[0][ACC_WIDTH-2:0] & accumulator[1][ACC_WIDTH-2:0])
                          | (accumulator[0][ACC_WIDTH-2:0] & accumulator[2][ACC_WIDTH-2:0])
                          | (accumulator[1][ACC_WIDTH-2:0] & accumulator[2][ACC_WIDTH-2:0]);
    assign total = final_sum + {final_majority, 1'b0};
    assign scaled = total[ACC_WIDTH-1:17];

    always_comb begin
      if (scaled > 18'sd32767) begin
        rounded = 16'h7fff;
      end else if (scaled < -18'sd32768) begin
        rounded = 16'h8000;
      end else begin
        rounded = scaled[15:0];
      end
    end

    always_ff @(posedge dec_clk) begin
      if (sum_valid) begin
        out_sample[16*c +: 16] <= rounded;
      end
    end
  end

endmodule
