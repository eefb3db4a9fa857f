// Bundle fetch: cycles 4 to 6 of the pipeline for beats that leave cycle 3.
// Cycle 4 sends the hit's bundle number to the store and works out the aligner's selects,
// cycle 5 registers the pair outputs of the aligner's first stage, and cycle 6 writes the beat
// into the fetch queue. The whole pipeline holds on the queue's registered almost-full flag, and
// a held stage reads the same bundles again so that the store's output stays that beat's.
module tc_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // Beat from cycle 3
  input  logic        beat_valid,
  input  logic        beat_hit,
  input  logic [12:0] beat_addr,
  input  logic [8:0]  beat_page,
  input  logic [2:0]  beat_gen,

  // Bundle store reads, cycle 4: the beat entering cycle 4 and the one in cycle 5
  output logic        read_enable,
  output logic [10:0] read_bundle,
  output logic        reread_enable,
  output logic [10:0] reread_bundle,

  // Aligner selects
  output logic        align_load,
  output logic [3:0]  align_rotate,
  output logic [3:0]  align_shift,
  output logic [7:0]  align_take0,
  output logic [7:0]  align_take1,

  // Fetch queue write, cycle 6
  output logic        queue_push,
  output logic        queue_hit,
  output logic [12:0] queue_addr,
  output logic [8:0]  queue_page,
  output logic [2:0]  queue_gen
);

  // Cycle 4: the pair that holds each output slot. Output slot j is native slot address + j,
  // whose macro is address bits 4:2, so bit 4 of that sum names the pair.
  logic [7:0] pair_next;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_next[j] = 1'((beat_addr[4:0] + 5'(j)) >> 4);
    end
  end

  // Cycle 4 to 5 register
  logic        s4_valid;
  logic        s4_hit;
  logic [12:0] s4_addr;
  logic [8:0]  s4_page;
  logic [2:0]  s4_gen;
  logic [7:0]  s4_pair;
  logic [3:0]  s4_rotate;
  logic [3:0]  s4_shift;
  logic        s4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
    end else if (!hold) begin
      s4_valid <= beat_valid;
      s4_hit <= beat_hit;
    end
  end

  tc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      ((!hold && beat_valid) || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_addr <= beat_addr;
    s4_page <= beat_page;
    s4_gen <= beat_gen;
    s4_pair <= pair_next;
    s4_rotate <= 4'b0001 << beat_addr[3:2];
    s4_shift <= 4'b0001 << beat_addr[1:0];
  end

  // Store reads. A held cycle reads the bundles of the beat in cycle 5 again.
  assign read_enable = beat_valid && beat_hit;
  assign read_bundle = beat_addr[12:2];
  assign reread_enable = s4_valid && s4_hit;
  assign reread_bundle = s4_addr[12:2];

  // Cycle 5: first aligner stage loads on hits only
  assign align_load = !hold && s4_valid && s4_hit;
  assign align_rotate = s4_rotate;
  assign align_shift = s4_shift;

  // Cycle 5 to 6 register
  logic s5_valid;
  logic s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      queue_hit <= 1'b0;
    end else if (!hold) begin
      s5_valid <= s4_valid;
      queue_hit <= s4_hit;
    end
  end

  tc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      ((!hold && s4_valid) || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    queue_addr <= s4_addr;
    queue_page <= s4_page;
    queue_gen <= s4_gen;
    align_take0 <= {8{s4_hit}} & ~s4_pair;
    align_take1 <= {8{s4_hit}} & s4_pair;
  end

  // Cycle 6: queue write
  assign queue_push = !hold && s5_valid;

endmodule
