// Bad input for flow/check_vt.py: half of the cells are SLVT, so the check must fail.
module vt_slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n3), .Y(y));
endmodule
