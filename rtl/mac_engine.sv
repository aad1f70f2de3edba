// Shared MAC engine of the two chain contexts, with their state banks.
// Context X keeps its stage streams in u_bank_a and context Y in u_bank_b. The sequencer runs
// one block of one stage at a time and reads one bank word per cycle, which every lane takes
// with its own coefficient. A read step passes address, macro, bank output register, operand
// register, multiplier stage 1 and stage 2 with accumulate, and the task's last step finalizes
// into the result set, from where the outputs go into the next stage's region or out on res_*.
module mac_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  ctx_cfg_hb [2],
  input  logic [1:0]  ctx_cfg_ratio34,
  input  logic [1:0]  ctx_cfg_mask [2],
  input  logic [1:0]  ctx_start,
  input  logic [28:0] ctx_start_index [2],
  input  logic [1:0]  ctx_run,
  input  logic [1:0]  ctx_active,
  output logic [28:0] ctx_room [2],

  input  logic        smp_valid,
  input  logic        smp_ctx,
  input  logic [28:0] smp_n,
  input  logic [63:0] smp_data,
  output logic        smp_ready,

  output logic        res_valid,
  output logic        res_ctx,
  output logic [28:0] res_r,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        busy,
  output logic        demand_overrun
);

  if (LANES < 4 || LANES > 6) begin : g_lanes_check
    $error("mac_engine supports 4 to 6 lanes");
  end

  logic clk_engine;
  logic clk_ant0;
  logic clk_ant1;

  // Start requests, held on the free clock because ctx_start may come while the engine clock
  // is stopped.
  logic [1:0]  start_pending;
  logic [28:0] start_index [2];
  logic [1:0]  start_taken;
  logic [1:0]  ctx_ready;
  logic [28:0] room_limit [2];

  for (genvar c = 0; c < 2; c++) begin : g_start
    always_ff @(posedge clk) begin
      if (rst) begin
        start_pending[c] <= 1'b0;
      end else if (ctx_start[c]) begin
        start_pending[c] <= 1'b1;
      end else if (start_taken[c]) begin
        start_pending[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ctx_start[c]) begin
        start_index[c] <= ctx_start_index[c];
      end
    end

    // Room is the start index itself until the counters are set, so nothing gets written early
    always_ff @(posedge clk) begin
      if (rst) begin
        ctx_room[c] <= '0;
      end else if (ctx_start[c]) begin
        ctx_room[c] <= ctx_start_index[c];
      end else if (ctx_ready[c]) begin
        ctx_room[c] <= room_limit[c];
      end
    end
  end

  // Read pipeline stages after the address cycle: macro, data, multiply, accumulate, finalize
  logic        read_valid;
  logic        read_ctx;
  logic [6:0]  read_addr;
  logic [1:0]  read_kind;
  logic [4:0]  read_step;
  logic        read_last;

  logic        macro_valid;
  logic        macro_ctx;
  logic [1:0]  macro_kind;
  logic [4:0]  macro_step;
  logic        macro_last;
  logic [1:0]  macro_mask;

  logic        data_valid;
  logic        data_ctx;
  logic [1:0]  data_kind;
  logic [4:0]  data_step;
  logic        data_last;
  logic [1:0]  data_mask;

  logic        multiply_valid;
  logic        multiply_ctx;
  logic        multiply_last;
  logic [1:0]  multiply_mask;

  logic        accumulate_valid;
  logic        accumulate_ctx;
  logic        accumulate_last;

  logic        finalize_valid;
  logic        finalize_ctx;
  logic        finalize_last;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      finalize_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      data_valid <= macro_valid;
      multiply_valid <= data_valid;
      accumulate_valid <= multiply_valid;
      finalize_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (read_valid) begin
      macro_ctx <= read_ctx;
      macro_kind <= read_kind;
      macro_step <= read_step;
      macro_last <= read_last;
      macro_mask <= ctx_cfg_mask[read_ctx];
    end
    if (macro_valid) begin
      data_ctx <= macro_ctx;
      data_kind <= macro_kind;
      data_step <= macro_step;
      data_last <= macro_last;
      data_mask <= macro_mask;
    end
    if (data_valid) begin
      multiply_ctx <= data_ctx;
      multiply_last <= data_last;
      multiply_mask <= data_mask;
    end
    if (multiply_valid) begin
      accumulate_ctx <= multiply_ctx;
      accumulate_last <= multiply_last;
    end
    if (accumulate_valid) begin
      finalize_ctx <= accumulate_ctx;
      finalize_last <= accumulate_last;
    end
  end

  logic pending_finalize;
  logic [1:0] pipe_ctx_busy;

  assign pending_finalize = (read_valid && read_last) || (macro_valid && macro_last) || (data_valid && data_last) || (multiply_valid && multiply_last) || (accumulate_valid && accumulate_last) || (finalize_valid && finalize_last);

  for (genvar c = 0; c < 2; c++) begin : g_pipe_busy
    assign pipe_ctx_busy[c] = (read_valid && (read_ctx == 1'(c))) || (macro_valid && (macro_ctx == 1'(c))) || (data_valid && (data_ctx == 1'(c))) || (multiply_valid && (multiply_ctx == 1'(c))) || (accumulate_valid && (accumulate_ctx == 1'(c))) || (finalize_valid && (finalize_ctx == 1'(c)));
  end

  // Sequencer
  logic        finish_ctx;
  logic        finish_to_result;
  logic [1:0]  finish_stage;
  logic        finish_farrow;
  logic [1:0]  finish_hb;
  logic [9:0]  finish_index;
  logic [28:0] finish_r_base;
  logic        result_free;
  logic [1:0]  set_ctx_busy;
  logic [1:0]  ctx_quiet;
  logic        sample_written;
  logic [9:0]  sample_written_end;
  logic        stage_written;
  logic [1:0]  stage_written_region;
  logic [9:0]  stage_written_end;
  logic        task_busy;
  logic        pending_work;
  logic        overrun_event;

  assign ctx_quiet = ~(pipe_ctx_busy | set_ctx_busy);

  engine_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk             (clk_engine),
    .rst             (rst),
    .cfg_hb          (ctx_cfg_hb),
    .cfg_ratio34     (ctx_cfg_ratio34),
    .ctx_run         (ctx_run),
    .ctx_active      (ctx_active),
    .start_request   (start_pending),
    .start_index     (start_index),
    .start_taken     (start_taken),
    .ctx_quiet       (ctx_quiet),
    .ctx_ready       (ctx_ready),
    .room_limit      (room_limit),
    .sample_written      (sample_written),
    .sample_written_ctx  (smp_ctx),
    .sample_written_end  (sample_written_end),
    .stage_written       (stage_written),
    .stage_written_ctx   (finish_ctx),
    .stage_written_region(stage_written_region),
    .stage_written_end   (stage_written_end),
    .result_free     (result_free),
    .read_valid      (read_valid),
    .read_ctx        (read_ctx),
    .read_addr       (read_addr),
    .read_kind       (read_kind),
    .read_step       (read_step),
    .read_last       (read_last),
    .finish_ctx      (finish_ctx),
    .finish_to_result(finish_to_result),
    .finish_stage    (finish_stage),
    .finish_farrow   (finish_farrow),
    .finish_hb       (finish_hb),
    .finish_index    (finish_index),
    .finish_r_base   (finish_r_base),
    .task_busy       (task_busy),
    .pending_work    (pending_work),
    .overrun_event   (overrun_event)
  );

  // State banks
  logic [1:0]  bank_write;
  logic [6:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;
  logic [63:0] sample;

  sram_128x64_1r1w u_bank_a (
    .clk  (clk_engine),
    .read (read_valid && !read_ctx),
    .raddr(read_addr),
    .rdata(bank_a_rdata),
    .write(bank_write[0]),
    .waddr(bank_waddr),
    .wdata(bank_wdata)
  );

  sram_128x64_1r1w u_bank_b (
    .clk  (clk_engine),
    .read (read_valid && read_ctx),
    .raddr(read_addr),
    .rdata(bank_b_rdata),
    .write(bank_write[1]),
    .waddr(bank_waddr),
    .wdata(bank_wdata)
  );

  assign sample = data_ctx ? bank_b_rdata : bank_a_rdata;

  // Lanes
  logic [17:0]      coeff [LANES];
  logic [LANES-1:0] coeff_active;
  logic [LANES-1:0] coeff_hold;
  logic [LANES-1:0] coeff_pair;
  logic [LANES-1:0] coeff_first;
  logic [63:0]      lane_result [LANES];

  engine_coeff_rom #(
    .LANES(LANES)
  ) u_coeff_rom (
    .task_kind(data_kind),
    .read_step(data_step),
    .coeff    (coeff),
    .active   (coeff_active),
    .hold     (coeff_hold),
    .pair     (coeff_pair),
    .first    (coeff_first)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk       (clk_engine),
      .clk_ant0  (clk_ant0),
      .clk_ant1  (clk_ant1),
      .rst       (rst),
      .load      (data_valid && coeff_active[lane]),
      .hold      (data_valid && coeff_hold[lane]),
      .pair      (coeff_pair[lane]),
      .load_first(coeff_first[lane]),
      .coeff_in  (coeff[lane]),
      .sample_in (sample),
      .result    (lane_result[lane])
    );
  end

  // Result set and bank writes
  logic engine_on;
  logic set_busy;

  bank_control #(
    .LANES(LANES)
  ) u_bank_control (
    .clk             (clk_engine),
    .rst             (rst),
    .clock_on        (engine_on),
    .finalize        (finalize_valid && finalize_last),
    .finish_ctx      (finish_ctx),
    .finish_to_result(finish_to_result),
    .finish_stage    (finish_stage),
    .finish_farrow   (finish_farrow),
    .finish_hb       (finish_hb),
    .finish_mask     (ctx_cfg_mask[finish_ctx]),
    .finish_index    (finish_index),
    .finish_r_base   (finish_r_base),
    .lane_result     (lane_result),
    .pending_finalize(pending_finalize),
    .result_free     (result_free),
    .set_ctx_busy    (set_ctx_busy),
    .smp_valid       (smp_valid),
    .smp_ctx         (smp_ctx),
    .smp_n           (smp_n),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready),
    .bank_write      (bank_write),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .sample_written      (sample_written),
    .sample_written_end  (sample_written_end),
    .stage_written       (stage_written),
    .stage_written_region(stage_written_region),
    .stage_written_end   (stage_written_end),
    .res_valid       (res_valid),
    .res_ctx         (res_ctx),
    .res_r           (res_r),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .busy            (set_busy)
  );

  assign busy = task_busy || read_valid || macro_valid || data_valid || multiply_valid || accumulate_valid || finalize_valid || set_busy;

  always_ff @(posedge clk_engine) begin
    if (rst) begin
      demand_overrun <= 1'b0;
    end else if (overrun_event) begin
      demand_overrun <= 1'b1;
    end
  end

  // Clock gates. The engine clock runs while anything is in flight or ready, during reset so
  // that the synchronous reset reaches every register, and for one cycle after a sample
  // request or a change of ctx_run, which is how long the ready flags take to follow. An
  // antenna half runs while a step that uses it is in the data, multiply or accumulate stage.
  logic [1:0] ant_on;
  logic       sample_recent;
  logic [1:0] run_seen;
  logic       run_change;

  always_ff @(posedge clk) begin
    sample_recent <= smp_valid;
    run_seen <= ctx_run;
  end

  assign run_change = (run_seen != ctx_run);

  always_ff @(posedge clk) begin
    engine_on <= rst || (|ctx_start) || (|start_pending) || smp_valid || sample_recent || run_change || busy || pending_work;
  end

  for (genvar half = 0; half < 2; half++) begin : g_ant_on
    always_ff @(posedge clk) begin
      if (rst) begin
        ant_on[half] <= 1'b0;
      end else begin
        ant_on[half] <= (macro_valid && macro_mask[half]) || (data_valid && data_mask[half]) || (multiply_valid && multiply_mask[half]);
      end
    end
  end

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_on),
    .test_enable(scan_en),
    .gated_clk  (clk_engine)
  );

  clock_gate u_ant0_gate (
    .clk        (clk),
    .enable     (ant_on[0]),
    .test_enable(scan_en),
    .gated_clk  (clk_ant0)
  );

  clock_gate u_ant1_gate (
    .clk        (clk),
    .enable     (ant_on[1]),
    .test_enable(scan_en),
    .gated_clk  (clk_ant1)
  );

endmodule
