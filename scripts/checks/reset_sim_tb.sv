`timescale 1ps/1ps

module reset_sim_tb;

  parameter int LANES = 20;
  parameter int AFTER_CYCLES = 64;      // core cycles judged after both resets end

  localparam int RESET_EDGES = 4;       // minimum length of each reset, in edges of its own clock
  localparam int LOW_PS = 447;
  localparam int HIGH_PS = 446;
  localparam int LIMIT_CYCLES = 1000;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          aclken = 1'b1;
  logic          scan_en = 1'b0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;

  logic          smp_valid = 1'b0;
  logic [47:0]   smp_data = '0;

  logic          tone_tvalid = 1'b0;
  logic          tone_tready;
  logic [63:0]   tone_tdata = 'x;
  logic [19:0]   tone_tuser = 'x;
  logic          tone_tlast = 1'bx;
  logic          tone_fmt_valid;
  logic [1:0]    tone_fmt;

  logic          est_req = 1'b0;
  logic [10:0]   est_addr = '0;
  logic [127:0]  est_data;

  logic          evt_tvalid;
  logic          evt_tready = 1'b1;
  logic [63:0]   evt_tdata;

  logic          s_axi_aresetn = 1'b0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = 'x;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = 'x;
  logic [3:0]    s_axi_wstrb = 'x;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = 'x;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  // DESIGN
`ifdef NETLIST
  he_acq dut (.*);
`else
  he_acq #(.LANES(LANES)) dut (.*);
`endif

  // CLOCKS
  initial begin
    forever begin
      #(LOW_PS) clk = 1'b1;
      #(HIGH_PS) clk = 1'b0;
    end
  end

  // The bench's copy of aclk counts the AXI4-Lite reset. It opens only once aclken has passed its register,
  // so the block's first gated edge, taken while that register is still unknown, is not counted.
  logic aclken_q = 1'b0;
  logic aclk_open = 1'b0;
  wire  bench_aclk = clk & aclk_open;

  always @(posedge clk) aclken_q <= aclken;
  always @(negedge clk) aclk_open <= aclken_q;

  // RESET LENGTH
  int core_edges = 0;
  int axi_edges = 0;
  int cycle = 0;
  int released_at = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) core_edges <= core_edges + 1;
  end

  always @(posedge bench_aclk) begin
    if (!s_axi_aresetn) axi_edges <= axi_edges + 1;
  end

  // OUTPUT RECORD
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{"tone_tready", "tone_fmt_valid", "tone_fmt", "evt_tvalid", "est_data", "scan_out",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                             "s_axi_rvalid", "s_axi_rresp", "evt_tdata", "s_axi_rdata"};
  bit axi_domain [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 1};
  bit may_be_unknown [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int judged [OUTPUTS];

  function automatic bit unknown(int index);
    case (index)
      0:  return $isunknown(tone_tready);
      1:  return $isunknown(tone_fmt_valid);
      2:  return $isunknown(tone_fmt);
      3:  return $isunknown(evt_tvalid);
      4:  return $isunknown(est_data);
      5:  return $isunknown(scan_out);
      6:  return $isunknown(s_axi_awready);
      7:  return $isunknown(s_axi_wready);
      8:  return $isunknown(s_axi_bvalid);
      9:  return $isunknown(s_axi_bresp);
      10: return $isunknown(s_axi_arready);
      11: return $isunknown(s_axi_rvalid);
      12: return $isunknown(s_axi_rresp);
      13: return $isunknown(evt_tdata);
      default: return $isunknown(s_axi_rdata);
    endcase
  endfunction

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
      judged[index] = 0;
    end
  end

  // JUDGE AND DRIVE
  // Outputs are judged in the middle of each cycle, from the last edge of their domain's reset on. Inputs
  // change on the falling edge, away from the edges that sample them.
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((axi_domain[index] ? axi_edges : core_edges) >= RESET_EDGES) begin
        judged[index]++;
        if (unknown(index)) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    aclken = !aclken;
    if (core_edges >= RESET_EDGES) rst_n = 1'b1;
    if (axi_edges >= RESET_EDGES) s_axi_aresetn = 1'b1;
    if (released_at < 0 && rst_n && s_axi_aresetn) released_at = cycle;

    if (released_at >= 0 && cycle >= released_at + AFTER_CYCLES) report();
    if (cycle >= LIMIT_CYCLES) begin
      $display("RESET_SIM FAIL: resets not released within %0d cycles", LIMIT_CYCLES);
      $finish;
    end
  end

  // RESULT
  task automatic report();
    int failures = 0;
    int required = 0;
    string free = "";
    $display("reset_sim: rst_n low for %0d clk edges, s_axi_aresetn low for %0d aclk edges, both released by cycle %0d",
             core_edges, axi_edges, released_at);
    for (int index = 0; index < OUTPUTS; index++) begin
      string first = "";
      if (first_unknown[index] >= 0) first = $sformatf(", first at cycle %0d", first_unknown[index]);
      $display("  %-15s %s judged %0d cycles, unknown in %0d%s", names[index],
               may_be_unknown[index] ? "may be X" : "required", judged[index], unknown_cycles[index], first);
      if (may_be_unknown[index]) begin
        if (unknown_cycles[index] > 0) free = {free, " ", names[index]};
      end else begin
        required++;
        if (unknown_cycles[index] > 0 || judged[index] == 0) failures++;
      end
    end
    if (free == "") free = " none";
    if (failures > 0) begin
      $display("RESET_SIM FAIL: %0d of %0d required outputs unknown after reset; unknown data outputs allowed:%s",
               failures, required, free);
    end else begin
      $display("RESET_SIM PASS: %0d required outputs known for %0d cycles after both resets; unknown data outputs allowed:%s",
               required, AFTER_CYCLES, free);
    end
    $finish;
  endtask

endmodule
