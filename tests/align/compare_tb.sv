`timescale 1ns/1ps

// Random comparison of the alignment buffer with its frozen RTL and with itself on an open gate
module align_compare_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        tick;
  logic [28:0] tick_n;
  logic        strobe_valid;
  logic [28:0] strobe_n;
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
  outputs_t open_out;

  align_buffer #(.LANES(4)) u_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .tick(tick), .tick_n(tick_n),
    .strobe_valid(strobe_valid), .strobe_n(strobe_n), .beat_valid(beat_valid),
    .beat_r(beat_r), .beat_entry(beat_entry), .beat_data(beat_data),
    .beat_ready(now_out.beat_ready), .clear_drops(clear_drops),
    .out_data(now_out.out_data), .out_valid(now_out.out_valid),
    .out_symbol(now_out.out_symbol), .out_entry(now_out.out_entry), .out_ready(out_ready),
    .overflow(now_out.overflow), .drop_count(now_out.drop_count),
    .evt_overflow(now_out.evt_overflow)
  );

  // The same module with its gate held open by the test enable. A register
  // under the gate that would change in a cycle with the gate closed moves
  // here and not in u_buffer, which the state check below catches.
  align_buffer #(.LANES(4)) u_open (
    .clk(clk), .rst(rst), .scan_en(1'b1), .tick(tick), .tick_n(tick_n),
    .strobe_valid(strobe_valid), .strobe_n(strobe_n), .beat_valid(beat_valid),
    .beat_r(beat_r), .beat_entry(beat_entry), .beat_data(beat_data),
    .beat_ready(open_out.beat_ready), .clear_drops(clear_drops),
    .out_data(open_out.out_data), .out_valid(open_out.out_valid),
    .out_symbol(open_out.out_symbol), .out_entry(open_out.out_entry), .out_ready(out_ready),
    .overflow(open_out.overflow), .drop_count(open_out.drop_count),
    .evt_overflow(open_out.evt_overflow)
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
  int unsigned reset_length;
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
  longint      gate_closed = 0;
  longint      state_checked = 0;

  // stimulus
  // Mode 1 starts just below the index wrap, mode 2 ticks almost every cycle
  // and restarts often, mode 3 offers a beat in most cycles, and mode 4 offers
  // few beats, strobes and clears, so that the gate is mostly closed.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    mode = seed % 5;
    rst = 1'b1;
    tick = 1'b0;
    tick_n = '0;
    strobe_valid = 1'b0;
    strobe_n = '0;
    beat_valid = 1'b0;
    beat_r = '0;
    beat_entry = '0;
    beat_data = '0;
    clear_drops = 1'b0;
    out_ready = 1'b1;
    next_index = (mode == 1) ? 29'h1FFF_F000 : 29'(next_random());
    tick_wait = 3;
    stall = 0;
    reset_length = 0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      // A reset lasts at least two cycles, because the gate enable is a
      // register and lets the reset through from its second cycle on.
      if (rst) begin
        reset_length++;
        rst = reset_length < 2 || (next_random() % 3) != 0;
      end else begin
        reset_length = 0;
        rst = (next_random() % 20000) == 0;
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

      strobe_valid = (next_random() % ((mode == 4) ? 2000 : 400)) == 0;
      strobe_n = next_index - 29'(next_random() % 200);
      clear_drops = (next_random() % ((mode == 4) ? 5000 : 500)) == 0;

      if (!beat_valid || frozen_out.beat_ready || next_random() % 16 == 0) begin
        beat_valid = (next_random() % 100) < ((mode == 3) ? 95 : (mode == 4) ? 3 : 60);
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
    $display("  gate closed in %0d of %0d cycles out of reset", gate_closed, state_checked);
    $display("%s seed %0d, %0d differences", (errors == 0) ? "PASS" : "FAIL", seed, errors);
    $finish;
  end

  // state under the gate
  // Words that are read only behind a valid flag, a full slot or a returning
  // read are compared only then, since a reset leaves them as they were.
  function automatic bit same_state();
    bit same = 1'b1;
    same &= u_buffer.core_enable === u_open.core_enable;
    same &= u_buffer.oldest === u_open.oldest;
    same &= u_buffer.due_count === u_open.due_count;
    same &= u_buffer.next_tick === u_open.next_tick;
    same &= u_buffer.slot_open === u_open.slot_open;
    same &= u_buffer.slot_full === u_open.slot_full;
    for (int s = 0; s < 256; s++) begin
      if (u_buffer.slot_full[s]) same &= u_buffer.slot_entry[s] === u_open.slot_entry[s];
    end
    same &= u_buffer.drop_count_reg === u_open.drop_count_reg;
    same &= u_buffer.overflow_reg === u_open.overflow_reg;
    same &= u_buffer.evt_reg === u_open.evt_reg;
    same &= u_buffer.u_align.read_done === u_open.u_align.read_done;
    if (u_buffer.u_framer.flight_valid[1]) begin
      same &= u_buffer.u_align.rdata_reg === u_open.u_align.rdata_reg;
    end
    for (int i = 0; i < 2; i++) begin
      same &= u_buffer.u_framer.mark_valid[i] === u_open.u_framer.mark_valid[i];
      same &= u_buffer.u_framer.flight_valid[i] === u_open.u_framer.flight_valid[i];
      if (u_buffer.u_framer.mark_valid[i]) begin
        same &= u_buffer.u_framer.mark_n[i] === u_open.u_framer.mark_n[i];
      end
      if (u_buffer.u_framer.flight_valid[i]) begin
        same &= u_buffer.u_framer.flight_entry[i] === u_open.u_framer.flight_entry[i];
        same &= u_buffer.u_framer.flight_symbol[i] === u_open.u_framer.flight_symbol[i];
        same &= u_buffer.u_framer.flight_index[i] === u_open.u_framer.flight_index[i];
      end
    end
    same &= u_buffer.u_framer.queue_count === u_open.u_framer.queue_count;
    same &= u_buffer.u_framer.queue_read === u_open.u_framer.queue_read;
    same &= u_buffer.u_framer.queue_write === u_open.u_framer.queue_write;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < u_buffer.u_framer.queue_count) begin
        same &= u_buffer.u_framer.queue[(u_buffer.u_framer.queue_read + i) % 3]
                === u_open.u_framer.queue[(u_open.u_framer.queue_read + i) % 3];
      end
    end
    same &= u_buffer.u_framer.head_valid === u_open.u_framer.head_valid;
    same &= u_buffer.u_framer.head === u_open.u_framer.head;
    return same;
  endfunction

  // compare
  // Every output is compared in four states. The registered slot test is also
  // held against the frozen direct one while the queue holds a beat. In the
  // second cycle of a reset the outputs may still show the state before it,
  // because a gate that was closed in its first cycle passes the reset a cycle
  // later. The frozen module does the same whenever its gate was closed then.
  always @(negedge clk) begin
    if (now_out !== frozen_out && !(rst && reset_length == 1)) begin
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

    if (!rst) begin
      state_checked++;
      if (!u_buffer.core_enable) gate_closed++;
      if (now_out !== open_out || !same_state()) begin
        errors++;
        if (errors <= 10) begin
          $display("%t state differs from the open-gate copy, gate enable %b", $time,
                   u_buffer.core_enable);
        end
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
