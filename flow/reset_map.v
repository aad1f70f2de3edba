// Synchronous resets as their own gate at the flop input.
// Each flop with a synchronous reset becomes a plain flop behind one library
// gate that forces the reset value. Logic mapping sees that gate as a fixed
// cell, so it cannot fold the reset into the logic of the next value, and a
// four-state simulation of the netlist resolves every reset flop during reset
// whatever its next value is. Read by flow/synth.tcl before the flop mapping.

// active-high reset to 0: D & ~R
module \$_SDFF_PP0_ (input C, input R, input D, output Q);
  wire held, next_n;
  \$_NOT_ next_inverter (.A(D), .Y(next_n));
  NOR2x1_ASAP7_75t_L reset_gate (.A(next_n), .B(R), .Y(held));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(held), .Q(Q));
endmodule

// active-high reset to 1: D | R
module \$_SDFF_PP1_ (input C, input R, input D, output Q);
  wire held;
  OR2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(held));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(held), .Q(Q));
endmodule

// active-low reset to 0: D & R
module \$_SDFF_PN0_ (input C, input R, input D, output Q);
  wire held;
  AND2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(held));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(held), .Q(Q));
endmodule

// active-low reset to 1: ~(~D & R)
module \$_SDFF_PN1_ (input C, input R, input D, output Q);
  wire held, next_n;
  \$_NOT_ next_inverter (.A(D), .Y(next_n));
  NAND2x1_ASAP7_75t_L reset_gate (.A(next_n), .B(R), .Y(held));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(held), .Q(Q));
endmodule
