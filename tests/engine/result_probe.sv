// Engine results and stage writes, printed with their time for the comparison in compare.sh
module result_probe (
  input logic        clk,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_ctx,
  input logic [28:0] res_r,
  input logic [63:0] res_data,
  input logic        stage_written,
  input logic [9:0]  stage_written_end
);

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      $display("ENGINE result %0t %0d %0d %016h", $time, res_ctx, res_r, res_data);
    end
    if (stage_written) begin
      $display("ENGINE stage %0t %0d", $time, stage_written_end);
    end
  end

endmodule

bind mac_engine result_probe u_result_probe (
  .clk              (clk),
  .res_valid        (res_valid),
  .res_ready        (res_ready),
  .res_ctx          (res_ctx),
  .res_r            (res_r),
  .res_data         (res_data),
  .stage_written    (stage_written),
  .stage_written_end(stage_written_end)
);
