// Clock-domain end of the read-back and event crossings
module clk_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        link,

  input  logic        read_valid,
  input  logic [1:0]  read_select,
  output logic        read_done,
  output logic [31:0] read_data,

  input  logic [31:0] count,
  input  logic        st_active,
  input  logic [1:0]  st_active_entry,
  input  logic        st_pending,
  input  logic [1:0]  st_pending_entry,
  input  logic        st_pending_idle,
  input  logic        st_warmup,
  input  logic        demand_overrun,
  input  logic        overflow,
  input  logic [15:0] drop_count,

  input  logic        evt_switch,
  input  logic        evt_overflow,
  output logic        event_send,
  output logic [1:0]  event_bits,
  input  logic        event_ready
);

  localparam logic [1:0] SELECT_COUNT = 2'd0;
  localparam logic [1:0] SELECT_STATUS = 2'd1;
  localparam logic [1:0] SELECT_DROPS = 2'd2;

  // read-back snapshot
  // The channel registers the answer, so the snapshot is the state in the
  // cycle the request arrives.
  logic [31:0] clk_status;

  // The pending fields read 0 while nothing is pending.
  assign clk_status = {22'd0, demand_overrun, overflow, st_warmup, st_pending_idle & st_pending,
                       st_pending_entry & {2{st_pending}}, st_pending, st_active_entry, st_active};

  always_comb begin
    case (read_select)
      SELECT_COUNT: read_data = count;
      SELECT_STATUS: read_data = clk_status;
      SELECT_DROPS: read_data = {16'd0, drop_count};
      default: read_data = '0;
    endcase
  end

  assign read_done = read_valid;

  // event collection
  // Events raised while the pclk side is not linked are dropped, because
  // nothing there could take them.
  logic [1:0] event_pending;

  assign event_send = (event_pending != 2'd0) & event_ready;
  assign event_bits = event_pending;

  always_ff @(posedge clk) begin
    if (rst || !link) begin
      event_pending <= 2'd0;
    end else begin
      event_pending <= (event_send ? 2'd0 : event_pending) | {evt_overflow, evt_switch};
    end
  end

endmodule
