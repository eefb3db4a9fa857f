// Front of the fetch pipeline, from the request register to the registered bundle address.
// Cycle 0 registers the request, cycle 1 hashes it and reads the four tag ways, cycle 2
// compares the tags, and cycle 3 selects the generations of the ways' pages, qualifies the
// hit and picks the way. Firmware operations and scrub steps travel through the same stages as
// tokens in slots that no request uses, so their tag accesses and completion keep request order.
module tc_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             lookup_enable,

  // Fetch requests
  input  logic             fetch_valid,
  output logic             fetch_ready,
  input  logic             fetch_seq,
  input  logic [39:0]      fetch_pc,
  input  logic [7:0]       fetch_ctx,
  input  logic [8:0]       fetch_page,
  input  logic [2:0]       fetch_gen,

  // Firmware operations
  input  logic             op_valid,
  output logic             op_ready,
  input  logic [1:0]       op_kind,
  input  logic [39:0]      op_pc,
  input  logic [7:0]       op_ctx,
  input  logic [1:0]       op_way,
  input  logic [10:0]      op_pointer,
  input  logic [8:0]       op_page,
  input  logic [2:0]       op_gen,
  output logic             op_done,
  output logic             op_busy,
  output logic [8:0]       armed_index,
  input  logic             armed_bit,

  // Tag array
  output logic             tag_read,
  output logic [7:0]       tag_read_set,
  output logic             tag_write,
  output logic [1:0]       tag_write_way,
  output logic [7:0]       tag_write_set,
  output logic [63:0]      tag_write_word,
  input  logic [3:0][63:0] tag_words,
  input  logic             clear_busy,

  // Scrub steps
  input  logic             scrub_block,
  input  logic             scrub_request,
  input  logic             scrub_reading,
  input  logic             scrub_urgent,
  input  logic [7:0]       scrub_set,
  output logic             scrub_grant,
  output logic             scrub_result,
  output logic [3:0]       scrub_stale,
  input  logic             scrub_complete,
  output logic             scrub_done_flag,

  // Line writes waiting for the bundle store
  input  logic             line_waited,

  // Generation table, page indexes as one-hot fields of bits 8:6, 5:3 and 2:0
  output logic [3:0][23:0] way_page,
  input  logic [3:0][2:0]  way_gen,

  // Beat to the bundle fetch, registered at the end of cycle 3
  output logic             beat_valid,
  output logic             beat_hit,
  output logic [12:0]      beat_addr,
  output logic [8:0]       beat_page,
  output logic [2:0]       beat_gen,

  // Counter events
  output logic             ev_lookup,
  output logic             ev_lookup_hit,
  output logic             ev_seq,
  output logic             ev_seq_miss,
  output logic             ev_install,
  output logic             ev_install_drop
);

  // Slot contents
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_SEQ    = 3'd2;
  localparam logic [2:0] KIND_CHECK  = 3'd3;
  localparam logic [2:0] KIND_MARK   = 3'd4;
  localparam logic [2:0] KIND_SCRUB  = 3'd5;

  // Firmware operation codes and sequencer states
  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_CLEAR   = 2'd1;

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_CHECK_SLOT = 3'd1;
  localparam logic [2:0] STATE_CHECK_WAIT = 3'd2;
  localparam logic [2:0] STATE_WRITE_SLOT = 3'd3;
  localparam logic [2:0] STATE_FENCE_SLOT = 3'd4;
  localparam logic [2:0] STATE_DRAIN      = 3'd5;
  localparam logic [2:0] STATE_DONE       = 3'd6;

  function automatic logic [7:0] set_hash(input logic [39:0] pc, input logic [7:0] ctx);
    return pc[7:0] ^ pc[15:8] ^ pc[23:16] ^ pc[31:24] ^ pc[39:32] ^ ctx;
  endfunction

  function automatic logic [23:0] decode_page(input logic [8:0] page);
    return {8'b1 << page[8:6], 8'b1 << page[5:3], 8'b1 << page[2:0]};
  endfunction

  function automatic logic is_request(input logic [2:0] kind);
    return (kind == KIND_LOOKUP) || (kind == KIND_SEQ);
  endfunction

  logic       steal;
  logic       accept;
  logic [2:0] op_state;

  // Request port
  assign fetch_ready = rst_n && !hold && !clear_busy && !steal;
  assign accept = fetch_valid && fetch_ready;

  // Cycle 0: request register at the west edge
  logic [2:0]  request_kind;
  logic [39:0] request_pc;
  logic [7:0]  request_ctx;
  logic [8:0]  request_page;
  logic [2:0]  request_gen;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_kind <= KIND_NONE;
    end else if (!hold) begin
      if (!accept) begin
        request_kind <= KIND_NONE;
      end else if (fetch_seq) begin
        request_kind <= KIND_SEQ;
      end else begin
        request_kind <= KIND_LOOKUP;
      end
    end
  end

  tc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_pc <= fetch_pc;
    request_ctx <= fetch_ctx;
    request_page <= fetch_page;
    request_gen <= fetch_gen;
  end

  // Cycle 1: slot grants. A slot is a cycle in which the request register is empty and the
  // pipeline moves; the tag macros are then free for one firmware operation or scrub step.
  logic [7:0] request_set;
  logic       slot_free;
  logic       op_wants_slot;
  logic       op_grant;

  assign request_set = set_hash(request_pc, request_ctx);
  assign slot_free = (request_kind == KIND_NONE) && !hold && !clear_busy;
  assign op_wants_slot = (op_state == STATE_CHECK_SLOT) || (op_state == STATE_WRITE_SLOT)
                      || (op_state == STATE_FENCE_SLOT);
  // An urgent scrub step goes before a waiting operation, so that a running scrub takes a slot
  // at least every 8 cycles while fences follow the bumps.
  logic scrub_first;

  assign scrub_first = scrub_request && scrub_urgent;
  assign op_grant = slot_free && op_wants_slot && !scrub_first;
  assign scrub_grant = slot_free && scrub_request && (!op_wants_slot || scrub_first);

  // Cycle 1: tag read. A held stage reads the row of the slot it holds again, so that the
  // macro output is still that slot's when the pipeline moves.
  logic [2:0] s1_kind;
  logic [7:0] s1_set;

  always_comb begin
    if (hold) begin
      tag_read = (s1_kind == KIND_LOOKUP) || (s1_kind == KIND_SCRUB);
      tag_read_set = s1_set;
    end else begin
      tag_read = (request_kind == KIND_LOOKUP);
      tag_read_set = request_set;
    end
  end

  // Cycle 1 to 2 register
  logic [39:0] s1_pc;
  logic [7:0]  s1_ctx;
  logic [8:0]  s1_page;
  logic [2:0]  s1_gen;
  logic        s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_kind <= KIND_NONE;
    end else if (!hold) begin
      if (request_kind != KIND_NONE) begin
        s1_kind <= request_kind;
      end else if (op_grant && (op_state == STATE_CHECK_SLOT)) begin
        s1_kind <= KIND_CHECK;
      end else if (op_grant) begin
        s1_kind <= KIND_MARK;
      end else if (scrub_grant && scrub_reading) begin
        s1_kind <= KIND_SCRUB;
      end else begin
        s1_kind <= KIND_NONE;
      end
    end
  end

  tc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      ((!hold && ((request_kind != KIND_NONE) || scrub_grant)) || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (request_kind != KIND_NONE) begin
      s1_set <= request_set;
    end else begin
      s1_set <= scrub_set;
    end
    s1_pc <= request_pc;
    s1_ctx <= request_ctx;
    s1_page <= request_page;
    s1_gen <= request_gen;
  end

  // Operation fields, held from acceptance to completion
  logic        op_install;
  logic [1:0]  op_way_held;
  logic [7:0]  op_set_held;
  logic [62:0] op_fields_held;
  logic        op_clk;
  logic        op_accept;

  assign op_ready = (op_state == STATE_IDLE) && rst_n && !clear_busy
                 && (op_kind[1] || !scrub_block);
  assign op_accept = op_valid && op_ready;

  tc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_accept || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_install <= (op_kind == OP_INSTALL);
    op_way_held <= op_way;
    op_set_held <= set_hash(op_pc, op_ctx);
    op_fields_held <= {op_ctx, op_pc[39:8], op_pointer, op_page, op_gen};
  end

  // A clear writes the word with only the valid bit low
  assign tag_write = op_grant && (op_state == STATE_WRITE_SLOT);
  assign tag_write_way = op_way_held;
  assign tag_write_set = op_set_held;
  assign tag_write_word = {op_install, op_fields_held};
  assign armed_index = op_fields_held[11:3];

  // Cycle 2: tag compare. Sequential fetches and install checks take way 0 with their own page
  // and generation, so that cycle 3 checks them with way 0's select. Page indexes are also
  // registered decoded, which takes the decode out of cycle 3.
  logic [2:0]       s2_kind;
  logic [3:0]       s2_match;
  logic [3:0][8:0]  s2_page;
  logic [3:0][23:0] s2_page_decoded;
  logic [3:0][2:0]  s2_gen;
  logic [3:0][12:0] s2_addr;
  logic             s2_clk;
  logic [3:0]       match_next;
  logic [3:0][8:0]  page_next;
  logic [3:0][2:0]  gen_next;
  logic [3:0][12:0] addr_next;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic lookup_match;

    assign lookup_match = (s1_kind == KIND_LOOKUP) && (tag_words[w][62:23] == {s1_ctx, s1_pc[39:8]});

    if (w == 0) begin : g_way0
      logic own_page;

      assign own_page = (s1_kind == KIND_SEQ) || (s1_kind == KIND_CHECK);
      assign match_next[0] = own_page || (tag_words[0][63] && (lookup_match || (s1_kind == KIND_SCRUB)));
      assign page_next[0] = (s1_kind == KIND_SEQ) ? s1_page
                          : (s1_kind == KIND_CHECK) ? op_fields_held[11:3] : tag_words[0][11:3];
      assign gen_next[0] = (s1_kind == KIND_SEQ) ? s1_gen
                         : (s1_kind == KIND_CHECK) ? op_fields_held[2:0] : tag_words[0][2:0];
      assign addr_next[0] = (s1_kind == KIND_SEQ) ? s1_pc[12:0] : {tag_words[0][22:12], 2'b00};
    end else begin : g_other
      assign match_next[w] = tag_words[w][63] && (lookup_match || (s1_kind == KIND_SCRUB));
      assign page_next[w] = tag_words[w][11:3];
      assign gen_next[w] = tag_words[w][2:0];
      assign addr_next[w] = {tag_words[w][22:12], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_kind <= KIND_NONE;
    end else if (!hold) begin
      s2_kind <= s1_kind;
    end
  end

  tc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      ((!hold && (s1_kind != KIND_NONE)) || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_match <= match_next;
    s2_page <= page_next;
    s2_page_decoded <= {decode_page(page_next[3]), decode_page(page_next[2]),
                        decode_page(page_next[1]), decode_page(page_next[0])};
    s2_gen <= gen_next;
    s2_addr <= addr_next;
  end

  // Cycle 3: generation compare, hit qualification and way select. The lowest matching way
  // wins, and a miss selects no way so that its address, page and generation are zero.
  logic [3:0]  generation_equal;
  logic [3:0]  way_hit;
  logic [3:0]  way_select;
  logic        qualify;
  logic        hit;
  logic [12:0] addr_selected;
  logic [8:0]  page_selected;
  logic [2:0]  gen_selected;
  logic [3:0]  scrub_stale_next;

  assign way_page = s2_page_decoded;

  // A completed scrub drops the lookup tag word that enters or stays in cycle 3 on the same edge,
  // and the lookup misses. The word was read before the scrub's last write-back, and a long hold
  // could bring its page's generation round to it again.
  logic s2_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_dropped <= 1'b0;
    end else if (scrub_complete) begin
      s2_dropped <= 1'b1;
    end else if (!hold) begin
      s2_dropped <= 1'b0;
    end
  end

  always_comb begin
    qualify = ((s2_kind == KIND_LOOKUP) && lookup_enable && !s2_dropped)
           || ((s2_kind == KIND_SEQ) && lookup_enable && !scrub_done_flag)
           || (s2_kind == KIND_CHECK);
    for (int w = 0; w < 4; w++) begin
      generation_equal[w] = (way_gen[w] == s2_gen[w]);
      way_hit[w] = s2_match[w] && generation_equal[w];
    end
    way_select[0] = qualify && way_hit[0];
    way_select[1] = qualify && way_hit[1] && !way_hit[0];
    way_select[2] = qualify && way_hit[2] && !way_hit[1] && !way_hit[0];
    way_select[3] = qualify && way_hit[3] && !way_hit[2] && !way_hit[1] && !way_hit[0];
    hit = |way_select;
    addr_selected = 13'd0;
    page_selected = 9'd0;
    gen_selected = 3'd0;
    for (int w = 0; w < 4; w++) begin
      addr_selected = addr_selected | ({13{way_select[w]}} & s2_addr[w]);
      page_selected = page_selected | ({9{way_select[w]}} & s2_page[w]);
      gen_selected = gen_selected | ({3{way_select[w]}} & s2_gen[w]);
    end
    scrub_stale_next = s2_match & ~generation_equal;
  end

  // Cycle 3 to 4 register: the registered bundle address
  logic [2:0] s3_kind;
  logic       s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_kind <= KIND_NONE;
      beat_hit <= 1'b0;
      scrub_result <= 1'b0;
      ev_lookup_hit <= 1'b0;
      ev_seq_miss <= 1'b0;
    end else begin
      if (!hold) begin
        s3_kind <= s2_kind;
        beat_hit <= hit;
      end
      scrub_result <= !hold && (s2_kind == KIND_SCRUB);
      ev_lookup_hit <= !hold && (s2_kind == KIND_LOOKUP) && hit;
      ev_seq_miss <= !hold && (s2_kind == KIND_SEQ) && !hit;
    end
  end

  tc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      ((!hold && is_request(s2_kind)) || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    beat_addr <= addr_selected;
    beat_page <= page_selected;
    beat_gen <= gen_selected;
  end

  always_ff @(posedge clk) begin
    scrub_stale <= scrub_stale_next;
  end

  assign beat_valid = is_request(s3_kind);

  // Scrub-done flag: a completed scrub or a core reset makes sequential fetches miss until the
  // next lookup passes cycle 3. A completion in the same cycle as that lookup leaves the flag set.
  // The reset sets every generation to 0 and disarms every page, so a translation continued from
  // before it could match its page's generation again with no store able to bump it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_done_flag <= 1'b1;
    end else if (scrub_complete) begin
      scrub_done_flag <= 1'b1;
    end else if (!hold && (s2_kind == KIND_LOOKUP)) begin
      scrub_done_flag <= 1'b0;
    end
  end

  // Operation sequencer. An install first sends a check token to cycle 3, then writes its way in
  // a second slot. Clears and installs write with a marker token, fences send the marker alone,
  // and the operation is done once the marker has passed the bundle read, so every request that
  // read the tag array before the write has left it.
  logic armed_sample;
  logic check_seen;
  logic check_passed;

  assign check_seen = (op_state == STATE_CHECK_WAIT) && (s3_kind == KIND_CHECK);
  assign check_passed = beat_hit && armed_sample;

  // The armed flag is sampled at the edge that registers the generation check, so both
  // describe the page in the same cycle.
  always_ff @(posedge clk) begin
    armed_sample <= armed_bit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= STATE_IDLE;
    end else begin
      case (op_state)
        STATE_IDLE: begin
          if (op_accept) begin
            if (op_kind == OP_INSTALL) begin
              op_state <= STATE_CHECK_SLOT;
            end else if (op_kind == OP_CLEAR) begin
              op_state <= STATE_WRITE_SLOT;
            end else begin
              op_state <= STATE_FENCE_SLOT;
            end
          end
        end
        STATE_CHECK_SLOT: begin
          if (op_grant) begin
            op_state <= STATE_CHECK_WAIT;
          end
        end
        STATE_CHECK_WAIT: begin
          if (check_seen && check_passed) begin
            op_state <= STATE_WRITE_SLOT;
          end else if (check_seen) begin
            op_state <= STATE_DONE;
          end
        end
        STATE_WRITE_SLOT, STATE_FENCE_SLOT: begin
          if (op_grant) begin
            op_state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!hold && (s3_kind == KIND_MARK)) begin
            op_state <= STATE_DONE;
          end
        end
        // Done lasts one cycle
        default: begin
          op_state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign op_done = (op_state == STATE_DONE);

  // Installs and clears keep the scrub from starting until they are done
  logic op_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_tag <= 1'b0;
    end else if (op_accept) begin
      op_tag <= !op_kind[1];
    end
  end

  assign op_busy = (op_state != STATE_IDLE) && op_tag;

  // Slot steals. Operations take a slot at once, scrub steps when the tag array marks them
  // urgent, and a line that has waited 8 cycles takes one when no empty slot is on its way to
  // the bundle read.
  logic need_slot;
  logic slot_coming;
  logic line_urgent;

  assign line_urgent = line_waited && is_request(request_kind) && is_request(s1_kind)
                    && is_request(s2_kind) && is_request(s3_kind);
  assign need_slot = op_wants_slot || (scrub_request && scrub_urgent) || line_urgent;
  assign slot_coming = (steal && !hold) || (request_kind == KIND_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal <= 1'b0;
    end else begin
      steal <= need_slot && !slot_coming && !clear_busy;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup <= 1'b0;
      ev_seq <= 1'b0;
      ev_install <= 1'b0;
      ev_install_drop <= 1'b0;
    end else begin
      ev_lookup <= accept && !fetch_seq;
      ev_seq <= accept && fetch_seq;
      ev_install <= tag_write && op_install;
      ev_install_drop <= check_seen && !check_passed;
    end
  end

endmodule
