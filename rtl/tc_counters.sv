// Event counters read and cleared over APB, each behind its own clock gate
module tc_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_lookup,
  input  logic        ev_lookup_hit,
  input  logic        ev_seq,
  input  logic        ev_seq_miss,
  input  logic        ev_install,
  input  logic        ev_install_drop,
  input  logic [1:0]  ev_store_hit,
  input  logic        ev_line,

  input  logic [2:0]  counter_select,
  input  logic        counter_clear,
  output logic [31:0] counter_value
);

  // Events registered here, since they come from across the block. The reset clears them, so
  // that an event of the cycle before a one-cycle reset is not counted after it.
  logic [7:0] event_reg;
  logic       second_store_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_reg <= 8'd0;
      second_store_hit <= 1'b0;
    end else begin
      event_reg[0] <= ev_lookup;
      event_reg[1] <= ev_lookup_hit;
      event_reg[2] <= ev_seq;
      event_reg[3] <= ev_seq_miss;
      event_reg[4] <= ev_install;
      event_reg[5] <= ev_install_drop;
      event_reg[6] <= |ev_store_hit;
      event_reg[7] <= ev_line;
      second_store_hit <= &ev_store_hit;
    end
  end

  logic [31:0] count [8];

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        clear;
    logic        gated_clk;
    logic [31:0] increment;
    logic [31:0] value;

    assign clear = counter_clear & (counter_select == 3'(k));

    // Open while in reset so that the synchronous reset reaches the counter
    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_reg[k] | clear | ~rst_n),
      .scan_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Two store hits can come in one cycle, one per bank
    if (k == 6) begin : g_two
      assign increment = {30'd0, second_store_hit, ~second_store_hit};
    end else begin : g_one
      assign increment = 32'd1;
    end

    // A clear wins over an event in the same cycle
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= 32'd0;
      end else begin
        value <= value + increment;
      end
    end

    assign count[k] = value;
  end

  assign counter_value = count[counter_select];

endmodule
