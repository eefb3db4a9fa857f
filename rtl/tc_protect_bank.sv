// One protection bank: 256 page indexes of one parity of index bit 0. A cycle
// in which the bank is accessed either reads the tag and line bits of a store or
// writes the tag and mask of an arm, and the next cycle compares. A store hit or
// an arm that replaces an armed page bumps the index; a retire bumps and disarms.
module tc_protect_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        store_access,
  input  logic [18:0] store_tag,
  input  logic [7:0]  store_set,
  input  logic [5:0]  store_offset,

  input  logic        op_access,
  input  logic        op_retire,
  input  logic [18:0] op_tag,
  input  logic [7:0]  op_set,
  input  logic [63:0] op_mask,

  output logic        bump_valid,
  output logic [8:0]  bump_index,
  output logic        report_set,
  output logic        op_done,

  input  logic [7:0]  armed_set,
  output logic        armed_bit,
  input  logic [7:0]  status_set,
  output logic        status_armed
);

  // Macro access
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] bits_read;

  // Tag bits 33:19 are written as zero and never compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] tag_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_enable = store_access | (op_access & ~op_retire);
  assign macro_write = op_access & ~op_retire;
  assign macro_address = op_access ? op_set : store_set;

  tc_sram_256x34 u_tag (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({15'd0, op_tag}),
    .read_data  (tag_read)
  );

  tc_sram_256x64 u_bits (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (op_mask),
    .read_data  (bits_read)
  );

  // Compare stage registers
  logic        stage_store;
  logic        stage_arm;
  logic        stage_retire;
  logic [7:0]  stage_set;
  logic [18:0] stage_tag;
  logic [5:0]  stage_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_store <= 1'b0;
      stage_arm <= 1'b0;
      stage_retire <= 1'b0;
    end else begin
      stage_store <= store_access;
      stage_arm <= op_access & ~op_retire;
      stage_retire <= op_access & op_retire;
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= macro_address;
    stage_tag <= op_access ? op_tag : store_tag;
    stage_offset <= store_offset;
  end

  // Compare
  logic [255:0] armed;
  logic         armed_now;
  logic         tag_match;
  logic         line_bit;
  logic         hit;
  logic         replace;
  logic         disarm;

  assign armed_now = armed[stage_set];
  assign tag_match = tag_read[18:0] == stage_tag;
  assign line_bit = bits_read[stage_offset];
  assign hit = stage_store & armed_now & tag_match & line_bit;
  assign replace = stage_arm & armed_now & ~tag_match;
  assign disarm = hit | stage_retire;

  // Armed flags, tested and cleared in the compare cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (stage_set == i[7:0]) begin
          if (disarm) begin
            armed[i] <= 1'b0;
          end else if (stage_arm) begin
            armed[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Bump and report outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bump_valid <= 1'b0;
      report_set <= 1'b0;
      op_done <= 1'b0;
    end else begin
      bump_valid <= hit | replace | stage_retire;
      report_set <= hit;
      op_done <= stage_arm | stage_retire;
    end
  end

  always_ff @(posedge clk) begin
    bump_index <= {stage_set, BANK};
  end

  // Armed queries
  assign armed_bit = armed[armed_set];
  assign status_armed = armed[status_set];

endmodule
