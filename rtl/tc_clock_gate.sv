// Clock gate on the kit's integrated clock gating cell
module tc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
