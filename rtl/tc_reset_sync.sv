// Reset synchronizer: assertion and release both take effect on a clock edge
module tc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // No asynchronous clear, so the synchronized reset only changes on a clock
  // edge and every ready output gated by it falls from a register.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan takes the raw reset so that the tester controls it directly
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
