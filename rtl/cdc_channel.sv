// Request and acknowledge toggle channel between two clock domains
//
// The sender holds its request word and flips req_toggle, the receiver sees
// the flip through a two-flop synchronizer, captures the word, and flips
// ack_toggle once its consumer answers, holding the result word beside it.
// Both toggles and both held words are cleared only while the two sides are
// disabled together (the clear inputs from cdc_reset_link), so a reset of one
// side can never show up as a transfer on the other.
module cdc_channel #(
  parameter int REQ_WIDTH = 8,
  parameter int ACK_WIDTH = 8
) (
  input  logic                 send_clk,
  input  logic                 send_enable,
  input  logic                 send_link,
  input  logic                 send_clear,
  input  logic                 send_valid,
  input  logic [REQ_WIDTH-1:0] send_data,
  output logic                 send_ready,
  output logic                 send_done,
  output logic [ACK_WIDTH-1:0] send_result,
  output logic                 send_busy,

  input  logic                 recv_clk,
  input  logic                 recv_enable,
  input  logic                 recv_clear,
  output logic                 recv_valid,
  output logic [REQ_WIDTH-1:0] recv_data,
  input  logic                 recv_done,
  input  logic [ACK_WIDTH-1:0] recv_result
);

  logic                 req_toggle;
  logic [REQ_WIDTH-1:0] req_hold;
  logic                 ack_toggle;
  logic [ACK_WIDTH-1:0] ack_hold;

  // sending side
  logic                 ack_sync;
  logic                 ack_seen;
  logic                 busy;
  logic                 send_fire;
  logic                 ack_arrived;
  logic                 done_reg;
  logic [ACK_WIDTH-1:0] result_reg;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk (send_clk),
    .rst (1'b0),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign send_ready = send_link & ~busy;
  assign send_fire = send_valid & send_ready;
  assign ack_arrived = send_enable & busy & (ack_sync != ack_seen);

  always_ff @(posedge send_clk) begin
    if (send_clear) begin
      req_toggle <= 1'b0;
      req_hold <= '0;
    end else if (send_fire) begin
      req_toggle <= ~req_toggle;
      req_hold <= send_data;
    end
  end

  // While disabled the sender tracks the far toggle, so a flip made by the
  // far side's reset clear is absorbed instead of read as an answer.
  always_ff @(posedge send_clk) begin
    if (!send_enable) begin
      ack_seen <= ack_sync;
      busy <= 1'b0;
    end else begin
      if (ack_arrived) begin
        ack_seen <= ack_sync;
      end
      if (send_fire) begin
        busy <= 1'b1;
      end else if (ack_arrived) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge send_clk) begin
    done_reg <= ack_arrived;
    if (send_clear) begin
      result_reg <= '0;
    end else if (ack_arrived) begin
      result_reg <= ack_hold;
    end
  end

  assign send_done = done_reg;
  assign send_result = result_reg;
  assign send_busy = busy;

  // receiving side
  logic                 req_sync;
  logic                 req_seen;
  logic                 recv_busy;
  logic                 accept;
  logic                 answer;
  logic                 valid_reg;
  logic [REQ_WIDTH-1:0] data_reg;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_req (
    .clk (recv_clk),
    .rst (1'b0),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign accept = recv_enable & ~recv_busy & (req_sync != req_seen);
  assign answer = recv_enable & recv_busy & recv_done;

  always_ff @(posedge recv_clk) begin
    if (!recv_enable) begin
      req_seen <= req_sync;
      recv_busy <= 1'b0;
    end else if (accept) begin
      req_seen <= req_sync;
      recv_busy <= 1'b1;
    end else if (answer) begin
      recv_busy <= 1'b0;
    end
  end

  always_ff @(posedge recv_clk) begin
    valid_reg <= accept;
    if (recv_clear) begin
      data_reg <= '0;
    end else if (accept) begin
      data_reg <= req_hold;
    end
  end

  always_ff @(posedge recv_clk) begin
    if (recv_clear) begin
      ack_toggle <= 1'b0;
      ack_hold <= '0;
    end else if (answer) begin
      ack_toggle <= ~ack_toggle;
      ack_hold <= recv_result;
    end
  end

  assign recv_valid = valid_reg & recv_enable;
  assign recv_data = data_reg;

endmodule
