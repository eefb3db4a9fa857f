// Tag array: four 256 x 64 way macros with the reset clear, the scrub sweep and the bump count.
// After reset every set is cleared in 256 cycles. A scrub reads one set per slot granted by the
// lookup, and once cycle 3 has compared the ways' generations it writes back the stale ways as
// invalid in a second slot. Bumps are counted from the start of the last completed scrub.
module tc_tag_array (
  input  logic             clk,
  input  logic             rst_n,

  // Lookup access
  input  logic             tag_read,
  input  logic [7:0]       tag_read_set,
  input  logic             tag_write,
  input  logic [1:0]       tag_write_way,
  input  logic [7:0]       tag_write_set,
  input  logic [63:0]      tag_write_word,
  output logic [3:0][63:0] tag_words,

  // Scrub steps
  input  logic             scrub_grant,
  input  logic             scrub_result,
  input  logic [3:0]       scrub_stale,
  output logic             scrub_block,
  output logic             scrub_request,
  output logic             scrub_reading,
  output logic             scrub_urgent,
  output logic [7:0]       scrub_set,
  output logic             scrub_complete,
  input  logic             op_busy,
  input  logic             scrub_command,

  // Bumps and status
  input  logic [1:0]       bump_valid,
  output logic             clear_busy,
  output logic [2:0]       bump_count,
  output logic             hold_arms
);

  localparam logic [1:0] SCRUB_IDLE  = 2'd0;
  localparam logic [1:0] SCRUB_READ  = 2'd1;
  localparam logic [1:0] SCRUB_WAIT  = 2'd2;
  localparam logic [1:0] SCRUB_WRITE = 2'd3;

  function automatic logic [2:0] saturate_add(input logic [2:0] count, input logic [1:0] bumps);
    logic [3:0] sum;
    sum = {1'b0, count} + {2'b00, bumps};
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // Reset clear
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_busy) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Scrub sweep
  logic [1:0] scrub_state;
  logic       command_pending;
  logic       scrub_want;
  logic       scrub_start;
  logic       set_done;
  logic [3:0] stale_held;
  logic [2:0] wait_count;
  logic [2:0] running_count;
  logic [1:0] bumps;

  // A scrub that waits for an install or clear to finish already holds off the next one
  assign scrub_want = (scrub_state == SCRUB_IDLE) && ((bump_count >= 3'd3) || command_pending);
  assign scrub_start = scrub_want && !op_busy;
  assign scrub_block = (scrub_state != SCRUB_IDLE) || scrub_want;
  assign scrub_request = (scrub_state == SCRUB_READ) || (scrub_state == SCRUB_WRITE);
  assign scrub_reading = (scrub_state == SCRUB_READ);
  assign scrub_urgent = (wait_count >= 3'd5);

  // A set is done when its read finds nothing stale or when its write-back is granted
  assign set_done = ((scrub_state == SCRUB_WAIT) && scrub_result && (scrub_stale == 4'd0))
                 || ((scrub_state == SCRUB_WRITE) && scrub_grant);
  assign scrub_complete = set_done && (scrub_set == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state <= SCRUB_IDLE;
      command_pending <= 1'b0;
    end else begin
      if (scrub_start) begin
        command_pending <= 1'b0;
      end else if (scrub_command && (scrub_state == SCRUB_IDLE)) begin
        command_pending <= 1'b1;
      end
      case (scrub_state)
        SCRUB_IDLE: begin
          if (scrub_start) begin
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (scrub_grant) begin
            scrub_state <= SCRUB_WAIT;
          end
        end
        SCRUB_WAIT: begin
          if (scrub_result && (scrub_stale != 4'd0)) begin
            scrub_state <= SCRUB_WRITE;
          end else if (scrub_complete) begin
            scrub_state <= SCRUB_IDLE;
          end else if (set_done) begin
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_WRITE: begin
          if (scrub_complete) begin
            scrub_state <= SCRUB_IDLE;
          end else if (set_done) begin
            scrub_state <= SCRUB_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_start) begin
      scrub_set <= 8'd0;
    end else if (set_done) begin
      scrub_set <= scrub_set + 8'd1;
    end
    if (scrub_result) begin
      stale_held <= scrub_stale;
    end
  end

  // Cycles since the last granted slot, so that a running scrub takes one at least every 8
  // cycles: the count runs on while a step waits for its read's result, and the urgency at 5
  // adds the steal cycle and the slot itself
  always_ff @(posedge clk) begin
    if (!rst_n || (scrub_state == SCRUB_IDLE) || scrub_grant) begin
      wait_count <= 3'd0;
    end else if (wait_count != 3'd7) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Bump count. Bumps in the cycle a scrub starts count toward the next one.
  assign bumps = {1'b0, bump_valid[0]} + {1'b0, bump_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bump_count <= 3'd0;
      running_count <= 3'd0;
    end else begin
      if (scrub_complete) begin
        bump_count <= saturate_add(running_count, bumps);
      end else begin
        bump_count <= saturate_add(bump_count, bumps);
      end
      if (scrub_start) begin
        running_count <= saturate_add(3'd0, bumps);
      end else begin
        running_count <= saturate_add(running_count, bumps);
      end
    end
  end

  // Arms and retires also count the bumps registered and not yet applied
  assign hold_arms = (saturate_add(bump_count, bumps) >= 3'd6);

  // Way macros. Clears and scrub write-backs write the word with only the valid bit low.
  logic        clear_write;
  logic [63:0] write_word;

  assign clear_write = clear_busy || scrub_grant;
  assign write_word = {tag_write_word[63] && !clear_write, tag_write_word[62:0]};

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic       enable;
    logic       write;
    logic [7:0] address;

    always_comb begin
      if (clear_busy) begin
        enable = 1'b1;
        write = 1'b1;
        address = clear_set;
      end else if (scrub_grant) begin
        enable = scrub_reading || stale_held[w];
        write = !scrub_reading;
        address = scrub_set;
      end else if (tag_write) begin
        enable = (tag_write_way == 2'(w));
        write = 1'b1;
        address = tag_write_set;
      end else begin
        enable = tag_read;
        write = 1'b0;
        address = tag_read_set;
      end
    end

    tc_sram_256x64 u_way (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_word),
      .read_data  (tag_words[w])
    );
  end

endmodule
