`timescale 1ns/1ps

// Random comparison of the decimator with its frozen RTL
module dec_compare_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        enable;
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_sample;
  logic [31:0] now_sample;
  logic [31:0] frozen_sample;

  decimator u_dec (
    .clk(clk), .rst(rst), .scan_en(1'b0), .enable(enable), .in_valid(in_valid),
    .in_last(in_last), .in_sample(in_sample), .out_sample(now_sample)
  );

  decimator_frozen u_frozen (
    .clk(clk), .rst(rst), .scan_en(1'b0), .enable(enable), .in_valid(in_valid),
    .in_last(in_last), .in_sample(in_sample), .out_sample(frozen_sample)
  );

  always #1 clk = ~clk;

  // xorshift, so that a seed gives the same run in every simulator
  longint unsigned state;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  int unsigned seed;
  int          cycles;
  int          cycle = 0;
  bit          started = 1'b0;
  int unsigned pattern;
  int unsigned pattern_left;
  int unsigned spacing;
  int unsigned sample_wait;
  int unsigned position;
  int unsigned stall;
  logic        high_sign;
  int          output_errors = 0;
  int          internal_errors = 0;
  longint      outputs = 0;
  longint      changes = 0;
  longint      full_scale = 0;
  longint      restarts = 0;
  longint      back_to_back = 0;
  logic [31:0] last_sample;

  function automatic logic [15:0] pick_component();
    if (pattern == 3) begin
      if (next_random() % 30 == 0) high_sign = ~high_sign;
      return high_sign ? 16'h7fff : 16'h8000;
    end
    return 16'(next_random());
  endfunction

  // stimulus
  // Patterns 0 and 3 send groups of five with in_last on the fifth and a random
  // pause, so a group often ends inside the ten steps of the one before. Pattern 1
  // toggles in_valid and in_last at random, pattern 2 sends one sample every other
  // cycle, so each in_last lands on the cycle the previous run takes its last step.
  // Pattern 3 holds full-scale samples of one sign to drive the output into saturation.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    rst = 1'b1;
    enable = 1'b1;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_sample = '0;
    pattern_left = 0;
    sample_wait = 0;
    position = 0;
    stall = 0;
    high_sign = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    started = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      rst = (next_random() % 20000) == 0 || (rst && (next_random() % 3) != 0);

      if (stall != 0) begin
        stall--;
        enable = 1'b0;
      end else begin
        enable = (next_random() % 200) != 0;
        if (next_random() % 1000 == 0) stall = 1 + next_random() % 300;
      end

      if (pattern_left == 0) begin
        pattern = next_random() % 4;
        pattern_left = 200 + next_random() % 5000;
        spacing = (pattern == 2) ? 1 : next_random() % 3;
        position = 0;
        sample_wait = 0;
      end
      pattern_left--;

      in_valid = 1'b0;
      in_last = 1'b0;
      if (pattern == 1) begin
        in_valid = next_random() % 2 == 0;
        in_last = next_random() % 5 == 0;
      end else if (sample_wait != 0) begin
        sample_wait--;
        in_last = pattern != 2 && next_random() % 100 == 0;
      end else begin
        in_valid = 1'b1;
        in_last = position == 4;
        position = (position + 1) % 5;
        sample_wait = spacing;
        if (position == 0 && pattern != 2) sample_wait += next_random() % 12;
      end
      in_sample = {pick_component(), pick_component()};
    end

    repeat (20) @(negedge clk);
    $display("seed %0d: %0d cycles, %0d outputs, %0d output changes, %0d full scale",
             seed, cycles, outputs, changes, full_scale);
    $display("  %0d restarts during a run, %0d on the run's last step", restarts, back_to_back);
    if (changes < cycles / 1000) begin
      $display("miss: %0d output changes, fewer than %0d", changes, cycles / 1000);
    end
    if (restarts == 0 || back_to_back == 0) begin
      $display("miss: no restart during a run or on its last step");
    end
    $display("%s seed %0d, %0d output differences, %0d internal differences",
             (output_errors == 0 && internal_errors == 0 && changes >= cycles / 1000
              && restarts != 0 && back_to_back != 0) ? "PASS" : "FAIL",
             seed, output_errors, internal_errors);
    $finish;
  end

  // coverage
  // Counted on the module under test and its gated clock, so a stalled cycle does
  // not count and a module that never runs cannot pass.
  always @(posedge u_dec.dec_clk) begin
    if (!rst && in_valid && in_last && u_dec.running) begin
      restarts++;
      if (u_dec.step == 4'd9) back_to_back++;
    end
    if (!rst && u_dec.sum_valid) outputs++;
  end

  // compare
  // The output is compared every cycle from the end of the first reset, and the
  // pre-adder sums and accumulators with it, so a difference is caught where it starts.
  always @(negedge clk) begin
    if (started) begin
      if (now_sample !== frozen_sample) begin
        output_errors++;
        if (output_errors <= 10) begin
          $display("cycle %0d: out_sample differs: %h against frozen %h", cycle, now_sample,
                   frozen_sample);
        end
      end
      if (now_sample !== last_sample) begin
        changes++;
        if (now_sample[15:0] inside {16'h7fff, 16'h8000}
            || now_sample[31:16] inside {16'h7fff, 16'h8000}) begin
          full_scale++;
        end
      end
    end
    last_sample = now_sample;
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar m = 0; m < 3; m++) begin : g_multiplier
      always @(negedge clk) begin
        if (started && (u_dec.g_component[c].pair_sum[m] !== u_frozen.g_component[c].pair_sum[m]
                        || u_dec.g_component[c].accumulator[m]
                           !== u_frozen.g_component[c].accumulator[m])) begin
          internal_errors++;
          if (internal_errors <= 10) begin
            $display("cycle %0d: component %0d multiplier %0d differs: pair %h against %h, accumulator %h against %h",
                     cycle, c, m, u_dec.g_component[c].pair_sum[m],
                     u_frozen.g_component[c].pair_sum[m], u_dec.g_component[c].accumulator[m],
                     u_frozen.g_component[c].accumulator[m]);
          end
        end
      end
    end
  end

endmodule

// Behavioural clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
