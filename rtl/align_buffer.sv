// Alignment buffer: every beat waits G periods after the sample it represents
//
// Each represented index r owns slot r mod 256 of u_align. At tick(t) the slot
// of t is opened when t - o < 256 (o is the oldest unreleased index), and index
// t - G falls due. A walker moves o over due indices in order, skipping an
// empty slot in one cycle and reading a full one into the framer, which
// presents the beats with valid and ready. Beats for closed slots are dropped
// and counted.
module align_buffer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tick,
  input  logic [28:0] tick_n,
  input  logic        strobe_valid,
  input  logic [28:0] strobe_n,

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

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_q <= 1'b0;
      strobe_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      tick_q <= tick;
      strobe_q <= strobe_valid;
      clear_q <= clear_drops;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      tick_n_q <= tick_n;
    end
    if (strobe_valid) begin
      strobe_n_q <= strobe_n;
    end
  end

  // beat queue, two entries
  // Index and entry shift from tail to head, so the slot decode starts from
  // registers. The pop that shifts them is decided late by the gated walker,
  // so synthesis gives these registers a mux and no clock gate. The data are
  // written only on a push and read through a pointer, which a pop moves.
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
    core_enable <= rst | tick | strobe_valid | clear_drops | beat_valid | fifo_valid | tick_q
                 | strobe_q | clear_q | core_busy;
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
  logic [28:0] beat_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] beat_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        beat_ticked;
  logic        beat_late;
  logic        beat_accept;
  logic        beat_decide;
  logic        beat_write;
  logic        beat_drop;

  assign head_slot = beat_head_r[7:0];
  assign beat_offset = beat_head_r - oldest;
  assign beat_age = beat_head_r - next_tick;
  assign beat_ticked = beat_age[28];
  // A beat for the oldest index while it is due is late, because the walker
  // releases or skips that index in this very cycle.
  assign beat_late = (beat_offset == 29'd0) & (due_count != 29'd0);
  assign beat_accept = (beat_offset[28:8] == 21'd0) & slot_open[head_slot] & ~slot_full[head_slot]
                     & ~beat_late;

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
      end else if (beat_write && head_slot == 8'(s)) begin
        slot_full[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (beat_write && head_slot == 8'(s)) begin
        slot_entry[s] <= beat_head_entry;
      end
    end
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
    .strobe_flush (resync),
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
