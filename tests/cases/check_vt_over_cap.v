// Three SLVT cells of five (60%), for the SLVT share check
module check_vt_over_cap (input a, input b, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  INVx2_ASAP7_75t_R u_inv3 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf (.A(n4), .Y(y));
  FILLER_ASAP7_75t_R u_fill ();
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
