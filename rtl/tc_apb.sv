// APB slave in the pclk domain with its registers in the clk domain. Every
// access to a clk register is a four-phase request and acknowledge between
// the two sides, with address, direction and write data held in pclk
// registers for the whole request and the answer held in clk registers while
// the acknowledge is high. ID and unmapped addresses are answered on the pclk
// side alone.
module tc_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,

  output logic        lookup_enable,
  output logic        report_enable,
  output logic        scrub_command,
  input  logic        clear_busy,
  input  logic        scrub_busy,
  input  logic [2:0]  bump_count,
  input  logic        scrub_done_flag,

  output logic [8:0]  page_select,
  output logic        status_request,
  input  logic        status_done,
  input  logic [2:0]  status_gen,
  input  logic        status_pending,
  input  logic        status_armed,

  output logic [2:0]  counter_select,
  output logic        counter_clear,
  input  logic [31:0] counter_value
);

  localparam logic [31:0] ID_VALUE = 32'h4754_4301;

  // Register codes carried across the handshake
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_CMD = 4'h2;
  localparam logic [3:0] REG_PAGE_SEL = 4'h3;
  localparam logic [3:0] REG_PAGE_STATUS = 4'h4;

  // Address decode
  logic       is_id;
  logic       is_core;
  logic [3:0] core_code;

  always_comb begin
    is_id = 1'b0;
    is_core = 1'b1;
    core_code = REG_CTRL;
    case (apb_paddr)
      12'h000: begin
        is_id = 1'b1;
        is_core = 1'b0;
      end
      12'h004: core_code = REG_CTRL;
      12'h008: core_code = REG_STATUS;
      12'h00C: core_code = REG_CMD;
      12'h010: core_code = REG_PAGE_SEL;
      12'h014: core_code = REG_PAGE_STATUS;
      12'h040, 12'h044, 12'h048, 12'h04C,
      12'h050, 12'h054, 12'h058, 12'h05C: core_code = {1'b1, apb_paddr[4:2]};
      default: is_core = 1'b0;
    endcase
  end

  // Crossings
  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic core_out_of_reset;

  tc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  tc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  tc_sync u_core_out_of_reset (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_out_of_reset)
  );

  // pclk side
  typedef enum logic [1:0] {
    P_IDLE,
    P_REQUEST,
    P_RELEASE,
    P_SETTLE
  } pclk_state_t;

  pclk_state_t pclk_state;
  logic        access;
  logic        pready_reg;
  logic        pslverr_reg;
  logic [31:0] prdata_reg;
  logic [3:0]  held_code;
  logic        held_write;
  logic [8:0]  held_data;
  logic        response_error;
  logic [31:0] response_data;

  assign access = apb_psel & apb_penable & ~pready_reg;

  // After a request ends, and after a pclk reset, the acknowledge must be seen
  // low twice in a row. An acknowledge raised just before a request was
  // withdrawn by reset is then clear of the synchronizer before the next one.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pclk_state <= P_RELEASE;
      request <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
    end else begin
      pready_reg <= 1'b0;
      case (pclk_state)
        P_IDLE: begin
          if (access) begin
            if (is_core & core_out_of_reset) begin
              request <= 1'b1;
              pclk_state <= P_REQUEST;
            end else begin
              pready_reg <= 1'b1;
              pslverr_reg <= ~is_id;
            end
          end
        end
        P_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            pready_reg <= 1'b1;
            pslverr_reg <= response_error;
            pclk_state <= P_RELEASE;
          end
        end
        P_RELEASE: begin
          if (!acknowledge_sync) begin
            pclk_state <= P_SETTLE;
          end
        end
        P_SETTLE: begin
          pclk_state <= acknowledge_sync ? P_RELEASE : P_IDLE;
        end
        default: begin
          pclk_state <= P_RELEASE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if ((pclk_state == P_IDLE) & access) begin
      held_code <= core_code;
      held_write <= apb_pwrite;
      held_data <= apb_pwdata[8:0];
    end
  end

  always_ff @(posedge pclk) begin
    if ((pclk_state == P_IDLE) & access & ~(is_core & core_out_of_reset)) begin
      prdata_reg <= (is_id & ~apb_pwrite) ? ID_VALUE : 32'd0;
    end else if ((pclk_state == P_REQUEST) & acknowledge_sync) begin
      prdata_reg <= (held_write | response_error) ? 32'd0 : response_data;
    end
  end

  assign apb_prdata = prdata_reg;
  assign apb_pready = pready_reg & presetn;
  assign apb_pslverr = pslverr_reg;

  // clk side
  typedef enum logic [1:0] {
    C_IDLE,
    C_EXECUTE,
    C_STATUS
  } clk_state_t;

  clk_state_t clk_state;
  logic       start;
  logic       complete;
  logic [3:0] access_code;
  logic       access_write;
  logic [8:0] access_data;
  logic       write_execute;

  assign start = (clk_state == C_IDLE) & request_sync & ~acknowledge;
  assign complete = ((clk_state == C_EXECUTE) & ~((access_code == REG_PAGE_STATUS) & ~access_write))
                  | ((clk_state == C_STATUS) & status_done);
  assign write_execute = (clk_state == C_EXECUTE) & access_write;

  always_ff @(posedge clk) begin
    if (start) begin
      access_code <= held_code;
      access_write <= held_write;
      access_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_state <= C_IDLE;
      status_request <= 1'b0;
    end else begin
      status_request <= 1'b0;
      case (clk_state)
        C_IDLE: begin
          if (start) begin
            clk_state <= C_EXECUTE;
          end
        end
        C_EXECUTE: begin
          if ((access_code == REG_PAGE_STATUS) & ~access_write) begin
            status_request <= 1'b1;
            clk_state <= C_STATUS;
          end else begin
            clk_state <= C_IDLE;
          end
        end
        C_STATUS: begin
          if (status_done) begin
            clk_state <= C_IDLE;
          end
        end
        default: begin
          clk_state <= C_IDLE;
        end
      endcase
    end
  end

  // The acknowledge has no reset: in reset it follows the request and answers
  // with an error, so the handshake stays in step across a clk reset alone.
  always_ff @(posedge clk) begin
    if (!rst_n || acknowledge) begin
      acknowledge <= request_sync;
    end else begin
      acknowledge <= complete & request_sync;
    end
  end

  // The answer stays as it is while the acknowledge is high, in reset too: the pclk side samples
  // it once it sees the acknowledge. A reset that comes after the answer leaves it unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!acknowledge) begin
        response_error <= 1'b1;
      end
    end else if (complete) begin
      response_error <= 1'b0;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (clk_state == C_STATUS) begin
      response_data <= {27'd0, status_pending, status_armed, status_gen};
    end else if (clk_state == C_EXECUTE) begin
      case (access_code)
        REG_CTRL: response_data <= {30'd0, report_enable, lookup_enable};
        REG_STATUS: response_data <= {26'd0, scrub_done_flag, bump_count, scrub_busy, clear_busy};
        REG_PAGE_SEL: response_data <= {23'd0, page_select};
        default: response_data <= access_code[3] ? counter_value : 32'd0;
      endcase
    end
  end

  // Registers and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_enable <= 1'b1;
      report_enable <= 1'b1;
      page_select <= 9'd0;
      scrub_command <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (write_execute & (access_code == REG_CTRL)) begin
        lookup_enable <= access_data[0];
        report_enable <= access_data[1];
      end
      if (write_execute & (access_code == REG_PAGE_SEL)) begin
        page_select <= access_data;
      end
      scrub_command <= write_execute & (access_code == REG_CMD) & access_data[0];
      counter_clear <= write_execute & access_code[3];
    end
  end

  assign counter_select = access_code[2:0];

endmodule
