// Fill unit: takes L2 lines and firmware operations in firmware order and
// hands them on one at a time. A link is ready only while nothing taken on
// either link is pending, and when both transfers arrive in one cycle the line
// goes first. After any generation bump the next line waits for a fence through
// the fetch pipeline.
module tc_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_line_valid,
  output logic         fill_line_ready,
  input  logic [9:0]   fill_line_addr,
  input  logic [255:0] fill_line_data,

  input  logic         fill_inst_valid,
  output logic         fill_inst_ready,
  input  logic [1:0]   fill_inst_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  fill_inst_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         clear_busy,

  output logic         op_valid,
  input  logic         op_ready,
  output logic [1:0]   op_kind,
  output logic [39:0]  op_pc,
  output logic [7:0]   op_ctx,
  output logic [1:0]   op_way,
  output logic [10:0]  op_pointer,
  output logic [8:0]   op_page,
  output logic [2:0]   op_gen,
  input  logic         op_done,

  output logic         prot_valid,
  input  logic         prot_ready,
  output logic         prot_retire,
  output logic [27:0]  prot_page,
  output logic [63:0]  prot_mask,
  input  logic         prot_done,

  input  logic         hold_arms,
  input  logic [1:0]   bump_valid,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [9:0]   line_addr,
  output logic [255:0] line_data
);

  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RETIRE = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    FENCE_ISSUE,
    FENCE_WAIT,
    LINE_WRITE,
    OP_ISSUE,
    OP_WAIT,
    PROT_ISSUE,
    PROT_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  // Input registers
  logic        line_ready_reg;
  logic        inst_ready_reg;
  logic        line_held;
  logic        inst_held;
  logic        line_accept;
  logic        inst_accept;
  logic        line_finish;
  logic        inst_finish;
  logic        line_held_next;
  logic        inst_held_next;
  logic [1:0]  inst_op;
  logic [91:0] inst_data;

  assign line_accept = fill_line_valid & fill_line_ready;
  assign inst_accept = fill_inst_valid & fill_inst_ready;
  assign line_finish = (state == LINE_WRITE) & line_ready;
  assign inst_finish = ((state == OP_WAIT) & op_done) | ((state == PROT_WAIT) & prot_done);
  assign line_held_next = line_accept | (line_held & ~line_finish);
  assign inst_held_next = inst_accept | (inst_held & ~inst_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_held <= 1'b0;
      inst_held <= 1'b0;
      line_ready_reg <= 1'b0;
      inst_ready_reg <= 1'b0;
    end else begin
      line_held <= line_held_next;
      inst_held <= inst_held_next;
      line_ready_reg <= ~line_held_next & ~inst_held_next;
      inst_ready_reg <= ~line_held_next & ~inst_held_next & ~clear_busy;
    end
  end

  assign fill_line_ready = line_ready_reg & rst_n;
  assign fill_inst_ready = inst_ready_reg & rst_n;

  always_ff @(posedge clk) begin
    if (line_accept) begin
      line_addr <= fill_line_addr;
      line_data <= fill_line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (inst_accept) begin
      inst_op <= fill_inst_op;
      inst_data <= fill_inst_data[91:0];
    end
  end

  // Fence request, set by any bump and taken when a fence enters the pipeline
  logic fence_needed;
  logic fence_accept;

  assign fence_accept = (state == FENCE_ISSUE) & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_needed <= 1'b0;
    end else begin
      fence_needed <= (|bump_valid) | (fence_needed & ~fence_accept);
    end
  end

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (line_held) begin
          state_next = (fence_needed | (|bump_valid)) ? FENCE_ISSUE : LINE_WRITE;
        end else if (inst_held) begin
          state_next = inst_op[1] ? PROT_ISSUE : OP_ISSUE;
        end
      end
      FENCE_ISSUE: begin
        if (op_ready) begin
          state_next = FENCE_WAIT;
        end
      end
      FENCE_WAIT: begin
        if (op_done) begin
          state_next = IDLE;
        end
      end
      LINE_WRITE: begin
        if (line_ready) begin
          state_next = IDLE;
        end
      end
      OP_ISSUE: begin
        if (op_ready) begin
          state_next = OP_WAIT;
        end
      end
      OP_WAIT: begin
        if (op_done) begin
          state_next = IDLE;
        end
      end
      PROT_ISSUE: begin
        if (prot_valid & prot_ready) begin
          state_next = PROT_WAIT;
        end
      end
      PROT_WAIT: begin
        if (prot_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Lookup operations
  assign op_valid = (state == FENCE_ISSUE) | (state == OP_ISSUE);
  assign op_kind = (state == FENCE_ISSUE) ? OP_FENCE : inst_op;
  assign op_pc = inst_data[39:0];
  assign op_ctx = inst_data[47:40];
  assign op_pointer = inst_data[58:48];
  assign op_page = inst_data[67:59];
  assign op_gen = inst_data[70:68];
  assign op_way = inst_data[72:71];

  // Arms and retires wait while the bump count is high
  assign prot_valid = (state == PROT_ISSUE) & ~hold_arms;
  assign prot_retire = inst_op == OP_RETIRE;
  assign prot_page = inst_data[27:0];
  assign prot_mask = inst_data[91:28];

  // Lines
  assign line_valid = state == LINE_WRITE;

endmodule
