// ---------------------------------------------------------------------------
// compliance_unparsed.v  Netlist with an instance that cannot be read
// ---------------------------------------------------------------------------

module compliance_unparsed (a, y);
  input a;
  output y;
  wire n1;

  INVx2_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf .A(n1), .Y(y);
endmodule
