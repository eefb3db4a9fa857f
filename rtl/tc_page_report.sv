// Pending page reports. A store hit sets its page's flag on the edge of its
// bump, and a two-stage search keeps a candidate register filled in rotating
// order from the page after the last one presented. The candidate drives the
// generation table's report select, so the output register takes the page and
// its generation together. Accepting clears the flag unless the page was
// bumped again after its generation was read, and then it is reported again.
module tc_page_report (
  input  logic       clk,
  input  logic       rst_n,

  // Bit 0 of each bump index is its bank and is not decoded
  input  logic [1:0] report_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] bump_index0,
  input  logic [8:0] bump_index1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       report_valid,
  input  logic       report_ready,
  output logic [8:0] report_page,
  output logic [2:0] report_gen,
  input  logic       report_enable,

  output logic [8:0] aux_index,
  input  logic [2:0] aux_gen,

  input  logic       status_request,
  input  logic [8:0] status_index,
  output logic       status_done,
  output logic [2:0] status_gen,
  output logic       status_pending
);

  logic [511:0] pending;
  logic         out_valid;
  logic [8:0]   out_page;
  logic [2:0]   out_gen;
  logic         stale;
  logic         candidate_valid;
  logic [8:0]   candidate_index;
  logic [8:0]   pointer;
  logic         status_phase;

  // Flag updates
  logic         load;
  logic         accept;
  logic [511:0] presented;
  logic [511:0] set_pages;
  logic [511:0] search;

  assign load = (report_ready | ~out_valid) & candidate_valid & ~status_phase & report_enable;
  assign accept = report_ready & out_valid;

  // Index decoders, split in two halves of the index so the 512 outputs share the terms
  logic [31:0] presented_high;
  logic [15:0] presented_low;
  logic [15:0] set_high [2];
  logic [15:0] set_low [2];

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      presented_high[h] = out_valid & (out_page[8:4] == h[4:0]);
    end
    for (int l = 0; l < 16; l++) begin
      presented_low[l] = out_page[3:0] == l[3:0];
    end
    for (int h = 0; h < 16; h++) begin
      set_high[0][h] = report_set[0] & (bump_index0[8:5] == h[3:0]);
      set_high[1][h] = report_set[1] & (bump_index1[8:5] == h[3:0]);
    end
    for (int l = 0; l < 16; l++) begin
      set_low[0][l] = bump_index0[4:1] == l[3:0];
      set_low[1][l] = bump_index1[4:1] == l[3:0];
    end
    for (int i = 0; i < 512; i++) begin
      presented[i] = presented_high[i / 16] & presented_low[i % 16];
      set_pages[i] = set_high[i % 2][i / 32] & set_low[i % 2][(i / 2) % 16];
    end
  end

  assign search = pending & ~presented;

  // A set in the same cycle as the clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= set_pages | (pending & ~(presented & {512{accept & ~stale}}));
    end
  end

  // First search stage: groups with a flag, and groups with a flag at or after the pointer
  logic [31:0] group_any_next;
  logic [31:0] group_high_next;
  logic [15:0] high_mask;
  logic [15:0] pointer_group;
  logic        pointer_group_high;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_any_next[g] = |search[16 * g +: 16];
    end
    for (int b = 0; b < 16; b++) begin
      high_mask[b] = b[3:0] >= pointer[3:0];
    end
  end

  assign pointer_group = search[16 * pointer[8:4] +: 16];
  assign pointer_group_high = |(pointer_group & high_mask);

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      if (g[4:0] > pointer[8:4]) begin
        group_high_next[g] = group_any_next[g];
      end else if (g[4:0] == pointer[8:4]) begin
        group_high_next[g] = pointer_group_high;
      end else begin
        group_high_next[g] = 1'b0;
      end
    end
  end

  // Search from the pointer first, else from page 0
  logic [31:0] group_choice;
  logic        choice_high;
  logic        groups_current;

  always_ff @(posedge clk) begin
    choice_high <= |group_high_next;
    group_choice <= (|group_high_next) ? group_high_next : group_any_next;
  end

  // The group flags are current when no load moved the pointer since they were taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_current <= 1'b0;
    end else begin
      groups_current <= ~load;
    end
  end

  // Second search stage: first group, then first flag within it. Both are
  // found as one-hot vectors from balanced prefix terms, to keep the stage short.
  logic [31:0] first_group;
  logic [31:0] pointer_group_select;
  logic [15:0] group_flags;
  logic [15:0] group_search;
  logic [15:0] first_bit;
  logic [4:0]  found_group;
  logic [3:0]  found_bit;
  logic        found;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      first_group[g] = group_choice[g] & ~(|(group_choice & ((32'd1 << g) - 32'd1)));
      pointer_group_select[g] = pointer[8:4] == g[4:0];
    end
    for (int b = 0; b < 16; b++) begin
      logic [31:0] column;
      for (int g = 0; g < 32; g++) begin
        column[g] = first_group[g] & search[16 * g + b];
      end
      group_flags[b] = |column;
    end
  end

  assign group_search = (choice_high & (|(first_group & pointer_group_select))) ? (group_flags & high_mask) : group_flags;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      first_bit[b] = group_search[b] & ~(|(group_search & ((16'd1 << b) - 16'd1)));
    end
    for (int k = 0; k < 5; k++) begin
      logic [31:0] terms;
      for (int g = 0; g < 32; g++) begin
        terms[g] = first_group[g] & g[k];
      end
      found_group[k] = |terms;
    end
    for (int k = 0; k < 4; k++) begin
      logic [15:0] terms;
      for (int b = 0; b < 16; b++) begin
        terms[b] = first_bit[b] & b[k];
      end
      found_bit[k] = |terms;
    end
  end

  // The search keeps running while a candidate waits, so a page that becomes
  // pending earlier in the rotation replaces it before it is loaded.
  assign found = groups_current & ~load & (|group_search);

  // Candidate and rotating pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      pointer <= 9'd0;
    end else begin
      if (load) begin
        candidate_valid <= 1'b0;
        pointer <= candidate_index + 9'd1;
      end else if (found) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      candidate_index <= {found_group, found_bit};
    end
  end

  // Report select of the generation table, lent to status reads for one cycle
  assign aux_index = status_phase ? status_index : candidate_index;

  // Output register, loaded directly by report_ready
  logic set_candidate;
  logic set_presented;

  assign set_candidate = (report_set[0] & (bump_index0 == candidate_index)) | (report_set[1] & (bump_index1 == candidate_index));
  assign set_presented = (report_set[0] & (bump_index0 == out_page)) | (report_set[1] & (bump_index1 == out_page));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stale <= 1'b0;
    end else begin
      out_valid <= report_enable & (load | (out_valid & ~report_ready));
      if (load) begin
        stale <= set_candidate;
      end else begin
        stale <= stale | set_presented;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_page <= candidate_index;
      out_gen <= aux_gen;
    end
  end

  assign report_valid = out_valid;
  assign report_page = out_page;
  assign report_gen = out_gen;

  // Status read for PAGE_STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_phase <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_phase <= status_request;
      status_done <= status_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (status_phase) begin
      status_gen <= aux_gen;
      status_pending <= pending[status_index];
    end
  end

endmodule
