// grimma_tc: translation fetch and alias cache of one core.
// Decode's requests go through the lookup, the bundle fetch and the fetch queue in order, one
// request and one 256-bit beat a cycle. The fill unit writes lines and firmware operations, the
// protection unit checks stores and bumps page generations, and APB reaches the core's
// registers through a handshake from pclk.
module grimma_tc #(
  parameter int FETCH_QUEUE_DEPTH = 5,
  parameter int SCAN_CHAINS = 12
) (
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fetch requests
  input  logic                   fetch_valid,
  output logic                   fetch_ready,
  input  logic                   fetch_seq,
  input  logic [39:0]            fetch_pc,
  input  logic [7:0]             fetch_ctx,
  input  logic [8:0]             fetch_page,
  input  logic [2:0]             fetch_gen,

  // Bundles
  output logic                   bundle_valid,
  input  logic                   bundle_ready,
  output logic [255:0]           bundle_data,
  output logic                   bundle_hit,
  output logic [12:0]            bundle_addr,
  output logic [8:0]             bundle_page,
  output logic [2:0]             bundle_gen,

  // L2 lines and firmware operations
  input  logic                   fill_line_valid,
  output logic                   fill_line_ready,
  input  logic [9:0]             fill_line_addr,
  input  logic [255:0]           fill_line_data,
  input  logic                   fill_inst_valid,
  output logic                   fill_inst_ready,
  input  logic [1:0]             fill_inst_op,
  input  logic [95:0]            fill_inst_data,

  // Stores
  input  logic                   store0_valid,
  output logic                   store0_ready,
  input  logic [33:0]            store0_line,
  input  logic                   store1_valid,
  output logic                   store1_ready,
  input  logic [33:0]            store1_line,

  // Page reports
  output logic                   report_valid,
  input  logic                   report_ready,
  output logic [8:0]             report_page,
  output logic [2:0]             report_gen,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  tc_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  tc_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  // Pipeline hold
  logic hold;

  // Firmware operations
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [39:0] op_pc;
  logic [7:0]  op_ctx;
  logic [1:0]  op_way;
  logic [10:0] op_pointer;
  logic [8:0]  op_page;
  logic [2:0]  op_gen;
  logic        op_done;
  logic        op_busy;
  logic [8:0]  armed_index;
  logic        armed_bit;

  // Tag array access
  logic             tag_read;
  logic [7:0]       tag_read_set;
  logic             tag_write;
  logic [1:0]       tag_write_way;
  logic [7:0]       tag_write_set;
  logic [63:0]      tag_write_word;
  logic [3:0][63:0] tag_words;
  logic             clear_busy;

  // Scrub
  logic       scrub_block;
  logic       scrub_request;
  logic       scrub_reading;
  logic       scrub_urgent;
  logic [7:0] scrub_set;
  logic       scrub_grant;
  logic       scrub_result;
  logic [3:0] scrub_stale;
  logic       scrub_complete;
  logic       scrub_done_flag;
  logic       scrub_command;
  logic [2:0] bump_count;
  logic       hold_arms;

  // Generations and bumps
  logic [3:0][23:0] way_page;
  logic [3:0][2:0]  way_gen;
  logic [8:0]       aux_index;
  logic [2:0]       aux_gen;
  logic [1:0]       bump_valid;
  logic [8:0]       bump_index0;
  logic [8:0]       bump_index1;
  logic [1:0]       report_set;

  // Beats from cycle 3
  logic        beat_valid;
  logic        beat_hit;
  logic [12:0] beat_addr;
  logic [8:0]  beat_page;
  logic [2:0]  beat_gen;

  // Bundle read and aligner
  logic              read_enable;
  logic [10:0]       read_bundle;
  logic              reread_enable;
  logic [10:0]       reread_bundle;
  logic [7:0][127:0] read_data;
  logic              align_load;
  logic [3:0]        align_rotate;
  logic [3:0]        align_shift;
  logic [7:0]        align_take0;
  logic [7:0]        align_take1;
  logic [255:0]      aligned;

  // Fetch queue writes
  logic        queue_push;
  logic        queue_hit;
  logic [12:0] queue_addr;
  logic [8:0]  queue_page;
  logic [2:0]  queue_gen;

  // Line writes
  logic         line_valid;
  logic         line_ready;
  logic [9:0]   line_addr;
  logic [255:0] line_data;
  logic         line_waited;

  // Protection operations
  logic        prot_valid;
  logic        prot_ready;
  logic        prot_retire;
  logic [27:0] prot_page;
  logic [63:0] prot_mask;
  logic        prot_done;

  // APB registers in the clk domain
  logic        lookup_enable;
  logic        report_enable;
  logic [8:0]  page_select;
  logic        status_request;
  logic        status_done;
  logic [2:0]  status_gen;
  logic        status_pending;
  logic        status_armed;
  logic [2:0]  counter_select;
  logic        counter_clear;
  logic [31:0] counter_value;

  // Counter events
  logic ev_lookup;
  logic ev_lookup_hit;
  logic ev_seq;
  logic ev_seq_miss;
  logic ev_install;
  logic ev_install_drop;
  logic ev_line;

  // Lookup, cycles 0 to 3
  tc_lookup u_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .lookup_enable   (lookup_enable),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_seq       (fetch_seq),
    .fetch_pc        (fetch_pc),
    .fetch_ctx       (fetch_ctx),
    .fetch_page      (fetch_page),
    .fetch_gen       (fetch_gen),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_pc           (op_pc),
    .op_ctx          (op_ctx),
    .op_way          (op_way),
    .op_pointer      (op_pointer),
    .op_page         (op_page),
    .op_gen          (op_gen),
    .op_done         (op_done),
    .op_busy         (op_busy),
    .armed_index     (armed_index),
    .armed_bit       (armed_bit),
    .tag_read        (tag_read),
    .tag_read_set    (tag_read_set),
    .tag_write       (tag_write),
    .tag_write_way   (tag_write_way),
    .tag_write_set   (tag_write_set),
    .tag_write_word  (tag_write_word),
    .tag_words       (tag_words),
    .clear_busy      (clear_busy),
    .scrub_block     (scrub_block),
    .scrub_request   (scrub_request),
    .scrub_reading   (scrub_reading),
    .scrub_urgent    (scrub_urgent),
    .scrub_set       (scrub_set),
    .scrub_grant     (scrub_grant),
    .scrub_result    (scrub_result),
    .scrub_stale     (scrub_stale),
    .scrub_complete  (scrub_complete),
    .scrub_done_flag (scrub_done_flag),
    .line_waited     (line_waited),
    .way_page        (way_page),
    .way_gen         (way_gen),
    .beat_valid      (beat_valid),
    .beat_hit        (beat_hit),
    .beat_addr       (beat_addr),
    .beat_page       (beat_page),
    .beat_gen        (beat_gen),
    .ev_lookup       (ev_lookup),
    .ev_lookup_hit   (ev_lookup_hit),
    .ev_seq          (ev_seq),
    .ev_seq_miss     (ev_seq_miss),
    .ev_install      (ev_install),
    .ev_install_drop (ev_install_drop)
  );

  tc_generation u_generation (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bump_valid  (bump_valid),
    .bump_index0 (bump_index0),
    .bump_index1 (bump_index1),
    .way_page    (way_page),
    .way_gen     (way_gen),
    .aux_index   (aux_index),
    .aux_gen     (aux_gen)
  );

  tc_tag_array u_tag_array (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tag_read       (tag_read),
    .tag_read_set   (tag_read_set),
    .tag_write      (tag_write),
    .tag_write_way  (tag_write_way),
    .tag_write_set  (tag_write_set),
    .tag_write_word (tag_write_word),
    .tag_words      (tag_words),
    .scrub_grant    (scrub_grant),
    .scrub_result   (scrub_result),
    .scrub_stale    (scrub_stale),
    .scrub_block    (scrub_block),
    .scrub_request  (scrub_request),
    .scrub_reading  (scrub_reading),
    .scrub_urgent   (scrub_urgent),
    .scrub_set      (scrub_set),
    .scrub_complete (scrub_complete),
    .op_busy        (op_busy),
    .scrub_command  (scrub_command),
    .bump_valid     (bump_valid),
    .clear_busy     (clear_busy),
    .bump_count     (bump_count),
    .hold_arms      (hold_arms)
  );

  // Bundle fetch, cycles 4 to 6
  tc_fetch u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .beat_valid    (beat_valid),
    .beat_hit      (beat_hit),
    .beat_addr     (beat_addr),
    .beat_page     (beat_page),
    .beat_gen      (beat_gen),
    .read_enable   (read_enable),
    .read_bundle   (read_bundle),
    .reread_enable (reread_enable),
    .reread_bundle (reread_bundle),
    .align_load    (align_load),
    .align_rotate  (align_rotate),
    .align_shift   (align_shift),
    .align_take0   (align_take0),
    .align_take1   (align_take1),
    .queue_push    (queue_push),
    .queue_hit     (queue_hit),
    .queue_addr    (queue_addr),
    .queue_page    (queue_page),
    .queue_gen     (queue_gen)
  );

  tc_bundle_store u_bundle_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .read_enable   (read_enable),
    .read_bundle   (read_bundle),
    .reread_enable (reread_enable),
    .reread_bundle (reread_bundle),
    .read_data     (read_data),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_waited   (line_waited),
    .ev_line       (ev_line)
  );

  tc_aligner u_aligner (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_data  (read_data),
    .load       (align_load),
    .rotate     (align_rotate),
    .shift      (align_shift),
    .take_pair0 (align_take0),
    .take_pair1 (align_take1),
    .aligned    (aligned)
  );

  tc_fetch_queue #(
    .DEPTH (FETCH_QUEUE_DEPTH)
  ) u_fetch_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_data    (aligned),
    .push_hit     (queue_hit),
    .push_addr    (queue_addr),
    .push_page    (queue_page),
    .push_gen     (queue_gen),
    .almost_full  (hold),
    .bundle_valid (bundle_valid),
    .bundle_ready (bundle_ready),
    .bundle_data  (bundle_data),
    .bundle_hit   (bundle_hit),
    .bundle_addr  (bundle_addr),
    .bundle_page  (bundle_page),
    .bundle_gen   (bundle_gen)
  );

  // Fill
  tc_fill u_fill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fill_line_valid (fill_line_valid),
    .fill_line_ready (fill_line_ready),
    .fill_line_addr  (fill_line_addr),
    .fill_line_data  (fill_line_data),
    .fill_inst_valid (fill_inst_valid),
    .fill_inst_ready (fill_inst_ready),
    .fill_inst_op    (fill_inst_op),
    .fill_inst_data  (fill_inst_data),
    .clear_busy      (clear_busy),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_pc           (op_pc),
    .op_ctx          (op_ctx),
    .op_way          (op_way),
    .op_pointer      (op_pointer),
    .op_page         (op_page),
    .op_gen          (op_gen),
    .op_done         (op_done),
    .prot_valid      (prot_valid),
    .prot_ready      (prot_ready),
    .prot_retire     (prot_retire),
    .prot_page       (prot_page),
    .prot_mask       (prot_mask),
    .prot_done       (prot_done),
    .hold_arms       (hold_arms),
    .bump_valid      (bump_valid),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_addr       (line_addr),
    .line_data       (line_data)
  );

  // Protection and page reports
  tc_protect u_protect (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .store0_valid (store0_valid),
    .store0_ready (store0_ready),
    .store0_line  (store0_line),
    .store1_valid (store1_valid),
    .store1_ready (store1_ready),
    .store1_line  (store1_line),
    .prot_valid   (prot_valid),
    .prot_ready   (prot_ready),
    .prot_retire  (prot_retire),
    .prot_page    (prot_page),
    .prot_mask    (prot_mask),
    .prot_done    (prot_done),
    .bump_valid   (bump_valid),
    .bump_index0  (bump_index0),
    .bump_index1  (bump_index1),
    .report_set   (report_set),
    .armed_index  (armed_index),
    .armed_bit    (armed_bit),
    .status_index (page_select),
    .status_armed (status_armed)
  );

  tc_page_report u_page_report (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .report_set     (report_set),
    .bump_index0    (bump_index0),
    .bump_index1    (bump_index1),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_page    (report_page),
    .report_gen     (report_gen),
    .report_enable  (report_enable),
    .aux_index      (aux_index),
    .aux_gen        (aux_gen),
    .status_request (status_request),
    .status_index   (page_select),
    .status_done    (status_done),
    .status_gen     (status_gen),
    .status_pending (status_pending)
  );

  // APB and counters
  tc_apb u_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lookup_enable   (lookup_enable),
    .report_enable   (report_enable),
    .scrub_command   (scrub_command),
    .clear_busy      (clear_busy),
    .scrub_busy      (scrub_block),
    .bump_count      (bump_count),
    .scrub_done_flag (scrub_done_flag),
    .page_select     (page_select),
    .status_request  (status_request),
    .status_done     (status_done),
    .status_gen      (status_gen),
    .status_pending  (status_pending),
    .status_armed    (status_armed),
    .counter_select  (counter_select),
    .counter_clear   (counter_clear),
    .counter_value   (counter_value)
  );

  tc_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ev_lookup       (ev_lookup),
    .ev_lookup_hit   (ev_lookup_hit),
    .ev_seq          (ev_seq),
    .ev_seq_miss     (ev_seq_miss),
    .ev_install      (ev_install),
    .ev_install_drop (ev_install_drop),
    .ev_store_hit    (report_set),
    .ev_line         (ev_line),
    .counter_select  (counter_select),
    .counter_clear   (counter_clear),
    .counter_value   (counter_value)
  );

endmodule
