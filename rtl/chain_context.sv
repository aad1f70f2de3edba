// One chain context: entry snapshot, role, seam, feeder pointer and NCO accumulators.
// The retune controller loads the snapshot at acceptance and the starting phases once the
// serial multiplier is done. While the context is feeding, the feeder advances the pointer
// one history pair per grant, each antenna accumulator by fcw per sample sent to the mixer
// and the emit index per mixed word that leaves. The accumulators already contain the phase
// offset, so their value is the mixer phase.
module chain_context (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [23:0] load_fcw,
  input  logic [1:0]  load_hb,
  input  logic        load_ratio34,
  input  logic [1:0]  load_mask,
  input  logic [1:0]  load_entry,
  input  logic [23:0] load_offset0,
  input  logic [23:0] load_offset1,

  input  logic        seam_load,
  input  logic [28:0] seam_value,

  input  logic        phase_load,
  input  logic [23:0] phase_product,
  input  logic [28:0] phase_pointer,

  input  logic        start,
  input  logic        make_old,
  input  logic        stop,
  input  logic        seam_passed,

  input  logic        advance_pointer,
  input  logic [1:0]  advance_phase,
  input  logic        advance_emit,

  input  logic [28:0] hist_limit,
  input  logic [28:0] room,

  output logic [23:0] fcw,
  output logic [1:0]  hb,
  output logic        ratio34,
  output logic [1:0]  mask,
  output logic [1:0]  entry,
  output logic        bypass,
  output logic [1:0]  role,
  output logic [28:0] seam,
  output logic [28:0] pointer,
  output logic [28:0] emit_index,
  output logic [23:0] phase0,
  output logic [23:0] phase1,
  output logic        feeding,
  output logic        eligible,
  output logic        caught_up
);

  localparam logic [1:0] ROLE_IDLE   = 2'd0;
  localparam logic [1:0] ROLE_NEW    = 2'd1;
  localparam logic [1:0] ROLE_STEADY = 2'd2;
  localparam logic [1:0] ROLE_OLD    = 2'd3;

  logic [23:0] offset0;
  logic [23:0] offset1;
  logic [1:0]  start_wait;

  // Entry snapshot
  always_ff @(posedge clk) begin
    if (load) begin
      fcw     <= load_fcw;
      hb      <= load_hb;
      ratio34 <= load_ratio34;
      mask    <= load_mask;
      entry   <= load_entry;
      offset0 <= load_offset0;
      offset1 <= load_offset1;
    end
  end

  assign bypass = (hb == 2'd0) && !ratio34;

  always_ff @(posedge clk) begin
    if (seam_load) begin
      seam <= seam_value;
    end
  end

  // Role
  always_ff @(posedge clk) begin
    if (rst) begin
      role <= ROLE_IDLE;
    end else if (stop) begin
      role <= ROLE_IDLE;
    end else if (load) begin
      role <= ROLE_NEW;
    end else if (make_old) begin
      role <= ROLE_OLD;
    end else if (seam_passed && role == ROLE_NEW) begin
      role <= ROLE_STEADY;
    end
  end

  // Feeder state
  // Eligibility waits three cycles after the start, so that the engine's room already
  // reflects the new start index and not the previous run of this context.
  always_ff @(posedge clk) begin
    if (rst) begin
      feeding    <= 1'b0;
      start_wait <= '0;
    end else if (stop) begin
      feeding    <= 1'b0;
      start_wait <= '0;
    end else if (start) begin
      feeding    <= 1'b1;
      start_wait <= 2'd3;
    end else if (start_wait != 2'd0) begin
      start_wait <= start_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load) begin
      pointer <= phase_pointer;
    end else if (advance_pointer) begin
      pointer <= pointer + 29'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load) begin
      emit_index <= phase_pointer;
    end else if (advance_emit) begin
      emit_index <= emit_index + 29'd1;
    end
  end

  // NCO accumulators
  // This loop cannot be pipelined. The add is written as carry select on 12-bit halves,
  // because the mapper otherwise leaves a long carry chain in the upper bits.
  function automatic logic [23:0] phase_step(input logic [23:0] phase, input logic [23:0] step);
    logic [12:0] low;
    logic [11:0] high_carry;
    logic [11:0] high_plain;
    low        = {1'b0, phase[11:0]} + {1'b0, step[11:0]};
    high_plain = phase[23:12] + step[23:12];
    high_carry = phase[23:12] + step[23:12] + 12'd1;
    return {low[12] ? high_carry : high_plain, low[11:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase0 <= phase_product + offset0;
    end else if (advance_phase[0]) begin
      phase0 <= phase_step(phase0, fcw);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase1 <= phase_product + offset1;
    end else if (advance_phase[1]) begin
      phase1 <= phase_step(phase1, fcw);
    end
  end

  // Read eligibility
  // Both differences are taken modulo 2^29 and registered before the compare, so the
  // eligibility seen by the feeder is two cycles old. The differences only update while the
  // context feeds, so both flags also wait for the start delay to pass. The feeder waits three cycles after a
  // grant before it uses it again, so that copy already reflects the advanced pointer.
  // A pair is readable while it lies between hist_limit - 510 and hist_limit. We stop at a
  // lag of 508 because hist_limit can move on by one pair before the grant. The engine must
  // also have room for both indices.
  logic [28:0] history_lag;
  logic [28:0] room_ahead;
  logic        readable;
  logic        has_room;

  always_ff @(posedge clk) begin
    if (feeding) begin
      history_lag <= hist_limit - pointer;
      room_ahead  <= room - pointer;
    end
  end

  assign readable = (history_lag != 29'd0) && (history_lag <= 29'd508);
  assign has_room = bypass || ((room_ahead >= 29'd2) && !room_ahead[28]);

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible  <= 1'b0;
      caught_up <= 1'b0;
    end else begin
      eligible  <= feeding && !stop && (start_wait == 2'd0) && readable && has_room;
      caught_up <= feeding && (start_wait == 2'd0) && (history_lag == 29'd0);
    end
  end

endmodule
