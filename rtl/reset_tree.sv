// Registered, pipelined fan-out of one synchronous active-low reset
module reset_tree #(
  parameter int COPIES = 4,
  parameter int LEVELS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  // port register
  logic source;

  if (LEVELS == 1) begin : g_direct

    assign source = ~rst_n;

  end else begin : g_pipelined

    logic rst_port_reg;

    always_ff @(posedge clk) begin
      rst_port_reg <= ~rst_n;
    end

    assign source = rst_port_reg;

  end

  // unit copies
  // Each copy drives one unit and must stay a flop of its own. The keep
  // attribute on the process stops synthesis from merging the equal flops.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy

    logic rst_reg;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_reg <= source;
    end

    assign rst[i] = rst_reg;

  end

endmodule
