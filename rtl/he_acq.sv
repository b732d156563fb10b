// HE preamble acquisition and channel estimator, top level.

module he_acq #(
  parameter int LANES = 20
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclken,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  input  logic          smp_valid,
  input  logic [47:0]   smp_data,

  input  logic          tone_tvalid,
  output logic          tone_tready,
  input  logic [63:0]   tone_tdata,
  input  logic [19:0]   tone_tuser,
  input  logic          tone_tlast,
  output logic          tone_fmt_valid,
  output logic [1:0]    tone_fmt,

  input  logic          est_req,
  input  logic [10:0]   est_addr,
  output logic [127:0]  est_data,

  output logic          evt_tvalid,
  input  logic          evt_tready,
  output logic [63:0]   evt_tdata,

  input  logic          s_axi_aresetn,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  // CLOCKS AND RESETS
  logic rst_core_n;
  logic aclken_q;
  logic aclk;
  logic axi_rst_n;

  always_ff @(posedge clk) begin
    rst_core_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    aclken_q <= aclken;
  end

  acq_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclken_q),
    .test_enable (scan_en),
    .gated_clk   (aclk)
  );

  always_ff @(posedge aclk) begin
    axi_rst_n <= s_axi_aresetn;
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // SAMPLE FRONT
  logic        cfo_valid;
  logic [15:0] cfo_theta;
  logic [27:0] cfo_index;
  logic        raw_valid;
  logic [47:0] raw_data;
  logic [27:0] raw_index;
  logic        ltf_valid;
  logic [31:0] ltf_data;
  logic [27:0] ltf_index;
  logic [27:0] sample_count;

  smp_front u_smp_front (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cfo_valid    (cfo_valid),
    .cfo_theta    (cfo_theta),
    .cfo_index    (cfo_index),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .raw_index    (raw_index),
    .ltf_valid    (ltf_valid),
    .ltf_data     (ltf_data),
    .ltf_index    (ltf_index),
    .sample_count (sample_count)
  );

  // STF AUTOCORRELATOR
  logic [2:0]  cfg_leak;
  logic [7:0]  cfg_thr;
  logic [26:0] cfg_pmin;
  logic [15:0] cfg_disarm;
  logic        rearm_axi;
  logic        search_fail_valid;
  logic [27:0] search_fail_index;
  logic        det_valid;
  logic [27:0] det_index;
  logic [26:0] det_power;
  logic        armed;

  stf_acorr u_stf_acorr (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .raw_valid         (raw_valid),
    .raw_data          (raw_data),
    .raw_index         (raw_index),
    .cfg_leak          (cfg_leak),
    .cfg_thr           (cfg_thr),
    .cfg_pmin          (cfg_pmin),
    .cfg_disarm        (cfg_disarm),
    .rearm_axi         (rearm_axi),
    .search_fail_valid (search_fail_valid),
    .search_fail_index (search_fail_index),
    .det_valid         (det_valid),
    .det_index         (det_index),
    .det_power         (det_power),
    .cfo_valid         (cfo_valid),
    .cfo_theta         (cfo_theta),
    .cfo_index         (cfo_index),
    .armed             (armed)
  );

  // L-LTF CROSS-CORRELATOR
  logic [255:0] cfg_ref;
  logic [15:0]  cfg_wstart;
  logic [15:0]  cfg_wlen;
  logic [24:0]  cfg_peak_thr;
  logic         tim_valid;
  logic [27:0]  tim_index;
  logic [24:0]  tim_metric;
  logic         window_open;

  ltf_xcorr #(
    .LANES (LANES)
  ) u_ltf_xcorr (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .ltf_valid         (ltf_valid),
    .ltf_data          (ltf_data),
    .ltf_index         (ltf_index),
    .cfg_ref           (cfg_ref),
    .cfg_wstart        (cfg_wstart),
    .cfg_wlen          (cfg_wlen),
    .cfg_peak_thr      (cfg_peak_thr),
    .det_valid         (det_valid),
    .det_index         (det_index),
    .tim_valid         (tim_valid),
    .tim_index         (tim_index),
    .tim_metric        (tim_metric),
    .search_fail_valid (search_fail_valid),
    .search_fail_index (search_fail_index),
    .window_open       (window_open)
  );

  // FORMAT DETECTOR
  logic [10:0] cfg_pri;
  logic [3:0]  cfg_repthr;
  logic        tone_valid;
  logic [63:0] tone_data;
  logic [19:0] tone_user;
  logic        tone_last;
  logic        est_room;
  logic        fmt_evt_valid;
  logic [1:0]  fmt_evt_code;

  fmt_detect u_fmt_detect (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .tone_tvalid    (tone_tvalid),
    .tone_tready    (tone_tready),
    .tone_tdata     (tone_tdata),
    .tone_tuser     (tone_tuser),
    .tone_tlast     (tone_tlast),
    .tone_fmt_valid (tone_fmt_valid),
    .tone_fmt       (tone_fmt),
    .tone_valid     (tone_valid),
    .tone_data      (tone_data),
    .tone_user      (tone_user),
    .tone_last      (tone_last),
    .est_room       (est_room),
    .cfg_pri        (cfg_pri),
    .cfg_repthr     (cfg_repthr),
    .fmt_evt_valid  (fmt_evt_valid),
    .fmt_evt_code   (fmt_evt_code)
  );

  // HE-LTF ESTIMATOR
  logic [11:0]  cfg_c0;
  logic [11:0]  cfg_c1;
  logic [11:0]  cfg_c2;
  logic [175:0] cfg_range_start;
  logic [175:0] cfg_range_end;
  logic [15:0]  cfg_range_en;
  logic         done_evt_valid;
  logic [31:0]  done_evt_payload;
  logic         busy;

  ltf_est u_ltf_est (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .tone_valid       (tone_valid),
    .tone_data        (tone_data),
    .tone_user        (tone_user),
    .tone_last        (tone_last),
    .est_room         (est_room),
    .est_req          (est_req),
    .est_addr         (est_addr),
    .est_data         (est_data),
    .cfg_c0           (cfg_c0),
    .cfg_c1           (cfg_c1),
    .cfg_c2           (cfg_c2),
    .cfg_range_start  (cfg_range_start),
    .cfg_range_end    (cfg_range_end),
    .cfg_range_en     (cfg_range_en),
    .done_evt_valid   (done_evt_valid),
    .done_evt_payload (done_evt_payload),
    .busy             (busy)
  );

  // CONTROL
  ctrl u_ctrl (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_core_n),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .evt_tvalid       (evt_tvalid),
    .evt_tready       (evt_tready),
    .evt_tdata        (evt_tdata),
    .cfg_leak         (cfg_leak),
    .cfg_thr          (cfg_thr),
    .cfg_pmin         (cfg_pmin),
    .cfg_disarm       (cfg_disarm),
    .cfg_ref          (cfg_ref),
    .cfg_wstart       (cfg_wstart),
    .cfg_wlen         (cfg_wlen),
    .cfg_peak_thr     (cfg_peak_thr),
    .cfg_pri          (cfg_pri),
    .cfg_repthr       (cfg_repthr),
    .cfg_c0           (cfg_c0),
    .cfg_c1           (cfg_c1),
    .cfg_c2           (cfg_c2),
    .cfg_range_start  (cfg_range_start),
    .cfg_range_end    (cfg_range_end),
    .cfg_range_en     (cfg_range_en),
    .rearm_axi        (rearm_axi),
    .det_valid        (det_valid),
    .det_index        (det_index),
    .det_power        (det_power),
    .cfo_valid        (cfo_valid),
    .cfo_index        (cfo_index),
    .cfo_theta        (cfo_theta),
    .tim_valid        (tim_valid),
    .tim_index        (tim_index),
    .tim_metric       (tim_metric),
    .fmt_evt_valid    (fmt_evt_valid),
    .fmt_evt_code     (fmt_evt_code),
    .done_evt_valid   (done_evt_valid),
    .done_evt_payload (done_evt_payload),
    .sample_count     (sample_count),
    .armed            (armed),
    .window_open      (window_open),
    .busy             (busy)
  );

endmodule
