// Alignment buffer: every beat waits G periods after the sample it represents
//
// Each represented index r owns slot r mod 256 of u_align. At tick(t) the slot
// of t is opened when t - o < 256 (o is the oldest unreleased index), and index
// t - G falls due. A walker moves o over due indices in order, skipping an
// empty slot in one cycle and reading a full one into the framer, which
// presents the beats with valid and ready. Beats for closed slots are dropped
// and counted.
//
// The head beat's slot test is registered. Its flags and slot decode are
// computed one cycle ahead, for the beat that will be at the head and for
// every change that this cycle can make to oldest, next_tick and the slot
// flags, and the late pop and walker step only choose among these candidates
// at the register input, so the flags equal the direct test whenever the queue
// holds a beat. A slot's entry is written whenever the slot is not full, which
// cannot be seen outside: the entry is read only from a full slot, and the
// write that fills a slot brings its own entry.
module align_buffer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tick,
  input  logic [28:0] tick_n,
  input  logic [1:0]  tick_epoch,
  input  logic        strobe_valid,
  input  logic [28:0] strobe_n,
  input  logic [1:0]  strobe_epoch,
  input  logic [1:0]  count_epoch_next,

  input  logic        beat_valid,
  input  logic [28:0] beat_r,
  input  logic [1:0]  beat_entry,
  input  logic [63:0] beat_data,
  output logic        beat_ready,

  input  logic        clear_drops,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_symbol,
  output logic [1:0]  out_entry,
  input  logic        out_ready,

  output logic        overflow,
  output logic [15:0] drop_count,
  output logic        evt_overflow
);

  localparam int G = 78 + 8 * LANES;
  localparam int SLOTS = 256;
  localparam logic [28:0] DELAY = 29'(G);
  localparam logic [28:0] OPEN_LIMIT = 29'(SLOTS - G);

  // input stage, on the free-running clock
  logic        tick_q;
  logic [28:0] tick_n_q;
  logic        strobe_q;
  logic [28:0] strobe_n_q;
  logic        clear_q;
  logic [1:0]  tick_epoch_q;
  logic [1:0]  strobe_epoch_q;
  logic        strobe_flush_q;
  logic [1:0]  count_epoch_q;
  logic        epoch_change;

  // A change of the strobe side's epoch marks the first strobe slot of a new
  // numbering, which comes after every strobe of the old one.
  assign epoch_change = strobe_epoch != strobe_epoch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_q <= 1'b0;
      strobe_q <= 1'b0;
      clear_q <= 1'b0;
      strobe_epoch_q <= '0;
      strobe_flush_q <= 1'b0;
      count_epoch_q <= '0;
    end else begin
      tick_q <= tick;
      strobe_q <= strobe_valid;
      clear_q <= clear_drops;
      strobe_epoch_q <= strobe_epoch;
      strobe_flush_q <= epoch_change;
      count_epoch_q <= count_epoch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      tick_n_q <= tick_n;
      tick_epoch_q <= tick_epoch;
    end
    if (strobe_valid) begin
      strobe_n_q <= strobe_n;
    end
  end

  // beat queue, two entries
  // Index, entry and the head's slot test shift from tail to head. The pop
  // that shifts them is decided late by the gated walker, so synthesis gives
  // every beat_head_* and beat_tail_* register a mux and no clock gate. The
  // data are written only on a push and read through a pointer, which a pop
  // moves.
  logic [1:0]  fifo_count;
  logic [28:0] beat_head_r;
  logic [28:0] beat_tail_r;
  logic [1:0]  beat_head_entry;
  logic [1:0]  beat_tail_entry;
  logic        fifo_read_ptr;
  logic        fifo_write_ptr;
  logic [63:0] fifo_data [2];
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_valid;

  assign beat_ready = ~rst & (fifo_count != 2'd2);
  assign fifo_push = beat_valid & beat_ready;
  assign fifo_valid = fifo_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_read_ptr <= 1'b0;
      fifo_write_ptr <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
      if (fifo_push) begin
        fifo_write_ptr <= ~fifo_write_ptr;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= ~fifo_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      if (fifo_count == 2'd2) begin
        beat_head_r <= beat_tail_r;
        beat_head_entry <= beat_tail_entry;
      end else if (fifo_push) begin
        beat_head_r <= beat_r;
        beat_head_entry <= beat_entry;
      end
    end else if (fifo_push) begin
      if (fifo_count == 2'd0) begin
        beat_head_r <= beat_r;
        beat_head_entry <= beat_entry;
      end else begin
        beat_tail_r <= beat_r;
        beat_tail_entry <= beat_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_ptr] <= beat_data;
    end
  end

  logic [63:0] head_data;

  assign head_data = fifo_data[fifo_read_ptr];

  // unit clock gate
  // The gate enable is registered, so it is raised from the raw inputs one
  // cycle ahead of the registered copies that the gated logic acts on.
  logic core_busy;
  logic core_enable;
  logic core_clk;

  always_ff @(posedge clk) begin
    core_enable <= rst | tick | strobe_valid | epoch_change | clear_drops | beat_valid | fifo_valid
                 | tick_q | strobe_q | strobe_flush_q | clear_q | core_busy;
  end

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // walker state
  logic [28:0] oldest;
  logic [28:0] due_count;
  logic [28:0] next_tick;
  logic        due;
  logic        resync;
  logic        open_test;
  logic        open_ok;
  logic        framer_held;
  logic [8:0]  framer_oldest;
  logic [8:0]  held_span;
  logic [9:0]  open_distance;

  // A tick that does not follow the previous one (a written sample count)
  // restarts the window at the new index and closes every slot.
  assign resync = tick_q & (tick_n_q != next_tick);
  assign due = (due_count != 29'd0) | tick_q;

  // slot test
  // The test measures t - o from the oldest beat not yet transferred, which
  // may sit in the framer a few indices behind the walker. Every held index is
  // inside the 256-slot window, so nine low bits are enough. The test is made
  // in the tick's own cycle and registered, because the slot decode after it
  // does not fit in the same cycle.
  assign held_span = framer_held ? oldest[8:0] - framer_oldest : 9'd0;
  assign open_distance = {1'b0, due_count[8:0]} + {1'b0, held_span};
  assign open_test = (due_count[28:9] == 20'd0) & (open_distance < OPEN_LIMIT[9:0]);

  always_ff @(posedge clk) begin
    if (tick) begin
      open_ok <= open_test;
    end
  end

  // slot flags
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_full;
  logic [1:0]       slot_entry [SLOTS];

  // walker step signals
  logic [7:0] walk_slot;
  logic       walk_full;
  logic       walk_allowed;
  logic       read_credit;
  logic       read_issue;
  logic       skip;
  logic       step;

  // beat classification
  logic [7:0]  head_slot;
  logic        due_pending;
  logic        beat_ticked;
  logic        beat_late;
  logic        beat_accept;
  logic        beat_decide;
  logic        beat_write;
  logic        beat_drop;

  // registered slot test of the head beat
  logic        beat_head_window;
  logic        beat_head_at_oldest;
  logic        beat_head_free;
  logic        beat_head_ticked;
  logic [15:0] beat_head_slot_high;
  logic [15:0] beat_head_slot_low;

  assign head_slot = beat_head_r[7:0];
  assign due_pending = due_count != 29'd0;
  assign beat_ticked = beat_head_ticked;
  // A beat for the oldest index while it is due is late, because the walker
  // releases or skips that index in this very cycle.
  assign beat_late = beat_head_at_oldest & due_pending;
  assign beat_accept = beat_head_window & beat_head_free & ~beat_late;

  // Beats are decided in every cycle but the one after a tick, whose slot is
  // opened only at its end. A release read has the port before a write, so a
  // backlog drains at one beat per cycle and the engine waits on beat_ready.
  assign beat_decide = fifo_valid & core_enable & ~tick_q & beat_ticked;
  assign beat_write = beat_decide & beat_accept & ~read_issue;
  assign beat_drop = beat_decide & ~beat_accept;
  assign fifo_pop = beat_write | beat_drop;

  // walker step

  assign walk_slot = oldest[7:0];
  assign walk_full = slot_full[walk_slot];
  assign walk_allowed = due & ~resync;
  assign read_issue = walk_allowed & walk_full & read_credit;
  assign skip = walk_allowed & ~walk_full;
  assign step = read_issue | skip;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      oldest <= 29'd0 - DELAY;
      due_count <= '0;
      next_tick <= '0;
    end else if (resync) begin
      oldest <= tick_n_q - DELAY;
      due_count <= 29'd1;
      next_tick <= tick_n_q + 29'd1;
    end else begin
      if (step) begin
        oldest <= oldest + 29'd1;
      end
      due_count <= due_count + {28'd0, tick_q} - {28'd0, step};
      if (tick_q) begin
        next_tick <= tick_n_q + 29'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_open[s] <= 1'b0;
        slot_full[s] <= 1'b0;
      end else if (resync) begin
        slot_open[s] <= tick_n_q[7:0] == 8'(s);
        slot_full[s] <= 1'b0;
      end else if (tick_q && open_ok && tick_n_q[7:0] == 8'(s)) begin
        slot_open[s] <= 1'b1;
        slot_full[s] <= 1'b0;
      end else if (step && walk_slot == 8'(s)) begin
        slot_open[s] <= 1'b0;
        slot_full[s] <= 1'b0;
      end else if (beat_write && beat_head_slot_high[s / 16] && beat_head_slot_low[s % 16]) begin
        slot_full[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_full[s]) begin
        slot_entry[s] <= beat_head_entry;
      end
    end
  end

  // head slot test, one cycle ahead
  // A load puts the tail or the incoming beat at the head. The walker events
  // carry core_enable because oldest, next_tick and the slot flags move only
  // with the gated clock.
  logic        head_load;
  logic [28:0] load_r;
  logic [7:0]  load_slot;
  logic        walker_resync;
  logic        walker_step;
  logic        walker_tick;
  logic        tick_opens;
  logic [7:0]  tick_slot;
  logic [28:0] oldest_after_step;
  logic [28:0] oldest_after_resync;

  assign head_load = fifo_pop ? (fifo_count == 2'd2) | fifo_push : fifo_push & (fifo_count == 2'd0);
  assign load_r = (fifo_count == 2'd2) ? beat_tail_r : beat_r;
  assign load_slot = load_r[7:0];
  assign walker_resync = core_enable & resync;
  assign walker_step = core_enable & step;
  assign walker_tick = core_enable & tick_q;
  assign tick_opens = walker_tick & open_ok;
  assign tick_slot = tick_n_q[7:0];
  assign oldest_after_step = oldest + 29'd1;
  assign oldest_after_resync = tick_n_q - DELAY;

  // head beat that stays
  // Its offset after a step is one less, so the window test of offset - 1
  // needs only the registered flags and two compares.
  logic [28:0] keep_from_tick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] keep_resync_offset;
  logic [28:0] keep_tick_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        keep_window;
  logic        keep_at_oldest;
  logic        keep_free;
  logic        keep_ticked;

  assign keep_from_tick = beat_head_r - tick_n_q;
  assign keep_resync_offset = keep_from_tick + DELAY;
  assign keep_tick_age = keep_from_tick - 29'd1;

  always_comb begin
    keep_window = beat_head_window;
    keep_at_oldest = beat_head_at_oldest;
    if (walker_resync) begin
      keep_window = keep_resync_offset[28:8] == 21'd0;
      keep_at_oldest = beat_head_r == oldest_after_resync;
    end else if (walker_step) begin
      keep_window = (beat_head_window & ~beat_head_at_oldest)
                  | (beat_head_r == oldest + 29'(SLOTS));
      keep_at_oldest = beat_head_r == oldest_after_step;
    end

    keep_free = beat_head_free;
    if (walker_resync) begin
      keep_free = tick_slot == head_slot;
    end else if (tick_opens && tick_slot == head_slot) begin
      keep_free = 1'b1;
    end else if (walker_step && walk_slot == head_slot) begin
      keep_free = 1'b0;
    end

    keep_ticked = walker_tick ? keep_tick_age[28] : beat_head_ticked;
  end

  // head beat that is loaded
  // A write in this cycle fills the current head's slot, which the new head
  // may share.
  logic [28:0] load_offset;
  logic [28:0] load_from_tick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] load_resync_offset;
  logic [28:0] load_tick_age;
  logic [28:0] load_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load_window;
  logic        load_at_oldest;
  logic        load_free;
  logic        load_ticked;

  assign load_offset = load_r - oldest;
  assign load_from_tick = load_r - tick_n_q;
  assign load_resync_offset = load_from_tick + DELAY;
  assign load_tick_age = load_from_tick - 29'd1;
  assign load_age = load_r - next_tick;

  always_comb begin
    load_window = load_offset[28:8] == 21'd0;
    load_at_oldest = load_offset == 29'd0;
    if (walker_resync) begin
      load_window = load_resync_offset[28:8] == 21'd0;
      load_at_oldest = load_r == oldest_after_resync;
    end else if (walker_step) begin
      load_window = ((load_offset[28:8] == 21'd0) & (load_offset != 29'd0))
                  | (load_offset == 29'(SLOTS));
      load_at_oldest = load_offset == 29'd1;
    end

    load_free = slot_open[load_slot] & ~slot_full[load_slot];
    if (walker_resync) begin
      load_free = tick_slot == load_slot;
    end else if (tick_opens && tick_slot == load_slot) begin
      load_free = 1'b1;
    end else if (walker_step && walk_slot == load_slot) begin
      load_free = 1'b0;
    end else if (beat_write && head_slot == load_slot) begin
      load_free = 1'b0;
    end

    load_ticked = walker_tick ? load_tick_age[28] : load_age[28];
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      beat_head_window <= load_window;
      beat_head_at_oldest <= load_at_oldest;
      beat_head_free <= load_free;
      beat_head_ticked <= load_ticked;
    end else begin
      beat_head_window <= keep_window;
      beat_head_at_oldest <= keep_at_oldest;
      beat_head_free <= keep_free;
      beat_head_ticked <= keep_ticked;
    end
  end

  // The slot halves are decoded again from the head when nothing is loaded,
  // so they have no enable that synthesis could turn into a clock gate on the
  // late head_load.
  always_ff @(posedge clk) begin
    beat_head_slot_high <= head_load ? 16'd1 << load_slot[7:4] : 16'd1 << head_slot[7:4];
    beat_head_slot_low <= head_load ? 16'd1 << load_slot[3:0] : 16'd1 << head_slot[3:0];
  end

  // drop count
  logic [15:0] drop_count_reg;
  logic        overflow_reg;
  logic        evt_reg;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      drop_count_reg <= '0;
      overflow_reg <= 1'b0;
      evt_reg <= 1'b0;
    end else if (clear_q) begin
      drop_count_reg <= {15'd0, beat_drop};
      overflow_reg <= beat_drop;
      evt_reg <= beat_drop;
    end else begin
      if (beat_drop && drop_count_reg != 16'hFFFF) begin
        drop_count_reg <= drop_count_reg + 16'd1;
      end
      if (beat_drop) begin
        overflow_reg <= 1'b1;
      end
      evt_reg <= beat_drop & ~overflow_reg;
    end
  end

  assign overflow = overflow_reg;
  assign drop_count = drop_count_reg;
  assign evt_overflow = evt_reg;

  // alignment memory
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign ram_enable = beat_write | read_issue;
  assign ram_addr = beat_write ? head_slot : walk_slot;

  sram_256x64 u_align (
    .clk   (core_clk),
    .enable(ram_enable),
    .write (beat_write),
    .addr  (ram_addr),
    .wdata (head_data),
    .rdata (ram_rdata)
  );

  // symbol marks across a count write
  // The framer drops its marks when the first strobe of a new numbering
  // arrives, after the last strobe of the old one. Until the first tick of the
  // new numbering, the walker still releases old indices, so marks are not
  // taken from the count load to that tick.
  logic marks_armed;
  logic marks_open;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      marks_armed <= 1'b1;
    end else if (strobe_flush_q) begin
      marks_armed <= 1'b0;
    end else if (tick_q && tick_epoch_q == strobe_epoch_q) begin
      marks_armed <= 1'b1;
    end
  end

  assign marks_open = marks_armed & ~strobe_flush_q & (count_epoch_q == strobe_epoch_q);

  // framer
  logic framer_busy;

  out_framer u_framer (
    .clk          (core_clk),
    .rst          (rst),
    .read_issue   (read_issue),
    .read_r       (oldest),
    .read_entry   (slot_entry[walk_slot]),
    .read_data    (ram_rdata),
    .read_credit  (read_credit),
    .strobe_valid (strobe_q),
    .strobe_n     (strobe_n_q),
    .strobe_flush (strobe_flush_q),
    .marks_open   (marks_open),
    .busy         (framer_busy),
    .held         (framer_held),
    .held_oldest  (framer_oldest),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_symbol   (out_symbol),
    .out_entry    (out_entry),
    .out_ready    (out_ready)
  );

  assign core_busy = (due_count != 29'd0) | framer_busy | evt_reg;

endmodule
