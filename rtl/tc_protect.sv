// Store check and arming for the 512 protected pages, in two banks by index
// bit 0. Each store port registers its store at the east edge, where it waits
// until its bank takes it. The plan of each bank's next cycle is registered,
// so store_ready comes from a register. An arm or retire takes its bank's
// next cycle, the older store goes first, and ports alternate on a tie.
module tc_protect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        store0_valid,
  output logic        store0_ready,
  input  logic [33:0] store0_line,
  input  logic        store1_valid,
  output logic        store1_ready,
  input  logic [33:0] store1_line,

  input  logic        prot_valid,
  output logic        prot_ready,
  input  logic        prot_retire,
  input  logic [27:0] prot_page,
  input  logic [63:0] prot_mask,
  output logic        prot_done,

  output logic [1:0]  bump_valid,
  output logic [8:0]  bump_index0,
  output logic [8:0]  bump_index1,
  output logic [1:0]  report_set,

  input  logic [8:0]  armed_index,
  output logic        armed_bit,
  input  logic [8:0]  status_index,
  output logic        status_armed
);

  // Port registers
  logic [1:0]  hold_valid;
  logic [33:0] hold_line [2];
  logic [1:0]  hold_age [2];
  logic [1:0]  grant;
  logic [1:0]  ready;
  logic [1:0]  port_valid;
  logic [33:0] port_line [2];
  logic [1:0]  accept;

  assign port_valid = {store1_valid, store0_valid};
  assign port_line[0] = store0_line;
  assign port_line[1] = store1_line;
  assign accept = port_valid & ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (accept[p]) begin
        hold_line[p] <= port_line[p];
      end
    end
  end

  // Firmware operation register
  logic        op_valid;
  logic        op_retire;
  logic [27:0] op_page;
  logic [63:0] op_mask;
  logic [1:0]  op_slot;
  logic        op_accept;
  logic        op_valid_next;

  assign op_accept = prot_valid & prot_ready;
  assign op_valid_next = op_accept | (op_valid & ~(|op_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      prot_ready <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
      prot_ready <= ~op_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_accept) begin
      op_retire <= prot_retire;
      op_page <= prot_page;
      op_mask <= prot_mask;
    end
  end

  // Port state for the next cycle
  logic [1:0] carry;
  logic [1:0] valid_next;
  logic [1:0] bank_next;
  logic [1:0] age_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      carry[p] = hold_valid[p] & ~grant[p];
      valid_next[p] = accept[p] | carry[p];
      bank_next[p] = accept[p] ? port_line[p][6] : hold_line[p][6];
      if (accept[p]) begin
        age_next[p] = 2'd0;
      end else if (hold_age[p] == 2'd2) begin
        age_next[p] = 2'd2;
      end else begin
        age_next[p] = hold_age[p] + 2'd1;
      end
    end
  end

  // Access plan per bank for the next cycle
  logic [1:0] priority_port;
  logic [1:0] priority_next;
  logic [1:0] slot_next;
  logic [1:0] grant_next;

  always_comb begin
    grant_next = 2'b00;
    priority_next = priority_port;
    for (int k = 0; k < 2; k++) begin
      logic [1:0] want;
      logic       winner;

      for (int p = 0; p < 2; p++) begin
        want[p] = valid_next[p] & (bank_next[p] == k[0]);
      end

      // An operation takes its bank's next cycle. The operation register
      // takes the next one only after that cycle, so operations are at least
      // three cycles apart, and a store waits at most one cycle for an
      // operation and one for the other port.
      slot_next[k] = op_valid & ~(|op_slot) & (op_page[0] == k[0]);

      if (age_next[0] > age_next[1]) begin
        winner = 1'b0;
      end else if (age_next[1] > age_next[0]) begin
        winner = 1'b1;
      end else begin
        winner = priority_port[k];
      end

      if (!slot_next[k]) begin
        if (want[0] & want[1]) begin
          grant_next[winner] = 1'b1;
          priority_next[k] = ~winner;
        end else begin
          grant_next = grant_next | want;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
      grant <= 2'b00;
      ready <= 2'b00;
      op_slot <= 2'b00;
      priority_port <= 2'b00;
      hold_age[0] <= 2'd0;
      hold_age[1] <= 2'd0;
    end else begin
      hold_valid <= valid_next;
      grant <= grant_next;
      ready <= ~valid_next | grant_next;
      op_slot <= slot_next;
      priority_port <= priority_next;
      hold_age[0] <= age_next[0];
      hold_age[1] <= age_next[1];
    end
  end

  assign store0_ready = ready[0] & rst_n;
  assign store1_ready = ready[1] & rst_n;

  // Banks
  logic [1:0] bank_bump;
  logic [8:0] bank_index [2];
  logic [1:0] bank_report;
  logic [1:0] bank_done;
  logic [1:0] bank_armed;
  logic [1:0] bank_status;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    localparam logic BANK = 1'(k);

    logic [1:0]  from_port;
    logic        store_access;
    logic [18:0] store_tag;
    logic [7:0]  store_set;
    logic [5:0]  store_offset;

    assign from_port[0] = grant[0] & (hold_line[0][6] == BANK);
    assign from_port[1] = grant[1] & (hold_line[1][6] == BANK);
    assign store_access = |from_port;
    assign store_tag = from_port[0] ? hold_line[0][33:15] : hold_line[1][33:15];
    assign store_set = from_port[0] ? hold_line[0][14:7] : hold_line[1][14:7];
    assign store_offset = from_port[0] ? hold_line[0][5:0] : hold_line[1][5:0];

    tc_protect_bank #(
      .BANK (BANK)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .store_access (store_access),
      .store_tag    (store_tag),
      .store_set    (store_set),
      .store_offset (store_offset),
      .op_access    (op_slot[k]),
      .op_retire    (op_retire),
      .op_tag       (op_page[27:9]),
      .op_set       (op_page[8:1]),
      .op_mask      (op_mask),
      .bump_valid   (bank_bump[k]),
      .bump_index   (bank_index[k]),
      .report_set   (bank_report[k]),
      .op_done      (bank_done[k]),
      .armed_set    (armed_index[8:1]),
      .armed_bit    (bank_armed[k]),
      .status_set   (status_index[8:1]),
      .status_armed (bank_status[k])
    );
  end

  assign bump_valid = bank_bump;
  assign bump_index0 = bank_index[0];
  assign bump_index1 = bank_index[1];
  assign report_set = bank_report;
  assign prot_done = |bank_done;
  assign armed_bit = bank_armed[armed_index[0]];
  assign status_armed = bank_status[status_index[0]];

endmodule
