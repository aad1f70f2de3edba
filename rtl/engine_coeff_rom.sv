// Per-lane coefficient and role of each read step, for the HB1, HB2/HB3 and Farrow tasks.
// Halfband blocks read their odd-offset samples in the folded order of FOLD_ORDER, and each
// lane half keeps the first sample of a tap pair in its hold register until the partner comes,
// then multiplies the sum once. A pair whose first read finds the hold taken, or whose partner
// went alone, is multiplied one sample at a time.
module engine_coeff_rom
  import dfe_coeff_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [1:0]        task_kind,
  input  logic [4:0]        read_step,
  output logic [17:0]       coeff [LANES],
  output logic [LANES-1:0]  active,
  output logic [LANES-1:0]  hold,
  output logic [LANES-1:0]  pair,
  output logic [LANES-1:0]  first
);

  localparam int KINDS = 3;
  localparam int STEPS = 13 + 2 * LANES;
  localparam logic signed [17:0] UNIT = 18'sd65536;

  localparam int ENTRIES = KINDS * STEPS * LANES;

  localparam logic [1:0] ROLE_NONE = 2'd0;
  localparam logic [1:0] ROLE_HOLD = 2'd1;
  localparam logic [1:0] ROLE_SINGLE = 2'd2;
  localparam logic [1:0] ROLE_PAIR = 2'd3;

  typedef logic [ENTRIES*18-1:0] table_t;
  typedef logic [ENTRIES-1:0]    flag_t;
  typedef logic [ENTRIES*2-1:0]  role_t;

  function automatic int entry(int kind, int step, int lane);
    return (kind * STEPS + step) * LANES + lane;
  endfunction

  // Odd read k carries h[2K + 2b - 2k] for lane b, so its partner is read K + 2b - k.
  // We replay the lane's hold over the reads before this step to find its role.
  function automatic logic [1:0] halfband_role(int kind, int step, int lane);
    int half;
    int held;
    int k;
    int tap;
    logic [1:0] role;
    logic [31:0] seen;
    half = (kind == 0) ? 13 : 7;
    if (step >= LANES + half) begin
      return (step - (LANES + half) == lane) ? ROLE_SINGLE : ROLE_NONE;
    end
    held = -1;
    seen = '0;
    role = ROLE_NONE;
    for (int read = 0; read <= step; read++) begin
      k = int'(FOLD_ORDER[LANES-4][kind][read]);
      tap = 2 * half + 2 * lane - 2 * k;
      if (tap < 0 || tap > 2 * half) begin
        role = ROLE_NONE;
      end else if (held == half + 2 * lane - k) begin
        role = ROLE_PAIR;
        held = -1;
      end else if (seen[half + 2 * lane - k] || held >= 0) begin
        role = ROLE_SINGLE;
      end else begin
        role = ROLE_HOLD;
        held = k;
      end
      seen[k] = 1'b1;
    end
    return role;
  endfunction

  // Tap of a halfband lane at a step that multiplies, zero elsewhere
  function automatic logic [17:0] halfband_tap(int kind, int step, int lane);
    int half;
    int k;
    logic [1:0] role;
    half = (kind == 0) ? 13 : 7;
    role = halfband_role(kind, step, lane);
    if (role == ROLE_NONE || role == ROLE_HOLD) begin
      return '0;
    end
    if (step >= LANES + half) begin
      return UNIT;
    end
    k = int'(FOLD_ORDER[LANES-4][kind][step]);
    return (kind == 0) ? H1[2 * half + 2 * lane - 2 * k] : H2[2 * half + 2 * lane - 2 * k];
  endfunction

  // Farrow reads u[4j-1] twice, then u[4j] to u[4j+3]. Lane 0 gives the mu = 0 output as two
  // half taps on the repeated sample, lanes 1 and 2 the mu = 1/3 and 2/3 outputs.
  function automatic logic [17:0] farrow_tap(int step, int lane);
    case (lane)
      0: return (step < 2) ? UNIT : '0;
      1: begin
        if (step == 0) begin
          return W13[0];
        end
        if (step >= 2 && step <= 4) begin
          return W13[step - 1];
        end
        return '0;
      end
      2: return (step >= 2 && step <= 5) ? W23[step - 2] : '0;
      default: return '0;
    endcase
  endfunction

  function automatic table_t build_table();
    table_t value;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int step = 0; step < STEPS; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (kind == 2) begin
            value[entry(kind, step, lane)*18 +: 18] = farrow_tap(step, lane);
          end else begin
            value[entry(kind, step, lane)*18 +: 18] = halfband_tap(kind, step, lane);
          end
        end
      end
    end
    return value;
  endfunction

  localparam table_t TAPS = build_table();

  function automatic role_t build_roles();
    role_t value;
    value = '0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < STEPS; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          value[entry(kind, step, lane)*2 +: 2] = halfband_role(kind, step, lane);
        end
      end
    end
    return value;
  endfunction

  localparam role_t ROLES = build_roles();

  // First nonzero step of each lane, where the accumulator loads instead of adding
  function automatic flag_t build_first();
    flag_t value;
    logic  seen;
    logic  nonzero;
    value = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        seen = 1'b0;
        for (int step = 0; step < STEPS; step++) begin
          nonzero = (TAPS[entry(kind, step, lane)*18 +: 18] != '0);
          value[entry(kind, step, lane)] = !seen && nonzero;
          seen = seen || nonzero;
        end
      end
    end
    return value;
  endfunction

  localparam flag_t FIRSTS = build_first();

  // Lookup as a decoded OR of the nonzero entries, which maps to a shallow tree on the seven
  // address bits instead of a shifter across the whole table.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      coeff[lane] = '0;
      active[lane] = 1'b0;
      hold[lane] = 1'b0;
      pair[lane] = 1'b0;
      first[lane] = 1'b0;
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int step = 0; step < STEPS; step++) begin
          if (task_kind == 2'(kind) && read_step == 5'(step)) begin
            coeff[lane] = coeff[lane] | TAPS[entry(kind, step, lane)*18 +: 18];
            active[lane] = active[lane] | (TAPS[entry(kind, step, lane)*18 +: 18] != '0);
            hold[lane] = hold[lane] | (ROLES[entry(kind, step, lane)*2 +: 2] == ROLE_HOLD);
            pair[lane] = pair[lane] | (ROLES[entry(kind, step, lane)*2 +: 2] == ROLE_PAIR);
            first[lane] = first[lane] | FIRSTS[entry(kind, step, lane)];
          end
        end
      end
    end
  end

endmodule
