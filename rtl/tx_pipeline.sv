// Transmit bus pipeline, R1 at the north edge and R2 at the south edge
module tx_pipeline (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // The R1 gate takes its enable straight from the port, because registering it
  // would add a cycle to a crossing that must stay within three.
  logic         r1_clk;
  logic         r2_clk;
  logic [255:0] r1_data_reg;
  logic         r1_valid_reg;
  logic [255:0] r2_data_reg;
  logic         r2_valid_reg;

  clock_gate u_r1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (r1_clk)
  );

  clock_gate u_r2_gate (
    .clk        (clk),
    .enable     (r1_valid_reg),
    .test_enable(scan_en),
    .gated_clk  (r2_clk)
  );

  // R1
  always_ff @(posedge r1_clk) begin
    r1_data_reg <= in_data;
  end

  always_ff @(posedge clk) begin
    r1_valid_reg <= in_valid;
  end

  // R2
  always_ff @(posedge r2_clk) begin
    r2_data_reg <= r1_data_reg;
  end

  always_ff @(posedge clk) begin
    r2_valid_reg <= r1_valid_reg;
  end

  assign out_data = r2_data_reg;
  assign out_valid = r2_valid_reg;

endmodule
