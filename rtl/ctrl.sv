// Control unit: AXI4-Lite slave, register map and event queue.

module ctrl (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         evt_tvalid,
  input  logic         evt_tready,
  output logic [63:0]  evt_tdata,

  output logic [2:0]   cfg_leak,
  output logic [7:0]   cfg_thr,
  output logic [26:0]  cfg_pmin,
  output logic [15:0]  cfg_disarm,
  output logic [255:0] cfg_ref,
  output logic [15:0]  cfg_wstart,
  output logic [15:0]  cfg_wlen,
  output logic [24:0]  cfg_peak_thr,
  output logic [10:0]  cfg_pri,
  output logic [3:0]   cfg_repthr,
  output logic [11:0]  cfg_c0,
  output logic [11:0]  cfg_c1,
  output logic [11:0]  cfg_c2,
  output logic [175:0] cfg_range_start,
  output logic [175:0] cfg_range_end,
  output logic [15:0]  cfg_range_en,
  output logic         rearm_axi,

  input  logic         det_valid,
  input  logic [27:0]  det_index,
  input  logic [26:0]  det_power,
  input  logic         cfo_valid,
  input  logic [27:0]  cfo_index,
  input  logic [15:0]  cfo_theta,
  input  logic         tim_valid,
  input  logic [27:0]  tim_index,
  input  logic [24:0]  tim_metric,
  input  logic         fmt_evt_valid,
  input  logic [1:0]   fmt_evt_code,
  input  logic         done_evt_valid,
  input  logic [31:0]  done_evt_payload,
  input  logic [27:0]  sample_count,

  input  logic         armed,
  input  logic         window_open,
  input  logic         busy
);

  // RESETS
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The AXI4-Lite side takes the top's port register of s_axi_aresetn without a second stage, so that the
  // ready outputs rise at the second aclk edge after the reset. At half rate its fanout has two core cycles.

  // AXI4-LITE SLAVE
  logic        write_en;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic [31:0] read_data;

  ctrl_axi u_axi (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_en      (write_en),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_word     (read_word),
    .read_data     (read_data)
  );

  // REGISTER MAP
  logic       overflow;
  logic       overflow_clear;
  logic [3:0] level;

  ctrl_regs u_regs (
    .aclk            (aclk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (rst_q),
    .scan_en         (scan_en),
    .write_en        (write_en),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_word       (read_word),
    .read_data       (read_data),
    .cfg_leak        (cfg_leak),
    .cfg_thr         (cfg_thr),
    .cfg_pmin        (cfg_pmin),
    .cfg_disarm      (cfg_disarm),
    .cfg_ref         (cfg_ref),
    .cfg_wstart      (cfg_wstart),
    .cfg_wlen        (cfg_wlen),
    .cfg_peak_thr    (cfg_peak_thr),
    .cfg_pri         (cfg_pri),
    .cfg_repthr      (cfg_repthr),
    .cfg_c0          (cfg_c0),
    .cfg_c1          (cfg_c1),
    .cfg_c2          (cfg_c2),
    .cfg_range_start (cfg_range_start),
    .cfg_range_end   (cfg_range_end),
    .cfg_range_en    (cfg_range_en),
    .rearm_axi       (rearm_axi),
    .overflow_clear  (overflow_clear),
    .overflow        (overflow),
    .level           (level),
    .armed           (armed),
    .busy            (busy),
    .window_open     (window_open)
  );

  // EVENT QUEUE
  ctrl_evt_queue u_evt_queue (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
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
    .evt_tvalid       (evt_tvalid),
    .evt_tready       (evt_tready),
    .evt_tdata        (evt_tdata),
    .overflow_clear   (overflow_clear),
    .overflow         (overflow),
    .level            (level)
  );

endmodule
