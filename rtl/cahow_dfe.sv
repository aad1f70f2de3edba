// Cahow-DFE two-antenna receive front end, top level
module cahow_dfe #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  adc_data,
  input  logic         adc_valid,
  input  logic         adc_strobe,

  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_symbol,
  output logic [1:0]   out_entry,
  input  logic         out_ready,

  input  logic [255:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [255:0] tx_out_data,
  output logic         tx_out_valid,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // Scan stitching drives the chain ends after synthesis.
  assign scan_out = '0;

  // reset trees
  localparam int CLK_RST_FRONT = 0;
  localparam int CLK_RST_ENGINE = 1;
  localparam int CLK_RST_ALIGN = 2;
  localparam int CLK_RST_CROSSING = 3;
  localparam int PCLK_RST_REGS = 0;
  localparam int PCLK_RST_CROSSING = 1;

  logic [3:0] clk_rst;
  logic [1:0] pclk_rst;

  reset_tree #(
    .COPIES(4),
    .LEVELS(2)
  ) u_clk_reset_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (clk_rst)
  );

  reset_tree #(
    .COPIES(2),
    .LEVELS(1)
  ) u_pclk_reset_tree (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (pclk_rst)
  );

  // reset handshake between the domains
  logic clk_xen;
  logic clk_link;
  logic clk_clear;
  logic pclk_xen;
  logic pclk_link;
  logic pclk_clear;

  cdc_reset_link u_clk_link (
    .clk      (clk),
    .rst      (clk_rst[CLK_RST_CROSSING]),
    .far_rst  (pclk_rst[PCLK_RST_CROSSING]),
    .far_xen  (pclk_xen),
    .xen      (clk_xen),
    .link     (clk_link),
    .clear    (clk_clear)
  );

  cdc_reset_link u_pclk_link (
    .clk      (pclk),
    .rst      (pclk_rst[PCLK_RST_CROSSING]),
    .far_rst  (clk_rst[CLK_RST_CROSSING]),
    .far_xen  (clk_xen),
    .xen      (pclk_xen),
    .link     (pclk_link),
    .clear    (pclk_clear)
  );

  // front end
  logic [31:0] count;
  logic        tick;
  logic [28:0] tick_n;
  logic [1:0]  tick_epoch;
  logic        strobe_valid;
  logic [28:0] strobe_n;
  logic [1:0]  strobe_epoch;
  logic [1:0]  count_epoch_next;
  logic [28:0] hist_limit;
  logic [1:0]  ant_enable;
  logic        set_count;
  logic [31:0] set_count_value;
  logic        hist_rd_req;
  logic [27:0] hist_rd_word;
  logic        hist_rd_gnt;
  logic        hist_rd_valid;
  logic [63:0] hist_rd_data0;
  logic [63:0] hist_rd_data1;

  dfe_front u_front (
    .clk             (clk),
    .rst             (clk_rst[CLK_RST_FRONT]),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .adc_strobe      (adc_strobe),
    .count           (count),
    .tick            (tick),
    .tick_n          (tick_n),
    .tick_epoch      (tick_epoch),
    .strobe_valid    (strobe_valid),
    .strobe_n        (strobe_n),
    .strobe_epoch    (strobe_epoch),
    .count_epoch_next(count_epoch_next),
    .hist_limit      (hist_limit),
    .ant_enable      (ant_enable),
    .set_count       (set_count),
    .set_count_value (set_count_value),
    .hist_rd_req     (hist_rd_req),
    .hist_rd_word    (hist_rd_word),
    .hist_rd_gnt     (hist_rd_gnt),
    .hist_rd_valid   (hist_rd_valid),
    .hist_rd_data0   (hist_rd_data0),
    .hist_rd_data1   (hist_rd_data1)
  );

  // command crossing, pclk to clk
  localparam int CMD_WIDTH = 114;

  logic                 apb_cmd_valid;
  logic [CMD_WIDTH-1:0] apb_cmd_data;
  logic                 apb_cmd_ready;
  logic                 apb_cmd_done;
  logic [1:0]           apb_cmd_result;
  logic                 apb_cmd_busy;

  logic                 cmd_valid;
  logic [CMD_WIDTH-1:0] cmd_data;
  logic                 cmd_done;
  logic [1:0]           cmd_result;

  cdc_channel #(
    .REQ_WIDTH(CMD_WIDTH),
    .ACK_WIDTH(2)
  ) u_cmd_channel (
    .send_clk    (pclk),
    .send_enable (pclk_xen),
    .send_link   (pclk_link),
    .send_clear  (pclk_clear),
    .send_valid  (apb_cmd_valid),
    .send_data   (apb_cmd_data),
    .send_ready  (apb_cmd_ready),
    .send_done   (apb_cmd_done),
    .send_result (apb_cmd_result),
    .send_busy   (apb_cmd_busy),
    .recv_clk    (clk),
    .recv_enable (clk_xen),
    .recv_clear  (clk_clear),
    .recv_valid  (cmd_valid),
    .recv_data   (cmd_data),
    .recv_done   (cmd_done),
    .recv_result (cmd_result)
  );

  // command fields
  logic [1:0]  cmd_type;
  logic [31:0] cmd_value;
  logic        cmd_idle;
  logic [1:0]  cmd_entry;
  logic [23:0] cmd_fcw;
  logic [1:0]  cmd_hb;
  logic        cmd_ratio34;
  logic [1:0]  cmd_mask;
  logic [23:0] cmd_off0;
  logic [23:0] cmd_off1;

  assign {cmd_type, cmd_value, cmd_idle, cmd_entry, cmd_fcw, cmd_hb, cmd_ratio34, cmd_mask,
          cmd_off0, cmd_off1} = cmd_data;

  // engine
  logic        clear_drops;
  logic        st_active;
  logic [1:0]  st_active_entry;
  logic        st_pending;
  logic [1:0]  st_pending_entry;
  logic        st_pending_idle;
  logic        st_warmup;
  logic        evt_switch;
  logic        demand_overrun;
  logic        beat_valid;
  logic [28:0] beat_r;
  logic [1:0]  beat_entry;
  logic [63:0] beat_data;
  logic        beat_ready;

  dfe_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk              (clk),
    .rst              (clk_rst[CLK_RST_ENGINE]),
    .scan_en          (scan_en),
    .tick             (tick),
    .tick_n           (tick_n),
    .count            (count),
    .hist_limit       (hist_limit),
    .hist_rd_req      (hist_rd_req),
    .hist_rd_word     (hist_rd_word),
    .hist_rd_gnt      (hist_rd_gnt),
    .hist_rd_valid    (hist_rd_valid),
    .hist_rd_data0    (hist_rd_data0),
    .hist_rd_data1    (hist_rd_data1),
    .cmd_valid        (cmd_valid),
    .cmd_type         (cmd_type),
    .cmd_sched_count  (cmd_value),
    .cmd_idle         (cmd_idle),
    .cmd_entry        (cmd_entry),
    .cmd_fcw          (cmd_fcw),
    .cmd_hb           (cmd_hb),
    .cmd_ratio34      (cmd_ratio34),
    .cmd_mask         (cmd_mask),
    .cmd_off0         (cmd_off0),
    .cmd_off1         (cmd_off1),
    .cmd_set_value    (cmd_value),
    .cmd_done         (cmd_done),
    .cmd_result       (cmd_result),
    .set_count        (set_count),
    .set_count_value  (set_count_value),
    .clear_drops      (clear_drops),
    .ant_enable       (ant_enable),
    .st_active        (st_active),
    .st_active_entry  (st_active_entry),
    .st_pending       (st_pending),
    .st_pending_entry (st_pending_entry),
    .st_pending_idle  (st_pending_idle),
    .st_warmup        (st_warmup),
    .evt_switch       (evt_switch),
    .demand_overrun   (demand_overrun),
    .beat_valid       (beat_valid),
    .beat_r           (beat_r),
    .beat_entry       (beat_entry),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready)
  );

  // alignment buffer and framer
  logic        overflow;
  logic [15:0] drop_count;
  logic        evt_overflow;

  align_buffer #(
    .LANES(LANES)
  ) u_align_buffer (
    .clk          (clk),
    .rst          (clk_rst[CLK_RST_ALIGN]),
    .scan_en      (scan_en),
    .tick         (tick),
    .tick_n       (tick_n),
    .tick_epoch   (tick_epoch),
    .strobe_valid (strobe_valid),
    .strobe_n     (strobe_n),
    .strobe_epoch (strobe_epoch),
    .count_epoch_next(count_epoch_next),
    .beat_valid   (beat_valid),
    .beat_r       (beat_r),
    .beat_entry   (beat_entry),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .clear_drops  (clear_drops),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_symbol   (out_symbol),
    .out_entry    (out_entry),
    .out_ready    (out_ready),
    .overflow     (overflow),
    .drop_count   (drop_count),
    .evt_overflow (evt_overflow)
  );

  // read-back and event crossings
  logic        apb_read_valid;
  logic [1:0]  apb_read_select;
  logic        apb_read_ready;
  logic        apb_read_done;
  logic [31:0] apb_read_data;

  logic        read_valid;
  logic [1:0]  read_select;
  logic        read_done;
  logic [31:0] read_data;

  logic        event_send;
  logic [1:0]  event_bits;
  logic        event_ready;
  logic        apb_event_valid;
  logic [1:0]  apb_event_bits;
  logic        apb_event_done;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_channel #(
    .REQ_WIDTH(2),
    .ACK_WIDTH(32)
  ) u_read_channel (
    .send_clk    (pclk),
    .send_enable (pclk_xen),
    .send_link   (pclk_link),
    .send_clear  (pclk_clear),
    .send_valid  (apb_read_valid),
    .send_data   (apb_read_select),
    .send_ready  (apb_read_ready),
    .send_done   (apb_read_done),
    .send_result (apb_read_data),
    .send_busy   (),
    .recv_clk    (clk),
    .recv_enable (clk_xen),
    .recv_clear  (clk_clear),
    .recv_valid  (read_valid),
    .recv_data   (read_select),
    .recv_done   (read_done),
    .recv_result (read_data)
  );

  clk_bridge u_clk_bridge (
    .clk              (clk),
    .rst              (clk_rst[CLK_RST_CROSSING]),
    .link             (clk_link),
    .read_valid       (read_valid),
    .read_select      (read_select),
    .read_done        (read_done),
    .read_data        (read_data),
    .count            (count),
    .st_active        (st_active),
    .st_active_entry  (st_active_entry),
    .st_pending       (st_pending),
    .st_pending_entry (st_pending_entry),
    .st_pending_idle  (st_pending_idle),
    .st_warmup        (st_warmup),
    .demand_overrun   (demand_overrun),
    .overflow         (overflow),
    .drop_count       (drop_count),
    .evt_switch       (evt_switch),
    .evt_overflow     (evt_overflow),
    .event_send       (event_send),
    .event_bits       (event_bits),
    .event_ready      (event_ready)
  );

  cdc_channel #(
    .REQ_WIDTH(2),
    .ACK_WIDTH(1)
  ) u_event_channel (
    .send_clk    (clk),
    .send_enable (clk_xen),
    .send_link   (clk_link),
    .send_clear  (clk_clear),
    .send_valid  (event_send),
    .send_data   (event_bits),
    .send_ready  (event_ready),
    .send_done   (),
    .send_result (),
    .send_busy   (),
    .recv_clk    (pclk),
    .recv_enable (pclk_xen),
    .recv_clear  (pclk_clear),
    .recv_valid  (apb_event_valid),
    .recv_data   (apb_event_bits),
    .recv_done   (apb_event_done),
    .recv_result (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // APB registers
  apb_regs u_apb (
    .pclk         (pclk),
    .rst          (pclk_rst[PCLK_RST_REGS]),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .xen          (pclk_xen),
    .link         (pclk_link),
    .cmd_valid    (apb_cmd_valid),
    .cmd_data     (apb_cmd_data),
    .cmd_ready    (apb_cmd_ready),
    .cmd_done     (apb_cmd_done),
    .cmd_result   (apb_cmd_result),
    .cmd_busy     (apb_cmd_busy),
    .read_valid   (apb_read_valid),
    .read_select  (apb_read_select),
    .read_ready   (apb_read_ready),
    .read_done    (apb_read_done),
    .read_data    (apb_read_data),
    .event_valid  (apb_event_valid),
    .event_bits   (apb_event_bits),
    .event_done   (apb_event_done)
  );

  // transmit pass-through, never reset
  tx_pipeline u_tx (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (tx_in_data),
    .in_valid  (tx_in_valid),
    .out_data  (tx_out_data),
    .out_valid (tx_out_valid)
  );

endmodule
