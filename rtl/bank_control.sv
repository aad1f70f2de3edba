// Result set of the finished task, bank writes and the result port of the MAC engine.
// At the finalize every lane's rounded result is taken into the set at once. The set then
// drains one word per cycle, either into the next stage's region of the same bank or out on
// res_*. Stage-0 samples share the bank write port and wait while the set is writing.
module bank_control #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_on,

  input  logic        finalize,
  input  logic        finish_ctx,
  input  logic        finish_to_result,
  input  logic [1:0]  finish_stage,
  input  logic        finish_farrow,
  input  logic [1:0]  finish_hb,
  input  logic [1:0]  finish_mask,
  input  logic [9:0]  finish_index,
  input  logic [28:0] finish_r_base,
  input  logic [63:0] lane_result [LANES],
  input  logic        pending_finalize,
  output logic        result_free,
  output logic [1:0]  set_ctx_busy,

  input  logic        smp_valid,
  input  logic        smp_ctx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0] smp_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] smp_data,
  output logic        smp_ready,

  output logic [1:0]  bank_write,
  output logic [6:0]  bank_waddr,
  output logic [63:0] bank_wdata,

  output logic        sample_written,
  output logic [9:0]  sample_written_end,
  output logic        stage_written,
  output logic [1:0]  stage_written_region,
  output logic [9:0]  stage_written_end,

  output logic        res_valid,
  output logic        res_ctx,
  output logic [28:0] res_r,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        busy
);

  localparam int PW = $clog2(LANES + 1);

  // Result set
  logic [63:0]   set_word [LANES];
  logic          set_ctx;
  logic          set_to_result;
  logic [1:0]    set_stage;
  logic          set_farrow;
  logic [1:0]    set_hb;
  logic [4:0]    set_index;
  logic [28:0]   set_r_base;
  logic [PW-1:0] set_total;
  logic [PW-1:0] set_pointer;
  logic [PW-1:0] remaining;
  logic          drain;
  logic          drain_bank;
  logic          drain_result;
  logic          result_open;
  logic [63:0]   head_word;

  assign remaining = set_total - set_pointer;
  assign result_open = !res_valid || res_ready;
  assign drain_bank = (remaining != '0) && !set_to_result;
  assign drain_result = (remaining != '0) && set_to_result && result_open;
  assign drain = drain_bank || drain_result;
  always_comb begin
    head_word = set_word[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (set_pointer == PW'(lane)) begin
        head_word = set_word[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_set
    always_ff @(posedge clk) begin
      if (finalize) begin
        set_word[lane][31:0] <= finish_mask[0] ? lane_result[lane][31:0] : 32'd0;
        set_word[lane][63:32] <= finish_mask[1] ? lane_result[lane][63:32] : 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finalize) begin
      set_ctx <= finish_ctx;
      set_to_result <= finish_to_result;
      set_stage <= finish_stage;
      set_farrow <= finish_farrow;
      set_hb <= finish_hb;
      set_index <= finish_index[4:0];
      set_r_base <= finish_r_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_total <= '0;
      set_pointer <= '0;
    end else if (finalize) begin
      set_total <= finish_farrow ? PW'(3) : PW'(LANES);
      set_pointer <= '0;
    end else if (drain) begin
      set_pointer <= set_pointer + PW'(1);
    end
  end

  // The sequencer issues a last step only if the set is free when that task finalizes, six
  // cycles later. Bank words drain one per cycle, so a bank set of at most six words is always
  // gone by then. Result words may wait for res_ready, so that set must be empty.
  assign result_free = !pending_finalize && ((remaining == '0) || !set_to_result);

  for (genvar c = 0; c < 2; c++) begin : g_busy
    assign set_ctx_busy[c] = (remaining != '0) && (set_ctx == 1'(c));
  end

  // Bank writes
  logic smp_fire;

  assign smp_ready = clock_on && !drain_bank;
  assign smp_fire = smp_valid && smp_ready;

  logic [4:0] drain_index;

  assign drain_index = set_index + 5'(set_pointer);

  always_comb begin
    bank_write = 2'b00;
    if (drain_bank) begin
      bank_write[set_ctx] = 1'b1;
      bank_waddr = {1'b1, set_stage == 2'd1, drain_index[4:0]};
      bank_wdata = head_word;
    end else begin
      bank_write[smp_ctx] = smp_fire;
      bank_waddr = {1'b0, smp_n[5:0]};
      bank_wdata = smp_data;
    end
  end

  assign sample_written = smp_fire;
  assign sample_written_end = smp_n[9:0] + 10'd1;

  // Stage outputs count as written when the set loads, so the next block may start while the
  // set is still draining. Word j is written before that block's step j - 2 can read it, and
  // the folded read orders read no set word earlier (scripts/gen_coeffs.py checks them).
  assign stage_written = finalize && !finish_to_result;
  assign stage_written_region = finish_stage + 2'd1;
  assign stage_written_end = finish_index + (finish_farrow ? 10'd3 : 10'(LANES));

  // Represented index of each result word
  logic [28:0] r_offset;

  always_comb begin
    if (set_farrow) begin
      case ({set_hb, set_pointer[1:0]})
        4'b00_01: r_offset = 29'd1;
        4'b00_10: r_offset = 29'd2;
        4'b01_01: r_offset = 29'd2;
        4'b01_10: r_offset = 29'd5;
        4'b10_01: r_offset = 29'd5;
        4'b10_10: r_offset = 29'd10;
        default: r_offset = 29'd0;
      endcase
    end else begin
      r_offset = 29'(set_pointer) << (set_stage + 2'd1);
    end
  end

  // Result port
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (drain_result) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_result) begin
      res_ctx <= set_ctx;
      res_r <= set_r_base + r_offset;
      res_data <= head_word;
    end
  end

  assign busy = (remaining != '0) || res_valid;

endmodule
