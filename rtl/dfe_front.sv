// Receive front end: ADC input register, time base, both decimators and the history.
// A sample is accepted when rst_n was high in its own cycle and the three before it. The
// incoming rst lags rst_n by RESET_DELAY registers, so we delay the ADC bus by as many stages
// before that decision and shorten the tick delay line to match.
module dfe_front #(
  parameter int RESET_DELAY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_strobe,
  input  logic [1:0]  ant_enable,
  input  logic        set_count,
  input  logic [31:0] set_count_value,
  output logic [31:0] count,
  output logic        tick,
  output logic [28:0] tick_n,
  output logic [1:0]  tick_epoch,
  output logic        strobe_valid,
  output logic [28:0] strobe_n,
  output logic [1:0]  strobe_epoch,
  output logic [1:0]  count_epoch_next,
  output logic [28:0] hist_limit,
  input  logic        hist_rd_req,
  input  logic [27:0] hist_rd_word,
  output logic        hist_rd_gnt,
  output logic        hist_rd_valid,
  output logic [63:0] hist_rd_data0,
  output logic [63:0] hist_rd_data1
);

  // Local reset and the hold after it. The count gate uses the incoming reset
  // directly, because a further register would move the first accepted sample.
  logic rst_local;
  logic rst_delayed;
  logic hold_reg;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    rst_delayed <= rst_local;
    hold_reg <= rst | rst_local | rst_delayed;
  end

  // ADC input register and reset alignment stages
  logic        adc_valid_reg [RESET_DELAY];
  logic        adc_strobe_reg [RESET_DELAY];
  logic [63:0] adc_data_reg [RESET_DELAY];
  logic        sample_valid;
  logic        sample_strobe;
  logic [63:0] sample_data;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      adc_valid_reg[0] <= 1'b0;
      adc_strobe_reg[0] <= 1'b0;
    end else begin
      adc_valid_reg[0] <= adc_valid;
      adc_strobe_reg[0] <= adc_valid & adc_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (adc_valid) begin
      adc_data_reg[0] <= adc_data;
    end
  end

  for (genvar stage = 1; stage < RESET_DELAY; stage++) begin : g_align
    always_ff @(posedge clk) begin
      if (rst_local) begin
        adc_valid_reg[stage] <= 1'b0;
        adc_strobe_reg[stage] <= 1'b0;
      end else begin
        adc_valid_reg[stage] <= adc_valid_reg[stage-1];
        adc_strobe_reg[stage] <= adc_strobe_reg[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (adc_valid_reg[stage-1]) begin
        adc_data_reg[stage] <= adc_data_reg[stage-1];
      end
    end
  end

  assign sample_valid = adc_valid_reg[RESET_DELAY-1] & ~rst & ~hold_reg;
  assign sample_strobe = adc_strobe_reg[RESET_DELAY-1];
  assign sample_data = adc_data_reg[RESET_DELAY-1];

  // Count, tick and strobe index
  logic group_last;

  time_base #(
    .TICK_DELAY(20 - RESET_DELAY),
    .SET_DELAY (RESET_DELAY)
  ) u_time (
    .clk            (clk),
    .rst            (rst_local),
    .sample_valid   (sample_valid),
    .sample_strobe  (sample_strobe),
    .set_count      (set_count),
    .set_count_value(set_count_value),
    .count          (count),
    .group_last     (group_last),
    .tick           (tick),
    .tick_n         (tick_n),
    .tick_epoch     (tick_epoch),
    .strobe_valid   (strobe_valid),
    .strobe_n       (strobe_n),
    .strobe_epoch   (strobe_epoch),
    .count_epoch_next(count_epoch_next)
  );

  // Antenna enables
  logic [1:0] enable_reg;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      enable_reg <= '0;
    end else begin
      enable_reg <= ant_enable;
    end
  end

  // Decimators
  logic [31:0] dec_sample0;
  logic [31:0] dec_sample1;

  decimator u_dec0 (
    .clk       (clk),
    .rst       (rst_local),
    .scan_en   (scan_en),
    .enable    (enable_reg[0]),
    .in_valid  (sample_valid),
    .in_last   (group_last),
    .in_sample (sample_data[31:0]),
    .out_sample(dec_sample0)
  );

  decimator u_dec1 (
    .clk       (clk),
    .rst       (rst_local),
    .scan_en   (scan_en),
    .enable    (enable_reg[1]),
    .in_valid  (sample_valid),
    .in_last   (group_last),
    .in_sample (sample_data[63:32]),
    .out_sample(dec_sample1)
  );

  // History
  logic        hist_gate_enable;
  logic        hist_clk;
  logic [1:0]  hist_enable;
  logic        hist_write;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata0;
  logic [63:0] hist_wdata1;

  history_ctrl u_history (
    .clk        (clk),
    .rst        (rst_local),
    .tick       (tick),
    .tick_n     (tick_n),
    .enable     (enable_reg),
    .sample0    (dec_sample0),
    .sample1    (dec_sample1),
    .rd_req     (hist_rd_req),
    .rd_word    (hist_rd_word),
    .rd_gnt     (hist_rd_gnt),
    .rd_valid   (hist_rd_valid),
    .limit      (hist_limit),
    .gate_enable(hist_gate_enable),
    .mem_enable (hist_enable),
    .mem_write  (hist_write),
    .mem_addr   (hist_addr),
    .mem_wdata0 (hist_wdata0),
    .mem_wdata1 (hist_wdata1)
  );

  clock_gate u_hist_gate (
    .clk        (clk),
    .enable     (hist_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (hist_clk)
  );

  sram_256x64 u_hist0 (
    .clk   (hist_clk),
    .enable(hist_enable[0]),
    .write (hist_write),
    .addr  (hist_addr),
    .wdata (hist_wdata0),
    .rdata (hist_rd_data0)
  );

  sram_256x64 u_hist1 (
    .clk   (hist_clk),
    .enable(hist_enable[1]),
    .write (hist_write),
    .addr  (hist_addr),
    .wdata (hist_wdata1),
    .rdata (hist_rd_data1)
  );

endmodule
