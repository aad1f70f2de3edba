// Positive-edge flop as the library's DFFHQNx1, for flops that synthesis must not fold
module \$_DFF_P_ (input C, input D, output Q);
  wire QN;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
  assign Q = ~QN;
endmodule
