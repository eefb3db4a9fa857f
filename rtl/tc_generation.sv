// Generation table: the 3-bit generation of each of the 512 guest pages, held in flops.
// The protection unit bumps up to two pages a cycle, one per bank, and a bump takes effect at
// the next edge. Four selects give the current generations of the ways' pages to cycle 3 of the
// lookup, from page indexes that the lookup has already decoded into three one-hot fields, and a
// fifth serves the page report and APB.
module tc_generation (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       bump_valid,
  input  logic [8:0]       bump_index0,
  input  logic [8:0]       bump_index1,
  input  logic [3:0][23:0] way_page,
  output logic [3:0][2:0]  way_gen,
  input  logic [8:0]       aux_index,
  output logic [2:0]       aux_gen
);

  logic [511:0][2:0] generation;

  // Bump decode by group of eight pages
  logic [63:0] group_bump0;
  logic [63:0] group_bump1;
  logic [3:0]  low_bump0;
  logic [3:0]  low_bump1;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      group_bump0[g] = bump_valid[0] && (bump_index0[8:3] == 6'(g));
      group_bump1[g] = bump_valid[1] && (bump_index1[8:3] == 6'(g));
    end
    for (int k = 0; k < 4; k++) begin
      low_bump0[k] = (bump_index0[2:0] == 3'(2 * k));
      low_bump1[k] = (bump_index1[2:0] == 3'(2 * k + 1));
    end
  end

  // Table, one clock gate per group. Bank 0 holds the even pages and bank 1 the odd ones,
  // so each page listens to the bump port of its own bank only.
  for (genvar g = 0; g < 64; g++) begin : g_group
    logic group_clk;
    logic [7:0][2:0] group_generation;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || group_bump0[g] || group_bump1[g]),
      .scan_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_page
      logic bump;

      if (k % 2 == 0) begin : g_even
        assign bump = group_bump0[g] && low_bump0[k / 2];
      end else begin : g_odd
        assign bump = group_bump1[g] && low_bump1[k / 2];
      end

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_generation[k] <= 3'd0;
        end else if (bump) begin
          group_generation[k] <= group_generation[k] + 3'd1;
        end
      end

      assign generation[8 * g + k] = group_generation[k];
    end
  end

  // Selects. An AND-OR of one-hot decodes, eight pages within a group and then 64 groups,
  // takes about half the cells of a mux tree and keeps every select line's load small. The
  // index comes as one-hot fields for bits 8:6, 5:3 and 2:0.
  function automatic logic [2:0] select_generation(input logic [511:0][2:0] table_bits,
                                                   input logic [23:0] index);
    logic [2:0] result;
    logic [2:0] group_result;
    result = 3'd0;
    for (int g = 0; g < 64; g++) begin
      group_result = 3'd0;
      for (int k = 0; k < 8; k++) begin
        group_result = group_result | ({3{index[k]}} & table_bits[8 * g + k]);
      end
      result = result | ({3{index[16 + g / 8] && index[8 + g % 8]}} & group_result);
    end
    return result;
  endfunction

  function automatic logic [23:0] decode_index(input logic [8:0] index);
    return {8'b1 << index[8:6], 8'b1 << index[5:3], 8'b1 << index[2:0]};
  endfunction

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_gen[w] = select_generation(generation, way_page[w]);
  end

  assign aux_gen = select_generation(generation, decode_index(aux_index));

endmodule
