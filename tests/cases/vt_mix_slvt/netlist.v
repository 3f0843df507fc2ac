// Three of five standard cells are SLVT
module vt_mix_slvt (a, b, clock, y);
  input a;
  input b;
  input clock;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clock), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_L u_output (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
