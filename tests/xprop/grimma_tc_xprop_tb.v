// Four-state check of the control outputs after reset, on a gate-level netlist
`timescale 1ns/1ps
module grimma_tc_xprop_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  integer cycle = 0;
  integer failures = 0;

  always #0.625 clk = ~clk;
  always #5.0 pclk = ~pclk;

  wire        fetch_ready;
  wire        bundle_valid;
  wire        bundle_hit;
  wire [255:0] bundle_data;
  wire [12:0] bundle_addr;
  wire [8:0]  bundle_page;
  wire [2:0]  bundle_gen;
  wire        fill_line_ready;
  wire        fill_inst_ready;
  wire        store0_ready;
  wire        store1_ready;
  wire        report_valid;
  wire [8:0]  report_page;
  wire [2:0]  report_gen;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [11:0] scan_out;

  grimma_tc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out),
    .fetch_valid     (1'b0),
    .fetch_ready     (fetch_ready),
    .fetch_seq       (1'b0),
    .fetch_pc        (40'd0),
    .fetch_ctx       (8'd0),
    .fetch_page      (9'd0),
    .fetch_gen       (3'd0),
    .bundle_valid    (bundle_valid),
    .bundle_ready    (1'b1),
    .bundle_data     (bundle_data),
    .bundle_hit      (bundle_hit),
    .bundle_addr     (bundle_addr),
    .bundle_page     (bundle_page),
    .bundle_gen      (bundle_gen),
    .fill_line_valid (1'b0),
    .fill_line_ready (fill_line_ready),
    .fill_line_addr  (10'd0),
    .fill_line_data  (256'd0),
    .fill_inst_valid (1'b0),
    .fill_inst_ready (fill_inst_ready),
    .fill_inst_op    (2'd0),
    .fill_inst_data  (96'd0),
    .store0_valid    (1'b0),
    .store0_ready    (store0_ready),
    .store0_line     (34'd0),
    .store1_valid    (1'b0),
    .store1_ready    (store1_ready),
    .store1_line     (34'd0),
    .report_valid    (report_valid),
    .report_ready    (1'b0),
    .report_page     (report_page),
    .report_gen      (report_gen),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  wire [8:0] control = {fetch_ready, bundle_valid, fill_line_ready, fill_inst_ready,
                        store0_ready, store1_ready, report_valid, apb_pready, apb_pslverr};

  // Both resets for 64 clk cycles (eight pclk edges), then 400 cycles of idle ports
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == 64) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    // Reset has acted in both domains by cycle 48 (five pclk edges)
    if (cycle >= 48 && ^control === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XPROP unknown control output at cycle %0d: ready/valid vector %b", cycle, control);
    end
    if (cycle == 464) begin
      if (failures == 0)
        $display("XPROP PASS: 9 control outputs known from cycle 48 to 464");
      else
        $display("XPROP FAIL: %0d cycles with an unknown control output", failures);
      $finish;
    end
  end

endmodule
