// ECO patch case: patched netlist

module eco_case (clk, scan_en, a, b, c, d, scan_in, y, scan_out);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  input scan_in;
  output y;
  output scan_out;
  wire n1;
  wire n3;
  wire n4;
  wire flag_n;
  wire state_n;
  wire zero;

  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_R g3 (.A(c), .B(d), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \flag_q$_DFF_P_  (.CLK(clk), .D(n3), .QN(flag_n));
  XNOR2x1_ASAP7_75t_R g4 (.A(n1), .B(flag_n), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \state_q$_DFF_P_  (.CLK(clk), .D(n4), .QN(state_n));
  INVx1_ASAP7_75t_R g2 (.A(state_n), .Y(y));
  TIELOx1_ASAP7_75t_R t0 (.L(zero));
  BUFx2_ASAP7_75t_R b0 (.A(zero), .Y(scan_out));
endmodule
