`timescale 1ns/1ps
// Self-checking testbench of grimma_tc
module grimma_tc_tb;
  import grimma_tc_bench_pkg::*;

  // ports of the block
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic fetch_valid;
  logic fetch_ready;
  logic fetch_seq;
  logic [39:0] fetch_pc;
  logic [7:0] fetch_ctx;
  logic [8:0] fetch_page;
  logic [2:0] fetch_gen;
  logic bundle_valid;
  logic bundle_ready;
  logic [255:0] bundle_data;
  logic bundle_hit;
  logic [12:0] bundle_addr;
  logic [8:0] bundle_page;
  logic [2:0] bundle_gen;
  logic fill_line_valid;
  logic fill_line_ready;
  logic [9:0] fill_line_addr;
  logic [255:0] fill_line_data;
  logic fill_inst_valid;
  logic fill_inst_ready;
  logic [1:0] fill_inst_op;
  logic [95:0] fill_inst_data;
  logic store0_valid;
  logic store0_ready;
  logic [33:0] store0_line;
  logic store1_valid;
  logic store1_ready;
  logic [33:0] store1_line;
  logic report_valid;
  logic report_ready;
  logic [8:0] report_page;
  logic [2:0] report_gen;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  grimma_tc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_seq       (fetch_seq),
    .fetch_pc        (fetch_pc),
    .fetch_ctx       (fetch_ctx),
    .fetch_page      (fetch_page),
    .fetch_gen       (fetch_gen),
    .bundle_valid    (bundle_valid),
    .bundle_ready    (bundle_ready),
    .bundle_data     (bundle_data),
    .bundle_hit      (bundle_hit),
    .bundle_addr     (bundle_addr),
    .bundle_page     (bundle_page),
    .bundle_gen      (bundle_gen),
    .fill_line_valid (fill_line_valid),
    .fill_line_ready (fill_line_ready),
    .fill_line_addr  (fill_line_addr),
    .fill_line_data  (fill_line_data),
    .fill_inst_valid (fill_inst_valid),
    .fill_inst_ready (fill_inst_ready),
    .fill_inst_op    (fill_inst_op),
    .fill_inst_data  (fill_inst_data),
    .store0_valid    (store0_valid),
    .store0_ready    (store0_ready),
    .store0_line     (store0_line),
    .store1_valid    (store1_valid),
    .store1_ready    (store1_ready),
    .store1_line     (store1_line),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_page     (report_page),
    .report_gen      (report_gen),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Inputs as the drivers compute them. Only module code assigns the ports, since the
  // simulator does not wake the block's logic on writes made inside class methods.
  logic next_rst_n;
  logic next_scan_en;
  logic next_test_mode;
  logic [11:0] next_scan_in;
  logic next_fetch_valid;
  logic next_fetch_seq;
  logic [39:0] next_fetch_pc;
  logic [7:0] next_fetch_ctx;
  logic [8:0] next_fetch_page;
  logic [2:0] next_fetch_gen;
  logic next_bundle_ready;
  logic next_fill_line_valid;
  logic [9:0] next_fill_line_addr;
  logic [255:0] next_fill_line_data;
  logic next_fill_inst_valid;
  logic [1:0] next_fill_inst_op;
  logic [95:0] next_fill_inst_data;
  logic next_store0_valid;
  logic [33:0] next_store0_line;
  logic next_store1_valid;
  logic [33:0] next_store1_line;
  logic next_report_ready;
  logic next_presetn;
  logic next_apb_psel;
  logic next_apb_penable;
  logic next_apb_pwrite;
  logic [11:0] next_apb_paddr;
  logic [31:0] next_apb_pwdata;

  // run control and failures
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;
  longint pcycle = 0;
  real period_ns = 1.25;
  longint watchdog_cycles = 60000;
  bit test_finished = 0;
  bit trace = 0;
  int error_limit = 30;

  // bench random numbers, seeded from +seed
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  // stimulus items
  typedef struct packed {
    bit seq;
    logic [39:0] pc;
    logic [7:0] ctx;
    logic [8:0] page;
    logic [2:0] gen;
    int case_index;
    bit lookup_window;
    bit beat_window;
    bit store0;
    bit store1;
    logic [33:0] store0_line;
    logic [33:0] store1_line;
    bit trigger_fill;
  } request_t;

  typedef struct packed {
    bit is_line;
    logic [9:0] address;
    logic [255:0] data;
    logic [1:0] op;
    logic [95:0] op_data;
    bit with_next;
  } fill_item_t;

  request_t fetch_queue[$];
  fill_item_t triggered_fill;
  logic [33:0] store_queue0[$];
  logic [33:0] store_queue1[$];
  fill_item_t fill_queue[$];
  bit bundle_ready_queue[$];
  bit report_ready_queue[$];

  // driver state
  bit fetch_presenting = 0;
  request_t fetch_current;
  bit fetch_pause = 0;
  int fetch_gap_percent = 0;
  bit store_presenting[2] = '{0, 0};
  int store_gap_percent = 0;
  bit line_presenting = 0;
  bit inst_presenting = 0;
  fill_item_t line_current;
  fill_item_t inst_current;
  int fill_gap_percent = 0;
  int bundle_ready_percent = 100;
  int report_ready_percent = 100;
  bit core_reset_hold = 1;
  bit apb_reset_hold = 1;
  bit test_mode_on = 0;

  // transfers seen at the last edge
  bit fetch_taken = 0;
  bit store_taken[2] = '{0, 0};
  bit line_taken = 0;
  bit inst_taken = 0;
  longint line_valid_since = 0;
  longint inst_valid_since = 0;

  // scoreboard state

  typedef struct packed {
    request_t request;
    longint accept;
    bit no_backlog;
  } flight_t;

  typedef struct packed {
    int address;
    logic [255:0] data;
    longint accept;
    longint order;
    longint settle;
  } line_write_t;

  typedef struct packed {
    int set;
    int way;
    logic [63:0] word;
    longint ugen;
    int performed;
    bit install;
    logic [8:0] page;
    logic [2:0] generation;
    longint accept;
    longint order;
    longint settle;
  } tag_write_t;

  typedef struct packed {
    int page;
    bit maybe;
    longint visible_lo;
    longint visible_hi;
    longint request_hi;
    longint order;
    longint line_cycle;
    longint source;
  } bump_t;

  typedef struct packed {
    int index;
    int kind;
    logic [18:0] tag;
    logic [63:0] mask;
    longint accept;
    longint order;
    longint settle;
  } prot_write_t;

  typedef struct packed {
    int page;
    bit maybe;
    bit maybe_taken;
    longint lo;
    longint hi;
  } token_t;

  typedef struct packed {
    logic [1:0] old_value;
    logic [1:0] new_value;
    longint lo;
    longint hi;
  } ctrl_change_t;

  typedef struct packed {
    longint lo;
    longint hi;
  } scrub_window_t;

  typedef struct packed {
    logic [63:0] word;
    longint ugen;
    longint limit_order;
  } way_version_t;

  flight_t flights[$];
  longint head_present = -1;

  logic [255:0] line_data[1024];
  bit line_known[1024];
  line_write_t line_writes[$];

  logic [63:0] tag_words[256][4];
  longint tag_ugen[256][4];
  tag_write_t tag_writes[$];

  longint gen_base[512];
  bump_t bumps[$];

  bit armed[512];
  logic [18:0] prot_tag[512];
  logic [63:0] prot_mask[512];
  prot_write_t prot_writes[$];
  longint last_store_cycle[512];
  longint store_source = 0;

  token_t tokens[$];
  int last_report_page = -1;

  logic [1:0] ctrl_base = 2'b11;
  logic [1:0] ctrl_value = 2'b11;
  ctrl_change_t ctrl_changes[$];

  int scrub_count = 0;
  bit scrub_count_known = 1;
  bit scrub_running = 0;
  int scrub_bumps_during = 0;
  scrub_window_t scrub_windows[$];
  longint last_lookup_c3_lo = -1000;
  longint last_lookup_c3_hi = -1000;
  bit flag_seen_set = 0;
  longint flag_lookup_first = NEVER;

  longint count_low[8];
  longint count_high[8];

  longint fill_order = 0;
  bit fill_pending = 0;
  bit fill_transfer_prev = 0;
  longint last_fill_accept = -1000;
  longint last_bump_event = -1000;
  int page_select = 0;

  // pipeline quietness, for the strict timing checks
  bit quiet_ring[64];
  bit strict_ready = 1;
  bit strict_latency = 1;

  // measurements
  longint lookup_window_count = 0;
  longint lookup_window_first = -1;
  longint lookup_window_last = -1;
  longint beat_window_count = 0;
  longint beat_window_first = -1;
  longint beat_window_last = -1;
  longint latency_max = 0;
  longint beats_total = 0;
  longint hits_total = 0;
  logic last_beat_hit = 0;
  logic [12:0] last_beat_addr;
  logic [8:0] last_beat_page;
  logic [2:0] last_beat_gen;
  longint watch_address = -1;
  logic [39:0] watch_pc;
  bit watch_pc_valid = 0;
  longint watch_hits = 0;
  longint watch_misses = 0;
  logic [255:0] watch_data;
  bit watch_data_valid = 0;
  longint watch_bad_data = 0;

  typedef struct packed {
    longint accept;
    bit hit;
  } logged_beat_t;
  logged_beat_t beat_log[$];
  bit beat_log_on = 0;
  longint last_store_accept[2];

  // case file expectations
  logic [295:0] case_beats[4096];
  bit case_checks = 0;

  // model queries

  way_version_t version_list[$];

  // protection state: kind 0 ARM, 1 RETIRE, 2 disarm by a store hit

  localparam int PROT_ARM = 0;
  localparam int PROT_RETIRE = 1;
  localparam int PROT_STORE = 2;

  bit allow_ambiguous_store = 0;
  int ambiguous_stores = 0;

  // page report port

  bit report_prev_valid = 0;
  bit report_prev_ready = 0;
  logic [8:0] report_prev_page;
  logic [2:0] report_prev_gen;
  longint report_present = 0;
  int report_late = 0;
  longint report_taken = 0;
  longint report_gen_seen[512];

  // core monitor, sampled just before each rising clk edge

  bit reset_d1 = 1;
  bit reset_d2 = 1;
  bit reset_d3 = 1;
  bit core_reset_seen = 0;
  bit core_in_reset = 1;
  longint clear_start = NEVER;
  bit clear_checked = 1;
  longint first_ready_after_clear = -1;
  realtime core_reset_enter_time = 0;
  realtime core_reset_leave_time = 0;
  realtime core_reset_intervals_lo[$];
  realtime core_reset_intervals_hi[$];

  bit bundle_prev_valid = 0;
  bit bundle_prev_ready = 0;
  logic [255:0] bundle_prev_data;
  logic bundle_prev_hit;
  logic [12:0] bundle_prev_addr;
  logic [8:0] bundle_prev_page;
  logic [2:0] bundle_prev_gen;
  bit bundle_ready_prev = 0;
  longint request_number = 0;

  bit store_held[2] = '{0, 0};
  int store_held_bank[2] = '{0, 0};
  int store_wait[2] = '{0, 0};
  longint store_accepts = 0;
  longint store_conflicts = 0;
  int last_tie_winner[2] = '{-1, -1};

  // APB master and monitor on pclk

  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_data;
  bit apb_abort = 0;
  int apb_phase = 0;
  int apb_wait_states = 0;
  longint apb_completions = 0;
  logic [31:0] apb_result_data;
  bit apb_result_error = 0;
  bit apb_result_aborted = 0;
  bit apb_busy = 0;
  realtime apb_start_time = 0;
  bit apb_reset_d1 = 1;
  bit apb_reset_d2 = 1;
  bit apb_reset_seen = 0;
  bit apb_in_reset = 1;
  bit apb_completed = 0;
  int apb_result_waits = 0;
  longint apb_reset_release_pcycle = -1000;
  bit answer_reset_done = 0;
  realtime answer_fall = 0;

  // clocks: inputs change 0.2 ns after a rising edge and are sampled 0.1 ns before one

  event core_tick;
  event apb_tick;

  // firmware and decode helpers

  typedef struct packed {
    logic [39:0] pc;
    logic [7:0] ctx;
    logic [10:0] pointer;
    logic [27:0] page_number;
    int way;
  } translation_t;

  logic [255:0] firmware_line[1024];
  bit way_used[256][4];
  logic [63:0] firmware_mask[512];

  // case files written by the transaction model

  logic [279:0] case_fill[4096];
  logic [191:0] case_requests[4096];
  logic [31:0] case_counts[8];

  // directed runs

  translation_t translations[$];

  int loop_cases = 0;
  int loop_s4_seen = 0;
  int loop_s4_hits = 0;
  int loop_s5_seen = 0;

  bit traffic_on = 0;
  bit slot_watch = 0;
  longint slot_cycles[$];
  int decode_idle_cycles = 0;

  // constrained random traffic

  bit index_locked[512];
  bit index_used[512];
  bit bump_busy = 0;
  bit random_running = 0;
  int random_pointer = 0;

  class Bench;

    // failures and random numbers

    function void fail(string message);
      error_count++;
      if (error_count == 1) first_error = message;
      if (error_count <= error_limit) $display("ERROR core cycle %0d: %s", cycle, message);
    endfunction

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
      return value;
    endfunction

    function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    // drivers, applied 0.2 ns after each rising edge

    function request_t lookup_request(logic [39:0] pc, logic [7:0] ctx);
      request_t r;
      r = '0;
      r.seq = 0;
      r.pc = pc;
      r.ctx = ctx;
      r.page = 9'(random32());
      r.gen = 3'(random32());
      r.case_index = -1;
      return r;
    endfunction

    function request_t seq_request(logic [12:0] slot, logic [8:0] page, logic [2:0] generation);
      request_t r;
      r = '0;
      r.seq = 1;
      r.pc = {27'(random32()), slot};
      r.ctx = 8'(random32());
      r.page = page;
      r.gen = generation;
      r.case_index = -1;
      return r;
    endfunction

    function void drive_core();
      logic [39:0] junk_pc;

      next_rst_n = !core_reset_hold;
      next_scan_en = 0;
      next_test_mode = test_mode_on;
      next_scan_in = '0;

      // fetch port
      if (fetch_taken) fetch_presenting = 0;
      fetch_taken = 0;
      if (!fetch_presenting && fetch_queue.size() > 0 && !fetch_pause && !chance(fetch_gap_percent)) begin
        fetch_current = fetch_queue.pop_front();
        fetch_presenting = 1;
        if (fetch_current.store0) store_queue0.push_front(fetch_current.store0_line);
        if (fetch_current.store1) store_queue1.push_front(fetch_current.store1_line);
        if (fetch_current.trigger_fill) fill_queue.push_front(triggered_fill);
      end
      next_fetch_valid = fetch_presenting;
      if (fetch_presenting) begin
        next_fetch_seq = fetch_current.seq;
        next_fetch_pc = fetch_current.pc;
        next_fetch_ctx = fetch_current.ctx;
        next_fetch_page = fetch_current.page;
        next_fetch_gen = fetch_current.gen;
      end else begin
        junk_pc = {random32(), 8'(random32())};
        next_fetch_seq = random32() % 2;
        next_fetch_pc = junk_pc;
        next_fetch_ctx = 8'(random32());
        next_fetch_page = 9'(random32());
        next_fetch_gen = 3'(random32());
      end

      // store ports
      for (int p = 0; p < 2; p++) begin
        if (store_taken[p]) store_presenting[p] = 0;
        store_taken[p] = 0;
      end
      if (!store_presenting[0] && store_queue0.size() > 0 && !chance(store_gap_percent)) begin
        next_store0_line = store_queue0.pop_front();
        store_presenting[0] = 1;
      end
      if (!store_presenting[1] && store_queue1.size() > 0 && !chance(store_gap_percent)) begin
        next_store1_line = store_queue1.pop_front();
        store_presenting[1] = 1;
      end
      next_store0_valid = store_presenting[0];
      next_store1_valid = store_presenting[1];
      if (!store_presenting[0]) next_store0_line = {random32(), 2'(random32())};
      if (!store_presenting[1]) next_store1_line = {random32(), 2'(random32())};

      // fill links in firmware order
      if (line_taken) line_presenting = 0;
      if (inst_taken) inst_presenting = 0;
      line_taken = 0;
      inst_taken = 0;
      if (!line_presenting && !inst_presenting && fill_queue.size() > 0 && !chance(fill_gap_percent)) begin
        fill_item_t item;
        item = fill_queue.pop_front();
        if (item.is_line) begin
          line_current = item;
          line_presenting = 1;
          line_valid_since = cycle;
        end else begin
          inst_current = item;
          inst_presenting = 1;
          inst_valid_since = cycle;
        end
        if (item.with_next && fill_queue.size() > 0) begin
          item = fill_queue.pop_front();
          if (item.is_line) begin
            line_current = item;
            line_presenting = 1;
            line_valid_since = cycle;
          end else begin
            inst_current = item;
            inst_presenting = 1;
            inst_valid_since = cycle;
          end
        end
      end
      next_fill_line_valid = line_presenting;
      next_fill_line_addr = line_presenting ? line_current.address : 10'(random32());
      next_fill_line_data = line_presenting ? line_current.data : random256();
      next_fill_inst_valid = inst_presenting;
      next_fill_inst_op = inst_presenting ? inst_current.op : 2'(random32());
      next_fill_inst_data = inst_presenting ? inst_current.op_data : {random32(), random32(), random32()};

      // ready inputs
      if (bundle_ready_queue.size() > 0) next_bundle_ready = bundle_ready_queue.pop_front();
      else next_bundle_ready = chance(bundle_ready_percent);
      if (report_ready_queue.size() > 0) next_report_ready = report_ready_queue.pop_front();
      else next_report_ready = chance(report_ready_percent);
    endfunction

    // scoreboard

    function void model_core_reset();
      flights.delete();
      head_present = -1;
      foreach (line_writes[i]) begin
        if (line_writes[i].settle == NEVER) line_known[line_writes[i].address] = 0;
        else begin
          line_data[line_writes[i].address] = line_writes[i].data;
          line_known[line_writes[i].address] = 1;
        end
      end
      line_writes.delete();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          tag_words[s][w] = '0;
          tag_ugen[s][w] = 0;
        end
      end
      tag_writes.delete();
      for (int p = 0; p < 512; p++) begin
        gen_base[p] = 0;
        armed[p] = 0;
        prot_tag[p] = '0;
        prot_mask[p] = '0;
        last_store_cycle[p] = -1000;
      end
      bumps.delete();
      prot_writes.delete();
      tokens.delete();
      last_report_page = -1;
      ctrl_base = 2'b11;
      ctrl_value = 2'b11;
      ctrl_changes.delete();
      scrub_count = 0;
      scrub_count_known = 1;
      scrub_running = 0;
      scrub_bumps_during = 0;
      scrub_windows.delete();
      last_lookup_c3_lo = -1000;
      last_lookup_c3_hi = -1000;
      // the reset sets the scrub-done flag, so sequential fetches miss until the first lookup
      flag_seen_set = 1;
      flag_lookup_first = NEVER;
      for (int k = 0; k < 8; k++) begin
        count_low[k] = 0;
        count_high[k] = 0;
      end
      page_select = 0;
    endfunction

    // Values of CTRL that a read somewhere in [lo, hi] can see
    function logic [3:0] ctrl_possible(longint lo, longint hi);
      logic [3:0] seen;
      logic [1:0] value;
      longint start;
      seen = '0;
      value = ctrl_base;
      start = -NEVER;
      foreach (ctrl_changes[i]) begin
        if (start <= hi && ctrl_changes[i].hi >= lo) seen[value] = 1;
        value = ctrl_changes[i].new_value;
        start = ctrl_changes[i].lo;
      end
      if (start <= hi) seen[value] = 1;
      return seen;
    endfunction

    function void enable_possible(int bit_index, longint lo, longint hi, output bit can_one, output bit can_zero);
      logic [3:0] seen;
      seen = ctrl_possible(lo, hi);
      can_one = 0;
      can_zero = 0;
      for (int v = 0; v < 4; v++) begin
        if (seen[v]) begin
          if (v[bit_index]) can_one = 1;
          else can_zero = 1;
        end
      end
    endfunction

    // Generation range of a page over a read window; also the line limits that a
    // hit on an older generation implies (lines after the latest unseen bump).
    function void gen_range(int page, longint lo, longint hi, bit for_request,
                                      output longint low, output longint high,
                                      output longint limit_order, output longint limit_cycle);
      longint latest;
      low = gen_base[page];
      high = low;
      limit_order = NEVER;
      limit_cycle = NEVER;
      latest = -NEVER;
      foreach (bumps[i]) begin
        if (bumps[i].page == page) begin
          longint sure;
          sure = for_request ? bumps[i].request_hi : bumps[i].visible_hi;
          if (!bumps[i].maybe && sure <= lo) begin
            low++;
            high++;
          end else if (bumps[i].visible_lo <= hi) begin
            high++;
            if (bumps[i].visible_lo >= latest) begin
              latest = bumps[i].visible_lo;
              limit_order = bumps[i].order;
              limit_cycle = bumps[i].line_cycle;
            end
          end
        end
      end
    endfunction

    // Tag words of one way that a request may read
    function void way_versions(int set, int way, longint accept, longint read_hi);
      way_version_t applied[$];
      way_version_t entry;
      version_list.delete();
      entry.word = tag_words[set][way];
      entry.ugen = tag_ugen[set][way];
      entry.limit_order = NEVER;
      version_list.push_back(entry);
      foreach (tag_writes[i]) begin
        if (tag_writes[i].set == set && tag_writes[i].way == way) begin
          bit certain;
          bit possible;
          certain = tag_writes[i].settle < accept;
          possible = certain || (accept > tag_writes[i].accept && tag_writes[i].accept + 1 <= read_hi);
          if (!possible) break;
          if (tag_writes[i].performed == 0) continue;
          applied.delete();
          foreach (version_list[v]) begin
            entry = version_list[v];
            entry.word = tag_writes[i].word;
            entry.ugen = tag_writes[i].ugen;
            entry.limit_order = NEVER;
            applied.push_back(entry);
          end
          if (certain && tag_writes[i].performed == 1) begin
            version_list = applied;
          end else begin
            if (tag_writes[i].performed == 1) begin
              foreach (version_list[v]) version_list[v].limit_order = min2(version_list[v].limit_order, tag_writes[i].order);
            end
            foreach (applied[v]) version_list.push_back(applied[v]);
          end
          if (version_list.size() > 16) version_list = version_list[0:15];
        end
      end
    endfunction

    // Do the slots of a beat match the bundle store as a request may have read it?
    function bit slots_match(logic [12:0] address, logic [255:0] data, longint accept, longint present,
                                       longint limit_order, longint limit_cycle);
      int first_line;
      bit ok;
      first_line = int'(address) >> 3;
      ok = 1;
      for (int part = 0; part < 2; part++) begin
        int line;
        logic [255:0] candidates[$];
        bit unknown;
        bit part_ok;
        line = (first_line + part) % 1024;
        unknown = !line_known[line];
        if (!unknown) candidates.push_back(line_data[line]);
        foreach (line_writes[i]) begin
          if (line_writes[i].address == line) begin
            if (line_writes[i].settle < accept) begin
              candidates.delete();
              candidates.push_back(line_writes[i].data);
              unknown = 0;
            end else if (line_writes[i].accept + 4 < present && line_writes[i].order <= limit_order &&
                         line_writes[i].accept <= limit_cycle) begin
              candidates.push_back(line_writes[i].data);
            end
          end
        end
        part_ok = unknown;
        foreach (candidates[k]) begin
          bit same;
          same = 1;
          for (int j = 0; j < 8; j++) begin
            int slot;
            slot = (int'(address) + j) % 8192;
            if ((slot >> 3) == line && data[32*j +: 32] != candidates[k][32*(slot % 8) +: 32]) same = 0;
          end
          if (same) part_ok = 1;
        end
        if (!part_ok) ok = 0;
      end
      return ok;
    endfunction

    // Expected slots from the settled bundle store, for messages
    function logic [255:0] settled_slots(logic [12:0] address);
      logic [255:0] value;
      for (int j = 0; j < 8; j++) begin
        int slot;
        slot = (int'(address) + j) % 8192;
        value[32*j +: 32] = line_data[slot >> 3][32*(slot % 8) +: 32];
      end
      return value;
    endfunction

    // Scrub-done flag as a sequential fetch may see it: 0 clear, 1 maybe, 2 set
    function int flag_state(longint c3_lo, longint c3_hi);
      int state;
      state = flag_seen_set ? 2 : 0;
      foreach (scrub_windows[i]) begin
        if (scrub_windows[i].hi < last_lookup_c3_lo) continue;
        if (scrub_windows[i].lo > c3_hi) continue;
        if (scrub_windows[i].lo > last_lookup_c3_hi && scrub_windows[i].hi < c3_lo) state = 2;
        else if (state == 0) state = 1;
      end
      return state;
    endfunction

    // Scrub-done flag as a STATUS read over cycles [lo, hi] may see it: 0 clear, 1 set, 2 either
    function int flag_read_state(longint lo, longint hi);
      if (scrub_running) return 2;
      if (flag_seen_set) return (flag_lookup_first == NEVER || flag_lookup_first + 3 > hi) ? 1 : 2;
      if (last_lookup_c3_hi >= lo) return 2;
      foreach (scrub_windows[i]) if (scrub_windows[i].hi >= last_lookup_c3_lo) return 2;
      return 0;
    endfunction

    function string beat_text(logic hit, logic [12:0] address, logic [8:0] page, logic [2:0] generation);
      return $sformatf("hit %0d addr %0d page %0d gen %0d", hit, address, page, generation);
    endfunction

    function void check_beat(flight_t flight, longint present, logic hit, logic [12:0] address,
                                       logic [8:0] page, logic [2:0] generation, logic [255:0] data);
      request_t r;
      longint c3_lo;
      longint c3_hi;
      longint tag_hi;
      bit enable_one;
      bit enable_zero;
      bit hit_ok;
      bit miss_ok;
      string expected;
      r = flight.request;
      c3_lo = flight.accept + 3;
      c3_hi = max2(present - 5, c3_lo);
      tag_hi = max2(present - 7, flight.accept + 1);
      enable_possible(0, c3_lo, c3_hi, enable_one, enable_zero);
      hit_ok = 0;
      miss_ok = enable_zero;
      expected = "";

      if (!r.seq) begin
        logic [7:0] set;
        bit earlier_can_miss;
        set = tag_set(r.pc, r.ctx);
        earlier_can_miss = 1;
        for (int w = 0; w < 4; w++) begin
          bit way_can_miss;
          way_can_miss = 0;
          way_versions(set, w, flight.accept, tag_hi);
          foreach (version_list[v]) begin
            logic [63:0] word;
            longint low;
            longint high;
            longint limit_order;
            longint limit_cycle;
            longint ugen;
            word = version_list[v].word;
            ugen = version_list[v].ugen;
            if (!(word[63] && word[62:55] == r.ctx && word[54:23] == r.pc[39:8])) begin
              way_can_miss = 1;
              continue;
            end
            gen_range(int'(word[11:3]), c3_lo, c3_hi, 1, low, high, limit_order, limit_cycle);
            if (!(low == high && low == ugen)) way_can_miss = 1;
            if (ugen >= low && ugen <= high && enable_one && earlier_can_miss) begin
              if (expected == "") expected = $sformatf("way %0d: %s", w, beat_text(1, {word[22:12], 2'b00}, word[11:3], word[2:0]));
              if (hit && address == {word[22:12], 2'b00} && page == word[11:3] && generation == word[2:0]) begin
                longint order_bound;
                longint cycle_bound;
                order_bound = version_list[v].limit_order;
                cycle_bound = NEVER;
                if (ugen < high) begin
                  order_bound = min2(order_bound, limit_order);
                  cycle_bound = limit_cycle;
                end
                if (slots_match(address, data, flight.accept, present, order_bound, cycle_bound)) hit_ok = 1;
              end
            end
          end
          if (!way_can_miss) begin
            earlier_can_miss = 0;
          end
        end
        if (earlier_can_miss) miss_ok = 1;
        // a scrub that completes while the lookup holds its tag word in cycle 2 or 3 drops it
        foreach (scrub_windows[i]) begin
          if (scrub_windows[i].lo <= c3_hi && scrub_windows[i].hi >= flight.accept + 2) miss_ok = 1;
        end
      end else begin
        longint low;
        longint high;
        longint limit_order;
        longint limit_cycle;
        bit gen_can_hit;
        bit gen_can_miss;
        bit needs_limit;
        int flag;
        gen_range(int'(r.page), c3_lo, c3_hi, 1, low, high, limit_order, limit_cycle);
        gen_can_hit = 0;
        gen_can_miss = 0;
        needs_limit = 1;
        for (longint g = low; g <= high && g < low + 9; g++) begin
          if (3'(g) == r.gen) begin
            gen_can_hit = 1;
            if (g == high) needs_limit = 0;
          end else begin
            gen_can_miss = 1;
          end
        end
        flag = flag_state(c3_lo, c3_hi);
        if (gen_can_miss || flag != 0) miss_ok = 1;
        if (gen_can_hit && enable_one && flag != 2) begin
          expected = beat_text(1, r.pc[12:0], r.page, r.gen);
          if (hit && address == r.pc[12:0] && page == r.page && generation == r.gen) begin
            if (slots_match(address, data, flight.accept, present, needs_limit ? limit_order : NEVER,
                            needs_limit ? limit_cycle : NEVER)) hit_ok = 1;
          end
        end
        if (hit) begin
          flag_seen_set = 0;
        end else if (!gen_can_miss && !enable_zero && flag != 0) begin
          flag_seen_set = 1;
          flag_lookup_first = NEVER;
          foreach (flights[i]) begin
            if (!flights[i].request.seq) begin
              flag_lookup_first = flights[i].accept;
              break;
            end
          end
        end
      end

      if (trace) $display("CHECK %0d request of %0d %s pc %h: got %s, hit_ok %0d miss_ok %0d expected %s", cycle, flight.accept,
                          r.seq ? "seq" : "lookup", r.pc, beat_text(hit, address, page, generation), hit_ok, miss_ok, expected);
      if (hit) begin
        if (!hit_ok) begin
          fail($sformatf("%s for pc %h ctx %h page %0d gen %0d accepted in cycle %0d: got %s, expected %s",
                         r.seq ? "sequential fetch" : "lookup", r.pc, r.ctx, r.page, r.gen, flight.accept,
                         beat_text(hit, address, page, generation), expected == "" ? "a miss" : expected));
          $display("  data got      %h", data);
          $display("  data settled  %h", settled_slots(address));
        end
      end else begin
        if (!miss_ok) begin
          fail($sformatf("%s for pc %h ctx %h page %0d gen %0d accepted in cycle %0d: got a miss, expected %s",
                         r.seq ? "sequential fetch" : "lookup", r.pc, r.ctx, r.page, r.gen, flight.accept, expected));
        end
        if (address != 0 || page != 0 || generation != 0 || data != 0) begin
          fail($sformatf("miss beat for the request of cycle %0d carries nonzero fields: addr %0d page %0d gen %0d data %h",
                         flight.accept, address, page, generation, data));
        end
      end

      // case file expectation
      if (r.case_index >= 0) begin
        logic [295:0] e;
        bit either;
        e = case_beats[r.case_index];
        either = e[293];
        if (hit) begin
          if (!e[292] || address != e[272:260] || page != e[284:276] || generation != e[290:288] || data != e[255:0]) begin
            fail($sformatf("case beat %0d: got %s, file expects %s%s", r.case_index, beat_text(hit, address, page, generation),
                           beat_text(e[292], e[272:260], e[284:276], e[290:288]), either ? " or a miss" : ""));
            $display("  data got  %h", data);
            $display("  data file %h", e[255:0]);
          end
        end else if (e[292] && !either) begin
          fail($sformatf("case beat %0d: got a miss, file expects %s", r.case_index,
                         beat_text(e[292], e[272:260], e[284:276], e[290:288])));
        end
      end

      // counters and lookups
      if (!r.seq) begin
        if (hit) begin
          count_low[COUNT_LOOKUP_HITS]++;
          count_high[COUNT_LOOKUP_HITS]++;
        end
        last_lookup_c3_lo = c3_lo;
        last_lookup_c3_hi = c3_hi;
        flag_seen_set = 0;
      end else if (!hit) begin
        count_low[COUNT_SEQUENTIAL_MISSES]++;
        count_high[COUNT_SEQUENTIAL_MISSES]++;
      end
      beats_total++;
      if (hit) hits_total++;
      last_beat_hit = hit;
      last_beat_addr = address;
      last_beat_page = page;
      last_beat_gen = generation;
      if (beat_log_on) begin
        logged_beat_t entry;
        entry.accept = flight.accept;
        entry.hit = hit;
        beat_log.push_back(entry);
      end
      if ((r.seq && longint'(r.pc[12:0]) == watch_address) || (!r.seq && r.pc == watch_pc && watch_pc_valid)) begin
        if (hit) begin
          watch_hits++;
          if (watch_data_valid && data != watch_data) watch_bad_data++;
        end else begin
          watch_misses++;
        end
      end
    endfunction

    // protection and generation model

    // State of an index for a check somewhere in [lo, hi], or for a store accepted in lo. A store
    // hit before a store is always seen by it, since one bank takes its stores in order.
    function void prot_state(int index, longint lo, longint hi, bit for_store, bit projected,
                             output bit is_armed, output logic [18:0] tag, output logic [63:0] mask,
                             output bit ambiguous);
      is_armed = armed[index];
      tag = prot_tag[index];
      mask = prot_mask[index];
      ambiguous = 0;
      foreach (prot_writes[i]) begin
        bit apply;
        if (prot_writes[i].index != index) continue;
        apply = 0;
        if (projected) begin
          apply = 1;
        end else if (for_store && prot_writes[i].kind == PROT_STORE) begin
          apply = prot_writes[i].accept <= lo + 1;
        end else if (for_store) begin
          // a store accepted by the operation's transfer is checked before it, one after its completion after it
          if (prot_writes[i].settle < lo) apply = 1;
          else if (lo > prot_writes[i].accept) ambiguous = 1;
        end else if (prot_writes[i].settle < lo) begin
          apply = 1;
        end else if (prot_writes[i].accept + 1 <= hi) begin
          ambiguous = 1;
        end
        if (apply) begin
          case (prot_writes[i].kind)
            PROT_ARM: begin
              is_armed = 1;
              tag = prot_writes[i].tag;
              mask = prot_writes[i].mask;
            end
            default: is_armed = 0;
          endcase
        end
      end
    endfunction

    function void add_count(int counter, int low_step, int high_step);
      count_low[counter] += low_step;
      count_high[counter] += high_step;
    endfunction

    function void scrub_bump();
      if (scrub_count < 7) scrub_count++;
      if (scrub_running) begin
        scrub_bumps_during++;
      end else if (scrub_count >= 3) begin
        scrub_window_t window;
        scrub_running = 1;
        scrub_bumps_during = 0;
        window.lo = cycle + 200;
        window.hi = NEVER;
        scrub_windows.push_back(window);
      end
    endfunction

    function void scrub_command();
      if (!scrub_running) begin
        scrub_window_t window;
        scrub_running = 1;
        scrub_bumps_during = 0;
        window.lo = cycle + 200;
        window.hi = NEVER;
        scrub_windows.push_back(window);
      end
    endfunction

    // STATUS shows no scrub: the running one has completed
    function void scrub_seen_idle();
      if (scrub_running) begin
        scrub_running = 0;
        if (scrub_windows.size() > 0 && scrub_windows[$].hi == NEVER) scrub_windows[$].hi = cycle;
        scrub_count = scrub_bumps_during;
        if (scrub_bumps_during >= 3) scrub_count_known = 0;
        scrub_bumps_during = 0;
      end
    endfunction

    function void model_store(logic [33:0] line, longint s);
      int index;
      bit is_armed;
      logic [18:0] tag;
      logic [63:0] mask;
      bit ambiguous;
      bit hit;
      index = int'(line[14:6]);
      last_store_cycle[index] = s;
      prot_state(index, s, s, 1, 0, is_armed, tag, mask, ambiguous);
      hit = is_armed && tag == line[33:15] && mask[line[5:0]];
      if (ambiguous) begin
        if (!allow_ambiguous_store) fail($sformatf("bench: store to page index %0d races a protection write", index));
        // a maybe hit: allowed but not required to bump and report
        begin
          bump_t b;
          token_t t;
          b.page = index;
          b.maybe = 1;
          b.visible_lo = s + 3;
          b.visible_hi = NEVER;
          b.request_hi = NEVER;
          b.order = NEVER;
          b.line_cycle = s + 5;
          b.source = ++store_source;
          bumps.push_back(b);
          t.page = index;
          t.maybe = 1;
          t.maybe_taken = 0;
          t.lo = s + 3;
          t.hi = s + 6;
          tokens.push_back(t);
          add_count(COUNT_STORE_HITS, 0, 1);
          ambiguous_stores++;
        end
        return;
      end
      if (hit) begin
        prot_write_t w;
        bump_t b;
        token_t t;
        w.index = index;
        w.kind = PROT_STORE;
        w.tag = '0;
        w.mask = '0;
        w.accept = s + 1;
        w.order = NEVER;
        w.settle = s + 4;
        prot_writes.push_back(w);
        b.page = index;
        b.maybe = 0;
        b.visible_lo = s + 3;
        b.visible_hi = s + 6;
        b.request_hi = s + 6;
        b.order = NEVER;
        b.line_cycle = s + 5;
        b.source = ++store_source;
        bumps.push_back(b);
        t.page = index;
        t.maybe = 0;
        t.maybe_taken = 0;
        t.lo = s + 3;
        t.hi = s + 6;
        tokens.push_back(t);
        add_count(COUNT_STORE_HITS, 1, 1);
        last_bump_event = s;
        scrub_bump();
      end
    endfunction

    function void fill_bump(int index, longint c, longint order);
      bump_t b;
      b.page = index;
      b.maybe = 0;
      b.visible_lo = c + 1;
      b.visible_hi = NEVER;
      b.request_hi = NEVER;
      b.order = order;
      b.line_cycle = NEVER;
      b.source = 0;
      bumps.push_back(b);
      last_bump_event = c;
      scrub_bump();
    endfunction

    // An install is checked once, somewhere between its acceptance and its settling
    function void decide_install(int k, longint c);
      tag_write_t w;
      bit is_armed;
      logic [18:0] tag;
      logic [63:0] mask;
      bit ambiguous;
      longint low;
      longint high;
      longint limit_order;
      longint limit_cycle;
      w = tag_writes[k];
      prot_state(int'(w.page), w.accept + 1, c, 0, 0, is_armed, tag, mask, ambiguous);
      gen_range(int'(w.page), w.accept + 1, c, 0, low, high, limit_order, limit_cycle);
      if (!ambiguous && low == high) begin
        if (is_armed && 3'(low) == w.generation) begin
          tag_writes[k].performed = 1;
          tag_writes[k].ugen = low;
          add_count(COUNT_INSTALLS, 1, 0);
          add_count(COUNT_INSTALL_DROPS, 0, -1);
        end else begin
          tag_writes[k].performed = 0;
          add_count(COUNT_INSTALLS, 0, -1);
          add_count(COUNT_INSTALL_DROPS, 1, 0);
        end
      end else begin
        bit matched;
        matched = 0;
        for (longint g = low; g <= high; g++) begin
          if (3'(g) == w.generation) begin
            tag_writes[k].ugen = g;
            matched = 1;
          end
        end
        if (!matched) begin
          tag_writes[k].performed = 0;
          add_count(COUNT_INSTALLS, 0, -1);
          add_count(COUNT_INSTALL_DROPS, 1, 0);
        end else begin
          tag_writes[k].performed = 2;
        end
      end
    endfunction

    // Every transfer held by the fill unit is complete by the first later cycle in which a fill ready is high
    function void settle_operations(longint c);
      foreach (tag_writes[k]) begin
        if (tag_writes[k].settle == NEVER) begin
          tag_writes[k].settle = c;
          if (tag_writes[k].install) decide_install(k, c);
        end
      end
      foreach (prot_writes[i]) begin
        if (prot_writes[i].settle == NEVER) prot_writes[i].settle = c;
      end
      foreach (bumps[i]) begin
        if (!bumps[i].maybe && bumps[i].visible_hi == NEVER) begin
          bumps[i].visible_hi = c;
          bumps[i].request_hi = c;
        end
      end
    endfunction

    function void settle_lines(longint c);
      foreach (line_writes[i]) begin
        if (line_writes[i].settle == NEVER) begin
          line_writes[i].settle = c;
          add_count(COUNT_LINES, 1, 0);
        end
      end
    endfunction

    function void model_line(logic [9:0] address, logic [255:0] data, longint c);
      line_write_t w;
      w.address = int'(address);
      w.data = data;
      w.accept = c;
      w.order = ++fill_order;
      w.settle = NEVER;
      line_writes.push_back(w);
      add_count(COUNT_LINES, 0, 1);
      last_fill_accept = c;
    endfunction

    function void model_operation(logic [1:0] op, logic [95:0] data, longint c);
      longint order;
      order = ++fill_order;
      last_fill_accept = c;
      case (op)
        OP_INSTALL, OP_CLEAR: begin
          tag_write_t w;
          w.set = int'(tag_set(data[39:0], data[47:40]));
          w.way = int'(data[72:71]);
          w.install = (op == OP_INSTALL);
          w.page = data[67:59];
          w.generation = data[70:68];
          w.word = w.install ? tag_word(data[39:0], data[47:40], data[58:48], data[67:59], data[70:68]) : 64'b0;
          w.ugen = 0;
          w.performed = w.install ? 2 : 1;
          w.accept = c;
          w.order = order;
          w.settle = NEVER;
          tag_writes.push_back(w);
          if (w.install) begin
            add_count(COUNT_INSTALLS, 0, 1);
            add_count(COUNT_INSTALL_DROPS, 0, 1);
          end
        end
        OP_ARM: begin
          prot_write_t w;
          bit is_armed;
          logic [18:0] tag;
          logic [63:0] mask;
          bit ambiguous;
          w.index = int'(data[8:0]);
          w.kind = PROT_ARM;
          w.tag = data[27:9];
          w.mask = data[91:28];
          w.accept = c;
          w.order = order;
          w.settle = NEVER;
          prot_state(w.index, c, c, 0, 1, is_armed, tag, mask, ambiguous);
          if (last_store_cycle[w.index] + 6 >= c && !allow_ambiguous_store)
            fail($sformatf("bench: ARM of page index %0d races a store", w.index));
          if (is_armed && tag != w.tag) fill_bump(w.index, c, order);
          prot_writes.push_back(w);
        end
        OP_RETIRE: begin
          prot_write_t w;
          w.index = int'(data[8:0]);
          w.kind = PROT_RETIRE;
          w.tag = '0;
          w.mask = '0;
          w.accept = c;
          w.order = order;
          w.settle = NEVER;
          if (last_store_cycle[w.index] + 6 >= c) fail($sformatf("bench: RETIRE of page index %0d races a store", w.index));
          fill_bump(w.index, c, order);
          prot_writes.push_back(w);
        end
      endcase
    endfunction

    // Fold records that no request in flight can still see otherwise
    function void fold_records();
      longint oldest;
      oldest = (flights.size() > 0) ? flights[0].accept : cycle;
      while (line_writes.size() > 0 && line_writes[0].settle != NEVER && line_writes[0].settle + 2 < oldest &&
             line_writes[0].settle + 64 < cycle) begin
        line_data[line_writes[0].address] = line_writes[0].data;
        line_known[line_writes[0].address] = 1;
        void'(line_writes.pop_front());
      end
      while (tag_writes.size() > 0 && tag_writes[0].settle != NEVER && tag_writes[0].performed != 2 &&
             tag_writes[0].settle + 2 < oldest && tag_writes[0].settle + 64 < cycle) begin
        if (tag_writes[0].performed == 1) begin
          tag_words[tag_writes[0].set][tag_writes[0].way] = tag_writes[0].word;
          tag_ugen[tag_writes[0].set][tag_writes[0].way] = tag_writes[0].ugen;
        end
        void'(tag_writes.pop_front());
      end
      while (prot_writes.size() > 0 && prot_writes[0].settle != NEVER && prot_writes[0].settle + 200 < cycle) begin
        if (prot_writes[0].kind == PROT_ARM) begin
          armed[prot_writes[0].index] = 1;
          prot_tag[prot_writes[0].index] = prot_writes[0].tag;
          prot_mask[prot_writes[0].index] = prot_writes[0].mask;
        end else begin
          armed[prot_writes[0].index] = 0;
        end
        void'(prot_writes.pop_front());
      end
      for (int i = 0; i < bumps.size(); i++) begin
        if (!bumps[i].maybe && bumps[i].request_hi != NEVER && bumps[i].request_hi + 64 < cycle &&
            bumps[i].request_hi <= oldest) begin
          gen_base[bumps[i].page]++;
          bumps.delete(i);
          i--;
        end
      end
      while (ctrl_changes.size() > 0 && ctrl_changes[0].hi + 64 < cycle && ctrl_changes[0].hi + 2 < oldest) begin
        ctrl_base = ctrl_changes[0].new_value;
        void'(ctrl_changes.pop_front());
      end
    endfunction

    // page report port

    function bit page_may_pend(int page, longint c);
      foreach (tokens[i]) if (tokens[i].page == page && tokens[i].lo <= c) return 1;
      return 0;
    endfunction

    function bit page_pending_sure(int page, longint c);
      foreach (tokens[i]) if (tokens[i].page == page && !tokens[i].maybe && !tokens[i].maybe_taken && tokens[i].hi <= c) return 1;
      return 0;
    endfunction

    function void check_report_port(longint c);
      bit enable_one;
      bit enable_zero;
      bit any_sure;
      bit new_report;
      bit stable;
      enable_possible(1, c - 3, c, enable_one, enable_zero);
      any_sure = 0;
      foreach (tokens[i]) begin
        if (!tokens[i].maybe && !tokens[i].maybe_taken && tokens[i].hi <= c - 4) any_sure = 1;
      end

      // the sender holds a report, page and generation, until it is taken
      if (report_prev_valid && !report_prev_ready && !enable_zero) begin
        if (!report_valid) fail("report_valid fell before the report was taken");
        else if (report_page != report_prev_page || report_gen != report_prev_gen)
          fail($sformatf("report changed from page %0d gen %0d to page %0d gen %0d before it was taken",
                         report_prev_page, report_prev_gen, report_page, report_gen));
      end

      // a report withdrawn by CTRL.REPORT_EN still counts as the last one presented
      if (report_prev_valid && !report_prev_ready && !report_valid) last_report_page = int'(report_prev_page);

      new_report = report_valid && !(report_prev_valid && !report_prev_ready);
      if (new_report) report_present = c;
      if (report_valid && new_report) begin
        longint low;
        longint high;
        longint limit_order;
        longint limit_cycle;
        bit gen_ok;
        if (!enable_one) fail($sformatf("report_valid with CTRL.REPORT_EN 0 (page %0d)", report_page));
        if (!page_may_pend(int'(report_page), c)) fail($sformatf("report of page %0d that has no pending store hit", report_page));
        gen_range(int'(report_page), c - 1, c - 1, 0, low, high, limit_order, limit_cycle);
        gen_ok = 0;
        for (longint g = low; g <= high && g < low + 9; g++) if (3'(g) == report_gen) gen_ok = 1;
        if (!gen_ok) fail($sformatf("report of page %0d shows gen %0d, the page's generation is %0d..%0d (mod 8)",
                                    report_page, report_gen, low % 8, high % 8));

        // rotating priority, judged only while the pending set has been still for a few cycles
        stable = last_report_page >= 0;
        foreach (tokens[i]) begin
          if (tokens[i].maybe || tokens[i].maybe_taken) stable = 0;
          if (tokens[i].lo <= c && tokens[i].hi > c - 6) stable = 0;
        end
        if (stable) begin
          int expected;
          expected = -1;
          for (int k = 1; k <= 512 && expected < 0; k++) begin
            int q;
            q = (last_report_page + k) % 512;
            if (page_pending_sure(q, c)) expected = q;
          end
          if (expected >= 0 && expected != int'(report_page))
            fail($sformatf("report of page %0d presented after page %0d was reported, rotating order gives page %0d (pending since cycle %0d or earlier)",
                           report_page, last_report_page, expected, c - 6));
        end
      end

      // a pending report is presented within a few cycles
      if (!report_valid && any_sure && !enable_zero && !(apb_phase != 0 && apb_paddr == REG_PAGE_STATUS)) report_late++;
      else report_late = 0;
      if (report_late == 5) fail("report_valid low for 5 cycles while a page report is pending");

      if (trace && (report_valid || tokens.size() > 0) && c % 1 == 0) begin
        string list;
        list = "";
        foreach (tokens[i]) list = {list, $sformatf(" %0d[%0d..%0d%s%s]", tokens[i].page, tokens[i].lo, tokens[i].hi,
                                                     tokens[i].maybe ? " maybe" : "", tokens[i].maybe_taken ? " taken?" : "")};
        $display("REPORT %0d valid %0d ready %0d page %0d gen %0d tokens%s", c, report_valid, report_ready, report_page, report_gen, list);
      end
      if (report_valid && report_ready) begin
        int page;
        page = int'(report_page);
        report_taken++;
        report_gen_seen[page] = report_gen;

        last_report_page = page;

        // a bump applied from the generation read on keeps the flag set
        for (int i = 0; i < tokens.size(); i++) begin
          if (tokens[i].page != page) continue;
          if (tokens[i].lo >= report_present) continue;
          if ((tokens[i].hi <= report_present - 1 && !tokens[i].maybe) || tokens[i].maybe_taken || tokens[i].maybe) begin
            tokens.delete(i);
            i--;
          end else begin
            tokens[i].maybe_taken = 1;
          end
        end
      end
      report_prev_valid = report_valid;
      report_prev_ready = report_ready;
      report_prev_page = report_page;
      report_prev_gen = report_gen;
    endfunction

    // With the port idle for a while, reports that may have been folded into an
    // earlier one are known to have been
    function void settle_reports();
      for (int i = 0; i < tokens.size(); i++) begin
        if (tokens[i].maybe || tokens[i].maybe_taken) begin
          tokens.delete(i);
          i--;
        end
      end
    endfunction

    // core monitor, sampled 0.1 ns before each rising edge

    function bit arm_may_busy(int bank, longint c);
      foreach (prot_writes[i]) begin
        if (prot_writes[i].kind != PROT_STORE && (prot_writes[i].index % 2) == bank && prot_writes[i].accept < c &&
            (prot_writes[i].settle == NEVER || prot_writes[i].settle + 2 >= c)) return 1;
      end
      return 0;
    endfunction

    function bit quiet_since(longint from, longint to);
      if (to - from >= 63) return 0;
      for (longint k = from; k <= to; k++) if (!quiet_ring[k % 64]) return 0;
      return 1;
    endfunction

    function void check_store_ready(longint c);
      bit ready[2];
      bit valid[2];
      logic [33:0] line[2];
      ready[0] = store0_ready;
      ready[1] = store1_ready;
      valid[0] = store0_valid;
      valid[1] = store1_valid;
      line[0] = store0_line;
      line[1] = store1_line;
      for (int p = 0; p < 2; p++) begin
        int other;
        bit conflict;
        other = 1 - p;
        conflict = store_held[p] && store_held[other] && store_held_bank[p] == store_held_bank[other];
        if (!ready[p]) begin
          if (!store_held[p]) begin
            if (c > clear_start) fail($sformatf("store%0d_ready low with no store waiting", p));
          end
          else if (!conflict && !arm_may_busy(store_held_bank[p], c))
            fail($sformatf("store%0d_ready low: its store to bank %0d has no other store or arm in its way", p, store_held_bank[p]));
          else if (conflict && !arm_may_busy(store_held_bank[p], c) && store_wait[p] >= 1)
            fail($sformatf("store%0d waits a second time for the other port (priority does not alternate)", p));
        end
      end
      if (store_held[0] && store_held[1] && store_held_bank[0] == store_held_bank[1] && ready[0] && ready[1])
        fail($sformatf("both store ports leave for bank %0d in one cycle", store_held_bank[0]));
      if (store_held[0] && store_held[1] && store_held_bank[0] == store_held_bank[1]) begin
        int bank;
        bank = store_held_bank[0];
        store_conflicts++;
        // round robin per bank: a tie of equal age goes to the port that did not win the last conflict
        if (ready[0] != ready[1]) begin
          if (store_wait[0] == store_wait[1] && last_tie_winner[bank] == (ready[0] ? 0 : 1))
            fail($sformatf("port %0d won a tie for bank %0d after it won the last conflict", ready[0] ? 0 : 1, bank));
          last_tie_winner[bank] = ready[0] ? 0 : 1;
        end
      end

      for (int p = 0; p < 2; p++) begin
        if (store_held[p] && !ready[p]) begin
          store_wait[p]++;
          if (store_wait[p] > 2) fail($sformatf("store on port %0d waits more than two cycles", p));
        end else begin
          store_held[p] = 0;
          store_wait[p] = 0;
        end
        if (valid[p] && ready[p]) begin
          store_held[p] = 1;
          store_held_bank[p] = int'(line[p][6]);
          store_wait[p] = 0;
        end
      end
    endfunction

    function void sample_core();
      longint c;
      bit logic_reset;
      bit state_reset;
      c = cycle;
      logic_reset = !reset_d2;
      state_reset = !reset_d3;

      // test_mode takes rst_n past the synchronizer, so the readies fall with it and the
      // registers reset at the first edge that samples it low
      if (test_mode === 1) begin
        logic_reset = !rst_n;
        state_reset = !rst_n && !reset_d1;
      end

      if (!core_reset_seen) begin
        if (state_reset) begin
          core_reset_seen = 1;
          model_core_reset();
        end
        reset_d3 = reset_d2;
        reset_d2 = reset_d1;
        reset_d1 = rst_n;
        return;
      end


      if (logic_reset) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          core_reset_enter_time = $realtime;
          core_reset_intervals_lo.push_back($realtime);
          core_reset_intervals_hi.push_back(NEVER);
          model_core_reset();
          fill_pending = 0;
          fill_transfer_prev = 0;
          store_held = '{0, 0};
          store_wait = '{0, 0};
          last_tie_winner = '{-1, -1};
        end
        if (fetch_ready !== 0) fail("fetch_ready high while the core is in reset");
        if (fill_line_ready !== 0) fail("fill_line_ready high while the core is in reset");
        if (fill_inst_ready !== 0) fail("fill_inst_ready high while the core is in reset");
        if (store0_ready !== 0) fail("store0_ready high while the core is in reset");
        if (store1_ready !== 0) fail("store1_ready high while the core is in reset");
        if (state_reset && bundle_valid !== 0) fail("bundle_valid high in reset");
        if (state_reset && report_valid !== 0) fail("report_valid high in reset");
        quiet_ring[c % 64] = 0;
        bundle_prev_valid = 0;
        report_prev_valid = 0;
        reset_d3 = reset_d2;
        reset_d2 = reset_d1;
        reset_d1 = rst_n;
        return;
      end

      if (core_in_reset) begin
        core_in_reset = 0;
        core_reset_leave_time = $realtime;
        if (core_reset_intervals_hi.size() > 0) core_reset_intervals_hi[$] = $realtime;
        clear_start = c;
        clear_checked = 0;
        first_ready_after_clear = -1;
      end

      // tag clear after reset
      if (c < clear_start + 256) begin
        if (fetch_ready !== 0) fail($sformatf("fetch_ready high in cycle %0d of the tag clear", c - clear_start));
        if (fill_inst_ready !== 0) fail($sformatf("fill_inst_ready high in cycle %0d of the tag clear", c - clear_start));
      end else if (!clear_checked) begin
        if (fetch_ready === 1) begin
          clear_checked = 1;
          first_ready_after_clear = c;
        end else if (c > clear_start + 259) begin
          clear_checked = 1;
          fail("fetch_ready still low 260 cycles after the reset ended");
        end
      end

      if (^{fetch_ready, fill_line_ready, fill_inst_ready, store0_ready, store1_ready, bundle_valid, report_valid} === 1'bx)
        fail("a ready or valid output is unknown");

      // quietness of this cycle
      quiet_ring[c % 64] = bundle_ready && (c >= clear_start + 300) && (c - last_fill_accept > 40) && !scrub_running &&
                           (c - last_bump_event > 40);

      // bundle port
      if (bundle_prev_valid && !bundle_prev_ready) begin
        if (!bundle_valid) fail("bundle_valid fell before the beat was taken");
        else if (bundle_data != bundle_prev_data || bundle_hit != bundle_prev_hit || bundle_addr != bundle_prev_addr ||
                 bundle_page != bundle_prev_page || bundle_gen != bundle_prev_gen)
          fail("beat changed while bundle_ready was low");
      end
      if (bundle_valid && !(bundle_prev_valid && !bundle_prev_ready)) begin
        if (flights.size() == 0) begin
          fail("bundle_valid with no request outstanding");
        end else begin
          longint latency;
          latency = c - flights[0].accept;
          head_present = c;
          if (latency < 8) fail($sformatf("beat %0d cycles after its request, the pipeline takes 8", latency));
          if (strict_latency && latency != 8 && flights[0].no_backlog && quiet_since(flights[0].accept - 16, c))
            fail($sformatf("beat %0d cycles after its request with nothing holding the pipeline (expected 8)", latency));
          if (flights[0].request.beat_window) latency_max = max2(latency_max, latency);
        end
      end
      if (bundle_valid && bundle_ready && flights.size() > 0) begin
        flight_t f;
        f = flights.pop_front();
        check_beat(f, head_present, bundle_hit, bundle_addr, bundle_page, bundle_gen, bundle_data);
        if (f.request.beat_window) begin
          beat_window_count++;
          if (beat_window_first < 0) beat_window_first = c;
          beat_window_last = c;
        end
      end
      bundle_prev_valid = bundle_valid;
      bundle_prev_ready = bundle_ready;
      bundle_prev_data = bundle_data;
      bundle_prev_hit = bundle_hit;
      bundle_prev_addr = bundle_addr;
      bundle_prev_page = bundle_page;
      bundle_prev_gen = bundle_gen;

      // fetch port
      if (strict_ready && fetch_ready !== 1 && quiet_since(c - 16, c) && (flights.size() == 0 || flights[0].accept >= c - 8))
        fail("fetch_ready low with bundle_ready high and no fill, scrub or bump activity");
      if (trace && (fetch_valid || bundle_valid || fill_line_valid || fill_inst_valid))
        $display("TRACE %0d fetch v%0d r%0d seq%0d pc %h | beat v%0d r%0d hit%0d addr %0d page %0d | line v%0d r%0d | op v%0d r%0d %0d",
                 c, fetch_valid, fetch_ready, fetch_seq, fetch_pc, bundle_valid, bundle_ready, bundle_hit, bundle_addr, bundle_page,
                 fill_line_valid, fill_line_ready, fill_inst_valid, fill_inst_ready, fill_inst_op);
      if (fetch_valid && fetch_ready) begin
        flight_t f;
        f.request = fetch_current;
        f.accept = c;
        f.no_backlog = (flights.size() == 0) || (flights[0].accept >= c - 7);
        flights.push_back(f);
        fetch_taken = 1;
        request_number++;
        if (fetch_current.seq) add_count(COUNT_SEQUENTIAL, 1, 1);
        else add_count(COUNT_LOOKUPS, 1, 1);
        if (!fetch_current.seq && flag_seen_set && flag_lookup_first == NEVER) flag_lookup_first = c;
        if (fetch_current.lookup_window) begin
          lookup_window_count++;
          if (lookup_window_first < 0) lookup_window_first = c;
          lookup_window_last = c;
        end
      end

      // store ports
      check_store_ready(c);
      if (store0_valid && store0_ready) begin
        last_store_accept[0] = c;
        model_store(store0_line, c);
        store_taken[0] = 1;
        store_accepts++;
      end
      if (store1_valid && store1_ready) begin
        last_store_accept[1] = c;
        model_store(store1_line, c);
        store_taken[1] = 1;
        store_accepts++;
      end

      // fill links: one transfer held at a time, and its completion shows as either ready rising
      if (fill_transfer_prev && (fill_line_ready || fill_inst_ready))
        fail("a fill ready is high in the cycle after a fill transfer");
      if (c >= clear_start + 262 && fill_line_ready !== fill_inst_ready)
        fail("fill_line_ready and fill_inst_ready differ outside the tag clear");
      if (!fill_pending && !fill_transfer_prev && c >= clear_start + 1 && !fill_line_ready)
        fail("fill_line_ready low while the fill unit holds nothing");
      if (!fill_pending && !fill_transfer_prev && c >= clear_start + 260 && !fill_inst_ready)
        fail("fill_inst_ready low after the tag clear while the fill unit holds nothing");
      if (fill_pending && (fill_line_ready || fill_inst_ready)) begin
        settle_operations(c);
        settle_lines(c);
        fill_pending = 0;
      end
      if (fill_inst_valid && fill_inst_ready && fill_line_valid && !fill_line_ready && line_valid_since <= inst_valid_since)
        fail("operation taken before a line that was valid with it");
      fill_transfer_prev = (fill_line_valid && fill_line_ready) || (fill_inst_valid && fill_inst_ready);
      if (fill_transfer_prev) fill_pending = 1;
      if (fill_line_valid && fill_line_ready) begin
        model_line(fill_line_addr, fill_line_data, c);
        line_taken = 1;
      end
      if (fill_inst_valid && fill_inst_ready) begin
        model_operation(fill_inst_op, fill_inst_data, c);
        inst_taken = 1;
      end

      check_report_port(c);
      fold_records();

      reset_d3 = reset_d2;
      reset_d2 = reset_d1;
      reset_d1 = rst_n;
    endfunction

    // APB master and monitor

    function void drive_apb();
      next_presetn = !apb_reset_hold;
      if (apb_abort) begin
        // the master is reset too: it drops the access and anything it was about to start
        if ((apb_phase != 0 && !apb_completed) || apb_request) begin
          apb_result_aborted = 1;
          apb_result_error = 1;
          apb_completions++;
        end
        apb_request = 0;
        apb_completed = 0;
        apb_abort = 0;
        apb_phase = 0;
      end else if (apb_completed) begin
        apb_completed = 0;
        apb_phase = 0;
      end
      if (apb_phase == 1) begin
        apb_phase = 2;
        apb_wait_states = 0;
      end else if (apb_phase == 0 && apb_request) begin
        apb_request = 0;
        apb_phase = 1;
        next_apb_pwrite = apb_request_write;
        next_apb_paddr = apb_request_addr;
        next_apb_pwdata = apb_request_write ? apb_request_data : random32();
        apb_start_time = $realtime;
      end
      next_apb_psel = (apb_phase != 0);
      next_apb_penable = (apb_phase == 2);
      if (apb_phase == 0) begin
        next_apb_pwrite = random32() % 2;
        next_apb_paddr = 12'(random32());
        next_apb_pwdata = random32();
      end
    endfunction

    function void sample_apb();
      bit logic_reset;
      logic_reset = !apb_reset_d2;
      if (!apb_reset_seen) begin
        if (logic_reset) apb_reset_seen = 1;
      end else begin
        if (logic_reset && apb_pready !== 0) fail("apb_pready high while the APB side is in reset");
        if (logic_reset && apb_pslverr !== 0) fail("apb_pslverr high while the APB side is in reset");
        if (apb_phase == 2 && !logic_reset && apb_pready === 1'bx) fail("apb_pready unknown");
        if (apb_phase == 2 && apb_pready === 1 && !apb_completed) begin
          apb_completed = 1;
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_result_aborted = 0;
          apb_result_waits = apb_wait_states;
          apb_completions++;
        end else if (apb_phase == 2) begin
          apb_wait_states++;
        end
      end
      if (!apb_reset_d2 && apb_reset_d1) apb_reset_release_pcycle = pcycle;
      apb_reset_d2 = apb_reset_d1;
      apb_reset_d1 = presetn;
    endfunction

    // core domain reset relative to an APB access from start to now: 1 surely in
    // reset throughout, 0 surely out of it throughout, 2 either
    function int core_reset_during(realtime start, realtime finish);
      bit any_overlap;
      any_overlap = 0;
      if (core_in_reset && core_reset_enter_time <= start - 40.0) return 1;
      foreach (core_reset_intervals_lo[i]) begin
        realtime lo;
        realtime hi;
        lo = core_reset_intervals_lo[i];
        hi = core_reset_intervals_hi[i];
        if (lo <= finish && hi + 60.0 >= start) any_overlap = 1;
      end
      if (!core_reset_seen) return 2;
      return any_overlap ? 2 : 0;
    endfunction

    task apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit aborted);
      longint done;
      wait (!apb_busy);
      apb_busy = 1;
      done = apb_completions;
      apb_request_write = write;
      apb_request_addr = address;
      apb_request_data = data;
      apb_request = 1;
      wait (apb_completions != done);
      read_data = apb_result_data;
      error = apb_result_error;
      aborted = apb_result_aborted;
      apb_busy = 0;
    endtask

    function bit clk_register(logic [11:0] address);
      if (address inside {REG_CTRL, REG_STATUS, REG_CMD, REG_PAGE_SEL, REG_PAGE_STATUS}) return 1;
      if (address >= REG_COUNT && address < REG_COUNT + 32 && address[1:0] == 0) return 1;
      return 0;
    endfunction

    function bit mapped_register(logic [11:0] address);
      return address == REG_ID || clk_register(address);
    endfunction

    // One access with its pslverr judged; returns whether it completed normally
    task apb_checked(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                               output bit ok);
      bit error;
      bit aborted;
      int reset_state;
      realtime start;
      start = $realtime;
      apb_access(write, address, data, read_data, error, aborted);
      ok = 0;
      if (aborted) return;
      reset_state = clk_register(address) ? core_reset_during(start, $realtime) : 0;
      if (!mapped_register(address)) begin
        if (!error) fail($sformatf("APB access to unmapped address %h ended without pslverr", address));
        if (read_data != 0) fail($sformatf("apb_prdata %h on the error of address %h", read_data, address));
        return;
      end
      if (reset_state == 1 && !error) fail($sformatf("APB access to %h during core reset ended without pslverr", address));
      if (reset_state == 0 && error) fail($sformatf("APB access to %h ended with pslverr", address));
      if (apb_result_waits < 1) fail($sformatf("APB access to %h had no wait state", address));
      if (!error && clk_register(address) && apb_result_waits < 2)
        fail($sformatf("APB access to %h had %0d wait states, a clk register takes two or more", address, apb_result_waits));
      if (clk_register(address) && reset_state == 0 && pcycle - apb_reset_release_pcycle > 20 && apb_result_waits > 10)
        fail($sformatf("APB access to %h took %0d wait states, over 12 pclk cycles", address, apb_result_waits));
      if ((write || error) && read_data != 0) fail($sformatf("apb_prdata %h on a write or error to %h", read_data, address));
      ok = !error;
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit ok;
      logic [1:0] old_value;
      bit scrub_started;
      old_value = ctrl_value;
      // the scrub may start, and take slots, before the access ends
      scrub_started = 0;
      if (address == REG_CMD && data[0] && !scrub_running) begin
        scrub_command();
        scrub_started = 1;
      end
      if (address == REG_CTRL) begin
        ctrl_change_t change;
        change.old_value = ctrl_value;
        change.new_value = data[1:0];
        change.lo = cycle;
        change.hi = NEVER;
        ctrl_changes.push_back(change);
        ctrl_value = data[1:0];
      end
      apb_checked(1, address, data, ignored, ok);
      if (address == REG_CTRL) begin
        if (ok) ctrl_changes[$].hi = cycle;
        else if (ctrl_changes.size() > 0) begin
          void'(ctrl_changes.pop_back());
          ctrl_value = old_value;
        end
      end
      if (scrub_started && !ok && scrub_running) begin
        scrub_running = 0;
        void'(scrub_windows.pop_back());
      end
      if (ok && address == REG_PAGE_SEL) begin
        page_select = int'(data[8:0]);
      end
      if (ok && address >= REG_COUNT && address < REG_COUNT + 32) begin
        count_low[(address - REG_COUNT) / 4] = 0;
        count_high[(address - REG_COUNT) / 4] = 0;
      end
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data, output bit ok);
      apb_checked(0, address, 0, data, ok);
    endtask

    task apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      bit ok;
      apb_read(address, data, ok);
      if (ok && ((data ^ expected) & mask) != 0)
        fail($sformatf("APB read of %s (%h): %h, expected %h (mask %h)", what, address, data, expected, mask));
    endtask

    // STATUS with the scrub-done flag that the model gives for the read
    task expect_status(logic [4:0] fields, string what);
      logic [31:0] status;
      bit ok;
      longint start;
      int flag;
      start = cycle;
      apb_read(REG_STATUS, status, ok);
      if (!ok) return;
      flag = flag_read_state(start, cycle);
      if (status[4:0] != fields || status[31:6] != 0 || (flag != 2 && status[5] != flag[0]))
        fail($sformatf("STATUS %h %s, expected %s", status, what,
                       flag == 2 ? $sformatf("%h or %h", {1'b0, fields}, {1'b1, fields}) : $sformatf("%h", {flag[0], fields})));
    endtask

    // waits

    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_pclk(int count);
      repeat (count) @(apb_tick);
    endtask

    // firmware and decode helpers

    function int index_of(logic [27:0] page_number);
      return int'(page_number[8:0]);
    endfunction

    function translation_t new_translation(logic [27:0] page_number, int pointer);
      translation_t t;
      bit found;
      found = 0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        int set;
        t.ctx = 8'(random32());
        t.pc = {page_number, 12'(random32()) & 12'hffc};
        set = int'(tag_set(t.pc, t.ctx));
        for (int w = 0; w < 4 && !found; w++) begin
          if (!way_used[set][w]) begin
            way_used[set][w] = 1;
            t.way = w;
            found = 1;
          end
        end
      end
      if (!found) fail("bench: no free tag way for a translation");
      t.pointer = 11'(pointer);
      t.page_number = page_number;
      return t;
    endfunction

    task push_line(int address, logic [255:0] data);
      fill_item_t item;
      item = '0;
      item.is_line = 1;
      item.address = 10'(address);
      item.data = data;
      fill_queue.push_back(item);
      firmware_line[address] = data;
    endtask

    task push_op(logic [1:0] op, logic [95:0] data);
      fill_item_t item;
      item = '0;
      item.is_line = 0;
      item.op = op;
      item.op_data = data;
      fill_queue.push_back(item);
    endtask

    // a line and an operation made valid in the same cycle
    task push_pair(int address, logic [255:0] data, logic [1:0] op, logic [95:0] op_data);
      fill_item_t item;
      item = '0;
      item.is_line = 1;
      item.address = 10'(address);
      item.data = data;
      item.with_next = 1;
      fill_queue.push_back(item);
      firmware_line[address] = data;
      push_op(op, op_data);
    endtask

    task write_code(int first_bundle, int bundles);
      for (int line = first_bundle / 2; line <= (first_bundle + bundles - 1) / 2; line++) push_line(line % 1024, random256());
    endtask

    task wait_fill_empty();
      while (fill_queue.size() > 0 || line_presenting || inst_presenting) @(core_tick);
    endtask

    // Everything accepted before is complete once a later operation and a later line are taken
    task fill_sync();
      wait_fill_empty();
      while (fill_pending) @(core_tick);
    endtask

    function logic [2:0] current_gen(int index);
      longint low;
      longint high;
      longint limit_order;
      longint limit_cycle;
      gen_range(index, cycle, cycle, 0, low, high, limit_order, limit_cycle);
      return 3'(high);
    endfunction

    function bit index_armed(int index, logic [18:0] tag);
      bit is_armed;
      logic [18:0] armed_tag;
      logic [63:0] mask;
      bit ambiguous;
      prot_state(index, cycle, cycle, 0, 1, is_armed, armed_tag, mask, ambiguous);
      return is_armed && armed_tag == tag;
    endfunction

    task arm(logic [27:0] page_number, logic [63:0] mask);
      firmware_mask[index_of(page_number)] = mask;
      push_op(OP_ARM, arm_data(page_number, mask));
    endtask

    task retire(int index);
      push_op(OP_RETIRE, retire_data(9'(index)));
    endtask

    task install(translation_t t);
      push_op(OP_INSTALL, install_data(t.pc, t.ctx, t.pointer, t.page_number[8:0], current_gen(index_of(t.page_number)), 2'(t.way)));
    endtask

    task clear_entry(translation_t t);
      push_op(OP_CLEAR, clear_data(t.pc, t.ctx, 2'(t.way)));
    endtask

    // Lines, arming when needed, then the install once the page is armed
    task setup_translations(translation_t list[$]);
      foreach (list[i]) write_code(int'(list[i].pointer), 4);
      foreach (list[i]) begin
        int index;
        index = index_of(list[i].page_number);
        if (!index_armed(index, list[i].page_number[27:9])) begin
          logic [63:0] mask;
          mask = {random32(), random32()} | (64'b1 << list[i].pc[11:6]);
          arm(list[i].page_number, mask);
          fill_sync();
        end else if (!firmware_mask[index][list[i].pc[11:6]]) begin
          arm(list[i].page_number, firmware_mask[index] | (64'b1 << list[i].pc[11:6]));
          fill_sync();
        end
      end
      fill_sync();
      foreach (list[i]) install(list[i]);
      fill_sync();
    endtask

    function request_t lookup_of(translation_t t);
      return lookup_request(t.pc, t.ctx);
    endfunction

    function request_t seq_of(translation_t t, int slot_offset);
      int index;
      index = index_of(t.page_number);
      return seq_request(13'({t.pointer, 2'b00} + slot_offset), 9'(index), current_gen(index));
    endfunction

    function logic [33:0] armed_line(translation_t t);
      return store_line(t.page_number, int'(t.pc[11:6]));
    endfunction

    function logic [255:0] firmware_slots(logic [12:0] address);
      logic [255:0] value;
      for (int j = 0; j < 8; j++) begin
        int slot;
        slot = (int'(address) + j) % 8192;
        value[32*j +: 32] = firmware_line[slot >> 3][32*(slot % 8) +: 32];
      end
      return value;
    endfunction

    task wait_fetch_drain();
      while (fetch_queue.size() > 0 || fetch_presenting || flights.size() > 0) @(core_tick);
    endtask

    task core_reset(int cycles);
      core_reset_hold = 1;
      wait_cycles(cycles);
      core_reset_hold = 0;
    endtask

    task wait_clear_done();
      wait_cycles(3);
      while (core_in_reset || cycle < clear_start + 256 || !clear_checked) @(core_tick);
      for (int s = 0; s < 256; s++) for (int w = 0; w < 4; w++) way_used[s][w] = 0;
    endtask

    task start_up();
      core_reset_hold = 1;
      apb_reset_hold = 1;
      wait_cycles(16);
      wait_pclk(3);
      apb_reset_hold = 0;
      core_reset_hold = 0;
      wait_clear_done();
      wait_pclk(3);
    endtask

    // STATUS until no scrub runs; the bump count then restarts from the bumps made during it
    task wait_scrub_idle();
      logic [31:0] status;
      bit ok;
      longint start;
      for (int tries = 0; tries < 400; tries++) begin
        start = cycle;
        apb_read(REG_STATUS, status, ok);
        if (!ok) continue;
        if (!status[1]) begin
          if (scrub_running && scrub_windows.size() > 0 && start < scrub_windows[$].lo - 180)
            fail($sformatf("STATUS shows no scrub %0d cycles after one had to start", start - (scrub_windows[$].lo - 200)));
          scrub_seen_idle();
          if (scrub_count_known && status[4:2] != 3'(scrub_count))
            fail($sformatf("STATUS.BUMP_COUNT %0d after the scrub, expected %0d", status[4:2], scrub_count));
          return;
        end
        if (!scrub_running) fail("STATUS shows a scrub that nothing started");
      end
      fail("scrub did not complete");
    endtask

    task check_counters();
      for (int k = 0; k < 8; k++) begin
        logic [31:0] value;
        bit ok;
        apb_read(REG_COUNT + 12'(4 * k), value, ok);
        if (ok && (longint'(value) < count_low[k] || longint'(value) > count_high[k]))
          fail($sformatf("COUNT_%0d is %0d, expected %0d..%0d", k, value, count_low[k], count_high[k]));
      end
    endtask

    task check_page_status(int index);
      logic [31:0] value;
      bit ok;
      longint low;
      longint high;
      longint limit_order;
      longint limit_cycle;
      bit is_armed;
      logic [18:0] tag;
      logic [63:0] mask;
      bit ambiguous;
      bit any_token;
      apb_write(REG_PAGE_SEL, 32'(index));
      apb_read(REG_PAGE_STATUS, value, ok);
      if (!ok) return;
      gen_range(index, cycle, cycle, 0, low, high, limit_order, limit_cycle);
      prot_state(index, cycle, cycle, 0, 0, is_armed, tag, mask, ambiguous);
      if (low == high && value[2:0] != 3'(low)) fail($sformatf("PAGE_STATUS of page %0d: GEN %0d, expected %0d", index, value[2:0], low % 8));
      if (!ambiguous && value[3] != is_armed) fail($sformatf("PAGE_STATUS of page %0d: ARMED %0d, expected %0d", index, value[3], is_armed));
      any_token = 0;
      foreach (tokens[i]) if (tokens[i].page == index) any_token = 1;
      if (page_pending_sure(index, cycle - 10) && !value[4]) fail($sformatf("PAGE_STATUS of page %0d: PENDING 0 with a report pending", index));
      if (!any_token && value[4]) fail($sformatf("PAGE_STATUS of page %0d: PENDING 1 with no report pending", index));
      if (value[31:5] != 0) fail($sformatf("PAGE_STATUS reads %h, bits 31:5 are not zero", value));
    endtask

    // No request, fill transfer, scrub or report in flight
    task quiesce();
      int idle;
      wait_fetch_drain();
      wait_fill_empty();
      fill_sync();
      wait_cycles(80);
      if (scrub_running) begin
        wait_scrub_idle();
        fill_sync();
        wait_cycles(40);
      end
      idle = 0;
      for (int k = 0; k < 2000 && idle < 12; k++) begin
        @(core_tick);
        if (report_valid) idle = 0;
        else idle++;
      end
      settle_reports();
    endtask

    task finish_checks();
      logic [31:0] status;
      bit ok;
      fetch_gap_percent = 0;
      bundle_ready_percent = 100;
      report_ready_percent = 100;
      quiesce();
      check_counters();
      apb_read(REG_STATUS, status, ok);
      if (ok) begin
        if (status[0]) fail("STATUS.CLEAR_BUSY set at the end");
        if (status[1]) fail("STATUS.SCRUB_BUSY set at the end");
        if (scrub_count_known && status[4:2] != 3'(scrub_count))
          fail($sformatf("STATUS.BUMP_COUNT %0d at the end, expected %0d", status[4:2], scrub_count));
        if (status[31:6] != 0) fail($sformatf("STATUS reads %h, bits 31:6 are not zero", status));
      end
      foreach (tokens[i]) begin
        if (!tokens[i].maybe) fail($sformatf("page %0d still has a report pending at the end", tokens[i].page));
      end
    endtask

    // case files written by the transaction model

    task load_case(string name);
      for (int i = 0; i < 4096; i++) begin
        case_fill[i] = '0;
        case_requests[i] = '0;
        case_beats[i] = '0;
      end
      for (int i = 0; i < 8; i++) case_counts[i] = '0;
      $readmemh({"tests/cases/", name, "_fill.hex"}, case_fill);
      $readmemh({"tests/cases/", name, "_requests.hex"}, case_requests);
      $readmemh({"tests/cases/", name, "_beats.hex"}, case_beats);
      $readmemh({"tests/cases/", name, "_counts.hex"}, case_counts);
      if (case_fill[0][279:276] == 0 || case_requests[0][191:188] == 0)
        fail($sformatf("case files of %s are missing or empty", name));
    endtask

    // Firmware part of a case: lines, operations, waits for armed pages and syncs
    task run_case_fill();
      for (int i = 0; i < 4096; i++) begin
        logic [279:0] record;
        record = case_fill[i];
        case (record[279:276])
          4'd0: break;
          4'd1: push_line(int'(record[265:256]), record[255:0]);
          4'd2: push_op(record[273:272], record[95:0]);
          4'd3: begin
            logic [31:0] value;
            bit ok;
            bit seen;
            wait_fill_empty();
            apb_write(REG_PAGE_SEL, 32'(record[264:256]));
            seen = 0;
            for (int tries = 0; tries < 40 && !seen; tries++) begin
              apb_read(REG_PAGE_STATUS, value, ok);
              if (ok && value[3]) seen = 1;
            end
            if (!seen) fail($sformatf("page %0d never shows ARMED", record[264:256]));
          end
          4'd4: fill_sync();
          default: fail("bench: unknown fill record in a case file");
        endcase
      end
      wait_fill_empty();
    endtask

    task push_case_requests();
      for (int i = 0; i < 4096; i++) begin
        logic [191:0] record;
        request_t r;
        record = case_requests[i];
        if (record[191:188] == 0) break;
        r = '0;
        r.seq = (record[191:188] == 2);
        r.lookup_window = record[184];
        r.beat_window = record[185];
        r.page = record[180:172];
        r.gen = record[170:168];
        r.ctx = record[167:160];
        r.pc = record[159:120];
        r.store0 = record[116];
        r.store1 = record[117];
        r.store0_line = record[113:80];
        r.store1_line = record[77:44];
        r.case_index = i;
        fetch_queue.push_back(r);
      end
    endtask

    task check_case_counts();
      for (int k = 0; k < 8; k++) begin
        logic [31:0] value;
        bit ok;
        apb_read(REG_COUNT + 12'(4 * k), value, ok);
        if (ok && value != case_counts[k]) fail($sformatf("COUNT_%0d is %0d, the case file expects %0d", k, value, case_counts[k]));
      end
    endtask

    task test_workload();
      load_case("workload");
      start_up();
      run_case_fill();
      wait_cycles(60);
      push_case_requests();
      wait_fetch_drain();
      wait_cycles(20);
      $display("FIGURE lookups %0d", lookup_window_count);
      $display("FIGURE lookup_cycles %0d", lookup_window_last - lookup_window_first + 1);
      $display("FIGURE bundle_bits %0d", 256 * beat_window_count);
      $display("FIGURE bundle_cycles %0d", beat_window_last - beat_window_first + 1);
      $display("FIGURE fetch_latency_max %0d", latency_max);
      if (lookup_window_count == 0 || beat_window_count == 0) fail("workload measured nothing");
      if (lookup_window_count != lookup_window_last - lookup_window_first + 1)
        fail("workload lookups fell below one a cycle");
      if (beat_window_count != beat_window_last - beat_window_first + 1)
        fail("workload beats fell below one a cycle");
      if (latency_max > 9) fail($sformatf("workload fetch latency %0d over 9", latency_max));
      check_case_counts();
      finish_checks();
    endtask

    task test_miss_seq();
      load_case("miss_seq");
      start_up();
      run_case_fill();
      wait_cycles(60);
      push_case_requests();
      wait_fetch_drain();
      check_case_counts();
      finish_checks();
    endtask

    // directed runs

    task lookup_all(int repeats);
      for (int r = 0; r < repeats; r++) foreach (translations[i]) fetch_queue.push_back(lookup_of(translations[i]));
      wait_fetch_drain();
    endtask

    // Page indexes from 448 up are kept for stores that must miss and for arms under test
    function logic [27:0] random_page(int bank);
      logic [27:0] page_number;
      page_number = 28'(random32());
      for (int tries = 0; tries < 100; tries++) begin
        page_number[8:0] = 9'(2 * random_below(224) + bank);
        if (!index_used[page_number[8:0]]) break;
      end
      index_used[page_number[8:0]] = 1;
      return page_number;
    endfunction

    task start_watch(translation_t t, bit by_slot);
      watch_hits = 0;
      watch_misses = 0;
      watch_bad_data = 0;
      watch_data = firmware_slots({t.pointer, 2'b00});
      watch_data_valid = 1;
      if (by_slot) begin
        watch_address = {t.pointer, 2'b00};
        watch_pc_valid = 0;
      end else begin
        watch_address = -1;
        watch_pc = t.pc;
        watch_pc_valid = 1;
      end
    endtask

    task stop_watch(string what, bit need_hits);
      if (watch_bad_data != 0) fail($sformatf("%s: %0d hits carried the new code", what, watch_bad_data));
      if (need_hits && watch_hits == 0) fail($sformatf("%s: no hit was in flight while firmware replaced the code", what));
      $display("%s: %0d hits with the old code, %0d misses", what, watch_hits, watch_misses);
      watch_address = -1;
      watch_pc_valid = 0;
      watch_data_valid = 0;
    endtask

    // Evict an entry and refill its bundles while lookups of it stand in the stalled pipeline
    task evict_under_stall(translation_t t, bit replace);
      translation_t other;
      start_watch(t, 0);
      bundle_ready_percent = 0;
      for (int k = 0; k < 24; k++) fetch_queue.push_back(lookup_of(t));
      wait_cycles(30);
      if (replace) begin
        other = t;
        other.pc = t.pc ^ 40'h00_0001_0100;
        other.ctx = t.ctx;
        install(other);
      end else begin
        clear_entry(t);
      end
      write_code(int'(t.pointer), 4);
      wait_cycles(60);
      bundle_ready_percent = 100;
      wait_fetch_drain();
      wait_fill_empty();
      stop_watch(replace ? "line after a replacing install" : "line after a clear", 1);
      fill_sync();
      fetch_queue.push_back(lookup_of(t));
      if (replace) fetch_queue.push_back(lookup_of(other));
      wait_fetch_drain();
      if (replace) clear_entry(other);
      install(t);
      fill_sync();
      lookup_all(1);
    endtask

    // A bump, then new code for the page's translation, with sequential fetches of it stalled in flight
    task fence_under_stall(translation_t t, int how);
      int index;
      logic [33:0] line;
      index = index_of(t.page_number);
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
      start_watch(t, 1);
      bundle_ready_percent = 0;
      for (int k = 0; k < 24; k++) fetch_queue.push_back(seq_of(t, 0));
      wait_cycles(30);
      if (how == 0) begin
        retire(index);
      end else if (how == 1) begin
        line = armed_line(t);
        store_queue0.push_back(line);
        wait_cycles(8);
      end else begin
        arm(t.page_number ^ 28'h0100_0000, 64'hffff_ffff_ffff_ffff);
      end
      write_code(int'(t.pointer), 4);
      wait_cycles(60);
      bundle_ready_percent = 100;
      wait_fetch_drain();
      wait_fill_empty();
      stop_watch(how == 0 ? "line after a retire" : how == 1 ? "line after a store bump" : "line after a replacing arm", 1);
      if (scrub_running) wait_scrub_idle();
      arm(t.page_number, firmware_mask[index]);
      fill_sync();
      install(t);
      fill_sync();
      fetch_queue.push_back(lookup_of(t));
      for (int k = 0; k < 8; k++) fetch_queue.push_back(seq_of(t, k));
      wait_fetch_drain();
    endtask

    // A replacing ARM and at once a line over the translation's bundles, with its sequential fetches
    // and lookups streaming. The line is taken only after the ARM's completion, and the scoreboard
    // then wants the bump seen by every request whose cycle 3 is at or after it.
    task replace_under_stream(translation_t t);
      int index;
      logic [2:0] old_gen;
      logic [31:0] value;
      bit ok;
      longint arm_done;
      longint line_accept;
      bit arm_seen;
      index = index_of(t.page_number);
      if (scrub_running) wait_scrub_idle();
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
      old_gen = current_gen(index);
      start_watch(t, 1);
      for (int k = 0; k < 60; k++) begin
        if (k % 6 == 0) fetch_queue.push_back(lookup_of(t));
        fetch_queue.push_back(seq_request({t.pointer, 2'b00}, 9'(index), old_gen));
      end
      wait_cycles(12);
      arm(t.page_number ^ 28'h0100_0000, 64'hffff_ffff_ffff_ffff);
      push_line(int'(t.pointer) / 2, random256());
      arm_done = -1;
      line_accept = -1;
      arm_seen = 0;
      for (int k = 0; k < 200 && line_accept < 0; k++) begin
        @(core_tick);
        if (fill_inst_valid && fill_inst_ready) arm_seen = 1;
        else if (arm_seen && arm_done < 0 && (fill_inst_ready || fill_line_ready)) arm_done = cycle;
        if (fill_line_valid && fill_line_ready) line_accept = cycle;
      end
      if (arm_done < 0 || line_accept < arm_done)
        fail($sformatf("replacing arm: line taken in cycle %0d, arm complete in cycle %0d", line_accept, arm_done));
      wait_fetch_drain();
      stop_watch("line after a replacing arm, streaming", 0);
      apb_write(REG_PAGE_SEL, 32'(index));
      apb_read(REG_PAGE_STATUS, value, ok);
      if (ok && value[2:0] != old_gen + 3'd1)
        fail($sformatf("replacing arm of page %0d: GEN %0d, expected %0d", index, value[2:0], old_gen + 3'd1));
      fill_sync();
      if (scrub_running) wait_scrub_idle();
      arm(t.page_number, firmware_mask[index]);
      fill_sync();
      install(t);
      fill_sync();
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
    endtask

    function translation_t translation_in_way(logic [27:0] page_number, int pointer, int way);
      translation_t t;
      for (int tries = 0; tries < 1000; tries++) begin
        int set;
        t.ctx = 8'(random32());
        t.pc = {page_number, 12'(random32()) & 12'hffc};
        set = int'(tag_set(t.pc, t.ctx));
        if (!way_used[set][way]) begin
          way_used[set][way] = 1;
          break;
        end
      end
      t.way = way;
      t.pointer = 11'(pointer);
      t.page_number = page_number;
      return t;
    endfunction

    // An entry in every way for a page of every group of eight, installed at generations 2, 4 and 6
    // and looked up before and after a store bumps its page, so that each way's generation select
    // sees every group and every generation bit
    task way_sweep(int pointer);
      translation_t entries[$];
      int generation;
      write_code(pointer, 4);
      for (int way = 0; way < 4; way++) begin
        for (int group = 0; group < 64; group++) begin
          logic [27:0] page_number;
          page_number = {19'(random32()), 6'(group), 3'((group + 3 * way) % 8)};
          entries.push_back(translation_in_way(page_number, pointer, way));
        end
      end
      generation = 0;
      for (int target = 2; target <= 6; target += 2) begin
        // arm and hit every page until it reaches the target generation, then install there
        while (1) begin
          if (scrub_running) wait_scrub_idle();
          foreach (entries[i]) arm(entries[i].page_number, 64'b1 << entries[i].pc[11:6]);
          fill_sync();
          if (generation == target) break;
          foreach (entries[i]) begin
            if (i % 2 == 0) store_queue0.push_back(armed_line(entries[i]));
            else store_queue1.push_back(armed_line(entries[i]));
          end
          while (store_queue0.size() > 0 || store_queue1.size() > 0) @(core_tick);
          wait_cycles(20);
          generation++;
        end
        if (scrub_running) wait_scrub_idle();
        foreach (entries[i]) install(entries[i]);
        fill_sync();
        foreach (entries[i]) fetch_queue.push_back(lookup_of(entries[i]));
        wait_fetch_drain();
        foreach (entries[i]) begin
          if (i % 2 == 0) store_queue0.push_back(armed_line(entries[i]));
          else store_queue1.push_back(armed_line(entries[i]));
        end
        while (store_queue0.size() > 0 || store_queue1.size() > 0) @(core_tick);
        wait_cycles(20);
        generation++;
        foreach (entries[i]) fetch_queue.push_back(lookup_of(entries[i]));
        wait_fetch_drain();
        wait_reports_idle();
      end
      if (scrub_running) wait_scrub_idle();
    endtask

    task test_fill_order();
      translation_t t;
      start_up();

      // lines and installs interleaved in firmware order
      for (int i = 0; i < 6; i++) begin
        t = new_translation(random_page(i % 2), 64 + 8 * i);
        translations.push_back(t);
      end
      foreach (translations[i]) begin
        arm(translations[i].page_number, {random32(), random32()} | (64'b1 << translations[i].pc[11:6]));
      end
      fill_sync();
      fill_gap_percent = 30;
      foreach (translations[i]) begin
        push_line(int'(translations[i].pointer) / 2, random256());
        install(translations[i]);
        push_line(int'(translations[i].pointer) / 2 + 1, random256());
      end
      fill_sync();
      fill_gap_percent = 0;
      lookup_all(2);

      // a line and an operation valid together: the line goes first
      for (int i = 0; i < 4; i++) begin
        t = new_translation(random_page(i % 2), 200 + 4 * i);
        arm(t.page_number, 64'b1 << t.pc[11:6]);
        fill_sync();
        push_line(int'(t.pointer) / 2, random256());
        push_pair(int'(t.pointer) / 2 + 1, random256(), OP_INSTALL,
                  install_data(t.pc, t.ctx, t.pointer, t.page_number[8:0], current_gen(index_of(t.page_number)), 2'(t.way)));
        push_pair(int'(t.pointer) / 2 + 1, random256(), OP_ARM, arm_data(t.page_number, 64'b1 << t.pc[11:6] | 64'b1));
        translations.push_back(t);
      end
      fill_sync();
      lookup_all(1);

      // evict and refill with decode stalled
      evict_under_stall(translations[0], 0);
      evict_under_stall(translations[1], 1);

      // a line waits for the fence after a retire and after a store bump
      fence_under_stall(translations[2], 0);
      fence_under_stall(translations[3], 1);
      fence_under_stall(translations[4], 2);
      replace_under_stream(translations[5]);
      lookup_all(1);

      // installs into every way for pages of every group
      way_sweep(1700);
      finish_checks();
    endtask

    // A stream of requests for one translation with a store to its page at request 16
    task store_loop_case(translation_t t, int port, bit sequential, bit conflict, int arm_at);
      int index;
      int other_index;
      logic [33:0] hit_line;
      longint s;
      bit missed;
      index = index_of(t.page_number);
      other_index = index ^ 2;
      hit_line = armed_line(t);
      if (scrub_running) wait_scrub_idle();
      if (!index_armed(index, t.page_number[27:9])) begin
        arm(t.page_number, firmware_mask[index]);
        fill_sync();
      end
      install(t);
      fill_sync();
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
      if (arm_at > -100) begin
        logic [27:0] arm_page;
        arm_page = {t.page_number[27:9], 9'(index ^ 4)};
        triggered_fill = '0;
        triggered_fill.op = OP_ARM;
        triggered_fill.op_data = arm_data(arm_page, 64'hffff_0000_ffff_0000);
      end

      beat_log.delete();
      beat_log_on = 1;
      for (int k = 0; k < 40; k++) begin
        request_t r;
        r = sequential ? seq_of(t, k % 8) : lookup_of(t);
        if (k == 16) begin
          if (port == 0) begin
            r.store0 = 1;
            r.store0_line = hit_line;
          end else begin
            r.store1 = 1;
            r.store1_line = hit_line;
          end
          if (conflict) begin
            logic [33:0] other_line;
            other_line = store_line({t.page_number[27:9] ^ 19'h5a5a, 9'(other_index)}, random_below(64));
            if (port == 0) begin
              r.store1 = 1;
              r.store1_line = other_line;
            end else begin
              r.store0 = 1;
              r.store0_line = other_line;
            end
          end
        end
        if (arm_at > -100 && k == 16 + arm_at) r.trigger_fill = 1;
        fetch_queue.push_back(r);
      end
      wait_fetch_drain();
      beat_log_on = 0;

      s = last_store_accept[port];
      missed = 0;
      loop_cases++;
      foreach (beat_log[i]) begin
        if (beat_log[i].accept >= s && !beat_log[i].hit) missed = 1;
        if (missed && beat_log[i].hit)
          fail($sformatf("store loop: request at s+%0d hits after one at or after s missed", beat_log[i].accept - s));
        if (beat_log[i].accept >= s + 3 && beat_log[i].hit)
          fail($sformatf("store loop: %s accepted at s+%0d returned the retired page's bundles",
                         sequential ? "sequential fetch" : "lookup", beat_log[i].accept - s));
        if (beat_log[i].accept == s + 4) begin
          loop_s4_seen++;
          if (beat_log[i].hit) loop_s4_hits++;
        end
        if (beat_log[i].accept == s + 5) loop_s5_seen++;
      end
      if (!missed) fail("store loop: the store hit never retired the page");
      if (arm_at > -100) begin
        wait_fill_empty();
        fill_sync();
      end
    endtask

    task test_store_loop();
      translation_t bank_translation[2];
      start_up();
      for (int b = 0; b < 2; b++) begin
        bank_translation[b] = new_translation(random_page(b), 300 + 8 * b);
        translations.push_back(bank_translation[b]);
      end
      setup_translations(translations);
      lookup_all(1);

      // every port, bank and request kind
      for (int port = 0; port < 2; port++)
        for (int b = 0; b < 2; b++)
          for (int kind = 0; kind < 2; kind++)
            store_loop_case(bank_translation[b], port, kind[0], 0, -1000);

      // the store waits for the other port
      for (int port = 0; port < 2; port++)
        for (int b = 0; b < 2; b++)
          store_loop_case(bank_translation[b], port, (port + b) % 2 == 1, 1, -1000);

      // and for an arm to its bank, swept across the cycles around the store
      for (int offset = -6; offset <= 1; offset++)
        store_loop_case(bank_translation[(offset + 8) % 2], (offset + 8) / 2 % 2, (offset + 8) % 3 == 0, 1, offset);

      $display("store loop: %0d cases, s+4 seen %0d times (%0d hits), s+5 seen %0d times", loop_cases, loop_s4_seen,
               loop_s4_hits, loop_s5_seen);
      if (loop_s4_seen == 0 || loop_s5_seen == 0) fail("store loop: no request was accepted at s+4 or s+5");
      finish_checks();
    endtask

    // Wait for a bump budget: no two bumps while a scrub may be running
    task bump_guard();
      wait_cycles(8);
      if (scrub_running) begin
        wait_fill_empty();
        wait_scrub_idle();
      end
    endtask

    task rearm(translation_t t);
      int index;
      index = index_of(t.page_number);
      if (!index_armed(index, t.page_number[27:9])) begin
        arm(t.page_number, firmware_mask[index]);
        fill_sync();
      end
    endtask

    task wait_reports_idle();
      int idle;
      idle = 0;
      while (idle < 12) begin
        @(core_tick);
        if (report_valid) idle = 0;
        else idle++;
      end
    endtask

    // Arm every page index, hit each with a store and then with misses, once a round, and read every generation back
    // through sequential fetches, so that each page's flags and generation take part
    task page_sweep(int rounds, logic [12:0] probe_slot);
      logic [18:0] sweep_tag[512];
      for (int i = 0; i < 512; i++) sweep_tag[i] = 19'(random32());
      report_ready_percent = 100;
      for (int round = 0; round < rounds; round++) begin
        if (scrub_running) wait_scrub_idle();
        for (int i = 0; i < 512; i++) arm({sweep_tag[i], 9'(i)}, 64'b1 << (i % 64));
        fill_sync();
        wait_cycles(10);
        for (int pass = 0; pass < (round == 0 ? 3 : 2); pass++) begin
          for (int i = 0; i < 512; i++) begin
            logic [33:0] line;
            line = store_line({sweep_tag[i], 9'(i)}, i % 64);
            if (((i >> 1) + round) % 2 == 0) store_queue0.push_back(line);
            else store_queue1.push_back(line);
          end
          // PAGE_STATUS reads borrow the report's generation select while reports load
          if (round == 0 && pass == 0) begin
            while (store_queue0.size() > 0 || store_queue1.size() > 0 || report_valid) begin
              logic [31:0] value;
              bit ok;
              apb_write(REG_PAGE_SEL, 32'(random_below(512)));
              apb_read(REG_PAGE_STATUS, value, ok);
            end
          end
          while (store_queue0.size() > 0 || store_queue1.size() > 0) @(core_tick);
          wait_cycles(20);
        end
      end
      wait_reports_idle();
      if (scrub_running) wait_scrub_idle();
      apb_write(REG_CMD, 32'h1);
      wait_scrub_idle();
      fetch_queue.push_back(lookup_request({random32(), 8'(random32())}, 8'(random32())));
      for (int i = 0; i < 512; i++) begin
        logic [2:0] generation;
        generation = current_gen(i);
        fetch_queue.push_back(seq_request(probe_slot, 9'(i), generation));
        fetch_queue.push_back(seq_request(probe_slot, 9'(i), generation ^ 3'(1 + random_below(7))));
      end
      wait_fetch_drain();
    endtask

    task test_reports();
      translation_t page_translation[12];
      start_up();
      for (int i = 0; i < 12; i++) begin
        page_translation[i] = new_translation(random_page(i % 2), 400 + 4 * i);
        translations.push_back(page_translation[i]);
      end
      setup_translations(translations);

      // one store hit with report_ready released at each cycle offset
      for (int offset = 0; offset < 10; offset++) begin
        translation_t t;
        t = page_translation[offset % 4];
        bump_guard();
        rearm(t);
        report_ready_percent = 0;
        wait_cycles(2);
        for (int k = 0; k <= offset; k++) report_ready_queue.push_back(0);
        report_ready_percent = 100;
        report_ready_queue.push_front(0);
        store_queue0.push_back(armed_line(t));
        wait_cycles(30);
        wait_reports_idle();
      end

      // bumps while the report waits: a retire and an arm of another page with the same index
      for (int variant = 0; variant < 2; variant++) begin
        translation_t t;
        logic [27:0] other_page;
        logic [2:0] presented_gen;
        t = page_translation[4 + variant];
        bump_guard();
        rearm(t);
        report_ready_percent = 0;
        store_queue1.push_back(armed_line(t));
        wait_cycles(20);
        presented_gen = current_gen(index_of(t.page_number));
        bump_guard();
        if (variant == 0) begin
          retire(index_of(t.page_number));
        end else begin
          other_page = t.page_number ^ 28'h0100_0000;
          arm(other_page, 64'hffff_ffff_ffff_ffff);
        end
        fill_sync();
        wait_cycles(10);
        check_page_status(index_of(t.page_number));
        report_ready_percent = 100;
        wait_reports_idle();
        if (report_gen_seen[index_of(t.page_number)] != longint'(presented_gen))
          fail($sformatf("report of page %0d shows gen %0d, it was presented at gen %0d", index_of(t.page_number),
                         report_gen_seen[index_of(t.page_number)], presented_gen));
        check_page_status(index_of(t.page_number));
        if (variant == 1) begin
          arm(t.page_number, firmware_mask[index_of(t.page_number)]);
          fill_sync();
        end
      end

      // a second hit on a page whose report waits, released around the bump
      for (int offset = 0; offset < 8; offset++) begin
        translation_t t;
        t = page_translation[6 + offset % 2];
        bump_guard();
        rearm(t);
        report_ready_percent = 0;
        store_queue0.push_back(armed_line(t));
        wait_cycles(12);
        bump_guard();
        rearm(t);
        for (int k = 0; k < offset; k++) report_ready_queue.push_back(0);
        report_ready_queue.push_back(1);
        for (int k = 0; k < 12; k++) report_ready_queue.push_back(0);
        store_queue0.push_back(armed_line(t));
        wait_cycles(offset + 20);
        report_ready_percent = 100;
        wait_reports_idle();
        if (report_gen_seen[index_of(t.page_number)] != longint'(current_gen(index_of(t.page_number))))
          fail($sformatf("last report of page %0d shows gen %0d, the page is at %0d", index_of(t.page_number),
                         report_gen_seen[index_of(t.page_number)], current_gen(index_of(t.page_number))));
      end

      // several pages pending: rotating priority, also with single-cycle ready pulses
      for (int round = 0; round < 2; round++) begin
        report_ready_percent = 0;
        for (int i = 0; i < 3; i++) begin
          translation_t a;
          translation_t b;
          a = page_translation[2 * i + 6 * round];
          b = page_translation[2 * i + 1 + 6 * round];
          bump_guard();
          rearm(a);
          rearm(b);
          bump_guard();
          if (scrub_count >= 1) begin
            store_queue0.push_back(armed_line(a));
            wait_cycles(10);
            bump_guard();
            store_queue1.push_back(armed_line(b));
          end else begin
            store_queue0.push_back(armed_line(a));
            store_queue1.push_back(armed_line(b));
          end
          wait_cycles(10);
        end
        wait_cycles(20);
        if (round == 0) begin
          report_ready_percent = 100;
        end else begin
          for (int k = 0; k < 8; k++) begin
            report_ready_queue.push_back(1);
            for (int j = 0; j < 5; j++) report_ready_queue.push_back(0);
          end
          wait_cycles(60);
          report_ready_percent = 100;
        end
        wait_reports_idle();
      end

      // an arm of a second page with the same index retires the first one's translations
      begin
        translation_t t;
        logic [27:0] other_page;
        t = page_translation[9];
        bump_guard();
        rearm(t);
        install(t);
        fill_sync();
        fetch_queue.push_back(lookup_of(t));
        wait_fetch_drain();
        other_page = t.page_number ^ 28'h0080_0000;
        bump_guard();
        arm(other_page, 64'hffff_ffff_ffff_ffff);
        fill_sync();
        wait_cycles(10);
        fetch_queue.push_back(lookup_of(t));
        fetch_queue.push_back(seq_of(t, 0));
        wait_fetch_drain();
        check_page_status(index_of(t.page_number));
        store_queue0.push_back(armed_line(t));
        wait_cycles(20);
        bump_guard();
        store_queue1.push_back(store_line(other_page, 5));
        wait_cycles(20);
        wait_reports_idle();
        check_page_status(index_of(t.page_number));
      end

      // a store to an armed page's line whose bit is clear, then a re-arm with that bit
      begin
        translation_t t;
        int line;
        t = page_translation[10];
        bump_guard();
        rearm(t);
        line = (int'(t.pc[11:6]) + 1) % 64;
        arm(t.page_number, 64'b1 << t.pc[11:6]);
        fill_sync();
        store_queue0.push_back(store_line(t.page_number, line));
        wait_cycles(20);
        check_page_status(index_of(t.page_number));
        arm(t.page_number, (64'b1 << t.pc[11:6]) | (64'b1 << line));
        fill_sync();
        check_page_status(index_of(t.page_number));
        bump_guard();
        store_queue0.push_back(store_line(t.page_number, line));
        wait_cycles(20);
        wait_reports_idle();
        check_page_status(index_of(t.page_number));
      end

      // REPORT_EN off holds the report pending
      begin
        translation_t t;
        t = page_translation[11];
        bump_guard();
        rearm(t);
        apb_write(REG_CTRL, 32'h1);
        store_queue1.push_back(armed_line(t));
        wait_cycles(40);
        check_page_status(index_of(t.page_number));
        apb_write(REG_CTRL, 32'h3);
        wait_reports_idle();
        check_page_status(index_of(t.page_number));
      end

      // a report withdrawn by REPORT_EN comes round again after the other pending pages
      begin
        translation_t pages[$];
        translation_t last;
        translation_t withdrawn;
        translation_t other;
        int taken[$];
        int idle;
        for (int i = 0; i < 3; i++) pages.push_back(page_translation[i]);
        pages.sort(p) with (index_of(p.page_number));
        last = pages[0];
        withdrawn = pages[1];
        other = pages[2];

        // The lowest page is reported first, so that rotation from it gives the withdrawn page ahead
        // of the other one, and only rotation from the withdrawn page puts the other first.
        bump_guard();
        rearm(last);
        rearm(withdrawn);
        rearm(other);
        bump_guard();
        store_queue0.push_back(armed_line(last));
        wait_cycles(20);
        wait_reports_idle();

        report_ready_percent = 0;
        bump_guard();
        store_queue0.push_back(armed_line(withdrawn));
        wait_cycles(20);
        if (!report_valid || int'(report_page) != index_of(withdrawn.page_number))
          fail($sformatf("page %0d not presented before REPORT_EN was cleared", index_of(withdrawn.page_number)));
        apb_write(REG_CTRL, 32'h1);
        wait_cycles(4);
        if (report_valid) fail("report_valid with REPORT_EN 0");

        bump_guard();
        store_queue1.push_back(armed_line(other));
        wait_cycles(20);
        apb_write(REG_CTRL, 32'h3);
        report_ready_percent = 100;
        idle = 0;
        while (idle < 12) begin
          @(core_tick);
          if (report_valid && report_ready) taken.push_back(int'(report_page));
          idle = report_valid ? 0 : idle + 1;
        end
        if (taken.size() != 2 || taken[0] != index_of(other.page_number) || taken[1] != index_of(withdrawn.page_number)) begin
          string list;
          list = "";
          foreach (taken[i]) list = {list, $sformatf(" %0d", taken[i])};
          fail($sformatf("after page %0d was withdrawn, reports of pages%s were taken, expected %0d then %0d",
                         index_of(withdrawn.page_number), list, index_of(other.page_number), index_of(withdrawn.page_number)));
        end
      end

      page_sweep(4, {translations[0].pointer, 2'b00});
      finish_checks();
    endtask

    // Decode-like stream: a lookup, then sequential fetches inside the translation
    task push_decode_stream(int requests, int miss_percent);
      int pushed;
      pushed = 0;
      while (pushed < requests) begin
        translation_t t;
        if (chance(miss_percent) || translations.size() == 0) begin
          fetch_queue.push_back(lookup_request({random32(), 8'(random32())}, 8'(random32())));
          pushed++;
          continue;
        end
        t = translations[random_below(translations.size())];
        fetch_queue.push_back(lookup_of(t));
        pushed++;
        for (int k = random_below(6); k > 0 && pushed < requests; k--) begin
          fetch_queue.push_back(seq_of(t, random_below(16)));
          pushed++;
        end
      end
    endtask

    function logic [33:0] quiet_store_line(int bank);
      // a line of a page index that no translation or arm uses
      logic [27:0] page_number;
      page_number = random_page(bank);
      page_number[8:1] = 8'hf0 | 8'(random_below(8));
      return store_line(page_number, random_below(64));
    endfunction

    task test_contention();
      translation_t t;
      start_up();
      for (int i = 0; i < 8; i++) begin
        t = new_translation(random_page(i % 2), 500 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      lookup_all(1);

      // installs, arms, clears and lines against a full fetch stream, of misses first
      push_decode_stream(200, 90);
      wait_cycles(10);
      for (int i = 0; i < 4; i++) begin
        translation_t n;
        n = new_translation(random_page(i % 2), 660 + 4 * i);
        write_code(int'(n.pointer), 4);
        arm(n.page_number, 64'b1 << n.pc[11:6]);
        fill_sync();
        install(n);
        translations.push_back(n);
      end
      fill_sync();
      wait_fetch_drain();
      lookup_all(1);
      push_decode_stream(400, 10);
      wait_cycles(40);
      for (int i = 0; i < 6; i++) begin
        translation_t n;
        n = new_translation(random_page(i % 2), 600 + 4 * i);
        write_code(int'(n.pointer), 4);
        arm(n.page_number, 64'b1 << n.pc[11:6]);
        fill_sync();
        install(n);
        push_line(700 + i, random256());
        translations.push_back(n);
        if (i == 2) begin
          clear_entry(translations[0]);
          push_line(750, random256());
          install(translations[0]);
        end
        wait_cycles(random_below(20));
      end
      fill_sync();
      wait_fetch_drain();
      lookup_all(1);

      // a line blocked by fetch reads of its macros takes a cycle after waiting 8
      begin
        int blocked_line;
        int fetch_low;
        blocked_line = int'(translations[1].pointer) / 2;
        for (int k = 0; k < 120; k++) fetch_queue.push_back(seq_request(13'(blocked_line * 8), 9'(index_of(translations[1].page_number)),
                                                                         current_gen(index_of(translations[1].page_number))));
        wait_cycles(30);
        push_line(blocked_line, random256());
        fetch_low = 0;
        for (int k = 0; k < 20; k++) begin
          @(core_tick);
          if (fetch_valid && !fetch_ready) fetch_low++;
        end
        if (fetch_low == 0) fail("a line blocked by fetch reads never took a cycle from the pipeline");
        wait_fetch_drain();
        fill_sync();
        fetch_queue.push_back(seq_request(13'(blocked_line * 8), 9'(index_of(translations[1].page_number)),
                                          current_gen(index_of(translations[1].page_number))));
        wait_fetch_drain();
      end

      // both store ports in every mix of banks, without and with hits
      for (int mix = 0; mix < 4; mix++) begin
        int bank0;
        int bank1;
        bank0 = mix % 2;
        bank1 = mix / 2;
        for (int round = 0; round < 3; round++) begin
          store_queue0.push_back(quiet_store_line(bank0));
          store_queue1.push_back(quiet_store_line(bank1));
          wait_cycles(1 + round);
        end
        wait_cycles(10);
        bump_guard();
        begin
          translation_t a;
          translation_t b;
          a = translations[bank0];
          b = translations[2 + bank1];
          rearm(a);
          rearm(b);
          bump_guard();
          if (scrub_count >= 1) begin
            store_queue0.push_back(armed_line(a));
            store_queue1.push_back(quiet_store_line(bank1));
            wait_cycles(10);
            bump_guard();
            store_queue0.push_back(quiet_store_line(bank0));
            store_queue1.push_back(armed_line(b));
          end else begin
            store_queue0.push_back(armed_line(a));
            store_queue1.push_back(armed_line(b));
          end
          wait_cycles(20);
        end
      end

      // sustained stores on both ports with random banks
      for (int k = 0; k < 150; k++) begin
        store_queue0.push_back(quiet_store_line(random_below(2)));
        store_queue1.push_back(quiet_store_line(random_below(2)));
      end
      while (store_queue0.size() > 0 || store_queue1.size() > 0) @(core_tick);
      wait_cycles(10);

      // stores during an arm of their bank, one of them to the page being armed
      for (int b = 0; b < 2; b++) begin
        logic [27:0] armed_page;
        logic [33:0] own_line;
        translation_t hit_target;
        int index;
        bump_guard();
        hit_target = translations[4 + b];
        rearm(hit_target);
        armed_page = random_page(b);
        armed_page[8:1] = 8'he0 | 8'(b);
        index = index_of(armed_page);
        own_line = store_line(armed_page, 9);
        for (int k = 0; k < 12; k++) begin
          store_queue0.push_back(quiet_store_line(b));
          store_queue1.push_back(quiet_store_line(b));
        end
        store_queue1.push_back(armed_line(hit_target));
        wait_cycles(2);
        allow_ambiguous_store = 1;
        arm(armed_page, 64'hffff_ffff_ffff_ffff);
        while (fill_queue.size() > 0 || inst_presenting) @(core_tick);
        store_queue0.push_front(own_line);
        while (store_queue0.size() > 0 || store_queue1.size() > 0) @(core_tick);
        wait_cycles(10);
        fill_sync();
        allow_ambiguous_store = 0;
        resolve_ambiguous_store(index);
        wait_reports_idle();
        check_page_status(index);
      end

      // a store hit that clears an arming against an ARM that replaces it, at offsets around the ARM
      store_against_replacing_arm();
      finish_checks();
    endtask

    // Store to the armed page of an index, accepted d cycles after an ARM of another page with that
    // index (d < 0: before it). Whichever goes first, the index is bumped once and ends armed with
    // the new page, which the next round's store shows by hitting.
    task store_against_replacing_arm();
      logic [27:0] pages[2];
      int index;
      int current;
      pages[0] = random_page(0);
      pages[0][8:1] = 8'he8;
      pages[1] = pages[0] ^ 28'h0200_0000;
      index = index_of(pages[0]);
      if (scrub_running) wait_scrub_idle();
      arm(pages[0], 64'hffff_ffff_ffff_ffff);
      fill_sync();
      current = 0;
      allow_ambiguous_store = 1;
      for (int d = -3; d <= 6; d++) begin
        logic [2:0] old_gen;
        logic [31:0] value;
        bit ok;
        bit store_done;
        bit arm_done;
        wait_cycles(12);
        if (scrub_running) begin
          wait_scrub_idle();
          wait_cycles(4);
        end
        old_gen = current_gen(index);
        store_done = 0;
        arm_done = 0;
        for (int k = -4; k <= 8 && !(store_done && arm_done); k++) begin
          if (k == d && !store_done) begin
            store_queue0.push_back(store_line(pages[current], d + 4));
            store_done = 1;
          end
          if (k == 0 && !arm_done) begin
            arm(pages[1 - current], 64'hffff_ffff_ffff_ffff);
            arm_done = 1;
          end
          @(core_tick);
        end
        fill_sync();
        while (store_queue0.size() > 0 || store_presenting[0]) @(core_tick);
        wait_cycles(12);
        apb_write(REG_PAGE_SEL, 32'(index));
        apb_read(REG_PAGE_STATUS, value, ok);
        if (ok && value[2:0] != old_gen + 3'd1)
          fail($sformatf("store at offset %0d against a replacing arm of page %0d: GEN %0d, expected %0d (one bump)",
                         d, index, value[2:0], old_gen + 3'd1));
        if (ok && !value[3])
          fail($sformatf("store at offset %0d against a replacing arm of page %0d: the new page is not armed", d, index));
        $display("store at offset %0d against a replacing arm: GEN %0d -> %0d, ARMED %0d, PENDING %0d", d, old_gen,
                 value[2:0], value[3], value[4]);
        // the ARM's own bump stands for whichever went first
        for (int i = 0; i < bumps.size(); i++) begin
          if (bumps[i].page == index && bumps[i].maybe) begin
            bumps.delete(i);
            i--;
          end
        end
        wait_reports_idle();
        current = 1 - current;
      end
      allow_ambiguous_store = 0;
      settle_reports();
      check_page_status(index);
    endtask

    // A store raced an arm of its page: PAGE_STATUS tells whether it hit
    task resolve_ambiguous_store(int index);
      logic [31:0] value;
      bit ok;
      bit hit;
      apb_write(REG_PAGE_SEL, 32'(index));
      apb_read(REG_PAGE_STATUS, value, ok);
      if (!ok) return;
      hit = !value[3];
      for (int i = 0; i < bumps.size(); i++) begin
        if (bumps[i].page != index || !bumps[i].maybe) continue;
        if (hit) begin
          prot_write_t w;
          bumps[i].maybe = 0;
          bumps[i].visible_hi = cycle;
          bumps[i].request_hi = cycle;
          add_count(COUNT_STORE_HITS, 1, 0);
          w.index = index;
          w.kind = PROT_STORE;
          w.tag = '0;
          w.mask = '0;
          w.accept = cycle - 1;
          w.order = NEVER;
          w.settle = cycle - 1;
          prot_writes.push_back(w);
          scrub_bump();
        end else begin
          bumps.delete(i);
          i--;
          add_count(COUNT_STORE_HITS, 0, -1);
        end
      end
      for (int i = 0; i < tokens.size(); i++) begin
        if (tokens[i].page != index || !tokens[i].maybe) continue;
        if (hit) begin
          tokens[i].maybe = 0;
          tokens[i].hi = cycle;
        end else begin
          tokens.delete(i);
          i--;
        end
      end
      if (hit) $display("store during the arm of page %0d: hit after the arm was written", index);
      else $display("store during the arm of page %0d: checked before the arm was written", index);
    endtask

    task test_backpressure();
      translation_t t;
      start_up();
      for (int i = 0; i < 8; i++) begin
        t = new_translation(random_page(i % 2), 800 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      strict_latency = 1;

      // random readiness at three rates
      bundle_ready_percent = 50;
      push_decode_stream(300, 10);
      wait_fetch_drain();
      bundle_ready_percent = 90;
      fetch_gap_percent = 20;
      push_decode_stream(300, 10);
      wait_fetch_drain();
      fetch_gap_percent = 0;
      bundle_ready_percent = 10;
      push_decode_stream(120, 10);
      wait_fetch_drain();

      // long stalls
      bundle_ready_percent = 100;
      for (int k = 0; k < 3; k++) begin
        repeat (60 + 40 * k) bundle_ready_queue.push_back(0);
        repeat (10) bundle_ready_queue.push_back(1);
      end
      push_decode_stream(200, 10);
      wait_fetch_drain();

      // single-cycle low pulses, single-cycle high pulses, alternation
      for (int k = 0; k < 40; k++) begin
        repeat (5) bundle_ready_queue.push_back(1);
        bundle_ready_queue.push_back(0);
      end
      push_decode_stream(200, 10);
      wait_fetch_drain();
      for (int k = 0; k < 60; k++) begin
        repeat (5) bundle_ready_queue.push_back(0);
        bundle_ready_queue.push_back(1);
      end
      push_decode_stream(60, 10);
      wait_fetch_drain();
      for (int k = 0; k < 200; k++) bundle_ready_queue.push_back(k % 2);
      push_decode_stream(150, 10);
      wait_fetch_drain();

      // stores and a report against a stalled stream
      bundle_ready_percent = 30;
      report_ready_percent = 40;
      push_decode_stream(200, 10);
      for (int k = 0; k < 40; k++) store_queue0.push_back(quiet_store_line(k % 2));
      store_queue1.push_back(armed_line(translations[5]));
      wait_fetch_drain();
      finish_checks();
    endtask

    task apb_read_during_reset(logic [11:0] address, logic [31:0] expected, bit check_value);
      logic [31:0] value;
      bit ok;
      apb_read(address, value, ok);
      if (check_value && ok && value != expected) fail($sformatf("APB read of %h during core reset: %h, expected %h", address, value, expected));
    endtask

    // Decode continues a translation from before a core reset, 8 cycles after a store to its page.
    // The reset disarmed the page and set its generation to 0, and later bumps can bring it back to
    // the translation's, so only a miss keeps the store loop.
    task seq_across_reset(int reset_cycles, int bumps, int pointer);
      translation_t t;
      logic [12:0] address;
      int index;
      t = new_translation(random_page(bumps % 2), pointer);
      index = index_of(t.page_number);
      for (int k = 0; k < bumps; k++) retire_synced(index);
      write_code(pointer, 4);
      arm(t.page_number, 64'hffff_ffff_ffff_ffff);
      fill_sync();
      install(t);
      fill_sync();
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
      if (!last_beat_hit || last_beat_page != 9'(index) || last_beat_gen != 3'(bumps))
        fail($sformatf("sequential fetch across a reset: the lookup before it gave %s, expected a hit on page %0d gen %0d",
                       beat_text(last_beat_hit, last_beat_addr, last_beat_page, last_beat_gen), index, bumps));
      address = last_beat_addr + 13'd8;

      core_reset(reset_cycles);
      wait_clear_done();
      for (int k = 0; k < bumps; k++) retire_synced(index);
      if (bumps % 2 == 0) store_queue0.push_back(store_line(t.page_number, random_below(64)));
      else store_queue1.push_back(store_line(t.page_number, random_below(64)));
      wait_cycles(8);
      fetch_queue.push_back(seq_request(address, 9'(index), 3'(bumps)));
      wait_fetch_drain();
      if (last_beat_hit)
        fail($sformatf("sequential fetch at slot %0d of page %0d gen %0d, continuing a lookup from before a %0d-cycle core reset%s, hit",
                       address, index, bumps, reset_cycles, bumps > 0 ? $sformatf(" and %0d bumps after it", bumps) : ""));

      // decode starts again with a lookup, and the tag clear has emptied the entry
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
    endtask

    task test_core_reset();
      translation_t t;
      translation_t held;
      logic [255:0] held_code;
      start_up();

      // sequential fetches that continue a translation across a reset
      seq_across_reset(7, 2, 940);
      seq_across_reset(4, 0, 948);
      for (int i = 0; i < 4; i++) begin
        t = new_translation(random_page(i % 2), 900 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      lookup_all(1);

      // reset in mid-traffic with a report pending, a full stream and stores on both ports
      bundle_ready_percent = 70;
      report_ready_percent = 0;
      push_decode_stream(400, 10);
      store_queue0.push_back(armed_line(translations[0]));
      for (int k = 0; k < 60; k++) begin
        store_queue0.push_back(quiet_store_line(k % 2));
        store_queue1.push_back(quiet_store_line((k + 1) % 2));
      end
      wait_cycles(70);
      core_reset_hold = 1;
      wait_cycles(3);

      // an install of a page armed before the reset, and a line, held at the ports across it
      held = new_translation(translations[0].page_number, 960);
      held_code = random256();
      push_pair(480, held_code, OP_INSTALL, install_data(held.pc, held.ctx, held.pointer, held.page_number[8:0], 3'd0, 2'(held.way)));
      store_queue1.push_front(armed_line(translations[1]));
      wait_cycles(60);
      apb_read_during_reset(REG_CTRL, 0, 0);
      apb_read_during_reset(REG_ID, ID_VALUE, 1);
      apb_read_during_reset(REG_COUNT, 0, 0);
      apb_write(REG_CTRL, 32'h0);
      apb_read_during_reset(12'h020, 0, 0);
      wait_cycles(40);

      // every port valid in the first cycle after the reset ends
      bundle_ready_percent = 100;
      report_ready_percent = 100;
      core_reset_hold = 0;
      fork
        begin
          logic [31:0] status;
          bit ok;
          apb_read(REG_STATUS, status, ok);
          wait_cycles(40);
          apb_read(REG_STATUS, status, ok);
          if (ok && status != 32'h21) fail($sformatf("STATUS %h during the tag clear, expected 21", status));
        end
      join_none
      wait_clear_done();
      wait_fetch_drain();
      wait_fill_empty();
      fill_sync();

      // the tag clear emptied every entry, the held install was dropped, the bundles stayed
      foreach (translations[i]) fetch_queue.push_back(lookup_of(translations[i]));
      fetch_queue.push_back(lookup_of(held));
      fetch_queue.push_back(seq_request(13'(480 * 8), held.page_number[8:0], 3'd0));
      fetch_queue.push_back(seq_request(13'(480 * 8 + 5), held.page_number[8:0], 3'd0));
      foreach (translations[i]) fetch_queue.push_back(seq_request({translations[i].pointer, 2'b01}, translations[i].page_number[8:0], 3'd0));
      wait_fetch_drain();
      apb_expect(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after core reset");
      check_counters();
      check_page_status(index_of(translations[0].page_number));

      // reset with a full fetch queue and the decode stalled
      bundle_ready_percent = 0;
      push_decode_stream(40, 0);
      wait_cycles(40);
      core_reset(6);
      wait_cycles(4);
      bundle_ready_percent = 100;
      fetch_queue.delete();
      wait_clear_done();

      // a short reset right after a line and an operation were taken
      push_line(481, random256());
      push_op(OP_RETIRE, retire_data(9'd7));
      wait_fill_empty();
      core_reset(4);
      wait_clear_done();

      // normal operation again
      translations.delete();
      for (int i = 0; i < 4; i++) begin
        t = new_translation(random_page(i % 2), 900 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      push_decode_stream(200, 10);
      wait_fetch_drain();
      finish_checks();
      test_mode_reset();
      pulse_after_requests(0, 1008);
      pulse_after_requests(1, 1012);
    endtask

    // A one-cycle rst_n pulse in test mode, which takes the raw reset past its synchronizer,
    // while the whole fetch pipeline holds behind a full queue
    task test_mode_reset();
      translation_t held;
      int held_cycles;
      int stale_cycles;
      longint pulse;

      // state away from the reset values: a store hit with its report pending, a retired page,
      // armed pages, CTRL and PAGE_SEL written
      apb_write(REG_CTRL, 32'h0);
      store_queue1.push_back(armed_line(translations[1]));
      retire(index_of(translations[2].page_number));
      fill_sync();
      wait_cycles(20);
      check_page_status(index_of(translations[1].page_number));
      if (scrub_count_known)
        apb_expect(REG_STATUS, {27'b0, 3'(scrub_count), 2'b0}, 32'h1c, "STATUS.BUMP_COUNT before the test-mode reset");

      // decode stalled until fetch_ready has stayed low
      bundle_ready_queue.delete();
      bundle_ready_percent = 0;
      fetch_gap_percent = 0;
      push_decode_stream(60, 10);
      held_cycles = 0;
      for (int k = 0; k < 200 && held_cycles < 8; k++) begin
        @(core_tick);
        if (fetch_valid && !fetch_ready) held_cycles++;
        else held_cycles = 0;
      end
      if (held_cycles < 8) fail("fetch_ready did not fall with decode stalled");
      test_mode_on = 1;
      wait_cycles(4);

      // rst_n low for exactly one cycle
      pulse = cycle + 1;
      core_reset_hold = 1;
      wait_cycles(1);
      core_reset_hold = 0;

      // every port valid in the first cycle after it, with an install and stores for pages armed before it
      bundle_ready_percent = 100;
      held = new_translation(translations[0].page_number, 980);
      push_pair(490, random256(), OP_INSTALL, install_data(held.pc, held.ctx, held.pointer, held.page_number[8:0], 3'd0, 2'(held.way)));
      store_queue0.push_front(armed_line(translations[0]));
      store_queue1.push_front(armed_line(translations[3]));
      fork
        begin
          logic [31:0] status;
          bit ok;
          apb_expect(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after the test-mode reset");
          apb_read(REG_STATUS, status, ok);
          if (ok && status[5:0] != 6'h21) fail($sformatf("STATUS %h in the tag clear after the test-mode reset, expected 21", status));
        end
      join_none

      // No request can be taken during the tag clear, so any beat in it was in flight before the reset
      stale_cycles = 0;
      while (cycle < pulse + 257) begin
        @(core_tick);
        if (bundle_valid !== 0) stale_cycles++;
      end
      if (stale_cycles > 0) fail($sformatf("bundle_valid in %0d cycles of the tag clear after the test-mode reset", stale_cycles));
      wait_clear_done();
      wait (!apb_busy);

      // modes, counters and page state at their reset values
      apb_expect(REG_PAGE_SEL, 32'h0, 32'hffff_ffff, "PAGE_SEL after the test-mode reset");
      expect_status(5'h00, "after the tag clear of the test-mode reset");
      check_counters();
      foreach (translations[i]) check_page_status(index_of(translations[i].page_number));

      // back to the functional mode
      test_mode_on = 0;
      wait_cycles(4);
      translations.delete();
      for (int i = 0; i < 2; i++) translations.push_back(new_translation(random_page(i % 2), 1000 + 4 * i));
      setup_translations(translations);
      push_decode_stream(100, 10);
      wait_fetch_drain();
      finish_checks();
    endtask

    // A one-cycle rst_n pulse in test mode with decode taking a request at every edge before it:
    // hitting lookups with store hits at the last six edges, or sequential fetches that miss after a
    // store hit on their page. Decode then drops its request, so every counter reads 0 after the clear.
    task pulse_after_requests(bit sequential, int pointer);
      translation_t t;
      translation_t list[$];
      logic [27:0] hit_pages[6];
      int lead;
      string requests;
      requests = "lookups";
      if (sequential) requests = "sequential fetches";
      t = new_translation(random_page(sequential), pointer);
      list.push_back(t);
      setup_translations(list);
      if (!sequential) begin
        for (int i = 0; i < 6; i++) begin
          hit_pages[i] = random_page(i % 2);
          arm(hit_pages[i], 64'hffff_ffff_ffff_ffff);
        end
        fill_sync();
      end
      bundle_ready_queue.delete();
      bundle_ready_percent = 100;
      fetch_gap_percent = 0;
      test_mode_on = 1;
      wait_cycles(4);

      if (sequential) fetch_queue.push_back(lookup_of(t));
      for (int k = 0; k < 50; k++) fetch_queue.push_back(sequential ? seq_of(t, k % 8) : lookup_of(t));
      wait_cycles(20);
      lead = sequential ? 10 : 6;
      for (int i = 0; i < lead; i++) begin
        if (!sequential) store_queue0.push_back(store_line(hit_pages[i], 5));
        else if (i == 0) store_queue0.push_back(armed_line(t));
        @(core_tick);
      end
      if (!(fetch_valid && fetch_ready) || fetch_queue.size() == 0)
        fail("bench: decode did not take a request at the edge before the test-mode reset");

      // rst_n low at exactly one edge, and decode drops its request
      core_reset_hold = 1;
      wait_cycles(1);
      core_reset_hold = 0;
      fetch_presenting = 0;
      fetch_queue.delete();
      wait_clear_done();
      for (int k = 0; k < 8; k++) begin
        logic [31:0] value;
        bit ok;
        apb_read(REG_COUNT + 12'(4 * k), value, ok);
        if (!ok) fail($sformatf("COUNT_%0d read after the tag clear of a test-mode reset ended with pslverr", k));
        else if (value != 0)
          fail($sformatf("COUNT_%0d reads %0d after a one-cycle test-mode reset that followed %s up to its edge, expected 0",
                         k, value, requests));
      end
      test_mode_on = 0;
      wait_cycles(4);
    endtask

    // Decode and store traffic that keeps running until traffic_on falls
    task background_traffic();
      while (traffic_on) begin
        if (fetch_queue.size() < 20) push_decode_stream(20, 10);
        if (store_queue0.size() < 2 && chance(30)) store_queue0.push_back(quiet_store_line(random_below(2)));
        if (store_queue1.size() < 2 && chance(30)) store_queue1.push_back(quiet_store_line(random_below(2)));
        @(core_tick);
      end
    endtask

    // APB reset at a given point of an access; the aborted access may or may not take effect
    task apb_reset_during_access(int pclk_offset, bit write);
      logic [31:0] value;
      bit error;
      bit aborted;
      logic [31:0] new_select;
      new_select = 32'(9'(random32()));
      fork
        apb_access(write, write ? REG_PAGE_SEL : REG_COUNT, new_select, value, error, aborted);
      join_none
      wait_pclk(pclk_offset);
      apb_reset_hold = 1;
      apb_abort = 1;
      wait_pclk(5);
      wait (!apb_busy);

      // an access in the first cycle after the reset ends
      apb_reset_hold = 0;
      apb_expect(REG_CTRL, {30'b0, ctrl_value}, 32'hffff_ffff, "CTRL after APB reset");
      apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after APB reset");
      if (write) begin
        bit ok;
        apb_read(REG_PAGE_SEL, value, ok);
        if (ok && value != 32'(page_select) && value != new_select)
          fail($sformatf("PAGE_SEL reads %h after an aborted write of %h over %h", value, new_select, page_select));
        if (ok) page_select = int'(value[8:0]);
      end
      apb_write(REG_PAGE_SEL, 32'(9'(random32())));
      apb_expect(REG_PAGE_SEL, 32'(page_select), 32'hffff_ffff, "PAGE_SEL");
    endtask

    task test_apb_reset();
      translation_t t;
      start_up();
      for (int i = 0; i < 6; i++) begin
        t = new_translation(random_page(i % 2), 1000 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      apb_write(REG_CTRL, 32'h3);
      apb_write(REG_PAGE_SEL, 32'h1a5);
      bundle_ready_percent = 80;
      traffic_on = 1;
      fork
        background_traffic();
      join_none

      // reset while idle, then at each point of a read and of a write
      wait_pclk(4);
      apb_reset_hold = 1;
      wait_pclk(4);
      apb_reset_hold = 0;
      apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after APB reset");
      apb_expect(REG_PAGE_SEL, 32'h1a5, 32'hffff_ffff, "PAGE_SEL after APB reset");
      for (int offset = 0; offset < 7; offset++) begin
        apb_reset_during_access(offset, offset % 2);
        wait_pclk(random_below(3));
      end

      // counters keep counting through it
      traffic_on = 0;
      wait_cycles(2);
      finish_checks();
    endtask

    // A read of CTRL (at 1) or a write of PAGE_SEL with rst_n low for 8 clk cycles, falling at the
    // first clk edge at least from_ns after the setup edge p0. An access with W wait states ends at
    // p0+W+1 and loads its answer at p0+W, two synchronizer edges after the acknowledge, so the clk
    // side has answered before p0+W-2. A fall from then until 4 ns before p0+W leaves the answer as
    // it was. When that clk edge is not earlier than until_ns, no reset is applied and done is 0.
    // W depends on the access before, which is always a write of CTRL here.
    task answer_before_core_reset(bit write, real from_ns, real until_ns, output bit done, output int waits);
      logic [31:0] value;
      bit ok;
      string access;
      access = "read of CTRL";
      if (write) access = "write of PAGE_SEL";
      for (int tries = 0; tries < 4; tries++) begin
        apb_write(REG_CTRL, 32'h1);
        if (ctrl_value == 2'b01) break;
      end
      answer_reset_done = 0;
      answer_fall = 0;
      fork
        begin
          realtime setup_edge;
          wait (apb_phase == 1);
          setup_edge = apb_start_time + 9.0;
          while ($realtime + 0.3 < setup_edge + from_ns && $realtime + 0.3 < setup_edge + until_ns) @(core_tick);
          if ($realtime + 0.3 < setup_edge + until_ns) begin
            core_reset_hold = 1;
            answer_fall = $realtime + 0.3 - setup_edge;
            wait_cycles(8);
            core_reset_hold = 0;
          end
          answer_reset_done = 1;
        end
      join_none
      apb_checked(write, write ? REG_PAGE_SEL : REG_CTRL, 32'h0a5, value, ok);
      waits = apb_result_waits;
      wait (answer_reset_done);
      done = answer_fall != 0;
      if (!done) return;
      if (!ok || value != (write ? 32'h0 : 32'h1))
        fail($sformatf("APB %s answered before a core reset that fell %0.2f ns after the setup edge: pslverr %0d, data %h, expected pslverr 0 and %h",
                       access, answer_fall, !ok, value, write ? 32'h0 : 32'h1));
      $display("APB %s with rst_n falling %0.2f ns after the setup edge: pslverr %0d, data %h", access, answer_fall, !ok, value);
      wait_pclk(4);
    endtask

    task test_apb();
      translation_t t;
      logic [31:0] value;
      bit ok;
      int waits;
      start_up();

      // identity, modes, selection and unmapped addresses
      apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
      apb_write(REG_ID, 32'h1234_5678);
      apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
      apb_expect(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL at reset");
      apb_expect(REG_STATUS, 32'h20, 32'hffff_ffff, "STATUS after the power-up tag clear, before any lookup");
      apb_expect(REG_CMD, 32'h0, 32'hffff_ffff, "CMD");
      for (int v = 0; v < 4; v++) begin
        apb_write(REG_CTRL, 32'hffff_fff0 | v);
        apb_expect(REG_CTRL, v, 32'hffff_ffff, "CTRL");
      end
      apb_write(REG_PAGE_SEL, 32'h1ff);
      apb_expect(REG_PAGE_SEL, 32'h1ff, 32'hffff_ffff, "PAGE_SEL");
      apb_write(REG_PAGE_SEL, 32'hffff_fe05);
      apb_expect(REG_PAGE_SEL, 32'h005, 32'hffff_ffff, "PAGE_SEL upper bits");
      page_select = 5;
      for (int k = 0; k < 8; k++) begin
        logic [11:0] address;
        address = (k == 0) ? 12'h018 : (k == 1) ? 12'h005 : (k == 2) ? 12'h03c : (k == 3) ? 12'h060 :
                  (k == 4) ? 12'h042 : (k == 5) ? 12'h800 : (k == 6) ? 12'hffc : 12'h024;
        apb_read(address, value, ok);
        apb_write(address, 32'hffff_ffff);
      end
      apb_expect(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after unmapped writes");

      // every counter
      for (int i = 0; i < 6; i++) begin
        t = new_translation(random_page(i % 2), 1100 + 4 * i);
        translations.push_back(t);
      end
      setup_translations(translations);
      push_decode_stream(120, 20);
      wait_fetch_drain();
      push_op(OP_INSTALL, install_data(translations[0].pc ^ 40'h100, translations[0].ctx, 11'd5, translations[0].page_number[8:0],
                                       current_gen(index_of(translations[0].page_number)) + 3'd1, 2'(translations[0].way)));
      store_queue0.push_back(armed_line(translations[1]));
      for (int k = 0; k < 20; k++) store_queue1.push_back(quiet_store_line(k % 2));
      for (int k = 0; k < 4; k++) fetch_queue.push_back(seq_request(13'(k), 9'(k), 3'd5));
      fill_sync();
      wait_fetch_drain();
      wait_cycles(40);
      check_counters();

      // an install on a page that is not armed is dropped, in both banks
      for (int b = 0; b < 2; b++) begin
        translation_t orphan;
        orphan = new_translation(random_page(b), 1200);
        install(orphan);
        fill_sync();
        fetch_queue.push_back(lookup_of(orphan));
        wait_fetch_drain();
      end
      check_counters();

      for (int k = 0; k < 8; k++) begin
        apb_write(REG_COUNT + 12'(4 * k), 32'h1234_5678);
        apb_expect(REG_COUNT + 12'(4 * k), 32'h0, 32'hffff_ffff, $sformatf("COUNT_%0d after clearing", k));
        check_counters();
        push_decode_stream(10, 20);
        wait_fetch_drain();
      end
      check_counters();

      // LOOKUP_EN off: every request misses, and they are still counted
      apb_write(REG_CTRL, 32'h2);
      for (int r = 0; r < 2; r++) foreach (translations[i]) begin
        fetch_queue.push_back(lookup_of(translations[i]));
        fetch_queue.push_back(seq_of(translations[i], r + 1));
      end
      wait_fetch_drain();
      apb_write(REG_CTRL, 32'h3);
      lookup_all(1);
      check_counters();

      // REPORT_EN off keeps a report pending; PAGE_STATUS shows it
      apb_write(REG_CTRL, 32'h1);
      bump_guard();
      rearm(translations[2]);
      store_queue0.push_back(armed_line(translations[2]));
      wait_cycles(30);
      if (report_valid) fail("report_valid with REPORT_EN 0");
      check_page_status(index_of(translations[2].page_number));
      apb_write(REG_CTRL, 32'h3);
      wait_reports_idle();
      check_page_status(index_of(translations[2].page_number));

      // PAGE_STATUS across retires and arms
      bump_guard();
      retire(index_of(translations[3].page_number));
      fill_sync();
      check_page_status(index_of(translations[3].page_number));
      bump_guard();
      retire(index_of(translations[3].page_number));
      fill_sync();
      check_page_status(index_of(translations[3].page_number));
      check_page_status(index_of(translations[4].page_number));
      bump_guard();
      retire(index_of(translations[4].page_number));
      fill_sync();
      wait_cycles(20);
      check_page_status(index_of(translations[4].page_number));
      store_queue0.push_back(armed_line(translations[4]));
      wait_cycles(20);
      check_page_status(index_of(translations[4].page_number));
      check_page_status(500);
      bump_guard();
      rearm(translations[3]);
      check_page_status(index_of(translations[3].page_number));

      // a scrub on command, and the flag it leaves for sequential fetches
      if (scrub_running) wait_scrub_idle();
      apb_write(REG_CMD, 32'h1);
      apb_read(REG_STATUS, value, ok);
      if (ok && !value[1]) fail("STATUS.SCRUB_BUSY clear right after CMD.SCRUB");
      apb_expect(REG_CMD, 32'h0, 32'hffff_ffff, "CMD while scrubbing");
      apb_write(REG_CMD, 32'h1);
      wait_scrub_idle();
      apb_read(REG_STATUS, value, ok);
      if (ok && value != 32'h20) fail($sformatf("STATUS %h after a scrub with no lookup since, expected 20", value));
      fetch_queue.push_back(seq_of(translations[4], 0));
      wait_fetch_drain();
      fetch_queue.push_back(lookup_of(translations[4]));
      fetch_queue.push_back(seq_of(translations[4], 1));
      wait_fetch_drain();
      apb_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a lookup");
      apb_write(REG_CMD, 32'h0);
      wait_cycles(20);
      apb_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after writing CMD 0");

      // pslverr for core registers during core reset, none for ID
      core_reset_hold = 1;
      wait_cycles(60);
      apb_read_during_reset(REG_CTRL, 0, 0);
      apb_write(REG_CTRL, 32'h0);
      apb_read_during_reset(REG_STATUS, 0, 0);
      apb_read_during_reset(REG_COUNT + 12'h1c, 0, 0);
      apb_write(REG_PAGE_SEL, 32'h33);
      apb_read_during_reset(REG_ID, ID_VALUE, 1);
      apb_read_during_reset(12'h018, 0, 0);
      wait_cycles(20);
      core_reset_hold = 0;
      wait_clear_done();
      apb_expect(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after core reset");
      for (int k = 0; k < 8; k++) apb_expect(REG_COUNT + 12'(4 * k), 32'h0, 32'hffff_ffff, "counter after core reset");

      // a core reset just after the clk side has answered, at each clk edge of the window
      wait_pclk(4);
      begin
        bit done;
        int access_waits;
        answer_before_core_reset(0, 1000.0, 0.0, done, waits);
        for (int step = 0; step < 40; step++) begin
          for (int write = 0; write < 2; write++) begin
            answer_before_core_reset(write[0], 10.0 * (waits - 2) + 1.25 * step, 10.0 * waits - 4.0, done, access_waits);
            if (done && access_waits != waits)
              fail($sformatf("bench: an access answered before a core reset took %0d wait states, the window assumed %0d", access_waits, waits));
          end
          if (!done) break;
        end
      end
      wait_clear_done();
      apb_expect(REG_CTRL, {30'b0, ctrl_value}, 32'hffff_ffff, "CTRL after the resets");
      finish_checks();
    endtask

    task loop_traffic(translation_t t, bit with_lookups);
      while (traffic_on) begin
        if (fetch_queue.size() < 16) begin
          if (with_lookups) fetch_queue.push_back(lookup_of(t));
          for (int k = 0; k < 7; k++) fetch_queue.push_back(seq_of(t, k));
        end
        @(core_tick);
      end
    endtask

    task read_status(output logic [31:0] status);
      bit ok;
      ok = 0;
      while (!ok) apb_read(REG_STATUS, status, ok);
    endtask

    task expect_bump_count(int count, string when);
      logic [31:0] status;
      read_status(status);
      if (status[4:2] != 3'(count)) fail($sformatf("STATUS.BUMP_COUNT %0d %s, expected %0d", status[4:2], when, count));
    endtask

    task retire_synced(int index);
      retire(index);
      fill_sync();
    endtask

    // Eight bumps of one page while the automatic scrub and the hold at six take their turns
    task wrap_without_command(translation_t x, translation_t y);
      logic [31:0] status;
      logic [31:0] page_status;
      logic [31:0] status_after;
      bit ok;
      int index;
      index = index_of(x.page_number);
      for (int k = 1; k <= 2; k++) begin
        retire_synced(index);
        expect_bump_count(k, $sformatf("after %0d bumps", k));
        fetch_queue.push_back(lookup_of(x));
        wait_fetch_drain();
      end

      // a busy pipeline stretches the scrub to one set every few cycles
      scrub_count_known = 0;
      traffic_on = 1;
      fork
        loop_traffic(y, 1);
      join_none
      retire(index);
      wait_fill_empty();
      wait_cycles(10);
      read_status(status);
      if (!status[1] || status[4:2] != 3) fail($sformatf("STATUS %h after the third bump, expected a scrub and count 3", status));
      for (int k = 4; k <= 6; k++) retire(index);
      wait_fill_empty();
      wait_cycles(20);
      read_status(status);
      if (!status[1] || status[4:2] != 6) fail($sformatf("STATUS %h after six bumps, expected a scrub and count 6", status));
      // the first scrub runs for at least 2,000 cycles under this stream, so the seventh retire waits
      retire(index);
      wait_cycles(100);
      read_status(status);
      apb_write(REG_PAGE_SEL, 32'(index));
      apb_read(REG_PAGE_STATUS, page_status, ok);
      read_status(status_after);
      if (!status[1] || status[4:2] != 6 || !status_after[1] || status_after[4:2] != 6)
        fail($sformatf("STATUS %h, then %h, while the seventh retire waits: expected a scrub and count 6", status, status_after));
      if (ok && page_status[2:0] != 6) fail($sformatf("retire went ahead at bump count 6: page generation %0d", page_status[2:0]));

      // first scrub ends, the count restarts at 3, the held retire goes ahead
      for (int tries = 0; tries < 400; tries++) begin
        read_status(status);
        if (status[4:2] < 6) break;
      end
      if (status[4:2] >= 6) fail("bump count stayed at 6");
      retire(index);
      for (int tries = 0; tries < 400; tries++) begin
        read_status(status);
        if (!status[1]) break;
      end
      if (status[1]) fail("the second scrub did not end");
      if (status[4:2] != 1 && status[4:2] != 2) fail($sformatf("STATUS.BUMP_COUNT %0d after the second scrub, expected 1 or 2", status[4:2]));
      scrub_seen_idle();
      scrub_count = int'(status[4:2]);
      scrub_count_known = 1;
      traffic_on = 0;
      wait_cycles(2);
      wait_fetch_drain();
      fill_sync();
      check_page_status(index);

      // the page is back at the generation of the old entry, which must stay retired
      fetch_queue.push_back(lookup_of(x));
      fetch_queue.push_back(lookup_of(y));
      wait_fetch_drain();
    endtask

    task wrap_with_command(translation_t x);
      int index;
      index = index_of(x.page_number);
      if (scrub_running) wait_scrub_idle();
      for (int round = 0; round < 2; round++) begin
        retire_synced(index);
        retire_synced(index);
        expect_bump_count(scrub_count, "before the scrub command");
        apb_write(REG_CMD, 32'h1);
        wait_scrub_idle();
        fetch_queue.push_back(lookup_of(x));
        wait_fetch_drain();
      end
      for (int k = 0; k < 3; k++) retire_synced(index);
      wait_scrub_idle();
      retire_synced(index);
      expect_bump_count(1, "after eight bumps");
      check_page_status(index);
      fetch_queue.push_back(lookup_of(x));
      wait_fetch_drain();

      // a stale install is dropped, a current one lands
      arm(x.page_number, firmware_mask[index]);
      fill_sync();
      push_op(OP_INSTALL, install_data(x.pc, x.ctx, x.pointer, x.page_number[8:0], current_gen(index) + 3'd7, 2'(x.way)));
      fill_sync();
      fetch_queue.push_back(lookup_of(x));
      wait_fetch_drain();
      install(x);
      fill_sync();
      fetch_queue.push_back(lookup_of(x));
      wait_fetch_drain();
    endtask

    // A sequential fetch held across a scrub misses until the next lookup
    task scrub_done_flag(translation_t y);
      logic [31:0] status;
      fetch_queue.push_back(lookup_of(y));
      wait_fetch_drain();
      fetch_gap_percent = 50;
      traffic_on = 1;
      fork
        loop_traffic(y, 0);
      join_none
      wait_cycles(20);
      apb_write(REG_CMD, 32'h1);
      wait_scrub_idle();
      wait_cycles(60);
      traffic_on = 0;
      wait_cycles(2);
      wait_fetch_drain();
      fetch_gap_percent = 0;
      read_status(status);
      if (!status[5]) fail("STATUS.SCRUB_DONE_FLAG clear after a scrub with no lookup since");
      fetch_queue.push_back(seq_of(y, 3));
      fetch_queue.push_back(lookup_of(y));
      for (int k = 0; k < 7; k++) fetch_queue.push_back(seq_of(y, k));
      wait_fetch_drain();
      read_status(status);
      if (status[5]) fail("STATUS.SCRUB_DONE_FLAG still set after a lookup");
    endtask

    // STATUS until no scrub runs and the bump count is 0, with the model following
    task scrub_to_zero();
      logic [31:0] status;
      for (int tries = 0; tries < 20; tries++) begin
        read_status(status);
        if (status[1]) begin
          if (!scrub_running) begin
            scrub_window_t window;
            scrub_running = 1;
            scrub_bumps_during = 0;
            window.lo = cycle - 4000;
            window.hi = NEVER;
            scrub_windows.push_back(window);
          end
          wait_scrub_idle();
        end else if (status[4:2] != 0) begin
          apb_write(REG_CMD, 32'h1);
          wait_scrub_idle();
        end else begin
          scrub_seen_idle();
          scrub_count = 0;
          scrub_count_known = 1;
          return;
        end
      end
      fail("bump count did not return to 0");
    endtask

    // Lookups of a stale entry held in the stalled pipeline while its page is bumped as far as the
    // hold at 6 allows. A scrub cannot complete while the pipeline holds, so the page reaches seven
    // bumps there and the eighth after the lookups have left; every one of them must miss.
    task held_lookup_wrap();
      translation_t z;
      translation_t list[$];
      logic [27:0] other;
      logic [2:0] entry_gen;
      logic [31:0] status;
      logic [31:0] value;
      bit ok;
      int index;
      z = new_translation(random_page(0), 1232);
      index = index_of(z.page_number);
      other = z.page_number ^ 28'h0100_0000;
      scrub_to_zero();
      list.push_back(z);
      setup_translations(list);
      fetch_queue.push_back(lookup_of(z));
      wait_fetch_drain();
      entry_gen = current_gen(index);
      retire_synced(index);
      expect_bump_count(1, "after the entry went stale");

      start_watch(z, 0);
      bundle_ready_percent = 0;
      for (int k = 0; k < 20; k++) fetch_queue.push_back(lookup_of(z));
      wait_cycles(40);
      if (fetch_ready) fail("held lookups: fetch_ready high with the fetch queue full");

      // arm and store hit from count 1 to 5, then a replacing arm and a hit on it
      for (int k = 0; k < 4; k++) begin
        arm(z.page_number, 64'hffff_ffff_ffff_ffff);
        fill_sync();
        store_queue0.push_back(armed_line(z));
        wait_cycles(12);
      end
      arm(z.page_number, 64'hffff_ffff_ffff_ffff);
      fill_sync();
      arm(other, 64'hffff_ffff_ffff_ffff);
      fill_sync();
      store_queue0.push_back(store_line(other, 3));
      wait_cycles(12);

      // the next arm waits for a scrub, which waits for the pipeline
      arm(z.page_number, 64'hffff_ffff_ffff_ffff);
      wait_fill_empty();
      for (int k = 0; k < 60; k++) begin
        @(core_tick);
        if (fill_inst_ready || fill_line_ready) fail("held lookups: an arm went ahead at a bump count of 7");
      end
      read_status(status);
      if (!status[1] || status[4:2] != 7) fail($sformatf("held lookups: STATUS %h, expected a scrub and count 7", status));
      apb_write(REG_PAGE_SEL, 32'(index));
      apb_read(REG_PAGE_STATUS, value, ok);
      if (ok && (value[2:0] != entry_gen + 3'd7 || value[3]))
        fail($sformatf("held lookups: PAGE_STATUS %h, expected GEN %0d and not armed", value, entry_gen + 3'd7));
      // The pipeline's eight stages stay full at any queue depth from 4 to 7
      if (flights.size() < 8) fail($sformatf("held lookups: only %0d requests still in flight", flights.size()));
      $display("held lookups: %0d in flight at seven bumps, bump count %0d", flights.size(), status[4:2]);
      bundle_ready_percent = 100;
      wait_fetch_drain();
      if (watch_hits != 0) fail($sformatf("held lookups: %0d lookups of a stale entry hit", watch_hits));
      stop_watch("held lookups", 0);

      // the eighth bump brings the page back to the entry's generation
      wait_scrub_idle();
      fill_sync();
      if (scrub_running) wait_scrub_idle();
      retire_synced(index);
      check_page_status(index);
      if (current_gen(index) != entry_gen) fail("held lookups: bench error, page not back at the entry's generation");
      start_watch(z, 0);
      fetch_queue.push_back(lookup_of(z));
      wait_fetch_drain();
      if (watch_hits != 0) fail("held lookups: the entry hit after its page's generation came round");
      stop_watch("lookup after eight bumps", 0);
    endtask

    // Bump count 5 with a scrub stretched by traffic. An ARM re-arms page b, then at once an ARM
    // replaces b's arming; a store hit on page a is accepted delay cycles after the first ARM.
    // When the store's bump is applied or registered before the second ARM can start (its transfer
    // at least 4 cycles after the store's), the ARM waits for the scrub.
    task registered_bump_hold(translation_t y, int delay);
      logic [27:0] page_a;
      logic [27:0] page_b;
      logic [27:0] page_c;
      translation_t entry;
      translation_t list[$];
      logic [31:0] status;
      logic [31:0] value;
      logic [2:0] gen_b;
      bit ok;
      int index_b;
      int dummy;
      longint first_arm;
      longint store_accept;
      longint second_arm;
      bit went_ahead;
      page_a = random_page(0);
      page_b = random_page(1);
      page_c = page_b ^ 28'h0100_0000;
      index_b = index_of(page_b);
      dummy = index_of(random_page(1));
      scrub_to_zero();
      arm(page_a, 64'hffff_ffff_ffff_ffff);
      fill_sync();
      entry = new_translation(page_b, 1240);
      list.push_back(entry);
      setup_translations(list);
      fetch_queue.push_back(lookup_of(entry));
      wait_fetch_drain();
      gen_b = current_gen(index_b);

      scrub_count_known = 0;
      traffic_on = 1;
      fork
        loop_traffic(y, 1);
      join_none
      for (int k = 0; k < 5; k++) retire_synced(dummy);
      read_status(status);
      if (!status[1] || status[4:2] != 5) fail($sformatf("STATUS %h before the arms, expected a scrub and count 5", status));

      arm(page_b, firmware_mask[index_b]);
      arm(page_c, 64'hffff_ffff_ffff_ffff);
      first_arm = -1;
      store_accept = -1;
      second_arm = -1;
      went_ahead = 0;
      for (int k = 0; k < 400 && second_arm < 0; k++) begin
        @(core_tick);
        if (fill_inst_valid && fill_inst_ready) begin
          if (first_arm < 0) first_arm = cycle;
          else second_arm = cycle;
        end
        if (first_arm >= 0 && cycle == first_arm + delay) store_queue0.push_back(armed_line_of(page_a));
        if (store0_valid && store0_ready && store_accept < 0 && first_arm >= 0) store_accept = cycle;
      end
      for (int k = 0; k < 60; k++) begin
        @(core_tick);
        if (store0_valid && store0_ready && store_accept < 0) store_accept = cycle;
        if (fill_inst_ready || fill_line_ready) went_ahead = 1;
      end
      read_status(status);
      apb_write(REG_PAGE_SEL, 32'(index_b));
      apb_read(REG_PAGE_STATUS, value, ok);
      $display("registered bump: arms taken in cycles %0d and %0d, store in %0d, second arm went ahead %0d, STATUS %h, PAGE_STATUS %h",
               first_arm, second_arm, store_accept, went_ahead, status, value);
      if (first_arm < 0 || second_arm < 0 || store_accept < 0) fail("registered bump: an arm or the store was not taken");
      if (second_arm - store_accept >= 4) begin
        if (went_ahead) fail($sformatf("registered bump: the replacing arm of cycle %0d went ahead after the store hit of cycle %0d at count 5",
                                       second_arm, store_accept));
        if (ok && value[2:0] != gen_b) fail($sformatf("registered bump: GEN of page %0d is %0d while the replacing arm waits, expected %0d",
                                                       index_b, value[2:0], gen_b));
        if (!status[1] || status[4:2] != 6) fail($sformatf("registered bump: STATUS %h while the arm waits, expected a scrub and count 6", status));
      end

      // the arm goes ahead after the scrub, and a store hit on the new arming
      traffic_on = 0;
      wait_cycles(2);
      wait_fetch_drain();
      while (fill_pending || fill_queue.size() > 0 || inst_presenting) begin
        read_status(status);
        if (!status[1] && scrub_running) scrub_seen_idle();
      end
      wait_cycles(20);
      store_queue1.push_back(store_line(page_c, 7));
      wait_cycles(20);
      wait_reports_idle();
      fetch_queue.push_back(lookup_of(entry));
      wait_fetch_drain();
      check_page_status(index_b);
      scrub_to_zero();
    endtask

    // A lookup in every cycle, of misses and of a translation that may hit
    task lookup_stream(translation_t t);
      while (traffic_on) begin
        while (fetch_queue.size() < 16) begin
          if (chance(50)) fetch_queue.push_back(lookup_of(t));
          else fetch_queue.push_back(lookup_request({random32(), 8'(random32())}, 8'(random32())));
        end
        @(core_tick);
      end
    endtask

    // Cycles in which decode presents a request and fetch_ready is low: the slots that the block takes
    task watch_slots();
      while (slot_watch) begin
        @(core_tick);
        if (!fetch_valid) decode_idle_cycles++;
        else if (!fetch_ready) slot_cycles.push_back(cycle);
      end
    endtask

    // A scrub on command while decode presents a lookup in every cycle. It takes a slot at least
    // once every 8 cycles, one for each set and a second for a set with a stale entry, so it is busy
    // for at most 8 cycles a slot and 4 for the last result (4,100 with a stale entry in every set).
    task scrub_under_stream(translation_t t, bit stale);
      logic [31:0] status;
      bit ok;
      int sets_slots;
      int bound;
      longint command_start;
      longint command_end;
      longint last_busy_start;
      longint idle_end;
      longint read_start;
      longint widest;
      longint widest_at;
      string entries;
      entries = "no stale entry";
      if (stale) entries = "a stale entry in every set";
      if (scrub_running) wait_scrub_idle();
      if (stale) begin
        logic [27:0] page_number;
        logic [39:0] pc;
        int index;
        page_number = random_page(0);
        index = index_of(page_number);
        pc = guest_pc(page_number, 12'h5c0);
        write_code(1260, 4);
        arm(page_number, 64'hffff_ffff_ffff_ffff);
        fill_sync();
        for (int set = 0; set < 256; set++) begin
          logic [7:0] ctx;
          int way;
          ctx = 8'(set) ^ tag_set(pc, 8'h00);
          way = 0;
          while (way < 3 && way_used[set][way]) way++;
          way_used[set][way] = 1;
          push_op(OP_INSTALL, install_data(pc, ctx, 11'd1260, 9'(index), current_gen(index), 2'(way)));
        end
        fill_sync();
        retire_synced(index);
      end
      sets_slots = stale ? 512 : 256;
      bound = 8 * sets_slots + 4;

      traffic_on = 1;
      fork
        lookup_stream(t);
      join_none
      wait_cycles(20);
      slot_cycles.delete();
      decode_idle_cycles = 0;
      slot_watch = 1;
      fork
        watch_slots();
      join_none
      command_start = cycle;
      apb_write(REG_CMD, 32'h1);
      command_end = cycle;
      last_busy_start = command_end;
      idle_end = -1;
      for (int tries = 0; tries < 200 && idle_end < 0; tries++) begin
        read_start = cycle;
        apb_read(REG_STATUS, status, ok);
        if (!ok) continue;
        if (status[1]) last_busy_start = read_start;
        else idle_end = cycle;
      end
      slot_watch = 0;
      traffic_on = 0;
      wait_cycles(2);
      wait_fetch_drain();
      wait_scrub_idle();

      widest = 0;
      widest_at = -1;
      foreach (slot_cycles[i]) begin
        longint gap;
        gap = (i == 0) ? slot_cycles[0] - command_end : slot_cycles[i] - slot_cycles[i - 1];
        if (gap > widest) begin
          widest = gap;
          widest_at = slot_cycles[i];
        end
      end
      $display("scrub under a lookup stream, %s: %0d slots, at most %0d cycles apart; busy for %0d to %0d cycles",
               entries, slot_cycles.size(), widest, last_busy_start - command_end, idle_end - command_start);
      if (decode_idle_cycles != 0) fail($sformatf("bench: decode presented no request in %0d cycles of the scrub", decode_idle_cycles));
      if (idle_end < 0) fail("scrub under a lookup stream did not complete");
      if (slot_cycles.size() < sets_slots)
        fail($sformatf("scrub under a lookup stream took %0d slots, expected at least %0d", slot_cycles.size(), sets_slots));
      if (widest > 8)
        fail($sformatf("scrub under a lookup stream (%s): no slot for %0d cycles before cycle %0d, expected one at least every 8",
                       entries, widest, widest_at));
      if (last_busy_start - command_end > bound)
        fail($sformatf("scrub under a lookup stream (%s): STATUS.SCRUB_BUSY still set %0d cycles after the CMD write, expected at most %0d",
                       entries, last_busy_start - command_end, bound));
    endtask

    // A scrub of a stale entry in every set while decode streams sequential fetches of a current
    // translation, and every line follows a store hit on another page, so that a fence waits for a
    // slot before each line. The third bump, from the first store hit, starts the scrub. The
    // scrub-done flag then makes the first sequential fetch that misses one accepted no earlier
    // than two cycles before the completion, and the stream sends no lookup that could clear it.
    task scrub_under_fences(translation_t t);
      logic [27:0] stale_page;
      logic [27:0] pages[$];
      logic [39:0] pc;
      logic [31:0] status;
      int stale_index;
      int next_page;
      int next_line;
      int port;
      int log_seen;
      int lines;
      int stores;
      int stolen;
      longint bound;
      longint start;
      longint store_accept;
      longint line_due;
      longint first_miss;
      longint last_hit;
      longint completion;
      longint last_stolen;
      longint widest;
      if (scrub_running) wait_scrub_idle();
      scrub_to_zero();

      // stale entries and armed pages
      stale_page = random_page(0);
      stale_index = index_of(stale_page);
      pc = guest_pc(stale_page, 12'h340);
      write_code(1264, 4);
      arm(stale_page, 64'hffff_ffff_ffff_ffff);
      for (int index = 0; index < 448 && pages.size() < 400; index++) begin
        bit is_armed;
        logic [18:0] tag;
        logic [63:0] mask;
        bit ambiguous;
        if (index_used[index]) continue;
        prot_state(index, cycle, cycle, 0, 1, is_armed, tag, mask, ambiguous);
        if (is_armed) continue;
        index_used[index] = 1;
        pages.push_back({19'(random32()), 9'(index)});
        arm(pages[$], 64'hffff_ffff_ffff_ffff);
      end
      fill_sync();
      for (int set = 0; set < 256; set++) begin
        logic [7:0] ctx;
        int way;
        ctx = 8'(set) ^ tag_set(pc, 8'h00);
        way = 0;
        while (way < 3 && way_used[set][way]) way++;
        way_used[set][way] = 1;
        push_op(OP_INSTALL, install_data(pc, ctx, 11'd1264, 9'(stale_index), current_gen(stale_index), 2'(way)));
      end
      fill_sync();
      retire_synced(stale_index);
      retire_synced(stale_index);
      read_status(status);
      if (status[1] || status[4:2] != 2)
        fail($sformatf("scrub under fences: STATUS %h before the first store, expected no scrub and count 2", status));

      // a lookup clears the flag, then sequential fetches only
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
      if (!last_beat_hit) fail("scrub under fences: the lookup before the stream missed");
      traffic_on = 1;
      fork
        loop_traffic(t, 0);
      join_none
      wait_cycles(30);
      beat_log.delete();
      beat_log_on = 1;
      slot_cycles.delete();
      decode_idle_cycles = 0;
      slot_watch = 1;
      fork
        watch_slots();
      join_none

      // Store hits and lines until the first miss. Each line waits for the bump of the store
      // before it and then 0 to 7 cycles at random, so that the fences fall at every offset from
      // the scrub's slots.
      scrub_count_known = 0;
      store_queue0.push_back(store_line(pages[0], 17));
      next_page = 1;
      next_line = 0;
      port = 1;
      start = -1;
      store_accept = -1;
      line_due = NEVER;
      first_miss = -1;
      last_hit = -1;
      log_seen = 0;
      lines = 0;
      stores = 1;
      while (first_miss < 0 && (start < 0 || cycle < start + 8000)) begin
        @(core_tick);
        if ((store0_valid && store0_ready) || (store1_valid && store1_ready)) store_accept = cycle;
        if (start < 0) start = store_accept;
        if (start < 0) continue;
        if (fill_line_valid && fill_line_ready) begin
          lines++;
          if (next_page < pages.size()) begin
            if (port == 0) store_queue0.push_back(store_line(pages[next_page], 17));
            else store_queue1.push_back(store_line(pages[next_page], 17));
            port = 1 - port;
            next_page++;
            stores++;
          end
        end
        if (line_due == NEVER && fill_queue.size() == 0 && !line_presenting && fill_line_ready &&
            store_queue0.size() == 0 && store_queue1.size() == 0 && !store_presenting[0] && !store_presenting[1])
          line_due = max2(cycle, store_accept + 5) + random_below(8);
        if (cycle >= line_due) begin
          // lines to bundle macros 4 to 7, which the stream does not read
          push_line(706 + 4 * (next_line % 32) + (next_line / 32) % 2, random256());
          next_line++;
          line_due = NEVER;
        end
        for (; log_seen < beat_log.size() && first_miss < 0; log_seen++) begin
          if (beat_log[log_seen].accept <= start) continue;
          if (!beat_log[log_seen].hit) first_miss = beat_log[log_seen].accept;
          else if (first_miss < 0) last_hit = beat_log[log_seen].accept;
        end
      end
      slot_watch = 0;

      // the bumps during the scrub start the next one at once
      read_status(status);
      if (first_miss >= 0 && (!status[1] || status[4:2] != 7))
        fail($sformatf("scrub under fences: STATUS %h after the first completion, expected the next scrub and count 7", status));
      fill_sync();
      wait_cycles(40);
      traffic_on = 0;
      wait_cycles(2);
      wait_fetch_drain();
      beat_log_on = 0;

      // figures
      foreach (beat_log[i]) begin
        if (first_miss >= 0 && beat_log[i].accept > first_miss && beat_log[i].hit)
          fail($sformatf("scrub under fences: sequential fetch of cycle %0d hit after the miss of cycle %0d", beat_log[i].accept, first_miss));
      end
      // the completion lies in cycles last_hit + 3 to first_miss + 2
      completion = last_hit + 3;
      stolen = 0;
      widest = 0;
      last_stolen = -1;
      foreach (slot_cycles[i]) begin
        if (slot_cycles[i] <= start || slot_cycles[i] > first_miss + 2) continue;
        stolen++;
        if (last_stolen >= 0) widest = max2(widest, slot_cycles[i] - last_stolen);
        if (slot_cycles[i] >= start + 6) last_stolen = slot_cycles[i];
      end
      // the third bump is applied by the end of cycle start + 5 and starts the scrub
      bound = 6 + 4100;
      $display("scrub under fences: %0d store hits, %0d lines; completion %0d cycles after the store (at most %0d); %0d stolen cycles, at most %0d apart",
               stores, lines, completion - start, bound, stolen, widest);
      if (decode_idle_cycles != 0) fail($sformatf("bench: decode presented no request in %0d cycles of the scrub", decode_idle_cycles));
      if (first_miss < 0) begin
        fail("scrub under fences: no sequential fetch missed in 8,000 cycles after the store that started the scrub");
      end else begin
        if (completion - start > bound)
          fail($sformatf("scrub under fences: the scrub started by the store hit of cycle %0d completed in cycle %0d or later, %0d cycles after the store, expected at most %0d",
                         start, completion, completion - start, bound));
        if (stolen < 512) fail($sformatf("scrub under fences: %0d stolen cycles up to the first miss, a scrub of 512 slots needs 512", stolen));
        if (widest > 8) fail($sformatf("scrub under fences: stolen cycles %0d apart while the scrub ran, expected at most 8", widest));
      end

      wait_scrub_idle();
      scrub_to_zero();
      check_page_status(index_of(t.page_number));
      fetch_queue.push_back(lookup_of(t));
      wait_fetch_drain();
    endtask

    function logic [33:0] armed_line_of(logic [27:0] page_number);
      return store_line(page_number, 11);
    endfunction

    task test_wrap();
      translation_t x;
      translation_t y;
      start_up();
      x = new_translation(random_page(0), 1200);
      y = new_translation(random_page(1), 1208);
      translations.push_back(x);
      translations.push_back(y);
      setup_translations(translations);
      lookup_all(1);
      wrap_without_command(x, y);

      core_reset(8);
      wait_clear_done();
      translations.delete();
      x = new_translation(random_page(0), 1200);
      y = new_translation(random_page(1), 1208);
      translations.push_back(x);
      translations.push_back(y);
      setup_translations(translations);
      lookup_all(1);
      scrub_done_flag(y);
      wrap_with_command(x);
      held_lookup_wrap();
      registered_bump_hold(y, 1);
      registered_bump_hold(y, 5);
      scrub_under_stream(y, 0);
      scrub_under_stream(y, 1);
      scrub_under_fences(y);
      finish_checks();
    endtask

    // constrained random traffic

    function bit bump_allowed();
      return !scrub_running && !bump_busy;
    endfunction

    task lock_index(int index);
      index_locked[index] = 1;
      wait_cycles(12);
    endtask

    function int next_pointer();
      random_pointer = (random_pointer + 4) % 480;
      return 1300 + random_pointer;
    endfunction

    task random_fetch();
      while (random_running) begin
        if (fetch_queue.size() < 12) push_decode_stream(12, 15);
        if (random_below(200) == 0) fetch_gap_percent = random_below(4) * 15;
        if (random_below(200) == 0) bundle_ready_percent = 20 + random_below(5) * 20;
        if (random_below(300) == 0) report_ready_percent = random_below(5) * 25;
        @(core_tick);
      end
    endtask

    task random_stores();
      while (random_running) begin
        if (store_queue0.size() == 0 && chance(25)) store_queue0.push_back(quiet_store_line(random_below(2)));
        if (store_queue1.size() == 0 && chance(25)) store_queue1.push_back(quiet_store_line(random_below(2)));
        if (chance(3) && bump_allowed() && translations.size() > 0) begin
          translation_t t;
          int index;
          t = translations[random_below(translations.size())];
          index = index_of(t.page_number);
          if (!index_locked[index] && index_armed(index, t.page_number[27:9]) && firmware_mask[index][t.pc[11:6]]) begin
            bump_busy = 1;
            if (chance(50)) store_queue0.push_front(armed_line(t));
            else store_queue1.push_front(armed_line(t));
            wait_cycles(12);
            bump_busy = 0;
          end
        end
        @(core_tick);
      end
    endtask

    // Put a page's translations back after a bump; those of another page with the same index are dead
    task reinstall_page(logic [27:0] page_number);
      for (int i = 0; i < translations.size(); i++) begin
        if (index_of(translations[i].page_number) != index_of(page_number)) continue;
        if (translations[i].page_number != page_number) begin
          translations.delete(i);
          i--;
          continue;
        end
        rearm(translations[i]);
        install(translations[i]);
      end
      fill_sync();
    endtask

    task random_firmware();
      while (random_running) begin
        int choice;
        wait_cycles(10 + random_below(40));
        if (!random_running) break;
        choice = random_below(100);
        if (choice < 30 && translations.size() < 24) begin
          translation_t t;
          int index;
          t = new_translation(random_page(random_below(2)), next_pointer());
          index = index_of(t.page_number);
          lock_index(index);
          write_code(int'(t.pointer), 4);
          if (!index_armed(index, t.page_number[27:9])) begin
            bit is_armed;
            logic [18:0] tag;
            logic [63:0] mask;
            bit ambiguous;
            prot_state(index, cycle, cycle, 0, 1, is_armed, tag, mask, ambiguous);
            if (!is_armed) begin
              arm(t.page_number, {random32(), random32()} | (64'b1 << t.pc[11:6]));
              fill_sync();
            end else if (bump_allowed()) begin
              bump_busy = 1;
              arm(t.page_number, {random32(), random32()} | (64'b1 << t.pc[11:6]));
              fill_sync();
              reinstall_page(t.page_number);
              bump_busy = 0;
            end
          end else if (!firmware_mask[index][t.pc[11:6]]) begin
            arm(t.page_number, firmware_mask[index] | (64'b1 << t.pc[11:6]));
            fill_sync();
          end
          install(t);
          fill_sync();
          translations.push_back(t);
          index_locked[index] = 0;
        end else if (choice < 45 && translations.size() > 4) begin
          int k;
          k = random_below(translations.size());
          clear_entry(translations[k]);
          fill_sync();
          way_used[tag_set(translations[k].pc, translations[k].ctx)][translations[k].way] = 0;
          translations.delete(k);
        end else if (choice < 55 && translations.size() > 0 && bump_allowed()) begin
          translation_t t;
          int index;
          bump_busy = 1;
          t = translations[random_below(translations.size())];
          index = index_of(t.page_number);
          lock_index(index);
          retire(index);
          fill_sync();
          reinstall_page(t.page_number);
          index_locked[index] = 0;
          bump_busy = 0;
        end else if (choice < 70) begin
          for (int k = random_below(4); k >= 0; k--) push_line(980 + random_below(24), random256());
        end else if (choice < 80 && translations.size() > 0) begin
          translation_t t;
          int index;
          t = translations[random_below(translations.size())];
          index = index_of(t.page_number);
          lock_index(index);
          push_op(OP_INSTALL, install_data(t.pc, t.ctx, t.pointer, t.page_number[8:0], current_gen(index) + 3'd3, 2'(t.way)));
          fill_sync();
          index_locked[index] = 0;
        end else if (choice < 88 && translations.size() > 0) begin
          translation_t t;
          int index;
          t = translations[random_below(translations.size())];
          index = index_of(t.page_number);
          lock_index(index);
          if (index_armed(index, t.page_number[27:9])) begin
            arm(t.page_number, firmware_mask[index] | {random32(), random32()});
            fill_sync();
          end
          index_locked[index] = 0;
        end else begin
          fill_sync();
        end
      end
    endtask

    task random_apb();
      while (random_running) begin
        int choice;
        wait_pclk(random_below(12));
        if (!random_running) break;
        if (scrub_running) begin
          wait_scrub_idle();
          continue;
        end
        choice = random_below(100);
        if (choice < 25) begin
          apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
        end else if (choice < 45) begin
          if (ctrl_changes.size() == 0 || ctrl_changes[$].hi != NEVER) apb_expect(REG_CTRL, {30'b0, ctrl_value}, 32'hffff_ffff, "CTRL");
        end else if (choice < 60) begin
          logic [31:0] value;
          bit ok;
          apb_write(REG_PAGE_SEL, 32'(random_below(512)));
          apb_read(REG_PAGE_STATUS, value, ok);
        end else if (choice < 75) begin
          logic [31:0] value;
          bit ok;
          apb_read(REG_COUNT + 12'(4 * random_below(8)), value, ok);
        end else if (choice < 85) begin
          logic [31:0] value;
          bit ok;
          apb_read(REG_STATUS, value, ok);
          if (ok && value[1] && !scrub_running) fail("STATUS shows a scrub that nothing started");
        end else if (choice < 92) begin
          apb_write(REG_CTRL, {30'b0, ctrl_value ^ 2'(1 + random_below(3))});
        end else begin
          apb_write(REG_CTRL, 32'h3);
        end
      end
    endtask

    task test_random();
      translation_t t;
      longint stop_cycle;
      start_up();
      for (int i = 0; i < 12; i++) begin
        t = new_translation(random_page(i % 2), next_pointer());
        translations.push_back(t);
      end
      setup_translations(translations);
      random_running = 1;
      stop_cycle = cycle + 3500;
      fork
        random_fetch();
        random_stores();
        random_firmware();
        random_apb();
      join_none
      while (cycle < stop_cycle) @(core_tick);
      random_running = 0;
      wait_cycles(200);
      while (apb_busy || fill_queue.size() > 0) @(core_tick);
      apb_write(REG_CTRL, 32'h3);
      finish_checks();
    endtask

  endclass

  Bench bench = new;

  function automatic void apply_core_inputs();
    rst_n = next_rst_n;
    scan_en = next_scan_en;
    test_mode = next_test_mode;
    scan_in = next_scan_in;
    fetch_valid = next_fetch_valid;
    fetch_seq = next_fetch_seq;
    fetch_pc = next_fetch_pc;
    fetch_ctx = next_fetch_ctx;
    fetch_page = next_fetch_page;
    fetch_gen = next_fetch_gen;
    bundle_ready = next_bundle_ready;
    fill_line_valid = next_fill_line_valid;
    fill_line_addr = next_fill_line_addr;
    fill_line_data = next_fill_line_data;
    fill_inst_valid = next_fill_inst_valid;
    fill_inst_op = next_fill_inst_op;
    fill_inst_data = next_fill_inst_data;
    store0_valid = next_store0_valid;
    store0_line = next_store0_line;
    store1_valid = next_store1_valid;
    store1_line = next_store1_line;
    report_ready = next_report_ready;
  endfunction

  function automatic void apply_apb_inputs();
    presetn = next_presetn;
    apb_psel = next_apb_psel;
    apb_penable = next_apb_penable;
    apb_pwrite = next_apb_pwrite;
    apb_paddr = next_apb_paddr;
    apb_pwdata = next_apb_pwdata;
  endfunction


  initial begin
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    fetch_valid = 0;
    fetch_seq = 0;
    fetch_pc = '0;
    fetch_ctx = '0;
    fetch_page = '0;
    fetch_gen = '0;
    bundle_ready = 0;
    fill_line_valid = 0;
    fill_line_addr = '0;
    fill_line_data = '0;
    fill_inst_valid = 0;
    fill_inst_op = '0;
    fill_inst_data = '0;
    store0_valid = 0;
    store0_line = '0;
    store1_valid = 0;
    store1_line = '0;
    report_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    clk = 0;
    pclk = 0;
    for (int k = 0; k < 64; k++) quiet_ring[k] = 0;
    for (int p = 0; p < 512; p++) begin
      report_gen_seen[p] = -1;
      firmware_mask[p] = '0;
      index_locked[p] = 0;
      index_used[p] = 0;
      last_store_cycle[p] = -1000;
    end
    for (int l = 0; l < 1024; l++) begin
      line_known[l] = 0;
      firmware_line[l] = '0;
    end
    for (int s = 0; s < 256; s++) for (int w = 0; w < 4; w++) way_used[s][w] = 0;
    last_store_accept[0] = -1000;
    last_store_accept[1] = -1000;
    bench.model_core_reset();
  end

  initial begin
    #(1.0);
    forever begin
      clk = 1;
      cycle++;
      #(0.2);
      bench.drive_core();
      apply_core_inputs();
      #(period_ns / 2.0 - 0.2);
      clk = 0;
      #(period_ns / 2.0 - 0.1);
      bench.sample_core();
      ->core_tick;
      #(0.1);
    end
  end

  initial begin
    #(3.37);
    forever begin
      pclk = 1;
      pcycle++;
      #(1.0);
      bench.drive_apb();
      apply_apb_inputs();
      #(4.0);
      pclk = 0;
      #(4.9);
      bench.sample_apb();
      ->apb_tick;
      #(0.1);
    end
  end

  initial begin
    string test;
    longint seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int k = 0; k < 4; k++) void'(bench.random32());
    $display("grimma_tc_tb: run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    fork
      begin
        case (test)
          "workload": bench.test_workload();
          "miss_seq": bench.test_miss_seq();
          "fill_order": bench.test_fill_order();
          "store_loop": bench.test_store_loop();
          "reports": bench.test_reports();
          "contention": bench.test_contention();
          "backpressure": bench.test_backpressure();
          "core_reset": bench.test_core_reset();
          "apb_reset": bench.test_apb_reset();
          "apb": bench.test_apb();
          "wrap": bench.test_wrap();
          "random": bench.test_random();
          default: bench.fail($sformatf("unknown run %s", test));
        endcase
        test_finished = 1;
      end
    join_none
    while (!test_finished && cycle < watchdog_cycles) @(core_tick);
    if (!test_finished) bench.fail($sformatf("watchdog: run %s did not finish in %0d cycles", test, watchdog_cycles));
    $display("run %s: %0d cycles, %0d beats (%0d hits), %0d stores, %0d reports", test, cycle, beats_total, hits_total,
             store_accepts, report_taken);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("%s", first_error);
    end
    $finish;
  end

endmodule
