// Serial 24 x 24 multiplier, keeps the low 24 bits of the product
module phase_multiplier (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic        done,
  output logic [23:0] product
);

  logic [23:0] bits;
  logic        busy;
  logic [4:0]  remaining;

  // Horner form, multiplier bits taken MSB first
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      remaining <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        remaining <= 5'd24;
      end else if (busy) begin
        remaining <= remaining - 5'd1;
        if (remaining == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bits    <= multiplier;
      product <= '0;
    end else if (busy) begin
      bits    <= {bits[22:0], 1'b0};
      product <= {product[22:0], 1'b0} + (bits[23] ? multiplicand : 24'd0);
    end
  end

endmodule
