// Aligner: eight 32-bit slots from the bundle address out of three consecutive bundles.
// In the first stage each macro pair picks its macros in bundle order (rotate) and shifts the
// slots within the bundles (shift), so that each pair offers a candidate for every output slot.
// The second stage, at the west edge, takes each slot from the pair that holds it and gives
// zeros for a miss. All selects are one-hot, so each is an AND-OR rather than a mux tree.
module tc_aligner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // First stage, cycle 5
  input  logic [7:0][127:0] read_data,
  input  logic              load,
  input  logic [3:0]        rotate,
  input  logic [3:0]        shift,

  // Second stage, cycle 6
  input  logic [7:0]        take_pair0,
  input  logic [7:0]        take_pair1,
  output logic [255:0]      aligned
);

  logic [1:0][255:0] pair_slots;

  // First stage per pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [2:0][127:0] ordered;
    logic [255:0]      shifted;
    logic [255:0]      slots;
    logic              pair_clk;

    // Bundles first, first + 1 and first + 2 in the pair's own macros
    always_comb begin
      for (int d = 0; d < 3; d++) begin
        ordered[d] = '0;
        for (int r = 0; r < 4; r++) begin
          ordered[d] = ordered[d] | ({128{rotate[r]}} & read_data[4 * p + (r + d) % 4]);
        end
      end
    end

    // Slots shift + k of bundles (first, first + 1) and (first + 1, first + 2)
    always_comb begin
      logic [7:0][31:0] low_pair;
      logic [7:0][31:0] high_pair;
      low_pair = {ordered[1], ordered[0]};
      high_pair = {ordered[2], ordered[1]};
      shifted = '0;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          shifted[32 * k +: 32] = shifted[32 * k +: 32] | ({32{shift[n]}} & low_pair[k + n]);
          shifted[128 + 32 * k +: 32] = shifted[128 + 32 * k +: 32] | ({32{shift[n]}} & high_pair[k + n]);
        end
      end
    end

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      slots <= shifted;
    end

    assign pair_slots[p] = slots;
  end

  // Second stage; a miss takes neither pair
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      aligned[32 * j +: 32] = ({32{take_pair0[j]}} & pair_slots[0][32 * j +: 32])
                           | ({32{take_pair1[j]}} & pair_slots[1][32 * j +: 32]);
    end
  end

endmodule
