// Bundle store: eight 256 x 128 macros, bundle b in macro b mod 8 at row b div 8.
// A read takes the three consecutive bundles from its first one, wrapping from bundle 2047 to
// 0, so it uses three macros and the rows of the wrapped ones are one higher. A held pipeline
// reads the bundles of the beat in cycle 5 again. A line goes to one macro pair and is written
// in any cycle in which the read leaves both macros free.
module tc_bundle_store (
  input  logic              clk,
  input  logic              rst_n,

  // Read, cycle 4, of the beat entering cycle 4 or, in a held cycle, of the beat in cycle 5
  input  logic              hold,
  input  logic              read_enable,
  input  logic [10:0]       read_bundle,
  input  logic              reread_enable,
  input  logic [10:0]       reread_bundle,
  output logic [7:0][127:0] read_data,

  // Line writes
  input  logic              line_valid,
  output logic              line_ready,
  input  logic [9:0]        line_addr,
  input  logic [255:0]      line_data,
  output logic              line_waited,
  output logic              ev_line
);

  // Macros and rows of both reads. The hold flag selects between them last, since it has the
  // largest load in the block and arrives late.
  function automatic logic [7:0] macros_used(input logic enable, input logic [2:0] first_macro);
    logic [7:0] used;
    for (int m = 0; m < 8; m++) begin
      used[m] = enable && ((3'(m) - first_macro) < 3'd3);
    end
    return used;
  endfunction

  // Macros below the first one hold bundles of the next row
  function automatic logic [7:0][7:0] macro_rows(input logic [10:0] bundle);
    logic [7:0][7:0] rows;
    logic [7:0]      next_row;
    next_row = bundle[10:3] + 8'd1;
    for (int m = 0; m < 8; m++) begin
      rows[m] = (m < int'(bundle[2:0])) ? next_row : bundle[10:3];
    end
    return rows;
  endfunction

  logic [7:0]      read_used;
  logic [7:0][7:0] read_rows;

  always_comb begin
    if (hold) begin
      read_used = macros_used(reread_enable, reread_bundle[2:0]);
      read_rows = macro_rows(reread_bundle);
    end else begin
      read_used = macros_used(read_enable, read_bundle[2:0]);
      read_rows = macro_rows(read_bundle);
    end
  end

  // Line write arbitration
  logic [1:0] line_pair;
  logic       line_write;

  assign line_pair = line_addr[1:0];
  assign line_write = line_valid && !read_used[{line_pair, 1'b0}] && !read_used[{line_pair, 1'b1}];
  assign line_ready = line_write;

  // Macros
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic       write;
    logic [7:0] address;

    assign write = line_write && (line_pair == 2'(m / 2));
    assign address = read_used[m] ? read_rows[m] : line_addr[9:2];

    tc_sram_256x128 u_bundle (
      .clk        (clk),
      .enable     (read_used[m] || write),
      .write      (write),
      .address    (address),
      .write_data (line_data[128 * (m % 2) +: 128]),
      .read_data  (read_data[m])
    );
  end

  // Line wait, so that a line held off for 8 cycles can take a slot from the pipeline
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !line_valid || line_write) begin
      wait_count <= 4'd0;
    end else if (wait_count != 4'd8) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign line_waited = (wait_count == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_line <= 1'b0;
    end else begin
      ev_line <= line_write;
    end
  end

endmodule
