// Constants and word layouts of the grimma_tc testbench
package grimma_tc_bench_pkg;

  // firmware operations
  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_ARM = 2'd2;
  localparam logic [1:0] OP_RETIRE = 2'd3;

  // APB registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_PAGE_SEL = 12'h010;
  localparam logic [11:0] REG_PAGE_STATUS = 12'h014;
  localparam logic [11:0] REG_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4754_4301;

  // counter numbers
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_LOOKUP_HITS = 1;
  localparam int COUNT_SEQUENTIAL = 2;
  localparam int COUNT_SEQUENTIAL_MISSES = 3;
  localparam int COUNT_INSTALLS = 4;
  localparam int COUNT_INSTALL_DROPS = 5;
  localparam int COUNT_STORE_HITS = 6;
  localparam int COUNT_LINES = 7;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  function automatic logic [7:0] tag_set(logic [39:0] pc, logic [7:0] ctx);
    return pc[7:0] ^ pc[15:8] ^ pc[23:16] ^ pc[31:24] ^ pc[39:32] ^ ctx;
  endfunction

  function automatic logic [63:0] tag_word(logic [39:0] pc, logic [7:0] ctx, logic [10:0] pointer,
                                           logic [8:0] page, logic [2:0] generation);
    return {1'b1, ctx, pc[39:8], pointer, page, generation};
  endfunction

  function automatic logic [95:0] install_data(logic [39:0] pc, logic [7:0] ctx, logic [10:0] pointer,
                                               logic [8:0] page, logic [2:0] generation, logic [1:0] way);
    logic [95:0] data;
    data = '0;
    data[39:0] = pc;
    data[47:40] = ctx;
    data[58:48] = pointer;
    data[67:59] = page;
    data[70:68] = generation;
    data[72:71] = way;
    return data;
  endfunction

  function automatic logic [95:0] clear_data(logic [39:0] pc, logic [7:0] ctx, logic [1:0] way);
    logic [95:0] data;
    data = '0;
    data[39:0] = pc;
    data[47:40] = ctx;
    data[72:71] = way;
    return data;
  endfunction

  function automatic logic [95:0] arm_data(logic [27:0] page_number, logic [63:0] mask);
    return {4'b0, mask, page_number};
  endfunction

  function automatic logic [95:0] retire_data(logic [8:0] index);
    return {87'b0, index};
  endfunction

  // guest addresses: page number is address bits 39:12, its index bits 20:12
  function automatic logic [33:0] store_line(logic [27:0] page_number, int line_in_page);
    return {page_number, 6'(line_in_page)};
  endfunction

  function automatic logic [39:0] guest_pc(logic [27:0] page_number, logic [11:0] offset);
    return {page_number, offset};
  endfunction

endpackage
