// Fetch queue: beats from cycle 6 wait here for the bundle port, in order.
// The head moves to the output register in cycle 7, so a beat written into an empty queue is
// valid at the port in cycle 8. The almost-full flag is raised when the entries in use and the
// beat being written fill the queue, and the whole pipeline holds on it in the next cycle.
module tc_fetch_queue #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write, cycle 6
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_hit,
  input  logic [12:0]  push_addr,
  input  logic [8:0]   push_page,
  input  logic [2:0]   push_gen,
  output logic         almost_full,

  // Bundle port
  output logic         bundle_valid,
  input  logic         bundle_ready,
  output logic [255:0] bundle_data,
  output logic         bundle_hit,
  output logic [12:0]  bundle_addr,
  output logic [8:0]   bundle_page,
  output logic [2:0]   bundle_gen
);

  localparam int WIDTH = 256 + 1 + 13 + 9 + 3;

  // One-hot pointers; the count is 3 bits, for depths up to 7
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [2:0]       count;
  logic             output_valid;
  logic             output_load;
  logic             pop;

  assign output_load = !output_valid || bundle_ready;
  assign pop = output_load && (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= 3'd0;
      output_valid <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
      if (output_load) begin
        output_valid <= (count != 3'd0);
      end
      // Leaves out this cycle's pop, which keeps bundle_ready off the flag's path
      almost_full <= ({1'b0, count} + 4'(push)) >= 4'(DEPTH);
    end
  end

  // Entries, one clock gate each
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer[i]) || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_hit, push_addr, push_page, push_gen, push_data};
    end

    assign entries[i] = entry;
  end

  // Head of the queue
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_pointer[i]}} & entries[i]);
    end
  end

  // Output register; bundle_ready loads it directly
  logic output_clk;

  tc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {bundle_hit, bundle_addr, bundle_page, bundle_gen, bundle_data} <= head;
  end

  // No beat is offered in a cycle of reset
  assign bundle_valid = output_valid && rst_n;

endmodule
