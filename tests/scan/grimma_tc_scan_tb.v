// Scan shift of a grimma_tc netlist: drives scan_in from a file and prints scan_out every cycle
`timescale 1ns/1ps
module grimma_tc_scan_tb;

  localparam integer MAX_CYCLES = 8192;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [11:0] scan_in = 12'd0;
  reg [11:0] stimulus [0:MAX_CYCLES-1];
  reg [1023:0] stimulus_file;
  integer cycles;
  integer cycle;

  wire [11:0] scan_out;

  // Shift mode: both clocks at 10 ns in phase, resets released
  grimma_tc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fetch_valid     (1'b0),
    .fetch_ready     (),
    .fetch_seq       (1'b0),
    .fetch_pc        (40'd0),
    .fetch_ctx       (8'd0),
    .fetch_page      (9'd0),
    .fetch_gen       (3'd0),
    .bundle_valid    (),
    .bundle_ready    (1'b1),
    .bundle_data     (),
    .bundle_hit      (),
    .bundle_addr     (),
    .bundle_page     (),
    .bundle_gen      (),
    .fill_line_valid (1'b0),
    .fill_line_ready (),
    .fill_line_addr  (10'd0),
    .fill_line_data  (256'd0),
    .fill_inst_valid (1'b0),
    .fill_inst_ready (),
    .fill_inst_op    (2'd0),
    .fill_inst_data  (96'd0),
    .store0_valid    (1'b0),
    .store0_ready    (),
    .store0_line     (34'd0),
    .store1_valid    (1'b0),
    .store1_ready    (),
    .store1_line     (34'd0),
    .report_valid    (),
    .report_ready    (1'b1),
    .report_page     (),
    .report_gen      (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     ()
  );

  // scan_in changes and scan_out is sampled at the falling edge, mid-cycle
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +stimulus or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5.0 clk = 1'b1;
      pclk = 1'b1;
      #5.0 clk = 1'b0;
      pclk = 1'b0;
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
    end
    $display("SCAN END");
    $finish;
  end

endmodule
