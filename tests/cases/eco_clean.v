// Kit-update test input: the banned test netlist with every banned cell swapped for an allowed one
module eco_case_stage (a, b, y);
  input a, b;
  output y;
  wire n1;
  NAND2xp33_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module eco_case (clk, a, b, c, q, y0, y1);
  input clk, a, b, c;
  output q, y0, y1;
  wire n2, \bus[0] ;
  eco_case_stage stage0 (.a(a), .b(b), .y(y0));
  eco_case_stage stage1 (.a(b), .b(c), .y(y1));
  BUFx3_ASAP7_75t_SL \buffer[0]  (.A(a), .Y(\bus[0] ));
  NAND2x2_ASAP7_75t_SL u_keep (.A(\bus[0] ), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
