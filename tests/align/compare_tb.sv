`timescale 1ns/1ps

// Random comparison of the alignment buffer with its frozen RTL
module align_compare_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        tick;
  logic [28:0] tick_n;
  logic        strobe_valid;
  logic [28:0] strobe_n;
  logic [1:0]  epoch;
  logic        beat_valid;
  logic [28:0] beat_r;
  logic [1:0]  beat_entry;
  logic [63:0] beat_data;
  logic        clear_drops;
  logic        out_ready;

  typedef struct packed {
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_symbol;
    logic [1:0]  out_entry;
    logic        overflow;
    logic [15:0] drop_count;
    logic        evt_overflow;
    logic        beat_ready;
  } outputs_t;

  outputs_t now_out;
  outputs_t frozen_out;

  align_buffer #(.LANES(4)) u_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .tick(tick), .tick_n(tick_n), .tick_epoch(epoch),
    .strobe_valid(strobe_valid), .strobe_n(strobe_n), .strobe_epoch(epoch),
    .count_epoch_next(epoch), .beat_valid(beat_valid),
    .beat_r(beat_r), .beat_entry(beat_entry), .beat_data(beat_data),
    .beat_ready(now_out.beat_ready), .clear_drops(clear_drops),
    .out_data(now_out.out_data), .out_valid(now_out.out_valid),
    .out_symbol(now_out.out_symbol), .out_entry(now_out.out_entry), .out_ready(out_ready),
    .overflow(now_out.overflow), .drop_count(now_out.drop_count),
    .evt_overflow(now_out.evt_overflow)
  );

  align_buffer_frozen #(.LANES(4)) u_frozen (
    .clk(clk), .rst(rst), .scan_en(1'b0), .tick(tick), .tick_n(tick_n),
    .strobe_valid(strobe_valid), .strobe_n(strobe_n), .beat_valid(beat_valid),
    .beat_r(beat_r), .beat_entry(beat_entry), .beat_data(beat_data),
    .beat_ready(frozen_out.beat_ready), .clear_drops(clear_drops),
    .out_data(frozen_out.out_data), .out_valid(frozen_out.out_valid),
    .out_symbol(frozen_out.out_symbol), .out_entry(frozen_out.out_entry), .out_ready(out_ready),
    .overflow(frozen_out.overflow), .drop_count(frozen_out.drop_count),
    .evt_overflow(frozen_out.evt_overflow)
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

  // Most beats fall in the window behind the newest tick, some at its edges or
  // long past. A few are ahead of the ticks and hold the queue until they tick.
  function automatic logic [28:0] pick_index(logic [28:0] next_index);
    int unsigned kind = next_random() % 1000;
    if (kind < 600) return next_index - 29'(1 + next_random() % 140);
    if (kind < 750) return next_index - 29'(105 + next_random() % 10);
    if (kind < 850) return next_index - 29'(next_random() % 3);
    if (kind < 950) return next_index - 29'(200 + next_random() % 120);
    if (kind < 953) return next_index + 29'(250 + next_random() % 20);
    return next_index - 29'(next_random() % (1 << 28));
  endfunction

  int unsigned seed;
  int          cycles;
  int unsigned mode;
  int unsigned tick_wait;
  int unsigned stall;
  logic [28:0] next_index;
  int          errors = 0;
  longint      writes = 0;
  longint      drops = 0;
  longint      reads = 0;
  longint      late = 0;
  longint      resync_with_head = 0;
  longint      same_slot_load = 0;
  longint      kept_head_step = 0;
  longint      kept_head_tick = 0;

  // stimulus
  // Mode 1 starts just below the index wrap, mode 2 ticks almost every cycle
  // and restarts often, mode 3 offers a beat in most cycles.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    mode = seed % 4;
    rst = 1'b1;
    tick = 1'b0;
    tick_n = '0;
    strobe_valid = 1'b0;
    strobe_n = '0;
    epoch = '0;
    beat_valid = 1'b0;
    beat_r = '0;
    beat_entry = '0;
    beat_data = '0;
    clear_drops = 1'b0;
    out_ready = 1'b1;
    next_index = (mode == 1) ? 29'h1FFF_F000 : 29'(next_random());
    tick_wait = 3;
    stall = 0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      rst = (next_random() % 20000) == 0 || (rst && (next_random() % 3) != 0);

      // The frozen buffer drops its symbol marks on a restart of the tick
      // index. The count epoch follows each restart one cycle later, as a
      // count write would, so both drop the same marks.
      if (rst) begin
        epoch = '0;
      end else if (u_frozen.resync) begin
        epoch = epoch + 2'd1;
      end

      tick = 1'b0;
      if (tick_wait == 0) begin
        tick = 1'b1;
        if ((next_random() % ((mode == 2) ? 300 : 3000)) == 0) begin
          next_index = (next_random() % 2 == 0) ? 29'(next_random())
                     : next_index + 29'(next_random() % 600) - 29'd300;
        end
        tick_n = next_index;
        next_index = next_index + 29'd1;
        if (mode == 2) begin
          tick_wait = next_random() % 3;
        end else begin
          tick_wait = (next_random() % 8 == 0) ? next_random() % 2 : 2 + next_random() % 12;
        end
      end else begin
        tick_wait--;
        if (next_random() % 4 == 0) tick_n = 29'(next_random());
      end

      strobe_valid = (next_random() % 400) == 0;
      strobe_n = next_index - 29'(next_random() % 200);
      clear_drops = (next_random() % 500) == 0;

      if (!beat_valid || frozen_out.beat_ready || next_random() % 16 == 0) begin
        beat_valid = (next_random() % 100) < ((mode == 3) ? 95 : 60);
        beat_r = pick_index(next_index);
        beat_entry = 2'(next_random());
        beat_data = {next_random(), next_random()};
      end

      if (stall != 0) begin
        stall--;
        out_ready = 1'b0;
      end else begin
        out_ready = (next_random() % 10) != 0;
        if (next_random() % 2000 == 0) stall = 200 + next_random() % 3000;
      end
    end

    $display("seed %0d mode %0d: %0d cycles, %0d writes, %0d drops, %0d reads, %0d late",
             seed, mode, cycles, writes, drops, reads, late);
    $display("  resync with a head %0d, same-slot load %0d, kept head on a step %0d, on a tick %0d",
             resync_with_head, same_slot_load, kept_head_step, kept_head_tick);
    $display("%s seed %0d, %0d differences", (errors == 0) ? "PASS" : "FAIL", seed, errors);
    $finish;
  end

  // compare
  // Every output is compared in four states. The registered slot test is also
  // held against the frozen direct one while the queue holds a beat.
  always @(negedge clk) begin
    if (now_out !== frozen_out) begin
      errors++;
      if (errors <= 10) begin
        $display("%t outputs differ: %h against %h", $time, now_out, frozen_out);
      end
    end
    if (u_frozen.fifo_valid && !rst
        && (u_buffer.beat_accept !== u_frozen.beat_accept
            || u_buffer.beat_ticked !== u_frozen.beat_ticked)) begin
      errors++;
      if (errors <= 10) begin
        $display("%t slot test differs: accept %b against %b, ticked %b against %b", $time,
                 u_buffer.beat_accept, u_frozen.beat_accept, u_buffer.beat_ticked,
                 u_frozen.beat_ticked);
      end
    end

    if (u_frozen.beat_write) writes++;
    if (u_frozen.beat_drop) drops++;
    if (u_frozen.read_issue) reads++;
    if (u_frozen.beat_decide && u_frozen.beat_late) late++;
    if (u_frozen.fifo_valid && u_frozen.core_enable && u_frozen.resync) resync_with_head++;
    if (u_frozen.beat_write && (u_frozen.fifo_count == 2'd2 || u_frozen.fifo_push)
        && u_frozen.head_slot == ((u_frozen.fifo_count == 2'd2) ? u_frozen.beat_tail_r[7:0] : beat_r[7:0])) begin
      same_slot_load++;
    end
    if (u_frozen.fifo_count == 2'd2 && !u_frozen.fifo_pop && u_frozen.core_enable
        && u_frozen.step) begin
      kept_head_step++;
    end
    if (u_frozen.fifo_valid && !u_frozen.fifo_pop && u_frozen.core_enable && u_frozen.tick_q) begin
      kept_head_tick++;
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
