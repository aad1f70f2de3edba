// Tick, stage-0 write, engine result and beat times, in clk cycles
module latency_probe (
  input logic        clk,
  input logic        tick,
  input logic [28:0] tick_n,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        smp_ctx,
  input logic [28:0] smp_n,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_ctx,
  input logic [28:0] res_r,
  input logic        beat_valid,
  input logic        beat_ready,
  input logic [28:0] beat_r,
  input logic [1:0]  ctx_run
);
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick) $display("LAT tick %0d %0d", cycle, tick_n);
    if (smp_valid && smp_ready) $display("LAT smp %0d %0d %0d %0d", cycle, smp_ctx, smp_n, ctx_run);
    if (res_valid && res_ready) $display("LAT res %0d %0d %0d %0d", cycle, res_ctx, res_r, ctx_run);
    if (beat_valid && beat_ready) $display("LAT beat %0d %0d %0d", cycle, beat_r, ctx_run);
  end
endmodule

bind dfe_engine latency_probe u_latency_probe (
  .clk(clk), .tick(tick), .tick_n(tick_n),
  .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_ctx(smp_ctx), .smp_n(smp_n),
  .res_valid(res_valid), .res_ready(res_ready), .res_ctx(res_ctx), .res_r(res_r),
  .beat_valid(beat_valid), .beat_ready(beat_ready), .beat_r(beat_r), .ctx_run(ctx_run)
);
