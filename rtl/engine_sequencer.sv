// Task sequencer of the MAC engine.
// Each context keeps, per stage, the count of inputs written, its next block and the block
// still being read. A block is ready when its newest input is written and its outputs have room
// in the next region. We run one block at a time, the active context first and the later stage
// first, and issue one bank read per cycle with the step that selects the lane coefficients.
module engine_sequencer
  import dfe_coeff_pkg::FOLD_ORDER;
#(
  parameter int LANES = 4,
  // Written counts are compared modulo 2^CW. Every difference that matters stays well inside
  // +-64 because the room check bounds the writers, so ten bits leave a wide margin.
  localparam int CW = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  cfg_hb [2],
  input  logic [1:0]  cfg_ratio34,
  input  logic [1:0]  ctx_run,
  input  logic [1:0]  ctx_active,

  input  logic [1:0]  start_request,
  input  logic [28:0] start_index [2],
  output logic [1:0]  start_taken,
  input  logic [1:0]  ctx_quiet,
  output logic [1:0]  ctx_ready,
  output logic [28:0] room_limit [2],

  input  logic        sample_written,
  input  logic        sample_written_ctx,
  input  logic [CW-1:0] sample_written_end,
  input  logic        stage_written,
  input  logic        stage_written_ctx,
  input  logic [1:0]  stage_written_region,
  input  logic [CW-1:0] stage_written_end,

  input  logic        result_free,

  output logic        read_valid,
  output logic        read_ctx,
  output logic [6:0]  read_addr,
  output logic [1:0]  read_kind,
  output logic [4:0]  read_step,
  output logic        read_last,

  output logic        finish_ctx,
  output logic        finish_to_result,
  output logic [1:0]  finish_stage,
  output logic        finish_farrow,
  output logic [1:0]  finish_hb,
  output logic [CW-1:0] finish_index,
  output logic [28:0] finish_r_base,

  output logic        task_busy,
  output logic        pending_work,
  output logic        overrun_event
);

  localparam logic [1:0] KIND_HB1 = 2'd0;
  localparam logic [1:0] KIND_HB2 = 2'd1;
  localparam logic [1:0] KIND_FARROW = 2'd2;

  localparam int HB1_STEPS = 13 + 2 * LANES;
  localparam int HB2_STEPS = 7 + 2 * LANES;
  localparam int FARROW_STEPS = 6;

  // Stage map
  logic [1:0] stage_count [2];
  logic       stage_exists [2][3];
  logic       stage_halfband [2][3];
  logic       stage_last [2][3];

  for (genvar c = 0; c < 2; c++) begin : g_map
    assign stage_count[c] = cfg_hb[c] + {1'b0, cfg_ratio34[c]};
    for (genvar s = 0; s < 3; s++) begin : g_stage
      assign stage_exists[c][s] = (2'(s) < stage_count[c]);
      assign stage_halfband[c][s] = (2'(s) < cfg_hb[c]);
      assign stage_last[c][s] = (2'(s) == stage_count[c] - 2'd1);
    end
  end

  // Context state
  logic [28:0]   block [2][3];
  logic [CW-1:0] written [2][3];
  logic [28:0]   hold_zero [2];
  logic [CW-1:0] hold [2][3];
  logic [5:0]    init_step [2];
  logic [5:0]    residue [2];
  logic [2:0]    offset [2];
  logic [28:0]   bound [2];
  logic [1:0]    started;
  logic [1:0]    init_busy;
  logic [1:0]    go;

  // Task state
  logic          task_valid;
  logic          task_ctx;
  logic [1:0]    task_stage;
  logic [1:0]    task_kind;
  logic [1:0]    task_region;
  logic [4:0]    task_step;
  logic [4:0]    task_final_step;
  logic [5:0]    task_base;
  logic [28:0]   task_block;
  logic [28:0]   task_r_base;
  logic          task_to_result;
  logic [1:0]    task_hb;

  logic          issue;
  logic          issue_last;
  logic          select;
  logic          select_ctx;
  logic [1:0]    select_stage;
  logic          select_any;

  for (genvar c = 0; c < 2; c++) begin : g_go
    assign init_busy[c] = (init_step[c] != '0);
    assign go[c] = started[c] && ctx_run[c] && !init_busy[c] && !start_request[c];
    assign ctx_ready[c] = started[c] && !init_busy[c] && !start_request[c];
  end

  // Start of a context. Halfband blocks start at global multiples of LANES, so that a block's
  // newest input is the last output of a block of the stage before and no block waits on a
  // partly useful one. We first take the HB1 bound a = n0/2 + 13 modulo 8*LANES, one bit per
  // cycle, and then place one stage every second cycle. Each later halfband bound is
  // floor(m/2) + 7 of the stage before, so its residue follows from the previous one with one
  // bit less.
  localparam int MODULUS = 8 * LANES;
  localparam int INIT_PLACE = 31;
  localparam int INIT_LAST = 38;

  function automatic logic [2:0] round_up(input logic [5:0] value);
    logic [5:0] remainder;
    remainder = value % 6'(LANES);
    return (remainder == '0) ? 3'd0 : 3'(6'(LANES) - remainder);
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_init
    logic       task_here;
    logic [4:0] bit_index;
    logic [6:0] doubled;
    logic [5:0] rounded;
    logic [5:0] halved;

    assign task_here = task_valid && (task_ctx == 1'(c));
    assign start_taken[c] = start_request[c] && ctx_quiet[c] && !task_here && !init_busy[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        init_step[c] <= '0;
        started[c] <= 1'b0;
      end else if (start_taken[c]) begin
        init_step[c] <= 6'd1;
        started[c] <= 1'b1;
      end else if (init_step[c] == 6'(INIT_LAST)) begin
        init_step[c] <= '0;
      end else if (init_busy[c]) begin
        init_step[c] <= init_step[c] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (init_step[c] == 6'd1) begin
        bound[c] <= {1'b0, start_index[c][28:1]} + 29'd13;
      end else if (init_step[c] == 6'(INIT_PLACE + 1)) begin
        bound[c] <= {1'b0, block[c][0][28:1]} + 29'd7;
      end else if (init_step[c] == 6'(INIT_PLACE + 3)) begin
        bound[c] <= {1'b0, block[c][1][28:1]} + 29'd7;
      end
    end

    assign bit_index = (init_step[c] < 6'(INIT_PLACE)) ? 5'(6'd30 - init_step[c]) : 5'd0;
    assign doubled = {residue[c], bound[c][bit_index]};
    assign offset[c] = round_up(residue[c]);
    assign rounded = residue[c] + 6'(offset[c]);
    assign halved = (rounded >> 1) + 6'd7;

    always_ff @(posedge clk) begin
      if (init_step[c] == 6'd1) begin
        residue[c] <= '0;
      end else if (init_busy[c] && (init_step[c] < 6'(INIT_PLACE))) begin
        residue[c] <= (doubled >= 7'(MODULUS)) ? 6'(doubled - 7'(MODULUS)) : doubled[5:0];
      end else if (init_step[c] == 6'(INIT_PLACE)) begin
        residue[c] <= halved % 6'(MODULUS / 2);
      end else if (init_step[c] == 6'(INIT_PLACE + 2)) begin
        residue[c] <= halved % 6'(MODULUS / 4);
      end
    end
  end

  // The selected stage moves on to its next block one cycle after the selection, through one
  // shared adder. Its ready flag is not looked at again before the task ends.
  logic        advance_pending;
  logic [28:0] advanced_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_pending <= 1'b0;
    end else begin
      advance_pending <= select;
    end
  end

  assign advanced_block = task_block + ((task_kind == KIND_FARROW) ? 29'd4 : 29'(LANES));

  // Block and written counters
  for (genvar c = 0; c < 2; c++) begin : g_counter
    for (genvar s = 0; s < 3; s++) begin : g_stage
      logic        init_here;
      logic [CW-1:0] init_input;
      logic [28:0] init_block;
      logic        advance;
      logic        written_here;
      logic [CW-1:0] written_end;

      assign init_here = (init_step[c] == 6'(INIT_PLACE + 2 * s));
      if (s == 0) begin : g_first
        assign init_input = start_index[c][CW-1:0];
        assign init_block = stage_halfband[c][0] ? (bound[c] + 29'(offset[c])) : {start_index[c][28:2], 2'b11};
      end else begin : g_later
        assign init_input = block[c][s-1][CW-1:0];
        assign init_block = stage_halfband[c][s] ? (bound[c] + 29'(offset[c])) : {block[c][s-1][28:2], 2'b11};
      end

      assign advance = advance_pending && (task_ctx == 1'(c)) && (task_stage == 2'(s));
      if (s == 0) begin : g_sample
        assign written_here = sample_written && (sample_written_ctx == 1'(c));
        assign written_end = sample_written_end;
      end else begin : g_output
        assign written_here = stage_written && (stage_written_ctx == 1'(c)) && (stage_written_region == 2'(s));
        assign written_end = stage_written_end;
      end

      always_ff @(posedge clk) begin
        if (init_here) begin
          block[c][s] <= init_block;
        end else if (advance) begin
          block[c][s] <= advanced_block;
        end
      end

      always_ff @(posedge clk) begin
        if (init_here) begin
          written[c][s] <= init_input[CW-1:0];
        end else if (written_here) begin
          written[c][s] <= written_end;
        end
      end

      // The held block follows the next block except while that stage is being read, so that
      // no writer can overwrite a word the running task still has to read.
      always_ff @(posedge clk) begin
        if (!(task_valid && (task_ctx == 1'(c)) && (task_stage == 2'(s)))) begin
          hold[c][s] <= block[c][s][CW-1:0];
          if (s == 0) begin
            hold_zero[c] <= block[c][0];
          end
        end
      end
    end
  end

  // Readiness, two register stages behind the counters
  logic [CW-1:0] need [2][3];
  logic [CW-1:0] room_edge [2][2];
  logic          ready [2][3];
  logic          blocked [2][3];
  logic [1:0]    region_full;

  for (genvar c = 0; c < 2; c++) begin : g_ready
    for (genvar s = 0; s < 3; s++) begin : g_stage
      logic [CW-1:0] input_margin;
      logic [CW-1:0] room_margin;
      logic          input_ok;
      logic          room_ok;

      always_ff @(posedge clk) begin
        if (stage_halfband[c][s]) begin
          need[c][s] <= {block[c][s][CW-2:0], 1'b0} + CW'(2 * LANES);
        end else begin
          need[c][s] <= block[c][s][CW-1:0] + CW'(5);
        end
      end

      // Room: the newest output m0 + LANES - 1 must stay below the next stage's oldest held
      // input plus its region size of 32.
      if (s < 2) begin : g_room
        always_ff @(posedge clk) begin
          if (stage_halfband[c][s+1]) begin
            room_edge[c][s] <= {hold[c][s+1][CW-2:0], 1'b0} + CW'(19 - LANES);
          end else begin
            room_edge[c][s] <= hold[c][s+1] + CW'(32 - LANES);
          end
        end
        assign room_margin = room_edge[c][s] - block[c][s][CW-1:0];
      end else begin : g_no_room
        assign room_margin = '0;
      end

      assign input_margin = written[c][s] - need[c][s];
      assign input_ok = !input_margin[CW-1];
      assign room_ok = stage_last[c][s] || !room_margin[CW-1];

      always_ff @(posedge clk) begin
        if (rst) begin
          ready[c][s] <= 1'b0;
          blocked[c][s] <= 1'b0;
        end else begin
          ready[c][s] <= go[c] && stage_exists[c][s] && input_ok && room_ok;
          blocked[c][s] <= go[c] && ctx_active[c] && stage_exists[c][s] && input_ok && !room_ok;
        end
      end
    end
  end

  // Room for stage-0 writes: oldest held input plus 64
  for (genvar c = 0; c < 2; c++) begin : g_limit
    always_ff @(posedge clk) begin
      if (stage_halfband[c][0]) begin
        room_limit[c] <= {hold_zero[c][27:0], 1'b0} + 29'd39;
      end else begin
        room_limit[c] <= hold_zero[c] + 29'd64;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        region_full[c] <= 1'b0;
      end else begin
        region_full[c] <= go[c] && ctx_active[c] && (written[c][0] == room_limit[c][CW-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= (|region_full) || blocked[0][0] || blocked[0][1] || blocked[1][0] || blocked[1][1];
    end
  end

  // Priority: active context first, later stage first. The ready flags lag go by a cycle, so
  // go masks them here to keep a new start or a stop from overlapping a selection. The active
  // flags only order the candidates, so they are registered to keep the path from the retune
  // controller short.
  logic [1:0] active_seen;
  logic       first_ctx;

  always_ff @(posedge clk) begin
    active_seen <= ctx_active;
  end

  assign first_ctx = active_seen[1] && !active_seen[0];

  always_comb begin
    select_any = 1'b0;
    select_ctx = first_ctx;
    select_stage = 2'd0;
    for (int order = 5; order >= 0; order--) begin
      logic       ctx;
      logic [1:0] stage;
      ctx = (order >= 3) ? first_ctx : !first_ctx;
      stage = 2'(order % 3);
      if (ready[ctx][stage] && go[ctx] && !select_any) begin
        select_any = 1'b1;
        select_ctx = ctx;
        select_stage = stage;
      end
    end
  end

  // Issue
  // The set state is taken a cycle late, which is safe: it only becomes busy through a last
  // step, and this task's last step is the only one that can come next.
  logic at_final;
  logic set_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_free <= 1'b0;
    end else begin
      set_free <= result_free;
    end
  end

  assign issue = task_valid && (!at_final || set_free);
  assign issue_last = issue && at_final;
  assign select = select_any && (!task_valid || issue_last);

  // Task load
  logic [1:0]  select_kind;
  logic [28:0] select_block;
  logic [5:0]  select_twice;

  assign select_block = block[select_ctx][select_stage];
  assign select_twice = {select_block[4:0], 1'b0};

  always_comb begin
    if (!stage_halfband[select_ctx][select_stage]) begin
      select_kind = KIND_FARROW;
    end else if (select_stage == 2'd0) begin
      select_kind = KIND_HB1;
    end else begin
      select_kind = KIND_HB2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      task_valid <= 1'b0;
    end else if (select) begin
      task_valid <= 1'b1;
    end else if (issue_last) begin
      task_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      task_ctx <= select_ctx;
      task_stage <= select_stage;
      task_kind <= select_kind;
      task_region <= select_stage;
      task_step <= 5'd0;
      at_final <= 1'b0;
      task_block <= select_block;
      task_to_result <= stage_last[select_ctx][select_stage];
      task_hb <= cfg_hb[select_ctx];
      case (select_kind)
        KIND_HB1: begin
          task_final_step <= 5'(HB1_STEPS - 1);
          task_base <= select_twice - 6'd25;
        end
        KIND_HB2: begin
          task_final_step <= 5'(HB2_STEPS - 1);
          task_base <= select_twice - 6'd13;
        end
        default: begin
          task_final_step <= 5'(FARROW_STEPS - 1);
          task_base <= select_block[5:0];
        end
      endcase
    end else if (issue) begin
      task_step <= task_step + 5'd1;
      at_final <= (task_step + 5'd1 == task_final_step);
    end
  end

  // Read offsets from the block's oldest odd-offset sample. A halfband block takes its odd
  // samples in the folded order and then the LANES centres, and a Farrow block reads its
  // first sample twice.
  localparam int OFFSET_STEPS = HB1_STEPS;

  typedef logic [3*OFFSET_STEPS*6-1:0] offset_table_t;

  function automatic offset_table_t build_offsets();
    offset_table_t value;
    int half;
    logic [5:0] distance;
    value = '0;
    for (int kind = 0; kind < 3; kind++) begin
      half = (kind == 0) ? 13 : 7;
      for (int step = 0; step < OFFSET_STEPS; step++) begin
        if (kind == 2) begin
          distance = (step == 0) ? 6'd0 : 6'(step - 1);
        end else if (step < half + LANES) begin
          distance = {FOLD_ORDER[LANES-4][kind][step], 1'b0};
        end else begin
          distance = 6'(half + 2 * (step - half - LANES));
        end
        value[(kind * OFFSET_STEPS + step)*6 +: 6] = distance;
      end
    end
    return value;
  endfunction

  localparam offset_table_t OFFSETS = build_offsets();

  logic [5:0] read_offset;

  always_comb begin
    read_offset = '0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < OFFSET_STEPS; step++) begin
        if (task_kind == 2'(kind) && task_step == 5'(step)) begin
          read_offset = read_offset | OFFSETS[(kind * OFFSET_STEPS + step)*6 +: 6];
        end
      end
    end
  end

  logic [5:0] task_index;

  assign task_index = task_base + read_offset;

  // Read step
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_ctx <= task_ctx;
      read_kind <= task_kind;
      read_step <= task_step;
      read_last <= at_final;
      case (task_region)
        2'd0: read_addr <= {1'b0, task_index};
        2'd1: read_addr <= {2'b10, task_index[4:0]};
        default: read_addr <= {2'b11, task_index[4:0]};
      endcase
    end
  end

  // Finish record of the task whose last step went out. The next last step comes at least
  // six cycles later, after this record has been used at the finalize. The represented index
  // of the first output is formed during the task, which lasts at least six cycles.
  logic [1:0]  r_shift;
  logic [28:0] r_delay;
  logic [28:0] r_scaled;

  assign r_shift = (task_kind == KIND_FARROW) ? task_hb : (task_stage + 2'd1);

  always_comb begin
    case (r_shift)
      2'd0: r_delay = 29'd0;
      2'd1: r_delay = 29'd12;
      2'd2: r_delay = 29'd24;
      default: r_delay = 29'd48;
    endcase
  end

  assign r_scaled = task_block << r_shift;

  always_ff @(posedge clk) begin
    if (task_valid) begin
      task_r_base <= r_scaled - r_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_last) begin
      finish_ctx <= task_ctx;
      finish_to_result <= task_to_result;
      finish_stage <= task_stage;
      finish_farrow <= (task_kind == KIND_FARROW);
      finish_hb <= task_hb;
      finish_index <= task_block[CW-1:0];
      finish_r_base <= task_r_base;
    end
  end

  assign task_busy = task_valid;

  // Work that needs the engine clock although no task is in flight
  assign pending_work = (|init_busy) || ready[0][0] || ready[0][1] || ready[0][2] || ready[1][0] || ready[1][1] || ready[1][2];

endmodule
