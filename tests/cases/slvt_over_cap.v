// ---------------------------------------------------------------------------
// slvt_over_cap.v : netlist with 3 SLVT cells of 8, over the cap
// ---------------------------------------------------------------------------

module slvt_over_cap (input clk, input a, input b, output y);
  wire n1, n2, n3, n4, q;

  NAND2xp5_ASAP7_75t_R   u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL     u_inv0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL     u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL     u_buf  (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R   u_flop (.CLK(clk), .D(n4), .QN(q));
  INVx1_ASAP7_75t_L      u_out  (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R    u_tap0 ();
  TAPCELL_ASAP7_75t_R    u_tap1 ();
  DECAPx2_ASAP7_75t_R    u_fill ();
  XOR2xp5_ASAP7_75t_L    u_spare0 (.A(a), .B(b), .Y());
  OR2x2_ASAP7_75t_R      u_spare1 (.A(a), .B(b), .Y());
endmodule
