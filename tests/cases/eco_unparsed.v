// Kit-update test input: behavioural code that a structural netlist reader must refuse
module eco_case (clk, d, q);
  input clk, d;
  output q;
  reg q;
  always @(posedge clk) q <= d;
endmodule
