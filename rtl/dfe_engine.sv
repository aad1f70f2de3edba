// Engine side of the receive chain: retune controller, chain contexts X and Y, feeder with
// the shared mixer, the MAC engine and the role filter. Context X always works on bank A
// and Y on bank B. A bypass entry never reaches the MAC engine, so its mixed words go from
// the feeder straight to the role filter with r = n.
module dfe_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tick,
  input  logic [28:0] tick_n,
  input  logic [31:0] count,
  input  logic [28:0] hist_limit,

  output logic        hist_rd_req,
  output logic [27:0] hist_rd_word,
  input  logic        hist_rd_gnt,
  input  logic        hist_rd_valid,
  input  logic [63:0] hist_rd_data0,
  input  logic [63:0] hist_rd_data1,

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
  output logic        demand_overrun,

  output logic        beat_valid,
  output logic [28:0] beat_r,
  output logic [1:0]  beat_entry,
  output logic [63:0] beat_data,
  input  logic        beat_ready
);

  // Controller to contexts
  logic [1:0]       ctx_load;
  logic [23:0]      load_fcw;
  logic [1:0]       load_hb;
  logic             load_ratio34;
  logic [1:0]       load_mask;
  logic [1:0]       load_entry;
  logic [23:0]      load_offset0;
  logic [23:0]      load_offset1;
  logic [1:0]       ctx_seam_load;
  logic [28:0]      seam_value;
  logic [1:0]       ctx_phase_load;
  logic [23:0]      phase_product;
  logic [28:0]      start_index;
  logic [1:0]       ctx_start_pulse;
  logic [1:0]       ctx_make_old;
  logic [1:0]       ctx_stop;
  logic             active_valid;
  logic             active_ctx;

  // Context state
  logic [1:0][23:0] ctx_fcw;
  logic [1:0][1:0]  ctx_hb;
  logic [1:0]       ctx_ratio34;
  logic [1:0][1:0]  ctx_mask;
  logic [1:0][1:0]  ctx_entry;
  logic [1:0]       ctx_bypass;
  logic [1:0][1:0]  ctx_role;
  logic [1:0][28:0] ctx_seam;
  logic [1:0][28:0] ctx_pointer;
  logic [1:0][28:0] ctx_emit_index;
  logic [1:0][23:0] ctx_phase0;
  logic [1:0][23:0] ctx_phase1;
  logic [1:0]       ctx_feeding;
  logic [1:0]       ctx_eligible;
  logic [1:0]       ctx_caught_up;
  logic [1:0]       ctx_seam_passed;
  logic [1:0]       ctx_old_done;
  logic [1:0]       advance_pointer;
  logic [1:0][1:0]  advance_phase;
  logic [1:0]       advance_emit;

  // MAC engine
  logic [1:0]       ctx_start;
  logic [28:0]      ctx_start_index [2];
  logic [1:0]       ctx_run;
  logic [1:0]       ctx_active;
  logic [28:0]      ctx_room [2];
  logic [1:0]       engine_hb [2];
  logic [1:0]       engine_mask [2];
  logic             smp_valid;
  logic             smp_ctx;
  logic [28:0]      smp_n;
  logic [63:0]      smp_data;
  logic             smp_ready;
  logic             res_valid;
  logic             res_ctx;
  logic [28:0]      res_r;
  logic [63:0]      res_data;
  logic             res_ready;

  // Bypass words
  logic             word_valid;
  logic             word_ctx;
  logic [28:0]      word_n;
  logic [63:0]      word_data;
  logic             word_ready;

  retune_ctrl u_retune (
    .clk             (clk),
    .rst             (rst),
    .tick            (tick),
    .tick_n          (tick_n),
    .count           (count),
    .cmd_valid       (cmd_valid),
    .cmd_type        (cmd_type),
    .cmd_sched_count (cmd_sched_count),
    .cmd_idle        (cmd_idle),
    .cmd_entry       (cmd_entry),
    .cmd_fcw         (cmd_fcw),
    .cmd_hb          (cmd_hb),
    .cmd_ratio34     (cmd_ratio34),
    .cmd_mask        (cmd_mask),
    .cmd_off0        (cmd_off0),
    .cmd_off1        (cmd_off1),
    .cmd_set_value   (cmd_set_value),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .set_count       (set_count),
    .set_count_value (set_count_value),
    .clear_drops     (clear_drops),
    .ant_enable      (ant_enable),
    .st_active       (st_active),
    .st_active_entry (st_active_entry),
    .st_pending      (st_pending),
    .st_pending_entry(st_pending_entry),
    .st_pending_idle (st_pending_idle),
    .st_warmup       (st_warmup),
    .evt_switch      (evt_switch),
    .ctx_load        (ctx_load),
    .load_fcw        (load_fcw),
    .load_hb         (load_hb),
    .load_ratio34    (load_ratio34),
    .load_mask       (load_mask),
    .load_entry      (load_entry),
    .load_offset0    (load_offset0),
    .load_offset1    (load_offset1),
    .ctx_seam_load   (ctx_seam_load),
    .seam_value      (seam_value),
    .ctx_phase_load  (ctx_phase_load),
    .phase_product   (phase_product),
    .start_index     (start_index),
    .ctx_start       (ctx_start_pulse),
    .ctx_make_old    (ctx_make_old),
    .ctx_stop        (ctx_stop),
    .active_valid    (active_valid),
    .active_ctx      (active_ctx),
    .ctx_fcw         (ctx_fcw),
    .ctx_mask        (ctx_mask),
    .ctx_entry       (ctx_entry),
    .ctx_caught_up   (ctx_caught_up),
    .ctx_old_done    (ctx_old_done)
  );

  // Contexts X and Y
  for (genvar c = 0; c < 2; c++) begin : g_context
    chain_context u_context (
      .clk            (clk),
      .rst            (rst),
      .load           (ctx_load[c]),
      .load_fcw       (load_fcw),
      .load_hb        (load_hb),
      .load_ratio34   (load_ratio34),
      .load_mask      (load_mask),
      .load_entry     (load_entry),
      .load_offset0   (load_offset0),
      .load_offset1   (load_offset1),
      .seam_load      (ctx_seam_load[c]),
      .seam_value     (seam_value),
      .phase_load     (ctx_phase_load[c]),
      .phase_product  (phase_product),
      .phase_pointer  (start_index),
      .start          (ctx_start_pulse[c]),
      .make_old       (ctx_make_old[c]),
      .stop           (ctx_stop[c]),
      .seam_passed    (ctx_seam_passed[c]),
      .advance_pointer(advance_pointer[c]),
      .advance_phase  (advance_phase[c]),
      .advance_emit   (advance_emit[c]),
      .hist_limit     (hist_limit),
      .room           (ctx_room[c]),
      .fcw            (ctx_fcw[c]),
      .hb             (ctx_hb[c]),
      .ratio34        (ctx_ratio34[c]),
      .mask           (ctx_mask[c]),
      .entry          (ctx_entry[c]),
      .bypass         (ctx_bypass[c]),
      .role           (ctx_role[c]),
      .seam           (ctx_seam[c]),
      .pointer        (ctx_pointer[c]),
      .emit_index     (ctx_emit_index[c]),
      .phase0         (ctx_phase0[c]),
      .phase1         (ctx_phase1[c]),
      .feeding        (ctx_feeding[c]),
      .eligible       (ctx_eligible[c]),
      .caught_up      (ctx_caught_up[c])
    );

    assign ctx_start[c]       = ctx_start_pulse[c] && !ctx_bypass[c];
    assign ctx_start_index[c] = start_index;
    assign engine_hb[c]       = ctx_hb[c];
    assign engine_mask[c]     = ctx_mask[c];
    assign ctx_run[c]         = ctx_feeding[c] && !ctx_bypass[c];
    assign ctx_active[c]      = active_valid && (active_ctx == 1'(c));
  end

  sample_feeder u_feeder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .active_ctx     (active_ctx),
    .ctx_eligible   (ctx_eligible),
    .ctx_feeding    (ctx_feeding),
    .ctx_bypass     (ctx_bypass),
    .ctx_pointer    (ctx_pointer),
    .ctx_emit_index (ctx_emit_index),
    .ctx_phase0     (ctx_phase0),
    .ctx_phase1     (ctx_phase1),
    .ctx_mask       (ctx_mask),
    .advance_pointer(advance_pointer),
    .advance_phase  (advance_phase),
    .advance_emit   (advance_emit),
    .hist_rd_req    (hist_rd_req),
    .hist_rd_word   (hist_rd_word),
    .hist_rd_gnt    (hist_rd_gnt),
    .hist_rd_valid  (hist_rd_valid),
    .hist_rd_data0  (hist_rd_data0),
    .hist_rd_data1  (hist_rd_data1),
    .smp_valid      (smp_valid),
    .smp_ctx        (smp_ctx),
    .smp_n          (smp_n),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .word_valid     (word_valid),
    .word_ctx       (word_ctx),
    .word_n         (word_n),
    .word_data      (word_data),
    .word_ready     (word_ready)
  );

  mac_engine #(
    .LANES(LANES)
  ) u_mac (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ctx_cfg_hb      (engine_hb),
    .ctx_cfg_ratio34 (ctx_ratio34),
    .ctx_cfg_mask    (engine_mask),
    .ctx_start       (ctx_start),
    .ctx_start_index (ctx_start_index),
    .ctx_run         (ctx_run),
    .ctx_active      (ctx_active),
    .ctx_room        (ctx_room),
    .smp_valid       (smp_valid),
    .smp_ctx         (smp_ctx),
    .smp_n           (smp_n),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready),
    .res_valid       (res_valid),
    .res_ctx         (res_ctx),
    .res_r           (res_r),
    .res_data        (res_data),
    .res_ready       (res_ready),
    // verilator lint_off PINCONNECTEMPTY
    .busy            (),
    // verilator lint_on PINCONNECTEMPTY
    .demand_overrun  (demand_overrun)
  );

  role_filter u_filter (
    .clk        (clk),
    .rst        (rst),
    .ctx_role   (ctx_role),
    .ctx_seam   (ctx_seam),
    .ctx_entry  (ctx_entry),
    .seam_passed(ctx_seam_passed),
    .old_done   (ctx_old_done),
    .res_valid  (res_valid),
    .res_ctx    (res_ctx),
    .res_r      (res_r),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .word_valid (word_valid),
    .word_ctx   (word_ctx),
    .word_n     (word_n),
    .word_data  (word_data),
    .word_ready (word_ready),
    .beat_valid (beat_valid),
    .beat_r     (beat_r),
    .beat_entry (beat_entry),
    .beat_data  (beat_data),
    .beat_ready (beat_ready)
  );

endmodule
