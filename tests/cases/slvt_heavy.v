// ----------------------------------------------------------------------------
// slvt_heavy.v : approved cells, half of them SLVT
// ----------------------------------------------------------------------------

module slvt_heavy (
  input  a,
  input  b,
  output y,
  output z
);
  wire a_n;
  wire b_n;

  INVx2_ASAP7_75t_SL u_invert_a (.A(a), .Y(a_n));
  INVx2_ASAP7_75t_R u_invert_b (.A(b), .Y(b_n));
  NAND2x1_ASAP7_75t_SL u_nand (.A(a_n), .B(b_n), .Y(y));
  NOR2x1_ASAP7_75t_R u_nor (.A(a_n), .B(b_n), .Y(z));
endmodule
