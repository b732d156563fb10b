// L-LTF cross-correlator of both chains with the timing peak search.

module ltf_xcorr #(
  parameter int LANES = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ltf_valid,
  input  logic [31:0]  ltf_data,
  input  logic [27:0]  ltf_index,

  input  logic [255:0] cfg_ref,
  input  logic [15:0]  cfg_wstart,
  input  logic [15:0]  cfg_wlen,
  input  logic [24:0]  cfg_peak_thr,

  input  logic         det_valid,
  input  logic [27:0]  det_index,

  output logic         tim_valid,
  output logic [27:0]  tim_index,
  output logic [24:0]  tim_metric,
  output logic         search_fail_valid,
  output logic [27:0]  search_fail_index,
  output logic         window_open
);

  localparam int TAPS = 128;
  localparam int SEGMENTS = (TAPS + LANES - 1) / LANES;
  localparam int QUADS = (LANES + 3) / 4;
  localparam int GROUPS = (QUADS + 3) / 4;

  // tap that lane l takes in cycle c of a correlation
  function automatic int fold_tap(int c, int l);
    if (c % 2 == 0) begin
      return c * LANES + l;
    end
    return c * LANES + LANES - 1 - l;
  endfunction

  // RESET DISTRIBUTION
  logic rst_q;    // active low

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // CORRELATION CONTROL
  logic [7:0]          fill_q;      // taps filled since reset, up to 128
  logic [SEGMENTS-1:0] phase_q;     // correlation cycle, one-hot
  logic                lane_load;
  logic                lane_valid_q;
  logic                quad_valid_q;
  logic                group_valid_q;
  logic                lane_first_q;
  logic                quad_first_q;
  logic                group_first_q;
  logic [8:1]          tail_q;      // cycles after the last lane load

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_q <= '0;
    end else if (ltf_valid && !fill_q[7]) begin
      fill_q <= fill_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase_q <= '0;
      lane_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
      group_valid_q <= 1'b0;
      lane_first_q <= 1'b0;
      quad_first_q <= 1'b0;
      group_first_q <= 1'b0;
      tail_q <= '0;
    end else begin
      phase_q <= {phase_q[SEGMENTS-2:0], ltf_valid};
      lane_valid_q <= lane_load;
      quad_valid_q <= lane_valid_q;
      group_valid_q <= quad_valid_q;
      lane_first_q <= phase_q[0];
      quad_first_q <= lane_first_q;
      group_first_q <= quad_first_q;
      tail_q <= {tail_q[7:1], phase_q[SEGMENTS-1]};
    end
  end

  assign lane_load = |phase_q;

  // LANE SELECTS AND REFERENCE
  // Taps not yet filled since reset are left out of the lane mux, so the delay line needs no reset.
  logic [LANES-1:0][SEGMENTS-1:0] pick;
  logic [LANES-1:0][1:0]          row_ref_d; // [0] I sign, [1] Q sign of the lane's next tap
  logic [LANES-1:0][1:0]          row_ref;   // same, registered with the lane
  logic                           ref_clk;

  acq_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (lane_load | !rst_q),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_row
    logic [SEGMENTS-1:0][1:0] ref_offer;
    logic [1:0]               ref_d;
    logic [1:0]               ref_q;

    for (genvar c = 0; c < SEGMENTS; c++) begin : g_cycle
      localparam int K = fold_tap(c, l);
      if (K < TAPS) begin : g_used
        assign pick[l][c] = phase_q[c] & (fill_q > 8'(K));
        assign ref_offer[c] = {2{phase_q[c]}} & cfg_ref[2*K +: 2];
      end else begin : g_unused
        assign pick[l][c] = 1'b0;
        assign ref_offer[c] = 2'b00;
      end
    end

    always_comb begin
      ref_d = '0;
      for (int c = 0; c < SEGMENTS; c++) begin
        ref_d = ref_d | ref_offer[c];
      end
    end

    always_ff @(posedge ref_clk) begin
      ref_q <= ref_d;
    end

    assign row_ref_d[l] = ref_d;
    assign row_ref[l] = ref_q;
  end

  // CHAINS
  logic [1:0][15:0] acc_i;
  logic [1:0][15:0] acc_q;

  for (genvar ch = 0; ch < 2; ch++) begin : g_chain
    logic                   tap_clk;
    logic                   lane_clk;
    logic                   quad_clk;
    logic                   group_clk;
    logic                   acc_clk;
    logic [TAPS:0][15:0]    line;      // line[k] feeds tap k
    logic [LANES-1:0][7:0]  rot_i;     // lane tap turned by the reference
    logic [LANES-1:0][7:0]  rot_q;
    logic [QUADS-1:0][21:0] quad_sum;
    logic [GROUPS-1:0][12:0] group_i;
    logic [GROUPS-1:0][12:0] group_q;

    acq_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (ltf_valid | !rst_q),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    acq_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load | !rst_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    acq_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (lane_valid_q | !rst_q),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    acq_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (quad_valid_q | !rst_q),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    acq_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (group_valid_q | !rst_q),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    // delay line
    // Every shift inverts, so odd taps hold the inverted sample. The kit's flops have only a QN output,
    // and an inverting shift then needs no inverter between taps.
    assign line[0] = ltf_data[16*ch +: 16];

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic [15:0] tap_q;

      if (k == 0) begin : g_head
        always_ff @(posedge tap_clk) begin
          tap_q <= line[k];
        end
      end else begin : g_body
        always_ff @(posedge tap_clk) begin
          tap_q <= ~line[k];
        end
      end

      assign line[k+1] = tap_q;
    end

    // lane muxes and rotation
    // The product with conj(r) is taken as tap * u with u in {1, j, -1, -j} and conj(r) = (1 - j) * u.
    // The factor 1 - j is applied once after the accumulator, so every lane term stays within 8 bits.
    // The lane register holds the turned tap, with negated parts in one's complement.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [SEGMENTS-1:0][15:0] offer;
      logic [15:0]               lane_d;
      logic                      swap;
      logic [15:0]               lane_q;

      for (genvar c = 0; c < SEGMENTS; c++) begin : g_cycle
        localparam int K = fold_tap(c, l);
        if (K < TAPS) begin : g_used
          assign offer[c] = {16{pick[l][c]}} & (line[K+1] ^ {16{K % 2 == 1}});
        end else begin : g_unused
          assign offer[c] = '0;
        end
      end

      always_comb begin
        lane_d = '0;
        for (int c = 0; c < SEGMENTS; c++) begin
          lane_d = lane_d | offer[c];
        end
      end

      assign swap = row_ref_d[l][0] ^ row_ref_d[l][1];

      always_ff @(posedge lane_clk) begin
        lane_q[7:0] <= (swap ? lane_d[15:8] : lane_d[7:0]) ^ {8{row_ref_d[l][1]}};
        lane_q[15:8] <= (swap ? lane_d[7:0] : lane_d[15:8]) ^ {8{row_ref_d[l][0]}};
      end

      assign rot_i[l] = lane_q[7:0];
      assign rot_q[l] = lane_q[15:8];
    end

    // first tree level
    // A negated term is its inverse plus one; the ones enter here as single bits.
    for (genvar m = 0; m < QUADS; m++) begin : g_quad
      logic [3:0][7:0]   value_i;
      logic [3:0][7:0]   value_q;
      logic [3:0]        negate_i;
      logic [3:0]        negate_q;
      logic signed [10:0] quad_i_d;
      logic signed [10:0] quad_q_d;
      logic [21:0]       sum_q;

      for (genvar j = 0; j < 4; j++) begin : g_member
        if (4 * m + j < LANES) begin : g_used
          assign value_i[j] = rot_i[4*m+j];
          assign value_q[j] = rot_q[4*m+j];
          assign negate_i[j] = row_ref[4*m+j][1];
          assign negate_q[j] = row_ref[4*m+j][0];
        end else begin : g_unused
          assign value_i[j] = '0;
          assign value_q[j] = '0;
          assign negate_i[j] = 1'b0;
          assign negate_q[j] = 1'b0;
        end
      end

      always_comb begin
        quad_i_d = 11'(negate_i[0]) + 11'(negate_i[1]) + 11'(negate_i[2]) + 11'(negate_i[3]);
        quad_q_d = 11'(negate_q[0]) + 11'(negate_q[1]) + 11'(negate_q[2]) + 11'(negate_q[3]);
        for (int j = 0; j < 4; j++) begin
          quad_i_d = quad_i_d + 11'(signed'(value_i[j]));
          quad_q_d = quad_q_d + 11'(signed'(value_q[j]));
        end
      end

      always_ff @(posedge quad_clk) begin
        sum_q <= {quad_q_d, quad_i_d};
      end

      assign quad_sum[m] = sum_q;
    end

    // second tree level
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [3:0][10:0]   member_i;
      logic [3:0][10:0]   member_q;
      logic signed [12:0] group_d_i;
      logic signed [12:0] group_d_q;
      logic [12:0]        group_i_q;
      logic [12:0]        group_q_q;

      for (genvar j = 0; j < 4; j++) begin : g_member
        if (4 * g + j < QUADS) begin : g_used
          assign member_i[j] = quad_sum[4*g+j][10:0];
          assign member_q[j] = quad_sum[4*g+j][21:11];
        end else begin : g_unused
          assign member_i[j] = '0;
          assign member_q[j] = '0;
        end
      end

      always_comb begin
        group_d_i = '0;
        group_d_q = '0;
        for (int j = 0; j < 4; j++) begin
          group_d_i = group_d_i + 13'(signed'(member_i[j]));
          group_d_q = group_d_q + 13'(signed'(member_q[j]));
        end
      end

      always_ff @(posedge group_clk) begin
        group_i_q <= group_d_i;
        group_q_q <= group_d_q;
      end

      assign group_i[g] = group_i_q;
      assign group_q[g] = group_q_q;
    end

    // accumulator over the correlation cycles
    logic signed [15:0] acc_d_i;
    logic signed [15:0] acc_d_q;
    logic [15:0]        acc_i_q;
    logic [15:0]        acc_q_q;

    always_comb begin
      acc_d_i = group_first_q ? 16'sd0 : signed'(acc_i_q);
      acc_d_q = group_first_q ? 16'sd0 : signed'(acc_q_q);
      for (int g = 0; g < GROUPS; g++) begin
        acc_d_i = acc_d_i + 16'(signed'(group_i[g]));
        acc_d_q = acc_d_q + 16'(signed'(group_q[g]));
      end
    end

    always_ff @(posedge acc_clk) begin
      acc_i_q <= acc_d_i;
      acc_q_q <= acc_d_q;
    end

    assign acc_i[ch] = acc_i_q;
    assign acc_q[ch] = acc_q_q;
  end

  // METRIC
  // R = (1 - j) * V, then rq(R, 5, 12). |R| <= 32768, so the rounded value never saturates.
  logic [1:0][11:0]   round_i_q;
  logic [1:0][11:0]   round_q_q;
  logic signed [16:0] corr_i [2];
  logic signed [16:0] corr_q [2];
  logic signed [17:0] bias_i [2];
  logic signed [17:0] bias_q [2];

  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      corr_i[ch] = 17'(signed'(acc_i[ch])) + 17'(signed'(acc_q[ch]));
      corr_q[ch] = 17'(signed'(acc_q[ch])) - 17'(signed'(acc_i[ch]));
      bias_i[ch] = 18'(corr_i[ch]) + 18'sd15 + 18'(!corr_i[ch][16]);
      bias_q[ch] = 18'(corr_q[ch]) + 18'sd15 + 18'(!corr_q[ch][16]);
    end
  end

  always_ff @(posedge clk) begin
    if (tail_q[4]) begin
      for (int ch = 0; ch < 2; ch++) begin
        round_i_q[ch] <= bias_i[ch][16:5];
        round_q_q[ch] <= bias_q[ch][16:5];
      end
    end
  end

  // squares, chain 0 then chain 1, each in two stages
  logic signed [11:0] square_a;
  logic signed [11:0] square_b;
  logic signed [17:0] part_a_high_q;
  logic signed [17:0] part_a_low_q;
  logic signed [17:0] part_b_high_q;
  logic signed [17:0] part_b_low_q;
  logic signed [23:0] metric_sum;
  logic [22:0]        metric_q;

  assign square_a = signed'(tail_q[6] ? round_i_q[1] : round_i_q[0]);
  assign square_b = signed'(tail_q[6] ? round_q_q[1] : round_q_q[0]);

  always_ff @(posedge clk) begin
    part_a_high_q <= 18'(square_a * signed'(square_a[11:6]));
    part_a_low_q <= 18'(square_a * signed'({1'b0, square_a[5:0]}));
    part_b_high_q <= 18'(square_b * signed'(square_b[11:6]));
    part_b_low_q <= 18'(square_b * signed'({1'b0, square_b[5:0]}));
  end

  always_comb begin
    metric_sum = tail_q[6] ? 24'sd0 : signed'({1'b0, metric_q});
    metric_sum = metric_sum + (24'(part_a_high_q) <<< 6) + 24'(part_a_low_q);
    metric_sum = metric_sum + (24'(part_b_high_q) <<< 6) + 24'(part_b_low_q);
  end

  always_ff @(posedge clk) begin
    metric_q <= metric_sum[22:0];
  end

  // SAMPLE INDEX
  logic [27:0] index_a_q;
  logic [27:0] index_b_q;
  logic [27:0] index_c_q;    // sample of metric_q

  always_ff @(posedge clk) begin
    if (ltf_valid) begin
      index_a_q <= ltf_index;
    end
    if (phase_q[SEGMENTS-1]) begin
      index_b_q <= index_a_q;
    end
    if (tail_q[4]) begin
      index_c_q <= index_b_q;
    end
  end

  // PEAK SEARCH
  // A detect takes effect after the window has seen the detect's own sample.
  logic        next_valid_q;
  logic [27:0] next_detect_q;
  logic [27:0] next_start_q;
  logic [15:0] next_length_q;
  logic [15:0] wstart;
  logic [15:0] wlen;
  logic        pending_q;
  logic        open_q;
  logic [27:0] start_q;
  logic [15:0] left_q;      // window samples still to see
  logic [22:0] best_q;
  logic [27:0] best_index_q;
  logic        close_q;
  logic        metric_valid;
  logic        install;
  logic        opening;
  logic        in_window;
  logic        last;

  assign wstart = (cfg_wstart < 16'd16) ? 16'd16 : cfg_wstart;
  assign wlen = (cfg_wlen == 16'd0) ? 16'd1 : cfg_wlen;

  assign metric_valid = tail_q[8];
  assign install = next_valid_q && (index_c_q == next_detect_q);
  assign opening = pending_q && (index_c_q == start_q);
  assign in_window = open_q || opening;
  assign last = (left_q == 16'd1);

  always_ff @(posedge clk) begin
    if (det_valid) begin
      next_detect_q <= det_index;
      next_start_q <= det_index + 28'(wstart);
      next_length_q <= wlen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      next_valid_q <= 1'b0;
    end else if (det_valid) begin
      next_valid_q <= 1'b1;
    end else if (metric_valid && install) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending_q <= 1'b0;
      open_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      close_q <= metric_valid && in_window && last;
      if (metric_valid) begin
        if (in_window) begin
          pending_q <= 1'b0;
          open_q <= !last;
        end
        if (install) begin
          pending_q <= 1'b1;
          open_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      if (in_window) begin
        left_q <= left_q - 16'd1;
      end
      if (in_window && (opening || metric_q > best_q)) begin
        best_q <= metric_q;
        best_index_q <= index_c_q;
      end
      if (install) begin
        start_q <= next_start_q;
        left_q <= next_length_q;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tim_valid <= 1'b0;
      search_fail_valid <= 1'b0;
    end else begin
      tim_valid <= close_q && (25'(best_q) >= cfg_peak_thr);
      search_fail_valid <= close_q && (25'(best_q) < cfg_peak_thr);
    end
  end

  assign tim_index = best_index_q;
  assign tim_metric = 25'(best_q);
  assign search_fail_index = index_c_q;
  assign window_open = next_valid_q | pending_q | open_q;

endmodule
