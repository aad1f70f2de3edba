// Reset handshake of one clock domain with the other, and its crossing enable
module cdc_reset_link #(
  parameter int HOLD = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic far_rst,
  input  logic far_xen,
  output logic xen,
  output logic link,
  output logic clear
);

  // far side state
  // Neither synchronizer is reset. A local reset that forced far_xen_seen low
  // would let this side clear its toggles while the far side still compares
  // them, which is the race the handshake exists to avoid.
  logic far_rst_seen;
  logic far_xen_seen;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_far_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (far_rst),
    .q   (far_rst_seen)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_far_xen (
    .clk (clk),
    .rst (1'b0),
    .d   (far_xen),
    .q   (far_xen_seen)
  );

  // crossing enable
  // The enable rises HOLD + 1 cycles after both resets are clear. Every toggle
  // cleared by the far side must land here while this side is still disabled.
  // With synchronizers of at most three receiving cycles, rst_n must last at
  // least 31 clk cycles (5 pclk cycles for the pclk clear, plus the return
  // path) and presetn at least 5 pclk cycles, which the specified 64 and 8
  // cover with margin.
  logic       disable_link;
  logic [2:0] hold_count;
  logic       xen_reg;

  assign disable_link = rst | far_rst_seen;

  always_ff @(posedge clk) begin
    if (disable_link) begin
      hold_count <= '0;
      xen_reg <= 1'b0;
    end else begin
      if (hold_count != 3'(HOLD)) begin
        hold_count <= hold_count + 3'd1;
      end
      xen_reg <= hold_count == 3'(HOLD);
    end
  end

  assign xen = xen_reg;
  assign link = xen_reg & far_xen_seen;
  assign clear = ~xen_reg & ~far_xen_seen;

endmodule
