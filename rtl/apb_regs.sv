// APB register file, interrupt logic and the pclk ends of the crossings
//
// Local registers answer with zero wait states. An access that needs the clk
// side launches a command or read-back transfer and holds pready low until its
// answer returns, or ends at once with pslverr when the clk side is not linked.
// Losing the link while waiting (a clk-side reset) also ends it with pslverr.
module apb_regs (
  input  logic         pclk,
  input  logic         rst,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         xen,
  input  logic         link,

  output logic         cmd_valid,
  output logic [113:0] cmd_data,
  input  logic         cmd_ready,
  input  logic         cmd_done,
  input  logic [1:0]   cmd_result,
  input  logic         cmd_busy,

  output logic         read_valid,
  output logic [1:0]   read_select,
  input  logic         read_ready,
  input  logic         read_done,
  input  logic [31:0]  read_data,

  input  logic         event_valid,
  input  logic [1:0]   event_bits,
  output logic         event_done
);

  localparam logic [31:0] ID_VALUE = 32'hCA4D_F001;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_SCHED_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SCHED_CTRL = 10'h005;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_CLK_STATUS = 10'h007;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h008;
  localparam logic [9:0] ADDR_PHASE_OFFSET0 = 10'h009;
  localparam logic [9:0] ADDR_PHASE_OFFSET1 = 10'h00A;

  // command types and read-back selects
  localparam logic [1:0] CMD_SCHEDULE = 2'd0;
  localparam logic [1:0] CMD_SET_COUNT = 2'd1;
  localparam logic [1:0] CMD_CLEAR_DROPS = 2'd2;
  localparam logic [1:0] SELECT_COUNT = 2'd0;
  localparam logic [1:0] SELECT_STATUS = 2'd1;
  localparam logic [1:0] SELECT_DROPS = 2'd2;
  localparam logic [1:0] WAIT_READ = 2'd3;

  // registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] sched_count;
  logic [23:0] phase_offset0;
  logic [23:0] phase_offset1;
  logic [23:0] entry_fcw [4];
  logic [1:0]  entry_hb [4];
  logic        entry_ratio34 [4];
  logic [1:0]  entry_mask [4];
  logic [1:0]  last_result;

  // address decode
  logic [9:0] word;
  logic       access;
  logic       entry_word;
  logic [1:0] entry_index;
  logic       cmd_access;
  logic       read_access;
  logic       crossing_access;
  logic       mapped;

  assign word = paddr[11:2];
  assign access = psel & penable & ~rst;
  assign entry_word = word[9:3] == 7'h02;
  assign entry_index = word[2:1];

  assign cmd_access = access & pwrite & (word == ADDR_SCHED_CTRL || word == ADDR_SAMPLE_COUNT
                                         || word == ADDR_DROP_COUNT);
  assign read_access = access & ~pwrite & (word == ADDR_SAMPLE_COUNT || word == ADDR_CLK_STATUS
                                           || word == ADDR_DROP_COUNT);
  assign crossing_access = cmd_access | read_access;
  assign mapped = word <= ADDR_PHASE_OFFSET1 || entry_word;

  // crossing accesses
  logic       waiting;
  logic [1:0] wait_kind;
  logic       answer_valid;
  logic       answer_error;
  logic [31:0] answer_data;
  logic       idle;
  logic       launch_cmd;
  logic       launch_read;
  logic       refuse;
  logic [1:0] cmd_type;
  logic       cmd_answered;

  assign idle = ~waiting & ~answer_valid;
  assign launch_cmd = cmd_access & idle & link & cmd_ready;
  assign launch_read = read_access & idle & link & read_ready;
  assign refuse = crossing_access & idle & ~link;
  assign cmd_answered = waiting & (wait_kind != WAIT_READ) & cmd_done;

  always_comb begin
    case (word)
      ADDR_SAMPLE_COUNT: cmd_type = CMD_SET_COUNT;
      ADDR_DROP_COUNT: cmd_type = CMD_CLEAR_DROPS;
      default: cmd_type = CMD_SCHEDULE;
    endcase
  end

  always_comb begin
    case (word)
      ADDR_CLK_STATUS: read_select = SELECT_STATUS;
      ADDR_DROP_COUNT: read_select = SELECT_DROPS;
      default: read_select = SELECT_COUNT;
    endcase
  end

  // command word: type, value, idle, entry, fcw, hb, ratio34, mask, off0, off1
  logic [31:0] cmd_value;
  logic [1:0]  cmd_entry;

  assign cmd_entry = pwdata[1:0];
  assign cmd_value = (cmd_type == CMD_SCHEDULE) ? sched_count
                   : (cmd_type == CMD_SET_COUNT) ? pwdata : 32'd0;
  assign cmd_data = {cmd_type, cmd_value, pwdata[8], cmd_entry, entry_fcw[cmd_entry],
                     entry_hb[cmd_entry], entry_ratio34[cmd_entry], entry_mask[cmd_entry],
                     phase_offset0, phase_offset1};
  assign cmd_valid = launch_cmd;
  assign read_valid = launch_read;

  always_ff @(posedge pclk) begin
    if (rst) begin
      waiting <= 1'b0;
      wait_kind <= 2'd0;
      answer_valid <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
    end else if (answer_valid) begin
      if (access) begin
        answer_valid <= 1'b0;
      end
    end else if (waiting) begin
      if (!xen) begin
        waiting <= 1'b0;
        answer_valid <= 1'b1;
        answer_error <= 1'b1;
        answer_data <= '0;
      end else if (cmd_answered) begin
        waiting <= 1'b0;
        answer_valid <= 1'b1;
        answer_error <= (wait_kind == CMD_SET_COUNT) && (cmd_result != 2'd0);
        answer_data <= '0;
      end else if (wait_kind == WAIT_READ && read_done) begin
        waiting <= 1'b0;
        answer_valid <= 1'b1;
        answer_error <= 1'b0;
        answer_data <= read_data;
      end
    end else if (launch_cmd) begin
      waiting <= 1'b1;
      wait_kind <= cmd_type;
    end else if (launch_read) begin
      waiting <= 1'b1;
      wait_kind <= WAIT_READ;
    end
  end

  // local writes
  logic local_write;

  assign local_write = access & pwrite & ~crossing_access;

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_enable <= '0;
      sched_count <= '0;
      phase_offset0 <= '0;
      phase_offset1 <= '0;
      for (int e = 0; e < 4; e++) begin
        entry_fcw[e] <= '0;
        entry_hb[e] <= '0;
        entry_ratio34[e] <= 1'b0;
        entry_mask[e] <= '0;
      end
    end else if (local_write) begin
      if (word == ADDR_IRQ_ENABLE) begin
        irq_enable <= pwdata[3:0];
      end
      if (word == ADDR_SCHED_COUNT) begin
        sched_count <= pwdata;
      end
      if (word == ADDR_PHASE_OFFSET0) begin
        phase_offset0 <= pwdata[23:0];
      end
      if (word == ADDR_PHASE_OFFSET1) begin
        phase_offset1 <= pwdata[23:0];
      end
      if (entry_word && !word[0]) begin
        entry_fcw[entry_index] <= pwdata[23:0];
      end
      if (entry_word && word[0]) begin
        entry_hb[entry_index] <= pwdata[1:0];
        entry_ratio34[entry_index] <= pwdata[4];
        entry_mask[entry_index] <= pwdata[9:8];
      end
    end
  end

  // interrupt status
  // A set from an answer or an event wins over a write-one-to-clear of the
  // same bit in the same cycle.
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic       schedule_answered;

  assign schedule_answered = cmd_answered & xen & (wait_kind == CMD_SCHEDULE);
  assign irq_set = {event_bits[1] & event_valid, event_bits[0] & event_valid,
                    schedule_answered & (cmd_result != 2'd0),
                    schedule_answered & (cmd_result == 2'd0)};
  assign irq_clear = (local_write && word == ADDR_IRQ_STATUS) ? pwdata[3:0] : 4'd0;
  assign event_done = event_valid;

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_status <= '0;
      last_result <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (schedule_answered) begin
        last_result <= cmd_result;
      end
    end
  end

  assign irq = |(irq_status & irq_enable) & ~rst;

  // read data
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (entry_word) begin
      if (word[0]) begin
        local_data = {22'd0, entry_mask[entry_index], 3'd0, entry_ratio34[entry_index], 2'd0,
                      entry_hb[entry_index]};
      end else begin
        local_data = {8'd0, entry_fcw[entry_index]};
      end
    end else begin
      case (word)
        ADDR_ID: local_data = ID_VALUE;
        ADDR_STATUS: local_data = {28'd0, cmd_busy, last_result, link};
        ADDR_IRQ_STATUS: local_data = {28'd0, irq_status};
        ADDR_IRQ_ENABLE: local_data = {28'd0, irq_enable};
        ADDR_SCHED_COUNT: local_data = sched_count;
        ADDR_PHASE_OFFSET0: local_data = {8'd0, phase_offset0};
        ADDR_PHASE_OFFSET1: local_data = {8'd0, phase_offset1};
        default: local_data = '0;
      endcase
    end
  end

  // response
  assign pready = access & (~crossing_access | refuse | answer_valid);
  assign pslverr = pready & (~mapped | refuse | (answer_valid & answer_error));
  assign prdata = (pready && !pwrite) ? (answer_valid ? answer_data : local_data) : 32'd0;

endmodule
