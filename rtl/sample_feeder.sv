// History read arbitration, NCO mixing and the stage-0 writer for both chain contexts.
// One history read returns a pair of indices for both antennas, which we send through the
// shared mixer as four complex samples on four consecutive cycles, so reads are spaced by
// at least four cycles. Mixed words wait in a small FIFO for the engine (smp_*) or, for a
// bypass entry, for the role filter. A read is issued only when the FIFO has room for both
// of its words, and the whole block runs on its own gated clock while any context feeds.
module sample_feeder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             active_ctx,
  input  logic [1:0]       ctx_eligible,
  input  logic [1:0]       ctx_feeding,
  input  logic [1:0]       ctx_bypass,
  input  logic [1:0][28:0] ctx_pointer,
  input  logic [1:0][28:0] ctx_emit_index,
  input  logic [1:0][23:0] ctx_phase0,
  input  logic [1:0][23:0] ctx_phase1,
  input  logic [1:0][1:0]  ctx_mask,
  output logic [1:0]       advance_pointer,
  output logic [1:0][1:0]  advance_phase,
  output logic [1:0]       advance_emit,

  output logic             hist_rd_req,
  output logic [27:0]      hist_rd_word,
  input  logic             hist_rd_gnt,
  input  logic             hist_rd_valid,
  input  logic [63:0]      hist_rd_data0,
  input  logic [63:0]      hist_rd_data1,

  output logic             smp_valid,
  output logic             smp_ctx,
  output logic [28:0]      smp_n,
  output logic [63:0]      smp_data,
  input  logic             smp_ready,

  output logic             word_valid,
  output logic             word_ctx,
  output logic [28:0]      word_n,
  output logic [63:0]      word_data,
  input  logic             word_ready
);

  localparam int WORD_DEPTH = 4;

  logic feed_clk;
  logic gate_enable;

  // Unit clock gate
  logic       request;
  logic [1:0] cooldown;
  logic [2:0] reserved;

  always_ff @(posedge clk) begin
    gate_enable <= rst || (ctx_feeding != 2'b00) || (reserved != 3'd0) || request || (cooldown != 2'd0);
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (feed_clk)
  );

  // History request
  // The request is registered from the eligibility of the previous cycle. The cooldown
  // keeps it low for three cycles after a grant, so the pointer has moved before the next
  // eligibility is used and the serializer is free when the next pair arrives.
  logic        request_ctx;
  logic        grant;
  logic        pick_ctx;
  logic        request_next;
  logic        word_pop;

  assign grant        = request && hist_rd_gnt;
  assign pick_ctx     = ctx_eligible[active_ctx] ? active_ctx : !active_ctx;
  assign request_next = (ctx_eligible != 2'b00) && !grant && (cooldown <= 2'd1) && (reserved <= 3'(WORD_DEPTH - 2));

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      request  <= 1'b0;
      cooldown <= '0;
    end else begin
      request <= request_next;
      if (grant) begin
        cooldown <= 2'd3;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  always_ff @(posedge feed_clk) begin
    if (request_next) begin
      request_ctx  <= pick_ctx;
      hist_rd_word <= pick_ctx ? ctx_pointer[1][28:1] : ctx_pointer[0][28:1];
    end
  end

  assign hist_rd_req        = request;
  assign advance_pointer[0] = grant && (request_ctx == 1'b0);
  assign advance_pointer[1] = grant && (request_ctx == 1'b1);

  // Word credits: two per read, returned as words leave the FIFO
  always_ff @(posedge feed_clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (grant ? 3'd2 : 3'd0) - (word_pop ? 3'd1 : 3'd0);
    end
  end

  // Read tag and pair register
  logic        read_ctx;
  logic [63:0] pair_data0;
  logic [63:0] pair_data1;
  logic        pair_ctx;
  logic        pair_busy;
  logic [1:0]  pair_step;

  always_ff @(posedge feed_clk) begin
    if (grant) begin
      read_ctx <= request_ctx;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      pair_busy <= 1'b0;
      pair_step <= '0;
    end else if (hist_rd_valid) begin
      pair_busy <= 1'b1;
      pair_step <= '0;
    end else if (pair_busy) begin
      pair_busy <= (pair_step != 2'd3);
      pair_step <= pair_step + 2'd1;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (hist_rd_valid) begin
      pair_data0 <= hist_rd_data0;
      pair_data1 <= hist_rd_data1;
      pair_ctx   <= read_ctx;
    end
  end

  // Serializer: step bit 0 selects the antenna, bit 1 the index within the pair
  logic        step_antenna;
  logic        step_index;
  logic [31:0] step_sample;
  logic [23:0] step_phase;
  logic        step_enable;
  logic [1:0]  pair_mask;

  assign step_antenna = pair_step[0];
  assign step_index   = pair_step[1];
  assign step_sample  = step_antenna ? pair_data1[32*step_index +: 32] : pair_data0[32*step_index +: 32];
  assign step_phase   = step_antenna ? ctx_phase1[pair_ctx] : ctx_phase0[pair_ctx];
  assign pair_mask    = pair_ctx ? ctx_mask[1] : ctx_mask[0];
  assign step_enable  = pair_mask[step_antenna];

  assign advance_phase[0][0] = pair_busy && !pair_ctx && !step_antenna;
  assign advance_phase[0][1] = pair_busy && !pair_ctx && step_antenna;
  assign advance_phase[1][0] = pair_busy && pair_ctx && !step_antenna;
  assign advance_phase[1][1] = pair_busy && pair_ctx && step_antenna;

  // Mixer
  logic        mix_in_valid;
  logic [23:0] mix_in_phase;
  logic [31:0] mix_in_sample;
  logic        mix_in_enable;
  logic [1:0]  mix_in_tag;
  logic        mix_out_valid;
  logic [1:0]  mix_out_tag;
  logic [31:0] mix_out_sample;

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      mix_in_valid <= 1'b0;
    end else begin
      mix_in_valid <= pair_busy;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (pair_busy) begin
      mix_in_phase  <= step_phase;
      mix_in_sample <= step_sample;
      mix_in_enable <= step_enable;
      mix_in_tag    <= {pair_ctx, step_antenna};
    end
  end

  // The mixer gates its own clock, so it takes the free clock. Its tag is the context and
  // the antenna.
  nco_mixer #(
    .TAG_WIDTH(2)
  ) u_mixer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (mix_in_valid),
    .in_tag    (mix_in_tag),
    .in_enable (mix_in_enable),
    .in_sample (mix_in_sample),
    .in_phase  (mix_in_phase),
    .out_valid (mix_out_valid),
    .out_tag   (mix_out_tag),
    .out_sample(mix_out_sample)
  );

  // Word assembly, antenna 0 first
  logic [31:0] out_low;

  always_ff @(posedge feed_clk) begin
    if (mix_out_valid && !mix_out_tag[0]) begin
      out_low <= mix_out_sample;
    end
  end

  // Word FIFO
  // Entries carry only the context. Words of one context leave in index order, so the index
  // is the context's emit counter, which advances with every word of that context.
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic [3:0][63:0] fifo_data;
  logic [3:0]       fifo_ctx;
  logic             fifo_push;
  logic             head_bypass;
  logic             head_ctx;
  logic             head_stale;
  logic             head_present;

  assign fifo_push = mix_out_valid && mix_out_tag[0];

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (word_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + (fifo_push ? 3'd1 : 3'd0) - (word_pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge feed_clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= {mix_out_sample, out_low};
      fifo_ctx[fifo_write]  <= mix_out_tag[1];
    end
  end

  // Words of a context that has stopped feeding are dropped here
  assign head_present = (fifo_count != 3'd0);
  assign head_ctx     = fifo_ctx[fifo_read];
  assign head_bypass  = ctx_bypass[head_ctx];
  assign head_stale   = !ctx_feeding[head_ctx];

  assign smp_valid  = head_present && !head_stale && !head_bypass;
  assign smp_ctx    = head_ctx;
  assign smp_n      = ctx_emit_index[head_ctx];
  assign smp_data   = fifo_data[fifo_read];
  assign word_valid = head_present && !head_stale && head_bypass;
  assign word_ctx   = head_ctx;
  assign word_n     = ctx_emit_index[head_ctx];
  assign word_data  = fifo_data[fifo_read];
  assign word_pop   = head_present && (head_stale || (head_bypass ? word_ready : smp_ready));

  assign advance_emit[0] = word_pop && (head_ctx == 1'b0);
  assign advance_emit[1] = word_pop && (head_ctx == 1'b1);

endmodule
