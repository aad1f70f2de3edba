// Two-stage signed multiplier with an accumulate input.
// Stage 1 reduces the Booth partial products to carry-save form and registers both vectors,
// following the carry-save multiplier of "Arithmetic Control of Very Large Computers"
// (section on multiplication). Stage 2 folds the addend in with one 3:2 row ahead of the
// single carry-propagate adder, so an accumulator costs no extra adder.
module mul_csa #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter int OW = AW + BW
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  input  logic [OW-1:0]        addend,
  output logic [OW-1:0]        result
);

  logic [OW-1:0] tree_sum;
  logic [OW-1:0] tree_carry;
  logic [OW-1:0] sum_reg;
  logic [OW-1:0] carry_reg;

  booth_csa_tree #(
    .AW(AW),
    .BW(BW),
    .OW(OW)
  ) u_tree (
    .a    (a),
    .b    (b),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_reg <= tree_sum;
      carry_reg <= tree_carry;
    end
  end

  // Accumulate fold. The result is combinational and must be registered by the caller.
  logic [OW-1:0] fold_sum;
  logic [OW-2:0] fold_majority;
  logic [OW-1:0] fold_carry;

  assign fold_sum = addend ^ sum_reg ^ carry_reg;
  assign fold_majority = (addend[OW-2:0] & sum_reg[OW-2:0]) | (addend[OW-2:0] & carry_reg[OW-2:0]) | (sum_reg[OW-2:0] & carry_reg[OW-2:0]);
  assign fold_carry = {fold_majority, 1'b0};
  assign result = fold_sum + fold_carry;

endmodule
