// ----------------------------------------------------------------------------
// barred_cell.v : netlist holding cells outside the approved list
// ----------------------------------------------------------------------------

module barred_cell (
  input  a,
  input  b,
  input  c,
  output sum,
  output carry,
  output y
);
  wire carry_n;
  wire sum_n;

  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  INVx2_ASAP7_75t_SL u_carry (.A(carry_n), .Y(carry));
  INVx2_ASAP7_75t_R u_sum (.A(sum_n), .Y(sum));
  AOI211xp5_ASAP7_75t_R u_stack (.A1(a), .A2(b), .B(c), .C(sum_n), .Y(y));
endmodule
