// Radix-4 Booth partial products reduced by a carry-save tree to a sum and a carry vector.
// The two vectors add to a * b modulo 2^OW, so OW may be wider than the product (for an
// accumulator) or narrower (for a product needed only modulo 2^OW). Partial products carry
// their sign as an inverted MSB with one constant row, and each negation bit sits in a free
// position of the next row.
module booth_csa_tree #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter int OW = AW + BW
) (
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic [OW-1:0]        sum,
  output logic [OW-1:0]        carry
);

  localparam int DIGITS = (BW + 1) / 2;
  localparam int PPW = AW + 1;
  localparam bit LAST_NEG_IN_CONSTANT = (2 * (DIGITS - 1)) < AW;
  localparam int ROWS = DIGITS + (LAST_NEG_IN_CONSTANT ? 1 : 2);

  function automatic int reduce_rows(int rows);
    return (rows / 3) * 2 + (rows % 3);
  endfunction

  function automatic int rows_at_level(int rows, int level);
    int remaining;
    remaining = rows;
    for (int step = 0; step < level; step++) begin
      remaining = reduce_rows(remaining);
    end
    return remaining;
  endfunction

  function automatic int level_count(int rows);
    int remaining;
    int levels;
    remaining = rows;
    levels = 0;
    while (remaining > 2) begin
      remaining = reduce_rows(remaining);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Sign constant: minus the sum of 2^(AW + 2i) over every partial product
  function automatic logic [OW-1:0] sign_constant();
    logic [OW-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (OW'(1) << (AW + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [OW-1:0] SIGN_CONSTANT = sign_constant();

  // Booth recoding
  logic [2*DIGITS:0] b_extended;
  logic [DIGITS-1:0] neg;
  logic [PPW-1:0]    partial [DIGITS];

  assign b_extended = {{(2 * DIGITS + 1 - BW){b[BW-1]}}, b} << 1;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]     bits;
    logic           one;
    logic           two;
    logic [PPW-1:0] magnitude;
    logic [PPW-1:0] selected;

    assign bits = b_extended[2*digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) || (bits == 3'b011);
    assign neg[digit] = bits[2];

    always_comb begin
      magnitude = '0;
      if (one) begin
        magnitude = {a[AW-1], a};
      end else if (two) begin
        magnitude = {a, 1'b0};
      end
    end

    assign selected = magnitude ^ {PPW{neg[digit]}};
    assign partial[digit] = {~selected[PPW-1], selected[PPW-2:0]};
  end

  // Partial product rows
  logic [OW-1:0] initial_rows [ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [OW-1:0] placed;

    if (digit == 0) begin : g_first
      assign placed = OW'(partial[digit]);
    end else begin : g_next
      assign placed = (OW'(partial[digit]) << (2 * digit)) | (OW'(neg[digit-1]) << (2 * digit - 2));
    end

    assign initial_rows[digit] = placed;
  end

  if (LAST_NEG_IN_CONSTANT) begin : g_constant_merged
    assign initial_rows[DIGITS] = SIGN_CONSTANT | (OW'(neg[DIGITS-1]) << (2 * (DIGITS - 1)));
  end else begin : g_constant_separate
    assign initial_rows[DIGITS] = SIGN_CONSTANT;
    assign initial_rows[DIGITS+1] = OW'(neg[DIGITS-1]) << (2 * (DIGITS - 1));
  end

  // Carry-save reduction, 3:2 per group of three rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at_level(ROWS, level);
    localparam int OUT_ROWS = reduce_rows(IN_ROWS);
    localparam int GROUPS = IN_ROWS / 3;

    logic [OW-1:0] in_rows [IN_ROWS];
    logic [OW-1:0] out_rows [OUT_ROWS];

    for (genvar row = 0; row < IN_ROWS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign in_rows[row] = initial_rows[row];
      end else begin : g_next
        assign in_rows[row] = g_level[level-1].out_rows[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OW-1:0] x;
      logic [OW-1:0] y;
      logic [OW-1:0] z;
      logic [OW-2:0] majority;

      assign x = in_rows[3*group];
      assign y = in_rows[3*group+1];
      assign z = in_rows[3*group+2];
      assign majority = (x[OW-2:0] & y[OW-2:0]) | (x[OW-2:0] & z[OW-2:0]) | (y[OW-2:0] & z[OW-2:0]);
      assign out_rows[2*group] = x ^ y ^ z;
      assign out_rows[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign out_rows[row - GROUPS] = in_rows[row];
    end
  end

  if (LEVELS == 0) begin : g_no_tree
    assign sum = initial_rows[0];
    assign carry = initial_rows[1];
  end else begin : g_tree
    assign sum = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end

endmodule
