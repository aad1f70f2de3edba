`timescale 1ns/1ps

// Self-checking top-level testbench of cahow_dfe
module cahow_dfe_tb;

  // Design constants
  localparam int LANES = 4;
  localparam int G = 78 + 8 * LANES;
  localparam int DEC_LATENCY = 20;
  localparam int RELEASE_LATENCY = 4;
  localparam int RESET_TO_FIRST_SAMPLE = 3;
  localparam int ADC_START = 16;
  localparam longint unsigned COUNT_WRAP = 64'd2684354560;
  localparam int MIN_NOTICE = 6000;
  localparam int RST_N_LENGTH = 64;
  localparam int PRESETN_LENGTH = 8;
  localparam bit [31:0] ID_VALUE = 32'hCA4D_F001;

  // Bench limits
  localparam int RESET_SETTLE = 4;
  localparam int APB_TIMEOUT = 256;
  localparam int READY_POLLS = 64;
  localparam int HISTORY = 16384;
  localparam int OVERFLOW_ROUNDS = 16;
  localparam int STALL = 1600;
  localparam realtime DRIVE_SKEW = 0.1;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] ADDR_SCHED_COUNT = 12'h010;
  localparam bit [11:0] ADDR_SCHED_CTRL = 12'h014;
  localparam bit [11:0] ADDR_SAMPLE_COUNT = 12'h018;
  localparam bit [11:0] ADDR_CLK_STATUS = 12'h01C;
  localparam bit [11:0] ADDR_DROP_COUNT = 12'h020;
  localparam bit [11:0] ADDR_PHASE_OFFSET0 = 12'h024;
  localparam bit [11:0] ADDR_PHASE_OFFSET1 = 12'h028;
  localparam bit [11:0] ADDR_ENTRY = 12'h040;

  localparam int KIND_LOCAL = 0;
  localparam int KIND_CROSSING = 1;
  localparam int KIND_UNMAPPED = 2;

  localparam int CODE_ACCEPTED = 0;
  localparam int CODE_PENDING = 1;
  localparam int CODE_NOTICE = 2;
  localparam int CODE_INVALID = 3;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic adc_strobe = 1'b0;
  wire [63:0] out_data;
  wire out_valid;
  wire out_symbol;
  wire [1:0] out_entry;
  logic out_ready = 1'b1;
  logic [255:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
  wire [255:0] tx_out_data;
  wire tx_out_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  cahow_dfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_strobe(adc_strobe),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_symbol(out_symbol),
    .out_entry(out_entry),
    .out_ready(out_ready),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "";
  int seed = 1;
  int amp_shift = 0;
  bit scenario_mode = 1'b0;
  bit tx_traffic = 1'b0;
  int watchdog_cycle = 100000;
  bit failed = 1'b0;
  bit apb_trace = 1'b0;
  bit beat_trace = 1'b0;

  // Index of the clk edge being processed; cycle 0 is the first edge after the initial reset
  int cycle = -RST_N_LENGTH;
  real clk_half_ns = 0.4069;

  // +keep_going reports up to 50 failures before stopping, for diagnosis only
  bit keep_going = 1'b0;
  int failures = 0;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, message);
    failed = 1'b1;
    failures++;
    if (!keep_going || failures >= 50) $finish;
  endtask

  // Input generator
  bit [31:0] gen_state [4];
  int presented_samples = 0;
  int square_first[$];
  int square_last[$];
  int square_column[$];
  int square_half[$];

  function automatic void gen_init(int gen_seed);
    for (int antenna = 0; antenna < 2; antenna++)
      for (int component = 0; component < 2; component++)
        gen_state[2 * antenna + component] = 32'h0123_4567 + 32'h1000 * antenna + 32'h100 * component
                                             + 32'(gen_seed);
  endfunction

  function automatic bit [63:0] gen_next();
    bit [63:0] word;
    bit [31:0] s;
    for (int i = 0; i < 4; i++) begin
      s = gen_state[i];
      s = s ^ (s << 13);
      s = s ^ (s >> 17);
      s = s ^ (s << 5);
      gen_state[i] = s;
      word[16 * i +: 16] = 16'($signed(s[31:16]) >>> amp_shift);
    end
    for (int k = 0; k < square_first.size(); k++)
      if (presented_samples >= square_first[k] && presented_samples < square_last[k])
        word[16 * square_column[k] +: 16] = ((presented_samples - square_first[k]) / square_half[k]) % 2 == 0
                                            ? 16'h7FFF : 16'h8000;
    return word;
  endfunction

  // Scenario contents
  typedef struct {
    int kind;
    int cycle;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] mask;
  } apb_op_t;

  typedef struct {
    int index;
    int entry;
    bit symbol;
    bit [63:0] data;
    int cycle;
    bit check_data;
    bit [1:0] mask;
  } beat_t;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_ERROR = 2;
  localparam int OP_REFUSED = 3;

  apb_op_t apb_ops[$];
  beat_t expected[$];
  int ready_cycles[$];
  bit ready_values[$];
  bit strobe_samples [int];
  int end_cycle = -1;
  int expected_drops = -1;

  function automatic longint parse_number(string token);
    longint value = 0;
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X"))
      void'($sscanf(token.substr(2, token.len() - 1), "%h", value));
    else
      void'($sscanf(token, "%d", value));
    return value;
  endfunction

  function automatic longint parse_hex(string token);
    longint value = 0;
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X"))
      token = token.substr(2, token.len() - 1);
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  // $sscanf gives -1 in Verilator when a line has fewer fields than the format, so we count them here
  task automatic split_line(input string line, output string t0, output string t1, output string t2,
                            output string t3, output string t4, output string t5, output int count);
    t0 = "";
    t1 = "";
    t2 = "";
    t3 = "";
    t4 = "";
    t5 = "";
    void'($sscanf(line, "%s %s %s %s %s %s", t0, t1, t2, t3, t4, t5));
    count = (t0 != "") + (t1 != "") + (t2 != "") + (t3 != "") + (t4 != "") + (t5 != "");
  endtask

  task automatic load_scenario(string name);
    int fd;
    int count;
    string line;
    string t0, t1, t2, t3, t4, t5;
    apb_op_t op;
    beat_t beat;
    bit have_seed = 1'b0;

    fd = $fopen({"tests/cases/", name, ".scn"}, "r");
    if (fd == 0) fail({"cannot open tests/cases/", name, ".scn"});
    while ($fgets(line, fd) > 0) begin
      split_line(line, t0, t1, t2, t3, t4, t5, count);
      if (count == 0 || t0.getc(0) == "#") continue;
      if (t0 == "SEED" && count >= 3) begin
        seed = int'(parse_number(t1));
        amp_shift = int'(parse_number(t2));
        have_seed = 1'b1;
      end else if (t0 == "W" && count >= 4) begin
        op = '{OP_WRITE, int'(parse_number(t1)), 12'(parse_number(t2)), 32'(parse_number(t3)), 32'hFFFF_FFFF};
        apb_ops.push_back(op);
      end else if (t0 == "R" && count >= 5) begin
        op = '{OP_READ, int'(parse_number(t1)), 12'(parse_number(t2)), 32'(parse_number(t3)), 32'(parse_number(t4))};
        apb_ops.push_back(op);
      end else if (t0 == "E" && count >= 3) begin
        op = '{OP_ERROR, int'(parse_number(t1)), 12'(parse_number(t2)), 32'h0, 32'h0};
        apb_ops.push_back(op);
      end else if (t0 == "X" && count >= 4) begin
        op = '{OP_REFUSED, int'(parse_number(t1)), 12'(parse_number(t2)), 32'(parse_number(t3)), 32'h0};
        apb_ops.push_back(op);
      end else if (t0 == "READY" && count >= 3) begin
        ready_cycles.push_back(int'(parse_number(t1)));
        ready_values.push_back(parse_number(t2) != 0);
      end else if (t0 == "SQUARE" && count >= 5) begin
        square_first.push_back(int'(parse_number(t1)));
        square_last.push_back(int'(parse_number(t2)));
        square_column.push_back(int'(parse_number(t3)));
        square_half.push_back(int'(parse_number(t4)));
      end else if (t0 == "STROBE" && count >= 2) begin
        strobe_samples[int'(parse_number(t1))] = 1'b1;
      end else if (t0 == "END" && count >= 2) begin
        end_cycle = int'(parse_number(t1));
      end else begin
        fail({"unreadable line in ", name, ".scn: ", line});
      end
    end
    $fclose(fd);
    if (!have_seed) fail({name, ".scn has no SEED line"});
    if (end_cycle < 0) fail({name, ".scn has no END line"});

    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (fd == 0) fail({"cannot open tests/cases/", name, ".exp"});
    while ($fgets(line, fd) > 0) begin
      split_line(line, t0, t1, t2, t3, t4, t5, count);
      if (count == 0 || t0.getc(0) == "#") continue;
      if (t0 == "B" && count >= 6) begin
        beat.index = int'(parse_number(t1));
        beat.entry = int'(parse_number(t2));
        beat.symbol = parse_number(t3) != 0;
        beat.data = 64'(parse_hex(t4));
        beat.cycle = int'(parse_number(t5));
        beat.check_data = 1'b1;
        beat.mask = 2'b11;
        expected.push_back(beat);
      end else if (t0 == "D" && count >= 2) begin
        expected_drops = int'(parse_number(t1));
      end else begin
        fail({"unreadable line in ", name, ".exp: ", line});
      end
    end
    $fclose(fd);
  endtask

  // Clock side state
  bit [RESET_TO_FIRST_SAMPLE:0] rst_history = '0;
  int rst_low_run = 0;
  int unsigned k_model = 0;
  longint counted_total = 0;
  int unsigned k_history [HISTORY];
  int last_adc_cycle = -1000;
  int force_adc_cycle = 0;
  int ready_pointer = 0;
  int ready_low_from = 0;
  int ready_low_to = 0;
  bit scenario_ended = 1'b0;
  bit k_override = 1'b0;
  int unsigned k_override_value = 0;

  // Output stream state
  localparam int MODE_NONE = 0;
  localparam int MODE_LIST = 1;
  localparam int MODE_FREE = 2;
  localparam int MODE_OFF = 3;
  int beat_mode = MODE_NONE;
  int beat_next = 0;
  bit beat_presented = 1'b0;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  bit [63:0] prev_data = '0;
  bit prev_symbol = 1'b0;
  bit [1:0] prev_entry = '0;
  int free_entry = 0;
  bit [1:0] free_mask = 2'b11;
  int free_transfers = 0;
  int stream_transfers = 0;
  int marked_index = -1;
  int mark_cycle = -1;
  int transfers_before_mark = -1;
  int transfer_cycle[$];
  realtime transfer_time[$];
  longint transfer_samples[$];

  // Directed beat tracking of a bypass entry
  bit track_enable = 1'b0;
  int track_next = 0;
  int track_entry = 0;
  bit [1:0] track_mask = 2'b11;
  int first_beat_cycle = -1;

  function automatic int slot(int value);
    return (value % HISTORY + HISTORY) % HISTORY;
  endfunction

  always @(posedge clk) begin : clock_side
    bit counted;
    bit new_beat;
    bit judge;
    bit next_valid;
    int next;
    beat_t beat;

    cycle <= cycle + 1;

    // Sample count model
    rst_history = {rst_history[RESET_TO_FIRST_SAMPLE-1:0], rst_n};
    if (!rst_n) rst_low_run++;
    else rst_low_run = 0;
    if (rst_low_run == 1 && cycle >= 0) begin
      beat_mode = MODE_NONE;
      track_enable = 1'b0;
      expected.delete();
      beat_next = 0;
    end
    counted = adc_valid && (&rst_history);
    if (!rst_n) k_model = 0;
    if (k_override) begin
      k_model = k_override_value;
      k_override = 1'b0;
    end
    if (counted) begin
      if (track_enable && longint'(k_model) == (longint'(5) * longint'(track_next + G) + 64'd4) % COUNT_WRAP) begin
        beat.index = track_next;
        beat.entry = track_entry;
        beat.symbol = 1'b0;
        beat.data = '0;
        beat.cycle = cycle + DEC_LATENCY + RELEASE_LATENCY;
        beat.check_data = 1'b0;
        beat.mask = track_mask;
        expected.push_back(beat);
        track_next++;
      end
      if (marked_index >= 0 && longint'(k_model) == (longint'(5) * longint'(marked_index + G) + 64'd4) % COUNT_WRAP)
        mark_cycle = cycle + DEC_LATENCY + RELEASE_LATENCY;
      k_model = int'((longint'(k_model) + 1) % COUNT_WRAP);
      counted_total++;
    end
    k_history[slot(cycle)] = k_model;

    // Output stream
    judge = cycle >= 0 && beat_mode != MODE_OFF && !(rst_low_run > 0 && rst_low_run <= RESET_SETTLE);
    if (!judge) begin
      prev_valid = 1'b0;
      prev_ready = 1'b0;
      beat_presented = 1'b0;
    end else begin
      if (rst_low_run > RESET_SETTLE && out_valid) fail("out_valid while the clk side is in reset");

      if (prev_valid && !prev_ready) begin
        if (!out_valid) fail("out_valid fell while out_ready was low");
        if (out_data != prev_data || out_symbol != prev_symbol || out_entry != prev_entry)
          fail($sformatf("held beat changed: data %016h -> %016h symbol %0d -> %0d entry %0d -> %0d",
                         prev_data, out_data, prev_symbol, out_symbol, prev_entry, out_entry));
      end

      new_beat = out_valid && !(prev_valid && !prev_ready);
      if (new_beat) begin
        case (beat_mode)
          MODE_NONE: fail($sformatf("beat %016h entry %0d with no part active", out_data, out_entry));
          MODE_LIST: begin
            if (beat_next >= expected.size())
              fail($sformatf("unexpected beat %016h entry %0d symbol %0d after %0d expected beats",
                             out_data, out_entry, out_symbol, beat_next));
            beat = expected[beat_next];
            if (beat.cycle >= 0 && beat.cycle != cycle)
              fail($sformatf("beat %0d (r = %0d) presented in cycle %0d, expected in cycle %0d",
                             beat_next, beat.index, cycle, beat.cycle));
            if (beat.check_data && out_data != beat.data)
              fail($sformatf("beat %0d (r = %0d) data %016h, expected %016h",
                             beat_next, beat.index, out_data, beat.data));
            if (out_entry != 2'(beat.entry))
              fail($sformatf("beat %0d (r = %0d) entry %0d, expected %0d", beat_next, beat.index, out_entry, beat.entry));
            if (out_symbol != beat.symbol)
              fail($sformatf("beat %0d (r = %0d) symbol %0d, expected %0d", beat_next, beat.index, out_symbol, beat.symbol));
            if (!beat.mask[0] && out_data[31:0] != 0)
              fail($sformatf("beat %0d (r = %0d): disabled antenna 0 half is %08h", beat_next, beat.index, out_data[31:0]));
            if (!beat.mask[1] && out_data[63:32] != 0)
              fail($sformatf("beat %0d (r = %0d): disabled antenna 1 half is %08h", beat_next, beat.index, out_data[63:32]));
            if (first_beat_cycle < 0) first_beat_cycle = cycle;
            beat_presented = 1'b1;
          end
          MODE_FREE: begin
            if (out_entry != 2'(free_entry)) fail($sformatf("beat entry %0d, expected %0d", out_entry, free_entry));
            if (out_symbol) fail("out_symbol with no strobe");
            if (!free_mask[0] && out_data[31:0] != 0) fail("disabled antenna 0 half is not zero");
            if (!free_mask[1] && out_data[63:32] != 0) fail("disabled antenna 1 half is not zero");
          end
          default: ;
        endcase
      end

      if (cycle == mark_cycle) begin
        if (!new_beat) fail($sformatf("no beat presented at the release cycle of index %0d", marked_index));
        transfers_before_mark = stream_transfers;
        marked_index = -1;
        mark_cycle = -1;
      end

      if (beat_mode == MODE_LIST && !beat_presented && beat_next < expected.size()
          && expected[beat_next].cycle >= 0 && cycle >= expected[beat_next].cycle)
        fail($sformatf("beat %0d (r = %0d) missing in cycle %0d",
                       beat_next, expected[beat_next].index, expected[beat_next].cycle));

      if (out_valid && out_ready) begin
        if (beat_trace)
          $display("beat cycle %0d data %016h entry %0d symbol %0d expected r %0d", cycle, out_data, out_entry,
                   out_symbol, beat_next < expected.size() ? expected[beat_next].index : -1);
        stream_transfers++;
        if (beat_mode == MODE_LIST) begin
          transfer_cycle.push_back(cycle);
          transfer_time.push_back($realtime);
          transfer_samples.push_back(counted_total);
          beat_next++;
          beat_presented = 1'b0;
        end else begin
          free_transfers++;
        end
      end

      prev_valid = out_valid;
      prev_ready = out_ready;
      prev_data = out_data;
      prev_symbol = out_symbol;
      prev_entry = out_entry;
    end

    if (scenario_mode && cycle == end_cycle) scenario_ended = 1'b1;
    if (cycle >= watchdog_cycle) fail($sformatf("watchdog at cycle %0d", watchdog_cycle));

    // Inputs for the next cycle
    next = cycle + 1;
    if (scenario_mode)
      next_valid = next >= ADC_START && (next - ADC_START) % 2 == 0;
    else
      next_valid = next == force_adc_cycle || (next - last_adc_cycle >= 2 && next + 1 != force_adc_cycle);
    if (next_valid) begin
      last_adc_cycle = next;
      adc_valid <= 1'b1;
      adc_data <= gen_next();
      adc_strobe <= scenario_mode && strobe_samples.exists(presented_samples);
      presented_samples++;
    end else begin
      adc_valid <= 1'b0;
      adc_strobe <= 1'b0;
      if (!scenario_mode) adc_data <= {$urandom, $urandom};
    end

    if (scenario_mode) begin
      while (ready_pointer < ready_cycles.size() && ready_cycles[ready_pointer] <= next) begin
        out_ready <= ready_values[ready_pointer];
        ready_pointer++;
      end
    end else begin
      out_ready <= !(next >= ready_low_from && next < ready_low_to);
    end
  end

  // Transmit path: tx_out is tx_in of two cycles earlier, and the data registers hold while valid is low
  bit tx_stage1_known = 1'b0;
  bit tx_stage1_valid = 1'b0;
  bit tx_stage1_data_known = 1'b0;
  bit [255:0] tx_stage1_data = '0;
  bit tx_stage2_known = 1'b0;
  bit tx_stage2_valid = 1'b0;
  bit tx_stage2_data_known = 1'b0;
  bit [255:0] tx_stage2_data = '0;
  longint tx_checked = 0;

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  always @(posedge clk) begin : transmit_side
    if (tx_stage2_known) begin
      if (tx_out_valid != tx_stage2_valid)
        fail($sformatf("tx_out_valid %0d, expected %0d", tx_out_valid, tx_stage2_valid));
      if (tx_stage2_data_known && tx_out_data != tx_stage2_data)
        fail($sformatf("tx_out_data %064h, expected %064h", tx_out_data, tx_stage2_data));
      tx_checked++;
    end

    tx_stage2_known = tx_stage1_known;
    tx_stage2_valid = tx_stage1_valid;
    if (tx_stage1_valid) begin
      tx_stage2_data = tx_stage1_data;
      tx_stage2_data_known = tx_stage1_data_known;
    end
    tx_stage1_known = 1'b1;
    tx_stage1_valid = tx_in_valid;
    if (tx_in_valid) begin
      tx_stage1_data = tx_in_data;
      tx_stage1_data_known = 1'b1;
    end

    if (tx_traffic) begin
      tx_in_valid <= $urandom_range(7, 0) != 0;
      tx_in_data <= random_word();
    end
  end

  // APB master
  typedef struct {
    bit [31:0] data;
    bit err;
    bit irq;
    bit aborted;
    int waits;
    int start_cycle;
    int end_cycle;
  } apb_result_t;

  bit [23:0] shadow_fcw [4];
  bit [9:0] shadow_cfg [4];
  bit [23:0] shadow_offset [2];
  bit [31:0] shadow_sched_count = '0;
  bit [3:0] shadow_irq_enable = '0;
  bit access_started = 1'b0;

  function automatic void shadow_clear();
    for (int e = 0; e < 4; e++) begin
      shadow_fcw[e] = '0;
      shadow_cfg[e] = '0;
    end
    shadow_offset[0] = '0;
    shadow_offset[1] = '0;
    shadow_sched_count = '0;
    shadow_irq_enable = '0;
  endfunction

  function automatic int register_kind(bit [11:0] addr, bit write);
    bit [11:0] word = {addr[11:2], 2'b00};
    if (word == ADDR_SCHED_CTRL) return write ? KIND_CROSSING : KIND_LOCAL;
    if (word == ADDR_SAMPLE_COUNT || word == ADDR_CLK_STATUS || word == ADDR_DROP_COUNT) return KIND_CROSSING;
    if (word <= ADDR_PHASE_OFFSET1) return KIND_LOCAL;
    if (word >= ADDR_ENTRY && word < ADDR_ENTRY + 12'h020) return KIND_LOCAL;
    return KIND_UNMAPPED;
  endfunction

  // Starts just after a pclk edge and returns just after the edge that ends the access. A reset asserted in
  // access cycle abort_at (0 is the setup cycle) abandons the access as a master in reset would.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            input int abort_at, output apb_result_t result);
    int step = 0;
    int kind;
    bit [11:0] word = {addr[11:2], 2'b00};

    result = '{default: 0};
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    result.start_cycle = cycle;
    access_started = 1'b1;
    if (abort_at == 0) presetn = 1'b0;
    forever begin
      @(posedge pclk);
      step++;
      if (abort_at >= 0 && abort_at < step) begin
        result.aborted = 1'b1;
        break;
      end
      if (step >= 2) begin
        if (pready) begin
          result.data = prdata;
          result.err = pslverr;
          result.irq = irq;
          break;
        end
        result.waits++;
        if (result.waits > APB_TIMEOUT)
          fail($sformatf("APB access to %03h: pready low for %0d pclk cycles", addr, APB_TIMEOUT));
      end
      #(DRIVE_SKEW);
      penable = 1'b1;
      if (abort_at == step) presetn = 1'b0;
    end
    result.end_cycle = cycle;
    if (apb_trace)
      $display("apb %s %03h %08h -> %08h err %0d waits %0d aborted %0d cycles %0d..%0d", write ? "W" : "R", addr,
               wdata, result.data, result.err, result.waits, result.aborted, result.start_cycle, result.end_cycle);
    #(DRIVE_SKEW);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (result.aborted) return;

    // Checks that hold for every access
    kind = register_kind(addr, write);
    case (kind)
      KIND_UNMAPPED: begin
        if (!result.err) fail($sformatf("access to unmapped %03h without pslverr", addr));
        if (result.waits != 0) fail($sformatf("access to unmapped %03h took %0d wait states", addr, result.waits));
        if (!write && result.data != 0) fail($sformatf("read of unmapped %03h gave %08h", addr, result.data));
      end
      KIND_LOCAL: begin
        if (result.err) fail($sformatf("pslverr on local register %03h", addr));
        if (result.waits != 0) fail($sformatf("local register %03h took %0d wait states", addr, result.waits));
        if (!write && word == ADDR_ID && result.data != ID_VALUE) fail($sformatf("ID reads %08h", result.data));
        if (!write && word == ADDR_SCHED_CTRL && result.data != 0) fail($sformatf("SCHED_CTRL reads %08h", result.data));
        if (!write && word == ADDR_IRQ_STATUS && result.irq != |(result.data[3:0] & shadow_irq_enable))
          fail($sformatf("irq %0d with IRQ_STATUS %0h and IRQ_ENABLE %0h", result.irq, result.data[3:0], shadow_irq_enable));
        if (write) begin
          if (word == ADDR_IRQ_ENABLE) shadow_irq_enable = wdata[3:0];
          if (word == ADDR_SCHED_COUNT) shadow_sched_count = wdata;
          if (word == ADDR_PHASE_OFFSET0) shadow_offset[0] = wdata[23:0];
          if (word == ADDR_PHASE_OFFSET1) shadow_offset[1] = wdata[23:0];
          if (word >= ADDR_ENTRY && word < ADDR_ENTRY + 12'h020) begin
            if (word[2]) shadow_cfg[word[4:3]] = wdata[9:0] & 10'h313;
            else shadow_fcw[word[4:3]] = wdata[23:0];
          end
        end
      end
      default: begin
        if (!result.err && result.waits == 0)
          fail($sformatf("crossing access to %03h completed without a wait state", addr));
      end
    endcase
  endtask

  // pclk side outputs: held low from the cycle after presetn falls to the cycle it rises, and no irq
  // while every enable is clear
  bit presetn_seen = 1'b0;
  bit presetn_previous = 1'b1;

  always @(posedge pclk) begin : pclk_side
    if (presetn_seen && !presetn_previous && (pready || pslverr || prdata != 0 || irq))
      fail($sformatf("pclk side in reset drives pready %0d pslverr %0d prdata %08h irq %0d", pready, pslverr, prdata, irq));
    if (presetn_seen && presetn && presetn_previous && shadow_irq_enable == 0 && irq)
      fail("irq high with IRQ_ENABLE clear");
    if (presetn) presetn_seen = 1'b1;
    presetn_previous = presetn;
  end

  // Inputs change a little after the edge, because Verilator runs a nonblocking assignment of an
  // initial process as a blocking one.
  task automatic pclk_edge();
    @(posedge pclk);
    #(DRIVE_SKEW);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) pclk_edge();
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    apb_result_t result;
    apb_access(1'b1, addr, data, -1, result);
    if (result.err) fail($sformatf("write %08h to %03h: pslverr", data, addr));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    apb_result_t result;
    apb_access(1'b0, addr, 32'h0, -1, result);
    if (result.err) fail($sformatf("read of %03h: pslverr", addr));
    data = result.data;
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // Scenario runner
  bit apb_done = 1'b0;

  task automatic run_apb_ops();
    apb_result_t result;
    apb_op_t op;
    pclk_edge();
    for (int i = 0; i < apb_ops.size(); i++) begin
      op = apb_ops[i];
      while (cycle <= op.cycle) pclk_edge();
      if (op.kind == OP_WRITE) begin
        apb_access(1'b1, op.addr, op.data, -1, result);
        if (result.err) fail($sformatf("scenario write %08h to %03h at cycle %0d: pslverr", op.data, op.addr, op.cycle));
      end else if (op.kind == OP_READ) begin
        apb_access(1'b0, op.addr, 32'h0, -1, result);
        if (result.err) fail($sformatf("scenario read of %03h at cycle %0d: pslverr", op.addr, op.cycle));
        if ((result.data & op.mask) != (op.data & op.mask))
          fail($sformatf("scenario read of %03h at cycle %0d: %08h, expected %08h under mask %08h",
                         op.addr, op.cycle, result.data, op.data, op.mask));
      end else if (op.kind == OP_REFUSED) begin
        apb_access(1'b1, op.addr, op.data, -1, result);
        if (!result.err)
          fail($sformatf("scenario write %08h to %03h at cycle %0d: accepted, expected pslverr", op.data, op.addr, op.cycle));
      end else begin
        apb_access(1'b0, op.addr, 32'h0, -1, result);
        if (!result.err) fail($sformatf("scenario access to %03h at cycle %0d: no pslverr", op.addr, op.cycle));
      end
    end
    apb_done = 1'b1;
  endtask

  task automatic print_figures();
    int first;
    int last;
    int idle_start;
    real out_rate;
    real in_rate;
    if (transfer_cycle.size() >= 2) begin
      first = transfer_cycle.size() >= 64 ? 16 : 0;
      last = transfer_cycle.size() - 1;
      if (test_name.len() >= 8 && test_name.substr(0, 7) == "workload") begin
        out_rate = real'(transfer_cycle[last] - transfer_cycle[first]) / real'(last - first);
        in_rate = real'(transfer_cycle[last] - transfer_cycle[first])
                  / real'(transfer_samples[last] - transfer_samples[first]);
        $display("FIGURE input_cycles_per_sample %0.3f", in_rate);
        $display("FIGURE output_cycles_per_sample %0.3f", out_rate);
      end
      $display("FIGURE power_start_ns %0.3f", transfer_time[first]);
      $display("FIGURE power_end_ns %0.3f", transfer_time[last]);
    end else begin
      idle_start = end_cycle / 2;
      $display("FIGURE power_start_ns %0.3f", $realtime - real'(end_cycle - idle_start) * 2.0 * clk_half_ns);
      $display("FIGURE power_end_ns %0.3f", $realtime);
    end
  endtask

  task automatic run_scenario();
    bit [31:0] data;
    beat_mode = MODE_LIST;
    fork
      run_apb_ops();
    join_none
    wait (scenario_ended);
    beat_mode = MODE_OFF;
    print_figures();
    wait (apb_done);
    if (expected_drops >= 0) begin
      pclk_edge();
      apb_read(ADDR_DROP_COUNT, data);
      if (data[15:0] != 16'(expected_drops))
        fail($sformatf("DROP_COUNT %0d at END, expected %0d", data[15:0], expected_drops));
    end
    if (beat_next != expected.size())
      fail($sformatf("%0d of %0d expected beats seen by END", beat_next, expected.size()));

    // OVERRUN is sticky, so one read at the end covers the whole run
    pclk_edge();
    apb_read(ADDR_CLK_STATUS, data);
    if (data[9]) fail("CLK_STATUS.OVERRUN set: an engine stage fell a whole bank region behind");
    $display("scenario %s: %0d beats, %0d APB accesses, %0d cycles", test_name, beat_next, apb_ops.size(), end_cycle);
  endtask

  // Directed helpers
  bit [23:0] table_fcw [4];
  bit [9:0] table_cfg [4];
  bit [23:0] table_offset [2];
  bit [3:0] table_irq_enable;
  bit schedule_pending = 1'b0;
  int pending_entry = 0;
  int rst_assert_cycle = -1000;
  int rst_release_cycle = -1000;
  int iteration = 0;

  function automatic bit entry_valid(bit [9:0] cfg);
    return !(cfg[1:0] == 2'd3 && cfg[4]) && cfg[9:8] != 0;
  endfunction

  function automatic int schedule_code(bit [31:0] s, int unsigned k, bit valid, bit idle, bit pending);
    longint unsigned notice;
    if (pending) return CODE_PENDING;
    if (longint'(s) >= COUNT_WRAP || (!idle && !valid)) return CODE_INVALID;
    notice = (longint'(s) + COUNT_WRAP - longint'(k)) % COUNT_WRAP;
    if (notice < 64'(MIN_NOTICE) || notice >= COUNT_WRAP / 2) return CODE_NOTICE;
    return CODE_ACCEPTED;
  endfunction

  function automatic int unsigned k_before(int at_cycle);
    return k_history[slot(at_cycle - 1)];
  endfunction

  function automatic void randomize_table();
    table_fcw[0] = 24'($urandom);
    table_cfg[0] = 10'h200;
    table_fcw[1] = 24'($urandom);
    table_cfg[1] = 10'h301;
    table_fcw[2] = 24'($urandom);
    table_cfg[2] = 10'h112;
    table_fcw[3] = 24'($urandom);
    table_cfg[3] = 10'h303;
    table_offset[0] = 24'($urandom);
    table_offset[1] = 24'($urandom);
    table_irq_enable = 4'b0101;
  endfunction

  // Reserved bits are written with random data, so read-back also checks that they read 0
  task automatic program_table();
    for (int e = 0; e < 4; e++) begin
      apb_write(ADDR_ENTRY + 12'(8 * e), {8'($urandom), table_fcw[e]});
      apb_write(ADDR_ENTRY + 12'(8 * e + 4), ($urandom & 32'hFFFF_FCEC) | 32'(table_cfg[e]));
    end
    apb_write(ADDR_PHASE_OFFSET0, {8'($urandom), table_offset[0]});
    apb_write(ADDR_PHASE_OFFSET1, {8'($urandom), table_offset[1]});
    apb_write(ADDR_IRQ_ENABLE, ($urandom & 32'hFFFF_FFF0) | 32'(table_irq_enable));
  endtask

  task automatic check_pclk_registers(string what);
    for (int e = 0; e < 4; e++) begin
      apb_expect(ADDR_ENTRY + 12'(8 * e), 32'(shadow_fcw[e]), 32'hFFFF_FFFF, {what, ": ENTRY_FCW"});
      apb_expect(ADDR_ENTRY + 12'(8 * e + 4), 32'(shadow_cfg[e]), 32'hFFFF_FFFF, {what, ": ENTRY_CFG"});
    end
    apb_expect(ADDR_PHASE_OFFSET0, 32'(shadow_offset[0]), 32'hFFFF_FFFF, {what, ": PHASE_OFFSET0"});
    apb_expect(ADDR_PHASE_OFFSET1, 32'(shadow_offset[1]), 32'hFFFF_FFFF, {what, ": PHASE_OFFSET1"});
    apb_expect(ADDR_SCHED_COUNT, shadow_sched_count, 32'hFFFF_FFFF, {what, ": SCHED_COUNT"});
    apb_expect(ADDR_IRQ_ENABLE, 32'(shadow_irq_enable), 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
  endtask

  task automatic wait_clk_ready(string what);
    bit [31:0] data;
    for (int i = 0; i < READY_POLLS; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[31:4] != 0) fail($sformatf("%s: STATUS reads %08h", what, data));
      if (data[0]) return;
    end
    fail($sformatf("%s: STATUS[0] still low after %0d reads", what, READY_POLLS));
  endtask

  // A SAMPLE_COUNT read must return a count between those at the start and at the end of the access
  task automatic check_count_read(apb_result_t result, string what);
    int unsigned low = k_before(result.start_cycle);
    int unsigned high = k_before(result.end_cycle);
    if (result.data < low || result.data > high)
      fail($sformatf("%s: SAMPLE_COUNT %0d outside %0d..%0d", what, result.data, low, high));
  endtask

  task automatic read_count(string what);
    apb_result_t result;
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (result.err) fail({what, ": SAMPLE_COUNT read with pslverr"});
    check_count_read(result, what);
  endtask

  // Writes a schedule, then checks the result code in STATUS and the acknowledge in IRQ_STATUS
  task automatic schedule(int entry, bit idle, bit [31:0] s, int expect_code, string what);
    apb_result_t result;
    bit [31:0] data;
    int code_low;
    int code_high;
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_write(ADDR_SCHED_COUNT, s);
    apb_access(1'b1, ADDR_SCHED_CTRL, {23'h0, idle, 6'h0, 2'(entry)}, -1, result);
    if (result.err) fail({what, ": schedule write with pslverr"});
    code_low = schedule_code(s, k_before(result.start_cycle), entry_valid(shadow_cfg[entry]), idle, schedule_pending);
    code_high = schedule_code(s, k_before(result.end_cycle), entry_valid(shadow_cfg[entry]), idle, schedule_pending);
    if (code_low != code_high) fail({what, ": schedule count too close to a bound for the bench"});
    if (expect_code >= 0 && code_low != expect_code)
      fail($sformatf("%s: the bench predicts result %0d, the test asks for %0d", what, code_low, expect_code));
    apb_read(ADDR_STATUS, data);
    if (data[2:1] != 2'(code_low)) fail($sformatf("%s: STATUS[2:1] = %0d, expected %0d", what, data[2:1], code_low));
    if (data[3]) fail({what, ": STATUS[3] still shows a command in flight"});
    apb_read(ADDR_IRQ_STATUS, data);
    if (data[0] != (code_low == CODE_ACCEPTED) || data[1] != (code_low != CODE_ACCEPTED))
      fail($sformatf("%s: IRQ_STATUS %0h after result %0d", what, data[3:0], code_low));
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3, {what, ": IRQ_STATUS after clear"});
    if (code_low == CODE_ACCEPTED) begin
      schedule_pending = 1'b1;
      pending_entry = entry;
    end
  endtask

  task automatic expect_pending(int entry, string what);
    apb_expect(ADDR_CLK_STATUS, 32'h0000_0008 | (32'(entry) << 4), 32'hFFFF_FF7F, what);
  endtask

  // Clock side reset of the minimum length from the next clk edge
  task automatic pulse_rst_n();
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    rst_assert_cycle = cycle;
    rst_release_cycle = cycle + RST_N_LENGTH;
    force_adc_cycle = rst_release_cycle + iteration % 2;
    schedule_pending = 1'b0;
    repeat (RST_N_LENGTH) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
  endtask

  // While the clk side is held in reset, STATUS[0] is low and crossing accesses end at once with pslverr
  task automatic check_in_reset(string what);
    apb_result_t result;
    pclk_edge();
    while (cycle < rst_assert_cycle + 32) pclk_edge();
    if (cycle + 8 >= rst_release_cycle) return;
    apb_access(1'b0, ADDR_STATUS, 32'h0, -1, result);
    if (result.data[0]) fail({what, ": STATUS[0] high while the clk side is in reset"});
    if (cycle + 8 >= rst_release_cycle) return;
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (!result.err) fail({what, ": SAMPLE_COUNT read without pslverr while the clk side is in reset"});
    if (result.waits != 0) fail($sformatf("%s: pslverr after %0d wait states, expected at once", what, result.waits));
    if (cycle + 8 >= rst_release_cycle) return;
    apb_access(1'b1, ADDR_SCHED_CTRL, 32'h1, -1, result);
    if (!result.err || result.waits != 0) fail({what, ": SCHED_CTRL write while the clk side is in reset did not end at once with pslverr"});
  endtask

  // Checks after rst_n alone: the access in the first pclk cycle, then a cleared clk side and kept pclk registers
  task automatic check_after_rst_n(bit [3:0] irq_before, string what);
    apb_result_t result;
    bit [31:0] data;
    wait (rst_n);
    pclk_edge();
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (!result.err || result.waits != 0) fail({what, ": first access after rst_n did not end at once with pslverr"});

    // The pclk side sees the release two edges late and then holds its crossing enable for 4 cycles
    apb_expect(ADDR_STATUS, 32'h0, 32'h0000_0001, {what, ": STATUS[0] in the fourth pclk cycle after rst_n"});
    wait_clk_ready(what);
    apb_expect(ADDR_CLK_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": CLK_STATUS after rst_n"});
    apb_expect(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": DROP_COUNT after rst_n"});
    read_count(what);
    apb_read(ADDR_IRQ_STATUS, data);
    if (data[3:0] != irq_before) fail($sformatf("%s: IRQ_STATUS %0h after rst_n, expected %0h", what, data[3:0], irq_before));
    if (iteration % 8 == 0) begin
      check_pclk_registers(what);
    end else begin
      apb_expect(ADDR_ENTRY + 12'(8 * (iteration % 4) + 4), 32'(shadow_cfg[iteration % 4]), 32'hFFFF_FFFF,
                 {what, ": ENTRY_CFG"});
      apb_expect(ADDR_SCHED_COUNT, shadow_sched_count, 32'hFFFF_FFFF, {what, ": SCHED_COUNT"});
    end
    apb_expect(ADDR_CLK_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": CLK_STATUS later"});
  endtask

  // Reset of the clk side alone, with a schedule write or a count read started d clk cycles earlier
  task automatic rst_n_in_access(bit write, int offset);
    apb_result_t result;
    bit [31:0] data;
    bit [3:0] irq_before;
    int unsigned k_at_reset;
    string what = $sformatf("rst_n %0d cycles into a %s", offset, write ? "schedule write" : "count read");
    int entry = iteration % 4;

    iteration++;
    wait_pclk($urandom_range(3, 0));
    if (!write) schedule(entry, 1'b0, k_model + 7000, CODE_ACCEPTED, {what, ": setup"});
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    apb_write(ADDR_SCHED_COUNT, k_model + 7000);
    access_started = 1'b0;
    fork
      begin
        if (write) apb_access(1'b1, ADDR_SCHED_CTRL, 32'(entry), -1, result);
        else apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
        wait (rst_assert_cycle >= result.start_cycle);
        check_in_reset(what);
      end
      begin
        wait (access_started);
        repeat (offset) @(posedge clk);
        k_at_reset = k_model;
        pulse_rst_n();
      end
    join

    // Outcome of the interrupted access
    if (result.start_cycle < rst_assert_cycle && result.end_cycle >= rst_assert_cycle + RST_N_LENGTH)
      fail($sformatf("%s: the waiting access ended %0d cycles after rst_n fell", what, result.end_cycle - rst_assert_cycle));
    irq_before = 4'h0;
    if (!result.err) begin
      if (write) begin
        irq_before = 4'h1;
        apb_read(ADDR_STATUS, data);
        if (data[2:1] != 2'(CODE_ACCEPTED)) fail($sformatf("%s: result %0d, expected accepted", what, data[2:1]));
      end else begin
        if (result.data < k_before(result.start_cycle) || result.data > k_at_reset + RESET_SETTLE / 2)
          fail($sformatf("%s: SAMPLE_COUNT %0d outside %0d..%0d", what, result.data, k_before(result.start_cycle),
                         k_at_reset + RESET_SETTLE / 2));
      end
    end
    check_after_rst_n(irq_before, what);
  endtask

  // The crossing enable is held low for 4 cycles after the pclk side leaves reset, so STATUS reads 0
  // in the first access and a crossing access in the second ends at once with pslverr
  task automatic check_after_presetn(string what);
    apb_result_t result;
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": first access after presetn"});
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (!result.err || result.waits != 0) fail({what, ": crossing access in the enable hold did not end at once with pslverr"});
  endtask

  // Reset of the pclk side alone, asserted in cycle d of a count read or a schedule write
  task automatic presetn_in_access(bit write, int offset);
    apb_result_t result;
    bit [31:0] data;
    string what = $sformatf("presetn in cycle %0d of a %s", offset, write ? "schedule write" : "count read");

    apb_write(ADDR_IRQ_STATUS, 32'hF);
    if (write) begin
      apb_write(ADDR_SCHED_COUNT, k_model + 9000);
      apb_access(1'b1, ADDR_SCHED_CTRL, 32'h1, offset, result);
    end else begin
      apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, offset, result);
    end
    if (result.aborted) begin
      wait_pclk(PRESETN_LENGTH - 1);
    end else begin
      if (result.err) fail({what, ": access ended with pslverr before the reset"});
      if (!write) check_count_read(result, what);
      presetn = 1'b0;
      wait_pclk(PRESETN_LENGTH);
    end
    shadow_clear();
    presetn = 1'b1;

    // Access in the first cycle after the reset, then the cleared registers
    check_after_presetn(what);
    check_pclk_registers(what);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFE, {what, ": STATUS"});
    wait_clk_ready(what);
    expect_pending(pending_entry, what);
    read_count(what);
    program_table();
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFB, {what, ": no acknowledge after the reset"});
  endtask

  // Initial reset of both sides at their minimum lengths
  task automatic initial_reset();
    fork
      begin
        repeat (RST_N_LENGTH) @(posedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESETN_LENGTH) begin
          pclk_edge();
          if (!scenario_mode) begin
            psel = 1'($urandom);
            penable = 1'($urandom);
            pwrite = 1'($urandom);
            paddr = 12'($urandom);
            pwdata = $urandom;
          end
        end
        presetn = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
      end
    join
  endtask

  // Directed run: resets of the pclk side while the clk side carries a schedule and then a stream
  task automatic run_resets_apb();
    bit [31:0] data;
    bit [31:0] s;
    bit [3:0] irq_before;
    int seam;
    int length_read;
    int length_write;
    int round_start;
    int mark;
    int drops = 0;
    apb_result_t result;

    pclk_edge();
    randomize_table();
    apb_expect(ADDR_ID + 12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    apb_access(1'b0, 12'h030, 32'h0, -1, result);
    apb_access(1'b1, 12'h060, 32'hFFFF_FFFF, -1, result);
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, -1, result);
    program_table();
    check_pclk_registers("after programming");
    wait_clk_ready("initial reset");
    apb_expect(ADDR_CLK_STATUS, 32'h0, 32'hFFFF_FFFF, "CLK_STATUS after the initial reset");
    apb_expect(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after the initial reset");

    // Schedule the bypass entry and track its beats from the seam
    s = 32'(5 * ((k_model + 8200) / 5) + 2);
    seam = int'((s + 4) / 5);
    track_next = seam;
    track_entry = 0;
    track_mask = table_cfg[0][9:8];
    track_enable = 1'b1;
    beat_mode = MODE_LIST;
    schedule(0, 1'b0, s, CODE_ACCEPTED, "bypass schedule");
    expect_pending(0, "bypass schedule pending");

    // Access lengths in pclk cycles, setup cycle included
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    check_count_read(result, "count read");
    length_read = result.waits + 2;
    apb_write(ADDR_SCHED_COUNT, k_model + 9000);
    apb_access(1'b1, ADDR_SCHED_CTRL, 32'h1, -1, result);
    length_write = result.waits + 2;
    apb_expect(ADDR_STATUS, 32'(CODE_PENDING) << 1, 32'hFFFF_FFFE, "second schedule while pending");
    $display("access lengths: count read %0d, schedule write %0d pclk cycles", length_read, length_write);

    for (int offset = 0; offset <= length_read; offset++) presetn_in_access(1'b0, offset);
    for (int offset = 0; offset <= length_write; offset++) presetn_in_access(1'b1, offset);
    $display("presetn loops done at cycle %0d, seam at sample %0d", cycle, 5 * seam);
    if (longint'(k_model) + 1500 > 5 * longint'(seam))
      fail("bench: the presetn loops ran into the seam");

    // Stream from the seam on, exactly timed
    wait (first_beat_cycle >= 0);
    $display("first beat in cycle %0d", first_beat_cycle);
    schedule_pending = 1'b0;
    pclk_edge();
    apb_expect(ADDR_CLK_STATUS, 32'h0000_0001, 32'hFFFF_FF7F, "CLK_STATUS after the switch");
    apb_expect(ADDR_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "SWITCH event");
    wait_pclk(100);

    // presetn alone in mid-stream
    presetn = 1'b0;
    wait_pclk(PRESETN_LENGTH);
    shadow_clear();
    presetn = 1'b1;
    check_after_presetn("presetn in mid-stream");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn in mid-stream");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFE, "STATUS after presetn in mid-stream");
    check_pclk_registers("presetn in mid-stream");
    wait_clk_ready("presetn in mid-stream");
    apb_expect(ADDR_CLK_STATUS, 32'h0000_0001, 32'hFFFF_FF7F, "CLK_STATUS after presetn in mid-stream");
    program_table();
    wait_pclk(100);
    if (beat_next < 40) fail($sformatf("only %0d beats by cycle %0d", beat_next, cycle));

    // Back pressure past the buffer reserve. Stalls start 304 periods apart, so the oldest held
    // index moves on by 48 slots and the 16 rounds put every slot near the refusal edge. An index
    // is refused G periods before it is due, so each count is checked at a marked index past the
    // last refusal, and the registers are read early in the next stall, before it drops.
    free_entry = 0;
    free_mask = table_cfg[0][9:8];
    track_enable = 1'b0;
    beat_mode = MODE_FREE;
    round_start = cycle + 40;
    ready_low_from = round_start;
    ready_low_to = round_start + STALL;
    for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
      while (cycle < ready_low_to + 10 * G + 30) pclk_edge();
      mark = int'((k_model + 40) / 5) - G;
      transfers_before_mark = -1;
      marked_index = mark;
      while (transfers_before_mark < 0) pclk_edge();
      if (round + 1 < OVERFLOW_ROUNDS) begin
        round_start += 10 * 304;
        if (cycle + 20 > round_start) fail("bench: the marked index came after the next stall");
        ready_low_from = round_start;
        ready_low_to = round_start + STALL;
      end

      apb_read(ADDR_DROP_COUNT, data);
      if (data[15:0] == 0 || data[15:0] > STALL / 10)
        fail($sformatf("round %0d: DROP_COUNT %0d after %0d cycles of out_ready low", round, data[15:0], STALL));
      drops += int'(data[15:0]);
      if (transfers_before_mark + drops != mark - seam)
        fail($sformatf("round %0d: %0d beats released and %0d dropped before index %0d, seam %0d", round,
                       transfers_before_mark, drops, mark, seam));
      apb_expect(ADDR_CLK_STATUS, 32'h0000_0101, 32'hFFFF_FF7F, $sformatf("round %0d: CLK_STATUS overflow flag", round));
      apb_read(ADDR_IRQ_STATUS, data);
      if (!data[3]) fail($sformatf("round %0d: no OVERFLOW event", round));

      // Clearing leaves no repeated event
      apb_write(ADDR_DROP_COUNT, 32'h0);
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      wait_pclk(40);
      apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("round %0d: IRQ_STATUS after the clear", round));
      apb_expect(ADDR_CLK_STATUS, 32'h0000_0001, 32'hFFFF_FF7F, $sformatf("round %0d: CLK_STATUS after the clear", round));
      if (cycle > ready_low_from + STALL - 200 && round + 1 < OVERFLOW_ROUNDS)
        fail("bench: the register checks ran into the drops of the next stall");
    end
    $display("overflow rounds done at cycle %0d: %0d beats dropped in all", cycle, drops);

    // One more stall, still dropping when rst_n comes
    ready_low_from = cycle + 20;
    ready_low_to = cycle + 20 + 1700;
    while (cycle < ready_low_to + 100) pclk_edge();
    apb_read(ADDR_IRQ_STATUS, data);
    if (!data[3]) fail("no OVERFLOW event in the last stall");
    irq_before = data[3:0];

    // rst_n alone in mid-stream
    fork
      pulse_rst_n();
    join_none
    wait (!rst_n);
    check_in_reset("rst_n in mid-stream");
    check_after_rst_n(irq_before, "rst_n in mid-stream");
    if (free_transfers < 100) fail($sformatf("only %0d beats after the last stall", free_transfers));

    // The crossing still works
    schedule(1, 1'b0, k_model + 7000, CODE_ACCEPTED, "schedule after rst_n");
    expect_pending(1, "schedule after rst_n");
  endtask

  // Directed run: resets of the clk side in every cycle of the crossing accesses
  task automatic run_resets_clk();
    apb_result_t result;
    bit [31:0] data;
    int length_read;
    int length_write;
    int unsigned k_set;
    longint counted_at_write;

    pclk_edge();
    randomize_table();
    program_table();
    wait_clk_ready("initial reset");

    // Access lengths in clk cycles
    apb_write(ADDR_SCHED_COUNT, k_model + 7000);
    apb_access(1'b1, ADDR_SCHED_CTRL, 32'h2, -1, result);
    if (result.err) fail("schedule write with pslverr");
    length_write = result.end_cycle - result.start_cycle;
    schedule_pending = 1'b1;
    pending_entry = 2;
    expect_pending(2, "first schedule");
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    check_count_read(result, "count read");
    length_read = result.end_cycle - result.start_cycle;
    $display("access lengths: count read %0d, schedule write %0d clk cycles", length_read, length_write);

    // rst_n alone, away from any access
    fork
      pulse_rst_n();
    join_none
    wait (!rst_n);
    check_in_reset("rst_n alone");
    check_after_rst_n(4'h1, "rst_n alone");

    for (int offset = 0; offset <= length_write + 4; offset++) rst_n_in_access(1'b1, offset);
    for (int offset = 0; offset <= length_read + 4; offset++) rst_n_in_access(1'b0, offset);

    // Both resets together during a schedule write
    schedule(3, 1'b0, k_model + 7000, CODE_ACCEPTED, "before both resets");
    apb_write(ADDR_SCHED_COUNT, k_model + 8000);
    fork
      apb_access(1'b1, ADDR_SCHED_CTRL, 32'h1, 2, result);
      begin
        wait (!presetn);
        pulse_rst_n();
      end
    join_none
    wait (!presetn);
    wait_pclk(PRESETN_LENGTH);
    shadow_clear();
    presetn = 1'b1;
    apb_expect(ADDR_SCHED_COUNT, 32'h0, 32'hFFFF_FFFF, "first access after both resets");
    wait (rst_n);
    pclk_edge();
    apb_access(1'b0, ADDR_CLK_STATUS, 32'h0, -1, result);
    if (!result.err && result.data[9:0] != 0) fail($sformatf("CLK_STATUS %03h right after both resets", result.data[9:0]));
    wait_clk_ready("both resets");
    apb_expect(ADDR_CLK_STATUS, 32'h0, 32'hFFFF_FFFF, "CLK_STATUS after both resets");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after both resets");
    check_pclk_registers("both resets");
    read_count("both resets");
    program_table();

    // Result codes
    schedule(0, 1'b0, k_model + 3000, CODE_NOTICE, "short notice");
    schedule(3, 1'b0, 32'(COUNT_WRAP), CODE_INVALID, "count at the wrap");
    apb_write(ADDR_ENTRY + 12'h01C, 32'h313);
    schedule(3, 1'b0, k_model + 7000, CODE_INVALID, "three halfbands with ratio 3/4");
    apb_write(ADDR_ENTRY + 12'h01C, 32'h010);
    schedule(3, 1'b0, k_model + 7000, CODE_INVALID, "empty antenna mask");
    apb_write(ADDR_ENTRY + 12'h01C, 32'(table_cfg[3]));
    schedule(1, 1'b0, 32'(longint'(k_model) + COUNT_WRAP / 2 + 1000), CODE_NOTICE, "more than half a wrap ahead");

    // Writable count, near the wrap
    apb_read(ADDR_STATUS, data);
    apb_access(1'b1, ADDR_SAMPLE_COUNT, 32'd7, -1, result);
    if (!result.err) fail("SAMPLE_COUNT write of 7 accepted");
    apb_access(1'b1, ADDR_SAMPLE_COUNT, 32'(COUNT_WRAP), -1, result);
    if (!result.err) fail("SAMPLE_COUNT write of the wrap value accepted");
    apb_expect(ADDR_STATUS, data, 32'hFFFF_FFFF, "STATUS after refused count writes");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after refused count writes");
    read_count("after refused count writes");
    k_set = int'(COUNT_WRAP - 400);
    counted_at_write = counted_total;
    apb_access(1'b1, ADDR_SAMPLE_COUNT, k_set, -1, result);
    if (result.err) fail("SAMPLE_COUNT write with pslverr");
    k_override_value = k_set + int'(counted_total - counted_at_write);
    k_override = 1'b1;
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (result.err) fail("SAMPLE_COUNT read with pslverr");
    if (result.data < k_set || result.data > k_set + 100)
      fail($sformatf("SAMPLE_COUNT %0d after setting %0d", result.data, k_set));
    schedule(2, 1'b0, 32'd6500, CODE_ACCEPTED, "schedule across the wrap");
    expect_pending(2, "schedule across the wrap");
    schedule(1, 1'b1, 32'd9000, CODE_PENDING, "idle schedule while pending");
    apb_access(1'b1, ADDR_SAMPLE_COUNT, 32'd0, -1, result);
    if (!result.err) fail("SAMPLE_COUNT write accepted while a schedule is pending");
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (result.err || result.data > k_before(result.end_cycle) || result.data + 32 < k_before(result.start_cycle))
      fail($sformatf("SAMPLE_COUNT %0d after a refused write while pending, expected about %0d", result.data,
                     k_before(result.end_cycle)));
    wait_pclk(200);
    apb_access(1'b0, ADDR_SAMPLE_COUNT, 32'h0, -1, result);
    if (result.err) fail("SAMPLE_COUNT read with pslverr");
    if (result.data > 1000) fail($sformatf("SAMPLE_COUNT %0d, expected a wrap to 0", result.data));
    $display("count after the wrap: %0d", result.data);
  endtask

  // Clocks and run
  initial begin : main
    real period_ns;
    period_ns = 0.8138;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    apb_trace = $test$plusargs("apb_trace");
    beat_trace = $test$plusargs("beat_trace");
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("period_ns=%f", period_ns)) $display("no +period_ns, using %0.4f ns", period_ns);
    clk_half_ns = period_ns / 2.0;
    fork
      forever begin
        #(clk_half_ns);
        clk = ~clk;
      end
      begin
        #(1.37);
        forever begin
          pclk = ~pclk;
          #(2.5);
        end
      end
    join_none

    scenario_mode = test_name != "resets" && test_name != "resets_clk";
    if (scenario_mode) begin
      load_scenario(test_name);
      watchdog_cycle = end_cycle + 6000;
      tx_traffic = 1'b0;
    end else begin
      void'($urandom(seed));
      amp_shift = 1;
      watchdog_cycle = 90000;
      tx_traffic = 1'b1;
      tx_in_valid = 1'b1;
      tx_in_data = random_word();
    end
    gen_init(seed);

    initial_reset();
    if (scenario_mode) run_scenario();
    else if (test_name == "resets") run_resets_apb();
    else run_resets_clk();

    if (!scenario_mode) $display("transmit: %0d cycles checked", tx_checked);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
