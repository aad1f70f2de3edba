// Retune controller: command decode, schedule acceptance and the switch sequence.
// A command is captured in its arrival cycle together with the count K of that cycle,
// decided in the next one and acknowledged three cycles after cmd_valid. An accepted
// schedule loads the standby context, divides S by five for the seam N and computes the
// starting phases of the feeder. At tick(N - 1024) the standby feeder starts and the active
// context becomes old. The roles flip when the old context shows its first output at or after N.
module retune_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        tick,
  input  logic [28:0] tick_n,
  input  logic [31:0] count,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_type,
  input  logic [31:0] cmd_sched_count,
  input  logic        cmd_idle,
  input  logic [1:0]  cmd_entry,
  input  logic [23:0] cmd_fcw,
  input  logic [1:0]  cmd_hb,
  input  logic        cmd_ratio34,
  input  logic [1:0]  cmd_mask,
  input  logic [23:0] cmd_off0,
  input  logic [23:0] cmd_off1,
  input  logic [31:0] cmd_set_value,
  output logic        cmd_done,
  output logic [1:0]  cmd_result,

  output logic        set_count,
  output logic [31:0] set_count_value,
  output logic        clear_drops,
  output logic [1:0]  ant_enable,

  output logic        st_active,
  output logic [1:0]  st_active_entry,
  output logic        st_pending,
  output logic [1:0]  st_pending_entry,
  output logic        st_pending_idle,
  output logic        st_warmup,
  output logic        evt_switch,

  output logic [1:0]  ctx_load,
  output logic [23:0] load_fcw,
  output logic [1:0]  load_hb,
  output logic        load_ratio34,
  output logic [1:0]  load_mask,
  output logic [1:0]  load_entry,
  output logic [23:0] load_offset0,
  output logic [23:0] load_offset1,
  output logic [1:0]  ctx_seam_load,
  output logic [28:0] seam_value,
  output logic [1:0]  ctx_phase_load,
  output logic [23:0] phase_product,
  output logic [28:0] start_index,
  output logic [1:0]  ctx_start,
  output logic [1:0]  ctx_make_old,
  output logic [1:0]  ctx_stop,
  output logic        active_valid,
  output logic        active_ctx,

  input  logic [1:0][23:0] ctx_fcw,
  input  logic [1:0][1:0]  ctx_mask,
  input  logic [1:0][1:0]  ctx_entry,
  input  logic [1:0]  ctx_caught_up,
  input  logic [1:0]  ctx_old_done
);

  localparam logic [1:0] CMD_SCHEDULE    = 2'd0;
  localparam logic [1:0] CMD_SET_COUNT   = 2'd1;
  localparam logic [1:0] CMD_CLEAR_DROPS = 2'd2;

  localparam logic [1:0] RESULT_ACCEPTED = 2'd0;
  localparam logic [1:0] RESULT_PENDING  = 2'd1;
  localparam logic [1:0] RESULT_NOTICE   = 2'd2;
  localparam logic [1:0] RESULT_INVALID  = 2'd3;

  localparam logic [31:0] COUNT_WRAP = 32'hA000_0000;

  typedef enum logic [2:0] {
    SCHED_IDLE,
    SCHED_DIVIDE,
    SCHED_SEAM,
    SCHED_POINT,
    SCHED_MULTIPLY_START,
    SCHED_MULTIPLY,
    SCHED_WAIT_START,
    SCHED_WAIT_FLIP
  } sched_state_t;

  sched_state_t state;

  logic       schedule_idle;
  logic [1:0] schedule_entry;

  // Command capture
  logic        capture_valid;
  logic [1:0]  capture_type;
  logic [31:0] capture_value;
  logic [32:0] capture_notice;
  logic [6:0]  capture_digit_sum;
  logic        capture_pending;
  logic        capture_active;
  logic        capture_idle;
  logic [1:0]  capture_entry;
  logic [23:0] capture_fcw;
  logic [1:0]  capture_hb;
  logic        capture_ratio34;
  logic [1:0]  capture_mask;
  logic [23:0] capture_offset0;
  logic [23:0] capture_offset1;

  // 16 is 1 modulo 5, so the hex digit sum has the same residue as the value
  logic [6:0] digit_sum;

  always_comb begin
    digit_sum = '0;
    for (int i = 0; i < 8; i++) begin
      digit_sum = digit_sum + {3'd0, cmd_set_value[4*i +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      capture_type      <= cmd_type;
      capture_value     <= (cmd_type == CMD_SET_COUNT) ? cmd_set_value : cmd_sched_count;
      capture_notice    <= {1'b0, cmd_sched_count} - {1'b0, count};
      capture_digit_sum <= digit_sum;
      capture_pending   <= st_pending;
      capture_active    <= active_valid;
      capture_idle      <= cmd_idle;
      capture_entry     <= cmd_entry;
      capture_fcw       <= cmd_fcw;
      capture_hb        <= cmd_hb;
      capture_ratio34   <= cmd_ratio34;
      capture_mask      <= cmd_mask;
      capture_offset0   <= cmd_off0;
      capture_offset1   <= cmd_off1;
    end
  end

  // Decision
  // The notice is (S - K) mod M with S and K below M. The 33-bit difference is compared
  // against the bounds directly, and against the bounds less M when it is negative.
  logic signed [32:0] notice_signed;
  logic               notice_ok;
  logic               entry_refused;
  logic               schedule_invalid;
  logic [4:0]         residue_fold;
  logic               multiple_of_five;
  logic               count_ok;
  logic               accept;
  logic [1:0]         result;

  assign notice_signed = $signed(capture_notice);
  assign notice_ok     = notice_signed[32]
                       ? (notice_signed >= -33'sd2684348560) && (notice_signed < -33'sd1342177280)
                       : (notice_signed >= 33'sd6000) && (notice_signed < 33'sd1342177280);

  assign entry_refused    = (capture_mask == 2'd0) || ((capture_hb == 2'd3) && capture_ratio34);
  assign schedule_invalid = (capture_value >= COUNT_WRAP) || (!capture_idle && entry_refused);

  assign residue_fold     = {2'b00, capture_digit_sum[6:4]} + {1'b0, capture_digit_sum[3:0]};
  assign multiple_of_five = (residue_fold == 5'd0) || (residue_fold == 5'd5) || (residue_fold == 5'd10)
                          || (residue_fold == 5'd15) || (residue_fold == 5'd20);
  assign count_ok         = !capture_pending && !capture_active && (capture_value < COUNT_WRAP)
                          && multiple_of_five;

  always_comb begin
    accept = 1'b0;
    result = RESULT_INVALID;
    case (capture_type)
      CMD_SCHEDULE: begin
        if (capture_pending) begin
          result = RESULT_PENDING;
        end else if (schedule_invalid) begin
          result = RESULT_INVALID;
        end else if (!notice_ok) begin
          result = RESULT_NOTICE;
        end else begin
          result = RESULT_ACCEPTED;
          accept = 1'b1;
        end
      end
      CMD_SET_COUNT: begin
        result = count_ok ? 2'd0 : 2'd1;
      end
      CMD_CLEAR_DROPS: begin
        result = 2'd0;
      end
      default: begin
        result = RESULT_INVALID;
      end
    endcase
  end

  // The decision is registered, and cmd_done and the acceptance act one cycle later,
  // because the load enables fan out to the whole standby snapshot.
  logic       decision_valid;
  logic [1:0] decision_result;
  logic       schedule_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid  <= 1'b0;
      schedule_accept <= 1'b0;
      cmd_done        <= 1'b0;
      cmd_result      <= '0;
      set_count       <= 1'b0;
      clear_drops     <= 1'b0;
    end else begin
      decision_valid  <= capture_valid;
      schedule_accept <= capture_valid && accept;
      cmd_done        <= decision_valid;
      set_count       <= capture_valid && (capture_type == CMD_SET_COUNT) && count_ok;
      clear_drops     <= capture_valid && (capture_type == CMD_CLEAR_DROPS);
      if (decision_valid) begin
        cmd_result <= decision_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      decision_result <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && (capture_type == CMD_SET_COUNT)) begin
      set_count_value <= capture_value;
    end
  end

  // Standby context load
  // The standby context is always the one that is not active, so X and Y alternate.
  // active_ctx resets to Y, so the first schedule after reset runs on X.
  logic standby_ctx;
  logic old_ctx;

  assign standby_ctx  = !active_ctx;
  assign ctx_load[0]  = schedule_accept && !capture_idle && (standby_ctx == 1'b0);
  assign ctx_load[1]  = schedule_accept && !capture_idle && (standby_ctx == 1'b1);
  assign load_fcw     = capture_fcw;
  assign load_hb      = capture_hb;
  assign load_ratio34 = capture_ratio34;
  assign load_mask    = capture_mask;
  assign load_entry   = capture_entry;
  assign load_offset0 = capture_offset0;
  assign load_offset1 = capture_offset1;

  // Schedule sequence
  logic        schedule_has_old;
  logic [31:0] divide_register;
  logic [2:0]  divide_remainder;
  logic [5:0]  divide_steps;
  logic [3:0]  divide_trial;
  logic [28:0] seam;
  logic [28:0] start_tick;
  logic        multiply_done;
  logic [23:0] multiply_product;
  logic        start_now;
  logic        flip_now;
  logic        start_pulse;
  logic        old_pulse;
  logic        stop_pulse;
  logic        seam_point;

  assign divide_trial = {divide_remainder, divide_register[31]};
  assign start_now    = (state == SCHED_WAIT_START) && tick && (tick_n == start_tick);
  assign flip_now     = (state == SCHED_WAIT_FLIP)
                      && (schedule_has_old ? ctx_old_done[old_ctx] : (tick && (tick_n == seam)));
  assign seam_point   = (state == SCHED_POINT) && !schedule_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= SCHED_IDLE;
      st_pending       <= 1'b0;
      schedule_idle  <= 1'b0;
      schedule_entry <= '0;
      schedule_has_old <= 1'b0;
      old_ctx          <= 1'b0;
      divide_steps     <= '0;
    end else begin
      case (state)
        SCHED_IDLE: begin
          if (schedule_accept) begin
            state            <= SCHED_DIVIDE;
            st_pending       <= 1'b1;
            schedule_idle  <= capture_idle;
            schedule_entry <= capture_entry;
            schedule_has_old <= active_valid;
            old_ctx          <= active_ctx;
            divide_steps     <= 6'd32;
          end
        end
        SCHED_DIVIDE: begin
          divide_steps <= divide_steps - 6'd1;
          if (divide_steps == 6'd1) begin
            state <= SCHED_SEAM;
          end
        end
        SCHED_SEAM: begin
          state <= SCHED_POINT;
        end
        SCHED_POINT: begin
          if (schedule_idle) begin
            state <= SCHED_WAIT_START;
          end else begin
            state <= SCHED_MULTIPLY_START;
          end
        end
        SCHED_MULTIPLY_START: begin
          state <= SCHED_MULTIPLY;
        end
        SCHED_MULTIPLY: begin
          if (multiply_done) begin
            state <= SCHED_WAIT_START;
          end
        end
        SCHED_WAIT_START: begin
          if (start_now) begin
            state <= SCHED_WAIT_FLIP;
          end
        end
        SCHED_WAIT_FLIP: begin
          if (flip_now) begin
            state      <= SCHED_IDLE;
            st_pending <= 1'b0;
          end
        end
        default: begin
          state <= SCHED_IDLE;
        end
      endcase
    end
  end

  // Seam: N = ceil(S / 5) mod 2^29
  // Restoring division by five, one quotient bit per cycle, with the quotient shifted
  // into the dividend register from the right.
  always_ff @(posedge clk) begin
    if (schedule_accept) begin
      divide_register  <= capture_value;
      divide_remainder <= '0;
    end else if (state == SCHED_DIVIDE) begin
      if (divide_trial >= 4'd5) begin
        divide_remainder <= 3'(divide_trial - 4'd5);
        divide_register  <= {divide_register[30:0], 1'b1};
      end else begin
        divide_remainder <= divide_trial[2:0];
        divide_register  <= {divide_register[30:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCHED_SEAM) begin
      seam <= divide_register[28:0] + {28'd0, divide_remainder != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCHED_POINT) begin
      start_tick  <= seam - 29'd1024;
      start_index <= {seam[28:1] - 28'd576, 1'b0};
    end
  end

  assign seam_value = seam;

  // Starting phase: fcw * p0 mod 2^24, the offsets are added in the context
  phase_multiplier u_phase_multiplier (
    .clk          (clk),
    .rst          (rst),
    .start        (state == SCHED_MULTIPLY_START),
    .multiplicand (ctx_fcw[standby_ctx]),
    .multiplier   (start_index[23:0]),
    .done         (multiply_done),
    .product      (multiply_product)
  );

  assign phase_product     = multiply_product;
  assign ctx_phase_load[0] = multiply_done && (standby_ctx == 1'b0);
  assign ctx_phase_load[1] = multiply_done && (standby_ctx == 1'b1);

  // Start, old and stop strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
      old_pulse   <= 1'b0;
      stop_pulse  <= 1'b0;
    end else begin
      start_pulse <= start_now && !schedule_idle;
      old_pulse   <= start_now && schedule_has_old;
      stop_pulse  <= flip_now && schedule_has_old;
    end
  end

  assign ctx_start[0]     = start_pulse && (standby_ctx == 1'b0);
  assign ctx_start[1]     = start_pulse && (standby_ctx == 1'b1);
  assign ctx_make_old[0]  = old_pulse && (old_ctx == 1'b0);
  assign ctx_make_old[1]  = old_pulse && (old_ctx == 1'b1);
  assign ctx_stop[0]      = stop_pulse && (old_ctx == 1'b0);
  assign ctx_stop[1]      = stop_pulse && (old_ctx == 1'b1);
  assign ctx_seam_load[0] = (seam_point && (standby_ctx == 1'b0)) || ctx_make_old[0];
  assign ctx_seam_load[1] = (seam_point && (standby_ctx == 1'b1)) || ctx_make_old[1];

  // Flip
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_ctx   <= 1'b1;
      ant_enable   <= '0;
      evt_switch   <= 1'b0;
    end else begin
      evt_switch <= flip_now;
      if (flip_now) begin
        active_valid <= !schedule_idle;
        if (!schedule_idle) begin
          active_ctx <= standby_ctx;
          ant_enable <= ctx_mask[standby_ctx];
        end else begin
          ant_enable <= '0;
        end
      end else if (schedule_accept && !capture_idle) begin
        ant_enable <= ant_enable | capture_mask;
      end
    end
  end

  // Warm-up: from the standby start until its pointer has reached hist_limit
  always_ff @(posedge clk) begin
    if (rst) begin
      st_warmup <= 1'b0;
    end else if (flip_now) begin
      st_warmup <= 1'b0;
    end else if (start_pulse) begin
      st_warmup <= 1'b1;
    end else if (ctx_caught_up[standby_ctx]) begin
      st_warmup <= 1'b0;
    end
  end

  // Pending entry and idle read as zero when nothing is pending
  assign st_pending_idle  = st_pending && schedule_idle;
  assign st_pending_entry = st_pending ? schedule_entry : 2'd0;
  assign st_active        = active_valid;
  assign st_active_entry  = active_valid ? ctx_entry[active_ctx] : 2'd0;

endmodule
