module he_acq_tb;
  import he_acq_tb_pkg::*;

  // SIZES AND FIXED FIGURES
  localparam int SAMPLE_LIMIT = 1 << 19;
  localparam int TONE_LIMIT = 1 << 17;
  localparam int EVENT_LIMIT = 4096;
  localparam int CONFIG_LIMIT = 1024;
  localparam int FORMAT_LIMIT = 1024;
  localparam int DUMP_LIMIT = 16;
  localparam int CAPTURE_LIMIT = 64;
  localparam int TONES_PER_DUMP = 2048;
  localparam int SAMPLE_SPACING = 7;
  localparam int ESTIMATE_LATENCY = 4;
  localparam int FORMAT_LATENCY = 9;
  localparam int ESTIMATE_BOUND = 9000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_EDGES = 8;             // 4 aclk cycles in clk edges
  localparam int TREADY_RECOVERY = 4;
  localparam int AXI_READY_RECOVERY = 2;
  localparam int AXI_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 30;
  localparam int SMOOTHING_MARGIN = 32;
  localparam int TAIL_CYCLES = 2000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // CHECK MODES
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_SUBSEQUENCE = 2;           // a full queue may drop events
  localparam int CHECK_COUNT = 3;                 // configuration disturbed, kinds and counts only

  // STIMULUS SOURCES
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_ZERO = 3;
  localparam int SOURCE_JUNK = 4;
  localparam int SOURCE_RAMP = 5;                 // tones of kind 0 with rising index, one per cycle

  // ESTIMATE REQUEST TAGS
  localparam int TAG_NONE = 0;
  localparam int TAG_DUMP = 1;
  localparam int TAG_SMOOTH = 2;
  localparam int TAG_FREE = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aclken = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic tone_tvalid = 1'b0;
  wire tone_tready;
  logic [63:0] tone_tdata = '0;
  logic [19:0] tone_tuser = '0;
  logic tone_tlast = 1'b0;
  wire tone_fmt_valid;
  wire [1:0] tone_fmt;
  logic est_req = 1'b0;
  logic [10:0] est_addr = '0;
  wire [127:0] est_data;
  wire evt_tvalid;
  logic evt_tready = 1'b0;
  wire [63:0] evt_tdata;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  he_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclken(aclken),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .tone_tvalid(tone_tvalid),
    .tone_tready(tone_tready),
    .tone_tdata(tone_tdata),
    .tone_tuser(tone_tuser),
    .tone_tlast(tone_tlast),
    .tone_fmt_valid(tone_fmt_valid),
    .tone_fmt(tone_fmt),
    .est_req(est_req),
    .est_addr(est_addr),
    .est_data(est_data),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready),
    .evt_tdata(evt_tdata),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.893;
  realtime low_time = 0.446;
  realtime high_time = 0.447;
  bit clock_running = 1'b0;

  // CASE DATA
  string case_name = "";
  logic [31:0] case_meta [0:7];
  logic [43:0] case_config [0:CONFIG_LIMIT-1];
  logic [47:0] case_samples [0:SAMPLE_LIMIT-1];
  logic [95:0] case_tones [0:TONE_LIMIT-1];
  logic [63:0] case_td [0:EVENT_LIMIT-1];
  logic [63:0] case_fd [0:EVENT_LIMIT-1];
  logic [1:0] case_formats [0:FORMAT_LIMIT-1];
  logic [127:0] case_estimates [0:DUMP_LIMIT*TONES_PER_DUMP-1];
  int n_config = 0;
  int n_samples = 0;
  int n_tones = 0;
  int n_td = 0;
  int n_fd = 0;
  int n_dumps = 0;
  int n_formats = 0;
  longint case_budget = 0;
  longint case_deadline = NEVER;

  // CASE PROGRESS
  int case_check = CHECK_NONE;
  longint case_stop_edge = NEVER;
  int td_next = 0;
  int fd_next = 0;
  int td_skipped = 0;
  int fd_skipped = 0;
  int format_next = 0;
  int formats_popped = 0;
  int dones_seen = 0;
  int captures_ended = 0;
  int dump_allowed = 0;
  int dumps_started = 0;
  int dumps_done = 0;
  bit holding = 1'b0;
  bit timed_release = 1'b0;
  bit measure_estimate = 1'b1;
  longint capture_end_edge [0:CAPTURE_LIMIT-1];
  longint samples_at_capture [0:CAPTURE_LIMIT-1];
  longint samples_at_format [0:FORMAT_LIMIT-1];

  // FIGURES
  longint gap_sum = 0;
  longint gap_count = 0;
  int format_latency_max = -1;
  int estimate_latency_max = -1;

  // VERDICT
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  longint watchdog_cycle = 400000;

  // EDGE COUNT AND RESET SCHEDULE
  longint cycle = 0;
  longint core_reset_from = 1;
  longint core_reset_until = 21;
  longint axi_reset_from = 1;
  longint axi_reset_until = 21;

  // CORE RESET AS SEEN AT THE PORT
  int core_low_run = 0;
  longint core_reset_start = -100;
  longint core_reset_end = -100;
  int core_reset_length = 0;
  bit core_first_high = 1'b0;
  bit power_on = 1'b1;
  bit core_ignore = 1'b1;
  bit core_starting = 1'b0;
  bit core_settled = 1'b0;
  bit core_recent = 1'b1;
  bit tready_recovered = 1'b0;
  int reset_taken [0:2];                          // tones taken at edges e, e+1, and later with rst_n low
  int reset_ready_late = 0;                       // edges from e+2 with tone_tready high and rst_n low

  // SAMPLE STREAM
  int sample_source = SOURCE_OFF;
  int sample_next = 0;
  int sample_stop = 0;
  int zero_left = 0;
  longint junk_sample_edge = NEVER;
  longint last_sample_edge = -100;
  int sample_kind = SOURCE_OFF;
  int sample_seq = 0;
  longint last_offer_edge = -100;
  longint accepted_samples = 0;
  longint previous_case_sample_edge = -1;
  int previous_case_seq = 0;

  // TONE STREAM
  int tone_source = SOURCE_OFF;
  int tone_index = 0;
  int tone_idle_index = -1;
  int tone_idle_left = 0;
  longint tone_taken_count = 0;
  longint tone_taken_seen = 0;
  longint tone_handshakes = 0;                    // every tone taken, during resets too
  longint ramp_base = 0;
  int tone_driven_source = SOURCE_OFF;
  longint junk_tone_from = NEVER;
  int random_symbol_left = 0;
  int random_kind = 0;
  bit random_heltf = 1'b1;
  logic [19:0] random_tag = '0;
  int random_step = 1;
  int random_gap = 0;
  bit symbol_open = 1'b0;
  longint symbol1_end_edge = -1000;
  longint symbol2_end_edge = -1000;
  longint smoothing_ready_edge = -1;
  longint smoothing_taken_edge = -1;
  bit filler_tones = 1'b0;
  int filler_offered = 0;
  bit tail_tones = 1'b0;                          // only a capture start waits for the estimate dump
  int tail_taken [0:CAPTURE_LIMIT-1];

  // HE-LTF CAPTURE IMAGE (pair P in bits 32P+31:32P)
  logic [127:0] image [0:TONES_PER_DUMP-1];
  logic [3:0] image_known [0:TONES_PER_DUMP-1];
  logic [127:0] before_image [0:TONES_PER_DUMP-1];
  logic [3:0] before_known [0:TONES_PER_DUMP-1];
  bit touched [0:TONES_PER_DUMP/4-1];
  int capture_state = 0;
  bit capture_two = 1'b0;
  logic [63:0] saved_tones [0:3];
  logic [1:0] saved_known [0:3];

  // FORMAT OUTPUT
  logic [1:0] previous_fmt = 2'b0;
  bit previous_fmt_valid = 1'b0;
  longint formats_seen = 0;

  // ESTIMATE PORT
  bit dumping = 1'b0;
  int dump_current = 0;
  int dump_address = 0;
  bit dump_compare = 1'b0;
  int dump_mismatches = 0;
  int dump_pair_mismatches [0:3];
  bit smooth_reads = 1'b0;
  int smooth_read_percent = 50;
  bit random_reads = 1'b0;
  longint oneshot_est_edge = NEVER;
  logic [10:0] oneshot_est_address = '0;
  int est_tag = TAG_NONE;
  int est_dump = 0;
  bit est_compare = 1'b0;
  bit est_pipe_taken [0:7];
  longint est_pipe_edge [0:7];
  logic [10:0] est_pipe_address [0:7];
  int est_pipe_tag [0:7];
  int est_pipe_dump [0:7];
  bit est_pipe_compare [0:7];
  logic [127:0] est_last = '0;
  int smooth_reads_checked = 0;

  // EVENT STREAM
  bit evt_hold = 1'b0;
  bit evt_random = 1'b0;
  int evt_ready_percent = 50;
  bit event_waiting = 1'b0;
  logic [63:0] event_waiting_value = '0;
  bit head_visible = 1'b0;
  logic [63:0] head_value = '0;
  longint done_visible_edge = -1;
  longint events_popped = 0;
  longint detects_popped = 0;
  longint last_detect_stamp = -1;
  logic [31:0] last_detect_power = '0;
  longint drain_pops = 0;

  // AXI4-LITE
  logic aclken_q = 1'b0;
  logic aclk_open = 1'b0;
  wire bench_aclk = clk & aclk_open;
  longint axi_edge = 0;
  int axi_low_run = 0;
  longint axi_reset_start = -100;
  longint axi_reset_end = -100;
  bit axi_starting = 1'b0;
  bit axi_settled = 1'b0;
  bit axi_recent = 1'b1;
  bit ready_seen_aw = 1'b0;
  bit ready_seen_w = 1'b0;
  bit ready_seen_ar = 1'b0;
  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;
  bit b_waiting = 1'b0;
  logic [1:0] b_waiting_response = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_waiting_value = '0;
  longint last_ar_edge = -1;
  longint last_write_edge = -1;
  longint axi_handshakes_in_core_reset = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  logic [31:0] shadow [0:WRITABLE_COUNT-1];
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  bit background_random = 1'b0;

  // OUTPUTS AS THE NEXT EDGE SEES THEM
  logic tone_tready_s = 1'b0;
  logic tone_fmt_valid_s = 1'b0;
  logic [1:0] tone_fmt_s = '0;
  logic [127:0] est_data_s = '0;
  logic evt_tvalid_s = 1'b0;
  logic [63:0] evt_tdata_s = '0;
  logic s_axi_awready_s = 1'b0;
  logic s_axi_wready_s = 1'b0;
  logic s_axi_bvalid_s = 1'b0;
  logic [1:0] s_axi_bresp_s = '0;
  logic s_axi_arready_s = 1'b0;
  logic s_axi_rvalid_s = 1'b0;
  logic [31:0] s_axi_rdata_s = '0;
  logic [1:0] s_axi_rresp_s = '0;

  // REPORTING
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (gap_count > 0) $display("FIGURE cycles_per_sample %.3f", real'(gap_sum) / real'(gap_count));
    if (format_latency_max >= 0) $display("FIGURE format_latency_cycles %0d", format_latency_max);
    if (estimate_latency_max >= 0) $display("FIGURE estimate_latency_cycles %0d", estimate_latency_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (finished) return;
    error_count++;
    if (error_count == 1) first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (error_count <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    if (!finished) $display("  cycle %0d: %s", cycle, text);
  endfunction

  // CLOCKS
  initial begin
    wait (clock_running);
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Same structure as the block's aclk gate: a register of aclken, then a gate that takes the enable while clk is
  // low. The gate's latch is written as a falling-edge register, which gives the same waveform because aclken_q
  // only changes at rising edges, and leaves Verilator no path from clk through a latch into the gated clock.
  always @(posedge clk) aclken_q <= aclken;
  always @(negedge clk) aclk_open <= aclken_q;

  always @(negedge clk) begin
    tone_tready_s = tone_tready;
    tone_fmt_valid_s = tone_fmt_valid;
    tone_fmt_s = tone_fmt;
    est_data_s = est_data;
    evt_tvalid_s = evt_tvalid;
    evt_tdata_s = evt_tdata;
    s_axi_awready_s = s_axi_awready;
    s_axi_wready_s = s_axi_wready;
    s_axi_bvalid_s = s_axi_bvalid;
    s_axi_bresp_s = s_axi_bresp;
    s_axi_arready_s = s_axi_arready;
    s_axi_rvalid_s = s_axi_rvalid;
    s_axi_rdata_s = s_axi_rdata;
    s_axi_rresp_s = s_axi_rresp;
  end

  // MONITOR

  function automatic void on_core_reset_start();
    accepted_samples = 0;
    previous_case_sample_edge = -1;
    symbol_open = 1'b0;
    capture_state = 0;
    holding = 1'b0;
    dumping = 1'b0;
    smoothing_ready_edge = -1;
    for (int k = 0; k < 3; k++) reset_taken[k] = 0;
    reset_ready_late = 0;
  endfunction

  function automatic void track_core_reset();
    core_first_high = 1'b0;
    if (!rst_n) begin
      if (core_low_run == 0) begin
        core_reset_start = cycle;
        on_core_reset_start();
      end
      core_low_run++;
    end else begin
      if (core_low_run > 0) begin
        core_first_high = 1'b1;
        power_on = 1'b0;
        core_reset_end = cycle;
        core_reset_length = core_low_run;
        tready_recovered = 1'b0;
      end
      core_low_run = 0;
    end
    core_ignore = !rst_n || core_first_high;
    core_starting = !rst_n && cycle < core_reset_start + 3;
    core_settled = (!rst_n && cycle >= core_reset_start + 3) || (core_first_high && core_reset_length >= 3);
    core_recent = !rst_n || cycle <= core_reset_end + TREADY_RECOVERY;
  endfunction

  function automatic void watch_samples();
    if (!smp_valid) return;
    if (cycle < last_offer_edge + SAMPLE_SPACING) report_error("bench offered two samples closer than 7 cycles");
    last_offer_edge = cycle;
    if (core_ignore) return;
    if (sample_kind == SOURCE_CASE) begin
      if (previous_case_sample_edge >= 0 && sample_seq == previous_case_seq + 1) begin
        gap_sum += cycle - previous_case_sample_edge;
        gap_count++;
      end
      previous_case_sample_edge = cycle;
      previous_case_seq = sample_seq;
    end else begin
      previous_case_sample_edge = -1;
    end
    accepted_samples++;
  endfunction

  // Model of the estimate SRAM contents after capture, for reads during smoothing
  function automatic void combine_into(int address, logic [63:0] first, logic [63:0] second, logic [1:0] known);
    image[address][31:0] = combine_tone(first[31:0], second[31:0], 1'b0);
    image[address][63:32] = combine_tone(first[31:0], second[31:0], 1'b1);
    image[address][95:64] = combine_tone(first[63:32], second[63:32], 1'b0);
    image[address][127:96] = combine_tone(first[63:32], second[63:32], 1'b1);
    image_known[address] = {known[1], known[1], known[0], known[0]};
  endfunction

  // Returns 1 for the last tone of the last symbol, as set by the count of symbol 0
  function automatic bit capture_tone(bit first, logic [63:0] data, logic [19:0] tag, bit last);
    int address = int'(tag_address(tag));
    int word = address >> 2;
    bit ended = 1'b0;
    if (first) begin
      if (!tag_number(tag)) begin
        capture_state = 1;
        capture_two = tag_two_symbols(tag);
        for (int w = 0; w < TONES_PER_DUMP / 4; w++) touched[w] = 1'b0;
      end else if (capture_state == 2) begin
        capture_state = 3;
        for (int w = 0; w < TONES_PER_DUMP / 4; w++) touched[w] = 1'b0;
      end else begin
        capture_state = 0;
      end
    end
    if (capture_state == 1) begin
      if (!touched[word]) begin
        touched[word] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          image[4 * word + j][31:0] = '0;
          image[4 * word + j][95:64] = '0;
          image_known[4 * word + j] = image_known[4 * word + j] | 4'b0101;
        end
      end
      image[address][31:0] = data[31:0];
      image[address][95:64] = data[63:32];
    end else if (capture_state == 3) begin
      if (!touched[word]) begin
        touched[word] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          saved_tones[j] = {image[4 * word + j][95:64], image[4 * word + j][31:0]};
          saved_known[j] = {image_known[4 * word + j][2], image_known[4 * word + j][0]};
          combine_into(4 * word + j, saved_tones[j], 64'h0, saved_known[j]);
        end
      end
      combine_into(address, saved_tones[address & 3], data, saved_known[address & 3]);
    end
    if (last) begin
      ended = capture_state == 3 || (capture_state == 1 && !capture_two);
      capture_state = (capture_state == 1 && capture_two) ? 2 : 0;
    end
    return ended;
  endfunction

  function automatic void capture_end();
    before_image = image;
    before_known = image_known;
    if (tone_driven_source != SOURCE_CASE || case_check == CHECK_NONE || cycle >= case_stop_edge) return;
    if (captures_ended >= CAPTURE_LIMIT) begin
      report_error("too many HE-LTF captures in one case");
      return;
    end
    capture_end_edge[captures_ended] = cycle;
    samples_at_capture[captures_ended] = accepted_samples;
    tail_taken[captures_ended] = 0;
    captures_ended++;
    holding = 1'b1;
    smoothing_ready_edge = -1;
    smoothing_taken_edge = -1;
  endfunction

  function automatic void watch_tones();
    bit taken = tone_tvalid && tone_tready_s;
    bit first;
    bit ended = 1'b0;
    int kind = tag_kind(tone_tuser);
    int offset = int'(cycle - core_reset_start);
    bit barred = core_settled || (!rst_n && !power_on && offset >= 2);

    // Edge e is the first edge with rst_n sampled low. tone_tready_s is taken at the falling edge before edge N,
    // so at cycle N it is the ready the block shows at edge N, and offset 2 is edge e+2. The power-on reset
    // keeps the bound of 3 cycles, because outputs are undefined until then.
    if (barred && tone_tready_s) begin
      report_error($sformatf("tone_tready high while rst_n is asserted (edge e+%0d)", offset));
      if (!rst_n) reset_ready_late++;
    end
    if (!core_ignore && cycle > core_reset_end && cycle <= core_reset_end + TREADY_RECOVERY && tone_tready_s)
      tready_recovered = 1'b1;
    if (!core_ignore && cycle == core_reset_end + TREADY_RECOVERY && !tready_recovered)
      report_error("tone_tready not high within 4 cycles after rst_n");

    // Tones of L-SIG and the symbols after it are taken at one per cycle.
    if (tone_tvalid && !tone_tready_s && tone_driven_source == SOURCE_CASE && !core_recent && !holding
        && kind != KIND_HELTF && cycle < case_stop_edge)
      report_error($sformatf("tone_tready low for a tone of kind %0d (case tone %0d)", kind, tone_index));

    if (holding && captures_ended > 0 && dones_seen < captures_ended && tone_tready_s
        && cycle >= capture_end_edge[captures_ended - 1] + SMOOTHING_MARGIN)
      smoothing_ready_edge = cycle;

    // handshakes, resets included
    if (taken) tone_handshakes++;
    if (taken && !rst_n) reset_taken[offset < 2 ? offset : 2]++;

    if (!taken || core_ignore) return;
    tone_taken_count++;
    if (holding && captures_ended > 0 && dones_seen < captures_ended) begin
      if (cycle <= capture_end_edge[captures_ended - 1] + TREADY_RECOVERY) tail_taken[captures_ended - 1]++;
      if (cycle >= capture_end_edge[captures_ended - 1] + SMOOTHING_MARGIN && smoothing_taken_edge < 0)
        smoothing_taken_edge = cycle;
    end
    first = !symbol_open;
    symbol_open = !tone_tlast;
    if (kind == KIND_HELTF) ended = capture_tone(first, tone_tdata, tone_tuser, tone_tlast);
    else if (first) capture_state = 0;
    if (tone_tlast) begin
      if (kind == KIND_SYMBOL1) symbol1_end_edge = cycle;
      if (kind == KIND_SYMBOL2) symbol2_end_edge = cycle;
    end
    if (tone_driven_source == SOURCE_CASE) tone_index++;
    if (ended) capture_end();
  endfunction

  function automatic void watch_formats();
    int latency;
    longint deciding;
    if (core_settled && tone_fmt_valid_s) report_error("tone_fmt_valid high while rst_n is asserted");
    if (!core_recent && !core_starting && !tone_fmt_valid_s && tone_fmt_s != previous_fmt)
      report_error($sformatf("tone_fmt changed from %0d to %0d without tone_fmt_valid", previous_fmt, tone_fmt_s));
    if (!core_recent && tone_fmt_valid_s && previous_fmt_valid)
      report_error("tone_fmt_valid high for two cycles in a row");
    if (tone_fmt_valid_s && !core_starting && !core_settled) begin
      formats_seen++;
      if (case_check != CHECK_NONE && cycle < case_stop_edge) begin
        if (format_next >= n_formats) begin
          report_error($sformatf("format decision %0d beyond the %0d of case %s", tone_fmt_s, n_formats, case_name));
        end else if (case_check != CHECK_COUNT && tone_fmt_s != case_formats[format_next]) begin
          report_error($sformatf("format decision %0d is %0d, expected %0d", format_next, tone_fmt_s,
                                 case_formats[format_next]));
        end
        if (format_next < FORMAT_LIMIT) samples_at_format[format_next] = accepted_samples;
        format_next++;
        deciding = (tone_fmt_s == 2'd3 || tone_fmt_s == 2'd1) ? symbol1_end_edge : symbol2_end_edge;
        latency = int'(cycle - deciding);
        if (latency != FORMAT_LATENCY)
          report_error($sformatf("format decision %0d cycles after the deciding symbol's last tone, not 9", latency));
        if (latency > format_latency_max) format_latency_max = latency;
      end
    end
    previous_fmt = tone_fmt_s;
    previous_fmt_valid = tone_fmt_valid_s;
  endfunction

  function automatic void finish_dump();
    if (dump_compare && dump_mismatches > 0)
      report_error($sformatf("estimate dump %0d of case %s: %0d of 2048 addresses differ (pairs 0..3: %0d %0d %0d %0d)",
                             dump_current, case_name, dump_mismatches, dump_pair_mismatches[0],
                             dump_pair_mismatches[1], dump_pair_mismatches[2], dump_pair_mismatches[3]));
    dumps_done++;
    if (holding && dumps_done >= captures_ended) holding = 1'b0;
  endfunction

  function automatic void check_estimate(int slot);
    int address = int'(est_pipe_address[slot]);
    int dump = est_pipe_dump[slot];
    logic [127:0] expected;
    logic [31:0] value;
    bit allowed;
    case (est_pipe_tag[slot])
      TAG_DUMP: begin
        if (address == 0) begin
          dump_mismatches = 0;
          for (int p = 0; p < 4; p++) dump_pair_mismatches[p] = 0;
        end
        expected = case_estimates[dump * TONES_PER_DUMP + address];
        if (est_pipe_compare[slot] && cycle < case_stop_edge && est_data_s != expected) begin
          if (dump_mismatches < 4)
            note($sformatf("dump %0d address %0d: est_data %h, expected %h", dump, address, est_data_s, expected));
          dump_mismatches++;
          for (int p = 0; p < 4; p++)
            if (est_data_s[32 * p +: 32] != expected[32 * p +: 32]) dump_pair_mismatches[p]++;
        end
        image[address] = est_data_s;
        image_known[address] = 4'hF;
        if (address == TONES_PER_DUMP - 1) finish_dump();
      end
      TAG_SMOOTH: begin
        expected = case_estimates[dump * TONES_PER_DUMP + address];
        smooth_reads_checked++;
        for (int p = 0; p < 4; p++) begin
          value = est_data_s[32 * p +: 32];
          allowed = value == expected[32 * p +: 32] || !before_known[address][p]
                    || value == before_image[address][32 * p +: 32];
          if (!allowed)
            report_error($sformatf("read of address %0d during smoothing: pair %0d is %h, neither %h before nor %h after",
                                   address, p, value, before_image[address][32 * p +: 32], expected[32 * p +: 32]));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void watch_estimates();
    int old_slot = int'((cycle - ESTIMATE_LATENCY) & 7);
    int slot = int'(cycle & 7);
    bit due = est_pipe_taken[old_slot] && est_pipe_edge[old_slot] == cycle - ESTIMATE_LATENCY;
    if (core_settled) begin
      if (est_data_s != '0) report_error("est_data not zero while rst_n is asserted");
      est_last = est_data_s;
    end else if (core_starting) begin
      est_last = est_data_s;
    end else if (due) begin
      check_estimate(old_slot);
      est_last = est_data_s;
    end else if (est_data_s != est_last) begin
      report_error($sformatf("est_data changed without a request 4 cycles before (%h to %h)", est_last, est_data_s));
      est_last = est_data_s;
    end
    est_pipe_taken[slot] = est_req && !core_ignore;
    est_pipe_edge[slot] = cycle;
    est_pipe_address[slot] = est_addr;
    est_pipe_tag[slot] = est_tag;
    est_pipe_dump[slot] = est_dump;
    est_pipe_compare[slot] = est_compare;
  endfunction

  function automatic void match_time_domain(logic [63:0] value);
    int found = -1;
    case (case_check)
      CHECK_EXACT: begin
        if (td_next >= n_td) report_error({"unexpected time-domain event: ", event_text(value)});
        else if (value != case_td[td_next])
          report_error($sformatf("time-domain event %0d is %s, expected %s", td_next, event_text(value),
                                 event_text(case_td[td_next])));
        td_next++;
      end
      CHECK_SUBSEQUENCE: begin
        for (int j = td_next; j < n_td && found < 0; j++) if (case_td[j] == value) found = j;
        if (found < 0) report_error({"time-domain event out of order or unexpected: ", event_text(value)});
        else begin
          td_skipped += found - td_next;
          td_next = found + 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_stamp(logic [63:0] value, longint earliest);
    longint stamp = event_stamp(value);
    longint latest = accepted_samples & 64'h0FFF_FFFF;
    if (stamp + 3 < (earliest & 64'h0FFF_FFFF) || stamp > latest + 3)
      report_error($sformatf("%s: time stamp outside the sample count %0d..%0d", event_text(value), earliest, latest));
  endfunction

  function automatic void match_frequency_domain(logic [63:0] value);
    logic [63:0] masked = value & ~STAMP_BITS;
    int found = -1;
    int kind = event_type(value);
    if (case_check == CHECK_EXACT || case_check == CHECK_COUNT) begin
      if (kind == EVENT_FORMAT && formats_popped < format_next) check_stamp(value, samples_at_format[formats_popped]);
      if (kind == EVENT_DONE && dones_seen > 0 && dones_seen <= captures_ended)
        check_stamp(value, samples_at_capture[dones_seen - 1]);
    end
    if (kind == EVENT_FORMAT) formats_popped++;
    case (case_check)
      CHECK_EXACT: begin
        if (fd_next >= n_fd) report_error({"unexpected frequency-domain event: ", event_text(value)});
        else if (masked != case_fd[fd_next])
          report_error($sformatf("frequency-domain event %0d is %s, expected %s", fd_next, event_text(masked),
                                 event_text(case_fd[fd_next])));
        fd_next++;
      end
      CHECK_SUBSEQUENCE: begin
        for (int j = fd_next; j < n_fd && found < 0; j++) if (case_fd[j] == masked) found = j;
        if (found < 0) report_error({"frequency-domain event out of order or unexpected: ", event_text(masked)});
        else begin
          fd_skipped += found - fd_next;
          fd_next = found + 1;
        end
      end
      CHECK_COUNT: begin
        if (fd_next >= n_fd) report_error({"unexpected frequency-domain event: ", event_text(value)});
        else if (kind != event_type(case_fd[fd_next]))
          report_error($sformatf("frequency-domain event %0d has type %0d, expected type %0d", fd_next, kind,
                                 event_type(case_fd[fd_next])));
        fd_next++;
      end
      default: ;
    endcase
  endfunction

  function automatic void on_done();
    int latency;
    if (case_check == CHECK_NONE || cycle >= case_stop_edge) return;
    dones_seen++;
    if (dones_seen > captures_ended) begin
      report_error("done event without a finished HE-LTF capture");
      return;
    end
    if (!measure_estimate) return;
    latency = int'(done_visible_edge - capture_end_edge[dones_seen - 1]);
    if (latency > estimate_latency_max) estimate_latency_max = latency;
    if (latency > ESTIMATE_BOUND)
      report_error($sformatf("done event %0d cycles after the last HE-LTF tone, over 9000", latency));
    if (smoothing_ready_edge >= 0 && smoothing_ready_edge < done_visible_edge - SMOOTHING_MARGIN)
      report_error($sformatf("tone_tready high at cycle %0d while the estimator smooths", smoothing_ready_edge));
    if (smoothing_taken_edge >= 0 && smoothing_taken_edge < done_visible_edge - SMOOTHING_MARGIN)
      report_error($sformatf("tone taken at cycle %0d while the estimator smooths", smoothing_taken_edge));
  endfunction

  function automatic void take_event(logic [63:0] value);
    int kind = event_type(value);
    events_popped++;
    drain_pops++;
    if (kind < EVENT_DETECT || kind > EVENT_DONE) begin
      report_error({"event of unknown type: ", event_text(value)});
      return;
    end
    if (core_starting) return;
    if (kind == EVENT_DETECT) begin
      detects_popped++;
      last_detect_stamp = event_stamp(value);
      last_detect_power = value[31:0];
    end
    if (kind == EVENT_DONE) on_done();
    if (case_check == CHECK_NONE || cycle >= case_stop_edge) return;
    if (kind <= EVENT_TIMING) match_time_domain(value);
    else match_frequency_domain(value);
  endfunction

  function automatic void watch_events();
    logic [63:0] value = evt_tdata_s;
    if (core_settled && evt_tvalid_s) report_error("evt_tvalid high while rst_n is asserted");
    if (!core_recent && event_waiting && (!evt_tvalid_s || value != event_waiting_value))
      report_error($sformatf("event stream changed before evt_tready (held %s)", event_text(event_waiting_value)));
    event_waiting = evt_tvalid_s && !evt_tready;
    event_waiting_value = value;
    if (evt_tvalid_s && event_type(value) == EVENT_DONE && !(head_visible && head_value == value))
      done_visible_edge = cycle;
    head_visible = evt_tvalid_s && !evt_tready;
    head_value = value;
    if (evt_tvalid_s && evt_tready && !core_settled) take_event(value);
  endfunction

  function automatic void release_dumps();
    if (dones_seen > dump_allowed) dump_allowed = dones_seen;
    if (timed_release && dump_allowed < captures_ended
        && cycle >= capture_end_edge[dump_allowed] + ESTIMATE_BOUND + 500)
      dump_allowed++;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    track_core_reset();
    watch_samples();
    watch_tones();
    watch_formats();
    watch_estimates();
    watch_events();
    release_dumps();
    if (cycle >= watchdog_cycle) begin
      report_error($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
  end

  // DRIVERS

  function automatic bit core_reset_covers(longint when);
    return when >= core_reset_from && when <= core_reset_until;
  endfunction

  function automatic void drive_samples(longint upcoming);
    smp_valid = 1'b0;
    sample_kind = SOURCE_OFF;
    if (upcoming == junk_sample_edge) begin
      smp_valid = 1'b1;
      smp_data = {$urandom, $urandom};
      sample_kind = SOURCE_JUNK;
    end else if (upcoming >= last_sample_edge + SAMPLE_SPACING && !core_reset_covers(upcoming)) begin
      case (sample_source)
        SOURCE_CASE: if (sample_next < sample_stop) begin
          smp_valid = 1'b1;
          smp_data = case_samples[sample_next];
          sample_seq = sample_next;
          sample_kind = SOURCE_CASE;
          sample_next++;
        end
        SOURCE_ZERO: if (zero_left > 0) begin
          smp_valid = 1'b1;
          smp_data = '0;
          sample_kind = SOURCE_ZERO;
          zero_left--;
        end
        SOURCE_RANDOM: begin
          smp_valid = 1'b1;
          smp_data = {$urandom, $urandom};
          sample_kind = SOURCE_RANDOM;
        end
        default: ;
      endcase
    end
    if (smp_valid) last_sample_edge = upcoming;
  endfunction

  function automatic void next_random_tone();
    logic [10:0] index;
    if (random_symbol_left == 0) begin
      // short packets: L-SIG, symbol 1, symbol 2, now and then another kind (an HE-LTF starts smoothing)
      random_kind = random_kind >= KIND_SYMBOL2 || random_kind < KIND_LSIG ? KIND_LSIG : random_kind + 1;
      if (random_kind == KIND_LSIG && $urandom_range(0, 5) == 0)
        random_kind = random_heltf && $urandom_range(0, 3) != 0 ? KIND_HELTF : $urandom_range(0, 1) * 5;
      random_symbol_left = random_kind == KIND_HELTF ? $urandom_range(1, 40) : $urandom_range(1, 12);
      random_step = $urandom_range(1, 2);
      random_tag = $urandom;
      random_tag[14:12] = 3'(random_kind);
      random_tag[10:0] = 11'($urandom_range(0, 2047 - 2 * 40) - 1024);
      random_gap = $urandom_range(0, 12);
    end else begin
      random_gap = $urandom_range(0, 1) * $urandom_range(0, 3);
    end
    index = random_tag[10:0];
    tone_tdata = {$urandom, $urandom};
    tone_tuser = random_tag;
    tone_tuser[11] = $urandom_range(0, 7) == 0;
    tone_tlast = random_symbol_left == 1;
    random_tag[10:0] = index + 11'(random_step);
    random_symbol_left--;
  endfunction

  // A tone that must wait while the estimator smooths and is then taken and ignored: kind 0, or an HE-LTF
  // symbol number 1 with no open two-symbol capture.
  function automatic void offer_filler();
    tone_tvalid = 1'b1;
    tone_tdata = {$urandom, $urandom};
    tone_tuser = {9'($urandom), 11'($urandom)};
    tone_tuser[14:12] = 3'(filler_offered % 2 == 0 ? KIND_OTHER : KIND_HELTF);
    tone_tuser[16] = 1'b1;
    tone_tuser[17] = 1'b0;
    tone_tlast = 1'b1;
    tone_driven_source = SOURCE_JUNK;
  endfunction

  function automatic bit starts_capture(int index);
    logic [19:0] tag = case_tones[index][83:64];
    return tag_kind(tag) == KIND_HELTF && !tag_number(tag);
  endfunction

  function automatic bit smoothing_open(longint upcoming);
    return holding && captures_ended > 0 && dones_seen < captures_ended
           && upcoming >= capture_end_edge[captures_ended - 1] + SMOOTHING_MARGIN;
  endfunction

  function automatic void drive_tones(longint upcoming);
    bit was_taken = tone_taken_count != tone_taken_seen;
    tone_taken_seen = tone_taken_count;
    if (was_taken) tone_tvalid = 1'b0;
    if (upcoming >= junk_tone_from) begin
      junk_tone_from = NEVER;
      tone_source = SOURCE_JUNK;
      tone_tvalid = 1'b0;
      was_taken = 1'b0;
    end
    case (tone_source)
      SOURCE_CASE: begin
        if (filler_tones && !tone_tvalid && smoothing_open(upcoming) && filler_offered < captures_ended) begin
          offer_filler();
          filler_offered = captures_ended;
        end
        if (!tone_tvalid && tone_index < n_tones && !(holding && (!tail_tones || starts_capture(tone_index)))
            && upcoming < case_stop_edge) begin
          if (tone_idle_index != tone_index) begin
            tone_idle_index = tone_index;
            tone_idle_left = int'(case_tones[tone_index][95:88]);
          end
          if (tone_idle_left > 0) begin
            tone_idle_left--;
          end else begin
            tone_tvalid = 1'b1;
            tone_tdata = case_tones[tone_index][63:0];
            tone_tuser = case_tones[tone_index][83:64];
            tone_tlast = case_tones[tone_index][84];
            tone_driven_source = SOURCE_CASE;
          end
        end
        if (upcoming >= case_stop_edge) tone_tvalid = 1'b0;
      end
      SOURCE_RANDOM: begin
        if (!tone_tvalid) begin
          if (random_gap > 0) begin
            random_gap--;
          end else begin
            next_random_tone();
            tone_tvalid = 1'b1;
            tone_driven_source = SOURCE_RANDOM;
          end
        end
      end
      SOURCE_RAMP: begin
        logic [10:0] index = 11'(tone_handshakes - ramp_base);
        tone_tvalid = 1'b1;
        tone_tdata = {21'h0, index, 21'h0, index};
        tone_tuser = '0;
        tone_tuser[10:0] = index;
        tone_tuser[14:12] = 3'(KIND_OTHER);
        tone_tlast = 1'b1;
        tone_driven_source = SOURCE_RAMP;
      end
      SOURCE_JUNK: begin
        if (was_taken) begin
          tone_source = SOURCE_OFF;
        end else if (!tone_tvalid) begin
          tone_tvalid = 1'b1;
          tone_tdata = {$urandom, $urandom};
          tone_tuser = {9'($urandom), 11'($urandom)};
          tone_tuser[14:12] = 3'(KIND_OTHER);
          tone_tlast = 1'b1;
          tone_driven_source = SOURCE_JUNK;
        end
      end
      default: tone_tvalid = 1'b0;
    endcase
  endfunction

  function automatic void drive_estimates(longint upcoming);
    est_req = 1'b0;
    est_tag = TAG_NONE;
    est_compare = 1'b0;
    if (upcoming >= case_stop_edge) dumping = 1'b0;
    if (upcoming == oneshot_est_edge) begin
      est_req = 1'b1;
      est_addr = oneshot_est_address;
      est_tag = TAG_FREE;
      return;
    end
    if (!dumping && case_check != CHECK_NONE && upcoming < case_stop_edge && dumps_started < dump_allowed
        && dumps_started < n_dumps) begin
      dumping = 1'b1;
      dump_current = dumps_started;
      dumps_started++;
      dump_address = 0;
      dump_compare = case_check == CHECK_EXACT || case_check == CHECK_SUBSEQUENCE;
    end
    if (dumping) begin
      est_req = 1'b1;
      est_addr = 11'(dump_address);
      est_tag = TAG_DUMP;
      est_dump = dump_current;
      est_compare = dump_compare;
      dump_address++;
      if (dump_address == TONES_PER_DUMP) dumping = 1'b0;
    end else if (smooth_reads && smoothing_open(upcoming) && $urandom_range(0, 99) < smooth_read_percent) begin
      est_req = 1'b1;
      est_addr = 11'($urandom);
      est_tag = TAG_SMOOTH;
      est_dump = captures_ended - 1;
    end else if (random_reads && $urandom_range(0, 4) == 0) begin
      est_req = 1'b1;
      est_addr = 11'($urandom);
      est_tag = TAG_FREE;
    end
  endfunction

  always @(negedge clk) begin
    longint upcoming;
    upcoming = cycle + 1;
    rst_n = !(upcoming >= core_reset_from && upcoming < core_reset_until);
    s_axi_aresetn = !(upcoming >= axi_reset_from && upcoming < axi_reset_until);
    aclken = upcoming[0] == 1'b0;
    drive_samples(upcoming);
    drive_tones(upcoming);
    drive_estimates(upcoming);
    // Outputs are undefined for the first 3 cycles of a reset, and at power-on no real event can wait.
    evt_tready = !evt_hold && (!evt_random || $urandom_range(0, 99) < evt_ready_percent) &&
                 !(power_on && upcoming < core_reset_from + 3);
  end

  // AXI4-LITE

  always @(posedge bench_aclk) begin
    bit first_high;
    bit aw_done;
    bit w_done;
    first_high = 1'b0;
    axi_edge++;
    if (!s_axi_aresetn) begin
      if (axi_low_run == 0) axi_reset_start = axi_edge;
      axi_low_run++;
    end else begin
      if (axi_low_run > 0) begin
        first_high = 1'b1;
        axi_reset_end = axi_edge;
        ready_seen_aw = 1'b0;
        ready_seen_w = 1'b0;
        ready_seen_ar = 1'b0;
      end
      axi_low_run = 0;
    end
    axi_starting = !s_axi_aresetn && axi_edge < axi_reset_start + 3;
    axi_settled = (!s_axi_aresetn && axi_edge >= axi_reset_start + 3) || first_high;
    axi_recent = !s_axi_aresetn || axi_edge <= axi_reset_end + 1;

    if (axi_settled && (s_axi_awready_s || s_axi_wready_s || s_axi_arready_s || s_axi_bvalid_s || s_axi_rvalid_s))
      report_error($sformatf("AXI4-Lite ready or valid output high during s_axi_aresetn (aw %0d w %0d b %0d ar %0d r %0d)",
                             s_axi_awready_s, s_axi_wready_s, s_axi_bvalid_s, s_axi_arready_s, s_axi_rvalid_s));
    if (s_axi_aresetn && !first_high && axi_edge <= axi_reset_end + AXI_READY_RECOVERY) begin
      ready_seen_aw |= s_axi_awready_s;
      ready_seen_w |= s_axi_wready_s;
      ready_seen_ar |= s_axi_arready_s;
      if (axi_edge == axi_reset_end + AXI_READY_RECOVERY && !(ready_seen_aw && ready_seen_w && ready_seen_ar))
        report_error("AXI4-Lite ready outputs not high within 2 aclk cycles after s_axi_aresetn");
    end

    if (!s_axi_aresetn) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
      if (s_axi_bvalid_s && (aw_count <= b_count || w_count <= b_count))
        report_error("s_axi_bvalid without an accepted write");
      if (s_axi_rvalid_s && ar_count <= r_count) report_error("s_axi_rvalid without an accepted read");
      if (!axi_recent && b_waiting && (!s_axi_bvalid_s || s_axi_bresp_s != b_waiting_response))
        report_error("write response changed before s_axi_bready");
      if (!axi_recent && r_waiting && (!s_axi_rvalid_s || {s_axi_rresp_s, s_axi_rdata_s} != r_waiting_value))
        report_error("read data changed before s_axi_rready");
      b_waiting = s_axi_bvalid_s && !s_axi_bready;
      b_waiting_response = s_axi_bresp_s;
      r_waiting = s_axi_rvalid_s && !s_axi_rready;
      r_waiting_value = {s_axi_rresp_s, s_axi_rdata_s};
      aw_done = s_axi_awvalid && s_axi_awready_s;
      w_done = s_axi_wvalid && s_axi_wready_s;
      if (aw_done) aw_count++;
      if (w_done) w_count++;
      if ((aw_done || w_done) && aw_count == w_count) last_write_edge = axi_edge;
      if (s_axi_bvalid_s && s_axi_bready) b_count++;
      if (s_axi_arvalid && s_axi_arready_s) begin
        ar_count++;
        last_ar_edge = axi_edge;
      end
      if (s_axi_rvalid_s && s_axi_rready) r_count++;
      if (!rst_n && (aw_done || w_done || (s_axi_arvalid && s_axi_arready_s) || (s_axi_bvalid_s && s_axi_bready)
                     || (s_axi_rvalid_s && s_axi_rready)))
        axi_handshakes_in_core_reset++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit completed, output logic [1:0] response, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit answered = 1'b0;
    bit aborted = 1'b0;
    int edges = 0;
    int waited = 0;
    while (write_busy) @(posedge bench_aclk);
    write_busy = 1'b1;
    response = 2'b11;
    forever begin
      @(negedge clk);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = !aborted && !answered && !address_done && edges >= address_delay;
      s_axi_wvalid = !aborted && !answered && !data_done && edges >= data_delay;
      s_axi_bready = !aborted && !answered && address_done && data_done && waited >= response_delay;
      if (aborted || answered) break;
      @(posedge bench_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        continue;
      end
      if (s_axi_awvalid && s_axi_awready_s) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready_s) data_done = 1'b1;
      if (s_axi_bready && s_axi_bvalid_s) begin
        answered = 1'b1;
        response = s_axi_bresp_s;
      end else if (s_axi_bvalid_s) begin
        waited++;
      end
      edges++;
      if (edges > AXI_TIMEOUT + address_delay + data_delay + response_delay) begin
        report_error($sformatf("AXI4-Lite write to 0x%03h not completed after %0d aclk cycles", address, edges));
        aborted = 1'b1;
      end
    end
    completed = answered;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output bit completed, output logic [31:0] data,
                          output logic [1:0] response, input int address_delay = 0, input int ready_delay = 0);
    bit address_done = 1'b0;
    bit answered = 1'b0;
    bit aborted = 1'b0;
    int edges = 0;
    int waited = 0;
    while (read_busy) @(posedge bench_aclk);
    read_busy = 1'b1;
    response = 2'b11;
    data = '0;
    forever begin
      @(negedge clk);
      s_axi_araddr = address;
      s_axi_arvalid = !aborted && !answered && !address_done && edges >= address_delay;
      s_axi_rready = !aborted && !answered && address_done && waited >= ready_delay;
      if (aborted || answered) break;
      @(posedge bench_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        continue;
      end
      if (s_axi_arvalid && s_axi_arready_s) address_done = 1'b1;
      if (s_axi_rready && s_axi_rvalid_s) begin
        answered = 1'b1;
        data = s_axi_rdata_s;
        response = s_axi_rresp_s;
      end else if (s_axi_rvalid_s) begin
        waited++;
      end
      edges++;
      if (edges > AXI_TIMEOUT + address_delay + ready_delay) begin
        report_error($sformatf("AXI4-Lite read of 0x%03h not completed after %0d aclk cycles", address, edges));
        aborted = 1'b1;
      end
    end
    completed = answered;
    read_busy = 1'b0;
  endtask

  // REGISTER SHADOW
  function automatic void shadow_reset();
    for (int index = 0; index < WRITABLE_COUNT; index++) shadow[index] = writable_register(index).reset_value;
  endfunction

  function automatic void shadow_apply(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int index = writable_index(address);
    logic [31:0] mask;
    if (index < 0) return;
    mask = strobe_mask(strobe) & writable_register(index).mask;
    shadow[index] = (shadow[index] & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] address);
    int index = writable_index(address);
    if (index >= 0) return shadow[index];
    if (address[11:2] == ID_ADDRESS[11:2]) return ID_VALUE;
    return 32'h0;
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] address);
    return shadow[writable_index(address)];
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    bit completed;
    logic [1:0] response;
    axi_write(address, data, strobe, completed, response, address_delay, data_delay, response_delay);
    if (!completed) begin
      report_error($sformatf("AXI4-Lite write to 0x%03h did not complete", address));
      return;
    end
    if (response != 2'b00) report_error($sformatf("AXI4-Lite write to 0x%03h answered bresp %0d", address, response));
    shadow_apply(address, data, strobe);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input int address_delay = 0,
                               input int ready_delay = 0);
    bit completed;
    logic [1:0] response;
    axi_read(address, completed, data, response, address_delay, ready_delay);
    if (!completed) report_error($sformatf("AXI4-Lite read of 0x%03h did not complete", address));
    else if (response != 2'b00) report_error($sformatf("AXI4-Lite read of 0x%03h answered rresp %0d", address, response));
  endtask

  task automatic register_check(input logic [11:0] address, input int address_delay = 0, input int ready_delay = 0);
    logic [31:0] data;
    logic [31:0] expected = expected_register(address);
    register_read(address, data, address_delay, ready_delay);
    if (data != expected)
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic status_read(output logic [31:0] status);
    register_read(STATUS_ADDRESS, status);
    if ((status & ~STATUS_FIELDS) != 0) report_error($sformatf("STATUS 0x%08h has bits set outside its fields", status));
    if (status[11:8] > 8) report_error($sformatf("STATUS queue level %0d above 8", status[11:8]));
  endtask

  task automatic check_all_registers(input bit with_status);
    logic [31:0] status;
    register_check(ID_ADDRESS);
    register_check(CTRL_ADDRESS);
    for (int index = 0; index < WRITABLE_COUNT; index++) register_check(writable_register(index).address);
    for (int index = 0; index < UNMAPPED_COUNT; index += 3) register_check(unmapped_address(index));
    if (with_status) begin
      status_read(status);
      if (status != STATUS_AFTER_RESET)
        report_error($sformatf("STATUS reads 0x%08h after reset, expected 0x%08h", status, STATUS_AFTER_RESET));
    end
  endtask

  // Reads and writes that leave the configuration as it is, or random ones for a random start state
  task automatic background_axi();
    int index;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    bit completed;
    background_running = 1'b1;
    while (background_on) begin
      if (!s_axi_aresetn) begin
        @(posedge bench_aclk);
        continue;
      end
      index = $urandom_range(0, WRITABLE_COUNT - 1);
      address = writable_register(index).address | 12'($urandom_range(0, 3));
      value = background_random ? $urandom : shadow[index];
      strobe = 4'($urandom);
      axi_write(address, value, strobe, completed, response, $urandom_range(0, 2), $urandom_range(0, 2),
                $urandom_range(0, 2));
      if (completed) begin
        if (response != 2'b00) report_error($sformatf("AXI4-Lite write to 0x%03h answered bresp %0d", address, response));
        if (background_random) shadow_apply(address, value, strobe);
      end
      axi_read(ID_ADDRESS, completed, data, response, $urandom_range(0, 1), $urandom_range(0, 2));
      if (completed && (data != ID_VALUE || response != 2'b00))
        report_error($sformatf("ID reads 0x%08h (rresp %0d) during traffic", data, response));
      axi_read(address, completed, data, response, $urandom_range(0, 1), $urandom_range(0, 2));
      if (completed && data != shadow[index])
        report_error($sformatf("register 0x%03h reads 0x%08h during traffic, expected 0x%08h", address, data,
                               shadow[index]));
      if (background_random && $urandom_range(0, 3) == 0) begin
        axi_write($urandom_range(0, 1) ? CTRL_ADDRESS : STATUS_ADDRESS, $urandom, 4'($urandom), completed, response);
      end
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_running) @(negedge clk);
  endtask

  // CASES

  task automatic load_case(input string name);
    string folder = {case_dir, "/", name, "/"};
    int dones;
    int formats;
    longint tone_cycles;
    case_name = name;
    for (int i = 0; i < 8; i++) case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[7] != 32'h0) begin
      report_error({"case ", name, ": meta.hex missing or not in the case file format"});
      finish_run();
      return;
    end
    n_config = int'(case_meta[0]);
    n_samples = int'(case_meta[1]);
    n_tones = int'(case_meta[2]);
    n_td = int'(case_meta[3]);
    n_fd = int'(case_meta[4]);
    n_dumps = int'(case_meta[5]);
    n_formats = int'(case_meta[6]);
    if (n_config > CONFIG_LIMIT || n_samples > SAMPLE_LIMIT || n_tones > TONE_LIMIT || n_td > EVENT_LIMIT
        || n_fd > EVENT_LIMIT || n_dumps > DUMP_LIMIT || n_formats > FORMAT_LIMIT) begin
      report_error({"case ", name, ": counts in meta.hex beyond the bench's sizes"});
      finish_run();
      return;
    end
    $readmemh({folder, "cfg.hex"}, case_config);
    $readmemh({folder, "smp.hex"}, case_samples);
    $readmemh({folder, "tone.hex"}, case_tones);
    $readmemh({folder, "evt_td.hex"}, case_td);
    $readmemh({folder, "evt_fd.hex"}, case_fd);
    $readmemh({folder, "fmt.hex"}, case_formats);
    $readmemh({folder, "est.hex"}, case_estimates);

    // the files must agree with each other
    dones = 0;
    formats = 0;
    for (int i = 0; i < n_td; i++)
      if (event_type(case_td[i]) < EVENT_DETECT || event_type(case_td[i]) > EVENT_TIMING)
        report_error($sformatf("case %s: evt_td line %0d is not a time-domain event", name, i));
    for (int i = 0; i < n_fd; i++) begin
      if (event_type(case_fd[i]) == EVENT_DONE) dones++;
      else if (event_type(case_fd[i]) == EVENT_FORMAT) formats++;
      else report_error($sformatf("case %s: evt_fd line %0d is not a format or done event", name, i));
      if ((case_fd[i] & STAMP_BITS) != 0) report_error($sformatf("case %s: evt_fd line %0d has a time stamp", name, i));
    end
    if (dones != n_dumps) report_error($sformatf("case %s: %0d done events but %0d estimate dumps", name, dones, n_dumps));
    if (formats != n_formats) report_error($sformatf("case %s: %0d format events but %0d formats", name, formats, n_formats));
    tone_cycles = 0;
    for (int i = 0; i < n_tones; i++) tone_cycles += 1 + longint'(case_tones[i][95:88]);
    case_budget = longint'(SAMPLE_SPACING) * n_samples + tone_cycles
                  + longint'(n_dumps) * (ESTIMATE_BOUND + TONES_PER_DUMP + 1000) + 50 * (n_config + 50) + 20000;
    $display("case %s: %0d writes, %0d samples, %0d tones, %0d + %0d events, %0d formats, %0d dumps", name, n_config,
             n_samples, n_tones, n_td, n_fd, n_formats, n_dumps);
  endtask

  task automatic program_case(input bit restore);
    if (restore)
      for (int index = 0; index < WRITABLE_COUNT; index++)
        register_write(writable_register(index).address, writable_register(index).reset_value);
    for (int i = 0; i < n_config; i++) register_write(case_config[i][43:32], case_config[i][31:0]);
  endtask

  task automatic start_case(input string name, input int check, input bit restore);
    load_case(name);
    watchdog_cycle = cycle + case_budget + 100000;
    program_case(restore);
    td_next = 0;
    fd_next = 0;
    td_skipped = 0;
    fd_skipped = 0;
    format_next = 0;
    formats_popped = 0;
    dones_seen = 0;
    captures_ended = 0;
    dump_allowed = 0;
    dumps_started = 0;
    dumps_done = 0;
    holding = 1'b0;
    case_check = check;
    case_stop_edge = NEVER;
    case_deadline = cycle + case_budget;
    tone_index = 0;
    tone_idle_index = -1;
    sample_next = 0;
    sample_stop = n_samples;
    sample_source = SOURCE_CASE;
    tone_source = SOURCE_CASE;
  endtask

  function automatic bit case_complete();
    bit streams = sample_next >= n_samples && tone_index >= n_tones && !holding && dumps_done >= n_dumps
                  && !tone_tvalid;
    if (case_check == CHECK_SUBSEQUENCE) return streams && !evt_tvalid_s;
    if (case_check == CHECK_COUNT) return streams && fd_next >= n_fd && format_next >= n_formats;
    return streams && td_next >= n_td && fd_next >= n_fd && format_next >= n_formats;
  endfunction

  task automatic finish_case();
    while (!case_complete() && !finished) begin
      @(negedge clk);
      if (cycle > case_deadline) begin
        report_error($sformatf("case %s not finished: samples %0d/%0d, tones %0d/%0d, holding %0d, dumps %0d/%0d, time-domain events %0d/%0d, frequency-domain events %0d/%0d, formats %0d/%0d",
                               case_name, sample_next, n_samples, tone_index, n_tones, holding, dumps_done, n_dumps,
                               td_next, n_td, fd_next, n_fd, format_next, n_formats));
        break;
      end
    end
    repeat (TAIL_CYCLES) @(negedge clk);
    sample_source = SOURCE_OFF;
    tone_source = SOURCE_OFF;
    if (case_check == CHECK_EXACT && (td_next != n_td || fd_next != n_fd || format_next != n_formats))
      report_error($sformatf("case %s: %0d/%0d time-domain events, %0d/%0d frequency-domain events, %0d/%0d formats",
                             case_name, td_next, n_td, fd_next, n_fd, format_next, n_formats));
    if (case_check == CHECK_SUBSEQUENCE && format_next != n_formats)
      report_error($sformatf("case %s: %0d of %0d format decisions", case_name, format_next, n_formats));
    note($sformatf("case %s finished", case_name));
  endtask

  // SCENARIO HELPERS

  task automatic wait_until(input longint when);
    while (cycle < when) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // An address whose estimate is known and not zero, so that a wrongly taken read shows
  function automatic logic [10:0] address_with_data();
    int start = $urandom_range(0, TONES_PER_DUMP - 1);
    for (int k = 0; k < TONES_PER_DUMP; k++) begin
      int address = (start + k) % TONES_PER_DUMP;
      if (image_known[address] == 4'hF && image[address] != '0) return 11'(address);
    end
    return 11'(start);
  endfunction

  // Offers after a core reset ending at edge E: a sample at E (dropped), a tone held from the reset (taken
  // once tone_tready rises) and an estimate read at E (ignored, so est_data stays zero).
  task automatic core_reset_now(input longint start, input bit offers);
    core_reset_from = start;
    core_reset_until = start + CORE_RESET_CYCLES;
    if (offers) begin
      junk_tone_from = start;
      if (core_reset_until >= last_sample_edge + SAMPLE_SPACING) junk_sample_edge = core_reset_until;
      oneshot_est_edge = core_reset_until;
      oneshot_est_address = address_with_data();
    end
  endtask

  task automatic check_after_core_reset(input longint end_edge);
    wait_until(end_edge + TREADY_RECOVERY + 8);
    if (tone_source == SOURCE_JUNK) report_error("tone offered at the end of rst_n was not taken");
    junk_sample_edge = NEVER;
    oneshot_est_edge = NEVER;
  endtask

  task automatic same_cycle_check(input int index);
    logic [11:0] address = writable_register(index).address;
    logic [31:0] old_value = shadow[index];
    logic [31:0] value = ~old_value;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    fork
      axi_write(address, value, 4'hF, write_completed, write_response);
      axi_read(address, read_completed, data, read_response);
    join
    if (!write_completed || !read_completed) begin
      report_error($sformatf("read and write of 0x%03h in one cycle did not both complete", address));
      return;
    end
    shadow_apply(address, value, 4'hF);
    if (last_ar_edge <= last_write_edge && data != old_value)
      report_error($sformatf("read of 0x%03h in the cycle of its write returned 0x%08h, not the old 0x%08h", address,
                             data, old_value));
    if (last_ar_edge > last_write_edge && data != shadow[index])
      report_error($sformatf("read of 0x%03h after its write returned 0x%08h", address, data));
    if (last_ar_edge != last_write_edge)
      note($sformatf("read and write of 0x%03h offered together were taken at aclk edges %0d and %0d", address,
                     last_ar_edge, last_write_edge));
    register_check(address);
  endtask

  // RUNS

  task automatic run_case_alone(input string name);
    start_case(name, CHECK_EXACT, 1'b0);
    finish_case();
  endtask

  task automatic run_rst_core();
    logic [31:0] status;
    int point;
    int index;
    longint start;
    start_case("workload", CHECK_EXACT, 1'b0);
    background_on = 1'b1;
    fork
      background_axi();
    join_none
    point = $urandom_range(n_samples / 10, n_samples * 6 / 10);
    while (sample_next < point - 4000) @(negedge clk);
    evt_hold = 1'b1;
    while (sample_next < point) @(negedge clk);
    stop_background();
    status_read(status);
    note($sformatf("STATUS 0x%08h before rst_n", status));
    sample_source = SOURCE_OFF;
    @(negedge clk);
    start = last_sample_edge + 3 + $urandom_range(0, 2);
    if (start < cycle + 4) start = cycle + 4 + $urandom_range(0, 1);
    case_stop_edge = start;
    core_reset_now(start, 1'b1);
    note($sformatf("rst_n asserted at cycle %0d for 4 cycles, after case sample %0d", start, sample_next));

    // a write and a read offered as the reset starts, so that they are taken while it lasts
    wait_until(start - 1);
    axi_handshakes_in_core_reset = 0;
    index = $urandom_range(0, WRITABLE_COUNT - 1);
    fork
      register_write(writable_register(index).address, shadow[index]);
      register_check(ID_ADDRESS);
    join
    register_check(writable_register(index).address);
    if (axi_handshakes_in_core_reset == 0) report_error("no AXI4-Lite transfer taken while rst_n was asserted");
    check_after_core_reset(start + CORE_RESET_CYCLES);
    evt_hold = 1'b0;
    start_case("single", CHECK_EXACT, 1'b1);
    finish_case();
  endtask

  // Tones of kind 0 in every cycle through resets of random length. A tone taken at edge e or e+1 is lost with
  // the reset; none may be taken from e+2 on. A reset with no tone at e would prove nothing, so it fails.
  task automatic run_rst_tready();
    longint start;
    int length;
    watchdog_cycle = cycle + 20000;
    ramp_base = tone_handshakes;
    tone_source = SOURCE_RAMP;
    wait_cycles(16);
    for (int k = 0; k < 12; k++) begin
      length = $urandom_range(4, 8);
      start = cycle + 4 + $urandom_range(0, 7);
      core_reset_from = start;
      core_reset_until = start + length;
      wait_until(core_reset_until + TREADY_RECOVERY + 8);
      note($sformatf("reset %0d from cycle %0d, %0d cycles: tones taken at e %0d, at e+1 %0d, later %0d", k, start,
                     length, reset_taken[0], reset_taken[1], reset_taken[2]));
      if (reset_taken[0] == 0) report_error($sformatf("reset %0d: no tone taken at edge e, tone_tready already low", k));
      if (reset_taken[2] > 0 || reset_ready_late > 0)
        report_error($sformatf("reset %0d: tones taken from edge e+2: %0d, edges from e+2 with tone_tready high: %0d", k,
                               reset_taken[2], reset_ready_late));
    end
    tone_source = SOURCE_OFF;
    wait_cycles(16);
  endtask

  task automatic run_rst_axi();
    int point;
    int index;
    int phase;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    longint start;
    longint first_edge;
    start_case("workload", CHECK_EXACT, 1'b0);
    point = $urandom_range(n_samples / 10, n_samples / 2);
    while (sample_next < point) @(negedge clk);

    // a write in flight: address taken, data held back, or data taken, response held back
    index = $urandom_range(0, WRITABLE_COUNT - 1);
    address = writable_register(index).address;
    value = (shadow[index] ^ writable_register(index).mask) | 32'h1;
    phase = $urandom_range(0, 2);
    completed = 1'b0;
    fork
      axi_write(address, value, 4'hF, completed, response, phase == 2 ? 6 : 0, phase == 0 ? 6 : 0,
                phase == 1 ? 8 : 0);
    join_none
    @(posedge bench_aclk);
    @(posedge bench_aclk);
    @(negedge clk);
    start = cycle + 2 + (cycle % 2);
    axi_reset_from = start;
    axi_reset_until = start + AXI_RESET_EDGES;
    case_check = CHECK_COUNT;
    note($sformatf("s_axi_aresetn asserted at cycle %0d for 4 aclk cycles, write in flight (phase %0d)", start, phase));
    wait_until(start);
    shadow_reset();
    wait_until(start + AXI_RESET_EDGES - 1);
    if (completed) report_error("write in flight at s_axi_aresetn completed");

    // accesses offered in the first aclk cycle after the reset
    first_edge = axi_edge;
    fork
      axi_read(ID_ADDRESS, read_completed, data, read_response);
      axi_write(STF_LEAK_ADDRESS, shadow_value(STF_LEAK_ADDRESS) ^ 32'h1, 4'hF, completed, response);
    join
    if (!read_completed || data != ID_VALUE || read_response != 2'b00)
      report_error($sformatf("read of ID in the first aclk cycle after s_axi_aresetn: completed %0d, 0x%08h",
                             read_completed, data));
    if (!completed || response != 2'b00) report_error("write in the first aclk cycle after s_axi_aresetn did not complete");
    else shadow_apply(STF_LEAK_ADDRESS, shadow_value(STF_LEAK_ADDRESS) ^ 32'h1, 4'hF);
    if (last_ar_edge <= axi_reset_end) report_error("read taken before the AXI4-Lite ready outputs rose");
    check_all_registers(1'b0);
    program_case(1'b1);
    finish_case();
    if (dumps_done != n_dumps) report_error($sformatf("%0d of %0d estimate dumps", dumps_done, n_dumps));
  endtask

  task automatic run_rst_both();
    longint start;
    longint reference;
    longint axi_end;
    int index;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    for (int phase = 0; phase < 8; phase++) begin
      watchdog_cycle = cycle + 100000;

      // random start state
      background_random = 1'b1;
      background_on = 1'b1;
      fork
        background_axi();
      join_none
      sample_source = SOURCE_RANDOM;
      tone_source = SOURCE_RANDOM;
      random_heltf = phase % 2 == 1;
      random_reads = 1'b1;
      evt_random = 1'b1;
      wait_cycles($urandom_range(300, 2500));
      evt_hold = 1'b1;
      wait_cycles($urandom_range(500, 1500));
      stop_background();
      status_read(data);
      note($sformatf("STATUS 0x%08h before the resets", data));
      sample_source = SOURCE_OFF;

      // a write and a read in flight, then both resets from a chosen phase of the transfer
      index = $urandom_range(0, WRITABLE_COUNT - 1);
      reference = cycle;
      fork
        axi_write(writable_register(index).address, $urandom, 4'($urandom), write_completed, write_response,
                  $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2));
        axi_read(writable_register($urandom_range(0, WRITABLE_COUNT - 1)).address, read_completed, data, read_response,
                 $urandom_range(0, 1), $urandom_range(0, 2));
      join_none
      start = reference + 2 + phase;
      axi_reset_from = start;
      axi_reset_until = start + AXI_RESET_EDGES;
      core_reset_now(start, 1'b1);
      note($sformatf("both resets at cycle %0d (aclk phase %0d), %0d cycles after the transfer was offered", start,
                     start % 2, phase));
      wait_until(start);
      shadow_reset();
      axi_end = start + AXI_RESET_EDGES + (start % 2 == 1 ? 0 : 1);
      wait_until(axi_end - 2);
      fork
        begin
          logic [31:0] value;
          register_read(ID_ADDRESS, value);
          if (value != ID_VALUE) report_error($sformatf("ID reads 0x%08h in the first aclk cycle after reset", value));
        end
        register_write(writable_register(index).address, 32'h5A5A_A5A5);
      join
      if (last_ar_edge <= axi_reset_end) report_error("read taken before the AXI4-Lite ready outputs rose");
      check_after_core_reset(start + CORE_RESET_CYCLES);
      tone_source = SOURCE_OFF;
      random_reads = 1'b0;
      evt_random = 1'b0;
      evt_hold = 1'b0;
      wait_cycles(64);
      check_all_registers(1'b1);
    end
    background_random = 1'b0;
    start_case("single", CHECK_EXACT, 1'b0);
    finish_case();
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] previous;
    longint hold_end;
    longint span;
    bit overflow_seen = 1'b0;
    int level;
    timed_release = 1'b1;
    measure_estimate = 1'b0;
    evt_random = 1'b1;
    start_case("workload", CHECK_SUBSEQUENCE, 1'b0);
    span = longint'(SAMPLE_SPACING) * n_samples;
    for (int hold = 0; hold < 2; hold++) begin
      wait_cycles(int'(span / 20) + $urandom_range(0, 2000));
      evt_hold = 1'b1;
      hold_end = cycle + (hold == 0 ? span * 2 / 5 : span / 20);
      note($sformatf("evt_tready held low until cycle %0d", hold_end));
      previous = '0;
      while (cycle < hold_end) begin
        wait_cycles(int'(span / 50) + 1);
        status_read(status);
        if (status[11:8] < previous[11:8])
          report_error($sformatf("queue level fell from %0d to %0d while evt_tready was low", previous[11:8],
                                 status[11:8]));
        previous = status;
      end
      status_read(status);
      level = int'(status[11:8]);
      note($sformatf("STATUS 0x%08h at the end of the hold", status));
      if (status[STATUS_OVERFLOW] && level != 8) report_error($sformatf("overflow set with queue level %0d", level));
      drain_pops = 0;
      evt_hold = 1'b0;
      evt_random = 1'b0;
      wait_cycles(64);
      if (drain_pops < level) report_error($sformatf("%0d events drained, STATUS level was %0d", drain_pops, level));
      status_read(status);
      if (status[11:8] > 1) report_error($sformatf("queue level %0d after draining", status[11:8]));
      if (status[STATUS_OVERFLOW]) begin
        overflow_seen = 1'b1;
        register_write(STATUS_ADDRESS, 32'h0);
        register_write(STATUS_ADDRESS, 32'h1, 4'b1110);
        status_read(status);
        if (!status[STATUS_OVERFLOW]) report_error("STATUS.OVERFLOW cleared by a write without bit 0");
        register_write(STATUS_ADDRESS, 32'h1, 4'b0001);
        status_read(status);
        if (status[STATUS_OVERFLOW]) report_error("STATUS.OVERFLOW not cleared by writing 1");
      end
      evt_random = 1'b1;
    end
    finish_case();
    evt_random = 1'b0;
    wait_cycles(200);
    note($sformatf("events dropped: %0d time-domain, %0d frequency-domain, %0d after the last match",
                   td_skipped, fd_skipped, (n_td - td_next) + (n_fd - fd_next)));
    if (!overflow_seen) report_error("STATUS.OVERFLOW never set although evt_tready was held low past 8 events");
    if (overflow_seen && td_skipped + fd_skipped + (n_td - td_next) + (n_fd - fd_next) == 0)
      report_error("STATUS.OVERFLOW set but no event was lost");
  endtask

  task automatic run_est_smoothing();
    smooth_reads = 1'b1;
    filler_tones = 1'b1;
    smooth_read_percent = $urandom_range(30, 70);
    start_case("workload", CHECK_EXACT, 1'b0);
    finish_case();
    if (smooth_reads_checked == 0) report_error("no estimate read fell inside smoothing");
    if (filler_offered != n_dumps) report_error($sformatf("%0d tones offered during smoothing, expected %0d", filler_offered, n_dumps));
    note($sformatf("%0d reads checked during smoothing", smooth_reads_checked));
  endtask

  task automatic run_heltf_count();
    start_case("heltf_count", CHECK_EXACT, 1'b1);
    finish_case();
  endtask

  // The case offers a tone in the cycle after the last tone of every capture. Those taken before tone_tready
  // falls must wait in the block until smoothing is done.
  task automatic run_heltf_back_to_back();
    tail_tones = 1'b1;
    start_case("heltf_back_to_back", CHECK_EXACT, 1'b1);
    finish_case();
    tail_tones = 1'b0;
    for (int k = 0; k < captures_ended; k++) begin
      note($sformatf("capture %0d: %0d tones taken after its last tone", k, tail_taken[k]));
      if (tail_taken[k] == 0)
        report_error($sformatf("capture %0d: no tone taken after its last tone, so none waited during smoothing", k));
    end
  endtask

  // rst_n alone, so that the next play starts from sample 0 with cleared integrators
  task automatic fresh_core();
    longint start = cycle + 4;
    core_reset_from = start;
    core_reset_until = start + CORE_RESET_CYCLES;
    wait_until(start + CORE_RESET_CYCLES + TREADY_RECOVERY + 4);
  endtask

  task automatic play_samples(input int stop);
    sample_next = 0;
    sample_stop = stop;
    sample_source = SOURCE_CASE;
    while (sample_next < sample_stop) @(negedge clk);
    wait_cycles(200);
  endtask

  task automatic play_zeros(input int count);
    zero_left = count;
    sample_source = SOURCE_ZERO;
    while (zero_left > 0) @(negedge clk);
    wait_cycles(50);
  endtask

  task automatic run_axi_regs();
    int order [0:WRITABLE_COUNT-1];
    int index;
    int other;
    int first_detect;
    int decay;
    logic [26:0] power;
    longint detects;
    longint replay_start;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    longint start;

    // reset values
    check_all_registers(1'b1);

    // every writable register with random strobes, channel orders and ready delays
    for (int k = 0; k < WRITABLE_COUNT; k++) order[k] = k;
    order.shuffle();
    for (int k = 0; k < WRITABLE_COUNT; k++) begin
      address = writable_register(order[k]).address;
      register_write(address | 12'($urandom_range(0, 3)), $urandom, 4'($urandom_range(0, 15)), $urandom_range(0, 3),
                     $urandom_range(0, 3), $urandom_range(0, 3));
      register_check(address | 12'($urandom_range(0, 3)), $urandom_range(0, 2), $urandom_range(0, 3));
    end

    // read-only and unmapped addresses
    register_write(ID_ADDRESS, $urandom);
    register_write(CTRL_ADDRESS, 32'h0);
    for (int k = 0; k < UNMAPPED_COUNT; k++) begin
      register_write(unmapped_address(k), $urandom);
      register_check(unmapped_address(k));
    end
    check_all_registers(1'b1);

    // a read and a write of one register in the same cycle, and of two registers
    for (int k = 0; k < 6; k++) same_cycle_check($urandom_range(0, WRITABLE_COUNT - 1));
    index = $urandom_range(0, WRITABLE_COUNT - 1);
    other = (index + 1 + $urandom_range(0, WRITABLE_COUNT - 2)) % WRITABLE_COUNT;
    value = $urandom;
    fork
      axi_write(writable_register(index).address, value, 4'hF, write_completed, write_response, 1, 0, 2);
      axi_read(writable_register(other).address, read_completed, data, read_response, 0, 3);
    join
    if (!write_completed || !read_completed || data != shadow[other])
      report_error($sformatf("write of 0x%03h with a read of 0x%03h: read 0x%08h", writable_register(index).address,
                             writable_register(other).address, data));
    shadow_apply(writable_register(index).address, value, 4'hF);
    register_check(writable_register(index).address);

    // PMIN at the detect's own power keeps the detect, one above moves it
    load_case("single");
    program_case(1'b1);
    first_detect = -1;
    for (int i = n_td - 1; i >= 0; i--)
      if (event_type(case_td[i]) == EVENT_DETECT) begin
        first_detect = int'(event_stamp(case_td[i]));
        power = case_td[i][26:0];
      end
    if (first_detect < 0) begin
      report_error("case single has no detect event");
      return;
    end
    decay = (1 << shadow_value(STF_LEAK_ADDRESS)) * 12 + 64;
    watchdog_cycle = cycle + 10 * SAMPLE_SPACING * (first_detect + 64 + decay) + 300000;
    for (int above = 0; above < 2; above++) begin
      fresh_core();
      register_write(STF_PMIN_ADDRESS, power + above);
      detects = detects_popped;
      play_samples(first_detect + 64 > n_samples ? n_samples : first_detect + 64);
      if (above == 0 && (detects_popped == detects || last_detect_stamp != first_detect || last_detect_power != power))
        report_error($sformatf("with PMIN equal to the detect power %0d: detect at %0d with power %0d, expected at %0d",
                               power, last_detect_stamp, last_detect_power, first_detect));
      if (above == 1 && detects_popped != detects && last_detect_stamp <= first_detect)
        report_error($sformatf("with PMIN one above the detect power %0d: detect at %0d", power, last_detect_stamp));
    end

    // REARM with a packet: detect, stay disarmed through a replay, re-arm, detect the next replay
    program_case(1'b1);
    register_write(STF_DISARM_ADDRESS, 32'hFFFF);
    register_write(LTF_PEAK_THR_ADDRESS, 32'h0);
    fresh_core();
    detects = detects_popped;
    play_samples(first_detect + 64 > n_samples ? n_samples : first_detect + 64);
    if (detects_popped != detects + 1 || last_detect_stamp != first_detect)
      report_error($sformatf("%0d detect events for the packet, last stamp %0d, expected one at %0d",
                             detects_popped - detects, last_detect_stamp, first_detect));
    play_zeros(decay);
    status_read(status);
    if (status[STATUS_ARMED]) report_error("STATUS shows the detector armed after a detect with DISARM 65535");
    detects = detects_popped;
    play_samples(first_detect + 64 > n_samples ? n_samples : first_detect + 64);
    if (detects_popped != detects) report_error("detect while disarmed");
    play_zeros(decay);
    register_write(CTRL_ADDRESS, 32'h1);
    register_check(CTRL_ADDRESS);
    play_zeros(4);
    status_read(status);
    if (!status[STATUS_ARMED]) report_error("STATUS shows the detector disarmed after CTRL.REARM");
    replay_start = accepted_samples;
    play_samples(first_detect + 64 > n_samples ? n_samples : first_detect + 64);
    if (detects_popped != detects + 1 || last_detect_stamp < replay_start)
      report_error($sformatf("%0d detect events after CTRL.REARM, last stamp %0d, replay from sample %0d",
                             detects_popped - detects, last_detect_stamp, replay_start));
    sample_source = SOURCE_OFF;

    // STATUS during rst_n alone reads the core's reset values
    start = cycle + 4;
    core_reset_from = start;
    core_reset_until = start + 24;
    wait_until(start + 4);
    status_read(status);
    if ((status & ~(32'h1 << STATUS_ARMED)) != 0) report_error($sformatf("STATUS reads 0x%08h during rst_n", status));
    wait_until(start + 40);
    status_read(status);
    if (status != STATUS_AFTER_RESET) report_error($sformatf("STATUS reads 0x%08h after rst_n", status));
  endtask

  // MAIN

  // One-sample search windows, the first on the sample just before a peak, each closing without a peak: the
  // events are exact, so the close sample and the re-arm four samples after it are checked at the event port.
  // The case may follow another test, so the registers are first put back to their reset values.
  task automatic run_search_edge();
    start_case("search_edge", CHECK_EXACT, 1'b1);
    finish_case();
  endtask

  task automatic clear_modes();
    smooth_reads = 1'b0;
    filler_tones = 1'b0;
    tail_tones = 1'b0;
    timed_release = 1'b0;
    measure_estimate = 1'b1;
    random_reads = 1'b0;
    evt_random = 1'b0;
    evt_hold = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload", "silence", "false_detect", "bw_mix", "pilots", "fmt_stream", "fmt_legacy": run_case_alone(name);
      "rst_core": run_rst_core();
      "rst_axi": run_rst_axi();
      "rst_both": run_rst_both();
      "rst_tready": run_rst_tready();
      "backpressure": run_backpressure();
      "est_smoothing": run_est_smoothing();
      "axi_regs": run_axi_regs();
      "heltf_count": run_heltf_count();
      "heltf_back_to_back": run_heltf_back_to_back();
      "search_edge": run_search_edge();
      default: report_error({"unknown test ", name});
    endcase
  endtask

  initial begin
    string tests [$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.893;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    void'($urandom(seed));
    low_time = $floor(period_ns * 500.0) / 1000.0;
    high_time = period_ns - low_time;
    shadow_reset();
    for (int i = 0; i < TONES_PER_DUMP; i++) begin
      image[i] = '0;
      image_known[i] = 4'h0;
    end
    for (int i = 0; i < 8; i++) begin
      est_pipe_taken[i] = 1'b0;
      est_pipe_edge[i] = -100;
    end
    $display("he_acq_tb: test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
    clock_running = 1'b1;
    wait_until(core_reset_until + 4);

    // A run may chain tests as +test=first+second. Every test after the first starts after a core reset alone.
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == "+") begin
        tests.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    foreach (tests[k]) begin
      if (k > 0) begin
        clear_modes();
        fresh_core();
        $display("he_acq_tb: test %s", tests[k]);
      end
      run_test(tests[k]);
    end
    finish_run();
  end

endmodule
