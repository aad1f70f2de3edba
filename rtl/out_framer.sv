// Output framer: release pipeline, symbol marking and the valid/ready stage
//
// A read issued by the walker returns from u_align two cycles later and lands
// in out_* (the head register) or, while the head is held, in a three-entry
// queue behind it. Credit for a read counts the head, the queue and both reads
// in flight, so a read is issued only when its beat has a place. A beat stays
// unreleased until it is transferred, so the framer reports the low bits of the
// oldest index it holds for the slot test.
module out_framer (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_issue,
  input  logic [28:0] read_r,
  input  logic [1:0]  read_entry,
  input  logic [63:0] read_data,
  output logic        read_credit,

  input  logic        strobe_valid,
  input  logic [28:0] strobe_n,
  input  logic        strobe_flush,
  input  logic        marks_open,

  output logic        busy,
  output logic        held,
  output logic [8:0]  held_oldest,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_symbol,
  output logic [1:0]  out_entry,
  input  logic        out_ready
);

  // pending symbol marks
  // Strobes are at least 256 periods apart and the window is 256 slots, so
  // two marks in waiting are enough. A third replaces the newer one. A flush
  // drops the waiting marks and keeps a strobe of its own cycle, which is the
  // first of the new numbering.
  logic        mark_valid [2];
  logic [28:0] mark_n [2];
  logic [28:0] mark_age [2];
  logic        take_first;
  logic        take_second;

  assign mark_age[0] = read_r - mark_n[0];
  assign mark_age[1] = read_r - mark_n[1];
  assign take_first = read_issue & marks_open & mark_valid[0] & ~mark_age[0][28];
  assign take_second = take_first & mark_valid[1] & ~mark_age[1][28];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid[0] <= 1'b0;
      mark_valid[1] <= 1'b0;
    end else if (strobe_flush) begin
      mark_valid[0] <= strobe_valid;
      mark_valid[1] <= 1'b0;
      if (strobe_valid) begin
        mark_n[0] <= strobe_n;
      end
    end else begin
      if (take_second) begin
        mark_valid[0] <= strobe_valid;
        mark_n[0] <= strobe_n;
        mark_valid[1] <= 1'b0;
      end else if (take_first) begin
        mark_valid[0] <= mark_valid[1] | strobe_valid;
        mark_n[0] <= mark_valid[1] ? mark_n[1] : strobe_n;
        mark_valid[1] <= mark_valid[1] & strobe_valid;
        if (strobe_valid) begin
          mark_n[1] <= strobe_n;
        end
      end else if (strobe_valid) begin
        if (!mark_valid[0]) begin
          mark_valid[0] <= 1'b1;
          mark_n[0] <= strobe_n;
        end else begin
          mark_valid[1] <= 1'b1;
          mark_n[1] <= strobe_n;
        end
      end
    end
  end

  // reads in flight
  logic       flight_valid [2];
  logic [1:0] flight_entry [2];
  logic       flight_symbol [2];
  logic [8:0] flight_index [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= read_issue;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_entry[0] <= read_entry;
      flight_symbol[0] <= take_first;
      flight_index[0] <= read_r[8:0];
    end
    if (flight_valid[0]) begin
      flight_entry[1] <= flight_entry[0];
      flight_symbol[1] <= flight_symbol[0];
      flight_index[1] <= flight_index[0];
    end
  end

  // head register and queue
  localparam int BEAT_WIDTH = 76;

  logic [BEAT_WIDTH-1:0] incoming;
  logic                  incoming_valid;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] queue [3];
  logic [1:0]            queue_count;
  logic [1:0]            queue_read;
  logic [1:0]            queue_write;
  logic                  head_load;
  logic                  head_from_queue;
  logic                  incoming_kept;

  assign incoming = {flight_index[1], flight_symbol[1], flight_entry[1], read_data};
  assign incoming_valid = flight_valid[1];
  assign head_load = ~head_valid | out_ready;
  assign head_from_queue = head_load & (queue_count != 2'd0);
  assign incoming_kept = incoming_valid & ~(head_load & (queue_count == 2'd0));

  // The queue word is written on every arriving beat and kept only when the
  // head does not take it, which keeps out_ready off the queue enables.
  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, incoming_kept} - {1'b0, head_from_queue};
      if (incoming_kept) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (head_from_queue) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (queue_count != 2'd0) | incoming_valid;
    end
  end

  // The head is reset so that out_symbol, out_entry and out_data are known
  // from reset on, not only once out_valid first rises. It loads only a valid
  // beat: an empty head that loaded on every cycle took the alignment macro's
  // read data while no read was in flight, so an unwritten word reached
  // out_symbol and out_entry with out_valid low (the four-state simulation of
  // the final netlist, see the specification's RTL freeze section).
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (head_load & ((queue_count != 2'd0) | incoming_valid)) begin
      head <= (queue_count != 2'd0) ? queue[queue_read] : incoming;
    end
  end

  logic [2:0] occupancy;

  assign occupancy = {2'd0, head_valid} + {1'b0, queue_count} + {2'd0, flight_valid[0]}
                   + {2'd0, flight_valid[1]};
  assign read_credit = occupancy < 3'd4;
  assign busy = head_valid | (queue_count != 2'd0) | flight_valid[0] | flight_valid[1];

  // oldest held index
  logic [8:0] head_index;
  logic [8:0] queue_index;

  assign head_index = head[75:67];
  assign queue_index = queue[queue_read][75:67];
  assign held = busy;

  always_comb begin
    if (head_valid) begin
      held_oldest = head_index;
    end else if (queue_count != 2'd0) begin
      held_oldest = queue_index;
    end else if (flight_valid[1]) begin
      held_oldest = flight_index[1];
    end else begin
      held_oldest = flight_index[0];
    end
  end

  assign out_symbol = head[66];
  assign out_entry = head[65:64];
  assign out_data = head[63:0];
  assign out_valid = head_valid;

endmodule
