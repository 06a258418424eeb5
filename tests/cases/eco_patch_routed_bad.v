// ECO patch case: routed netlist with a scan enable tied high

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
  wire state_n;
  wire spare_00_tie_low;
  wire tie_high;

  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  TIEHIx1_ASAP7_75t_R t1 (.H(tie_high));
  SDFHx1_ASAP7_75t_R \state_q$_DFF_P_  (.CLK(clk), .D(n1), .SE(tie_high), .SI(scan_in), .QN(state_n));
  INVx1_ASAP7_75t_R g2 (.A(state_n), .Y(y));
  TIELOx1_ASAP7_75t_R spare_00_tielo_1 (.L(spare_00_tie_low));
  TIEHIx1_ASAP7_75t_R spare_00_tiehi_1 ();
  INVx2_ASAP7_75t_R spare_00_inv_1 (.A(spare_00_tie_low));
  INVx2_ASAP7_75t_R spare_00_inv_2 (.A(spare_00_tie_low));
  BUFx2_ASAP7_75t_R spare_00_buf_1 (.A(spare_00_tie_low));
  HB1xp67_ASAP7_75t_R spare_00_hold_1 (.A(spare_00_tie_low));
  NAND2x1_ASAP7_75t_R spare_00_nand2_1 (.A(spare_00_tie_low), .B(spare_00_tie_low));
  NAND2x1_ASAP7_75t_R spare_00_nand2_2 (.A(spare_00_tie_low), .B(spare_00_tie_low));
  NOR2x1_ASAP7_75t_R spare_00_nor2_1 (.A(spare_00_tie_low), .B(spare_00_tie_low));
  NOR2x1_ASAP7_75t_R spare_00_nor2_2 (.A(spare_00_tie_low), .B(spare_00_tie_low));
  AOI22x1_ASAP7_75t_R spare_00_aoi22_1 (.A1(spare_00_tie_low), .A2(spare_00_tie_low), .B1(spare_00_tie_low), .B2(spare_00_tie_low));
  OAI22x1_ASAP7_75t_R spare_00_oai22_1 (.A1(spare_00_tie_low), .A2(spare_00_tie_low), .B1(spare_00_tie_low), .B2(spare_00_tie_low));
  XOR2x2_ASAP7_75t_R spare_00_xor2_1 (.A(spare_00_tie_low), .B(spare_00_tie_low));
  SDFHx1_ASAP7_75t_R spare_00_flop_1 (.CLK(clk), .D(spare_00_tie_low), .SE(scan_en), .SI(state_n), .QN(scan_out));
endmodule
