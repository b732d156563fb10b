// Format detector on the primary-20 MHz tones of L-SIG and the two symbols after it.

module fmt_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tone_tvalid,
  output logic        tone_tready,
  input  logic [63:0] tone_tdata,
  input  logic [19:0] tone_tuser,
  input  logic        tone_tlast,
  output logic        tone_fmt_valid,
  output logic [1:0]  tone_fmt,

  output logic        tone_valid,
  output logic [63:0] tone_data,
  output logic [19:0] tone_user,
  output logic        tone_last,
  input  logic        est_room,

  input  logic [10:0] cfg_pri,
  input  logic [3:0]  cfg_repthr,

  output logic        fmt_evt_valid,
  output logic [1:0]  fmt_evt_code
);

  localparam logic [2:0] KIND_LSIG    = 3'd1;
  localparam logic [2:0] KIND_SYMBOL1 = 3'd2;
  localparam logic [2:0] KIND_SYMBOL2 = 3'd3;

  localparam logic [1:0] FMT_LEGACY = 2'd0;
  localparam logic [1:0] FMT_HT     = 2'd1;
  localparam logic [1:0] FMT_VHT    = 2'd2;
  localparam logic [1:0] FMT_HE     = 2'd3;

  // rq(v, 4, 12), rounding ties away from zero
  function automatic logic signed [11:0] requantize(input logic signed [15:0] value);
    logic signed [16:0] biased;
    logic signed [12:0] shifted;
    biased = 17'(value) + 17'sd8 - 17'(value[15]);
    shifted = biased[16:4];
    if (shifted > 13'sd2047) begin
      requantize = 12'sd2047;
    end else begin
      requantize = shifted[11:0];
    end
  endfunction

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // TONE PORT (stage 1)
  logic        tready_q;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [19:0] in_user_q;
  logic        in_last_q;

  // The ready is cleared by the port's reset register, one edge before rst_q, so that it is low at the first
  // edge at which the logic behind the port is in reset. After the reset, est_room keeps it low until the
  // estimator has left its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= est_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= tone_tvalid & tready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= tone_tdata;
    in_user_q <= tone_tuser;
    in_last_q <= tone_tlast;
  end

  assign tone_tready = tready_q;
  assign tone_valid  = in_valid_q;
  assign tone_data   = in_data_q;
  assign tone_user   = in_user_q;
  assign tone_last   = in_last_q;

  // TONE DECODE
  logic [2:0]         in_kind;
  logic signed [11:0] offset;
  logic [5:0]         slot;
  logic               primary;
  logic               is_lsig;
  logic               is_symbol;
  logic               symbol_open_q;
  logic [2:0]         symbol_kind_q;
  logic               symbol_first;
  logic [63:0]        stored_q;
  logic               new_packet;
  logic               store;
  logic               fetch;
  logic               decide1;
  logic               decide2;

  assign in_kind = in_user_q[14:12];
  assign offset  = $signed({in_user_q[10], in_user_q[10:0]}) - $signed({cfg_pri[10], cfg_pri});
  assign slot    = offset[5:0] + 6'd32;
  assign primary = !in_user_q[11] && offset != 12'sd0 && offset >= -12'sd26 && offset <= 12'sd26;

  assign is_lsig      = in_kind == KIND_LSIG;
  assign is_symbol    = in_kind == KIND_SYMBOL1 || in_kind == KIND_SYMBOL2;
  assign symbol_first = !symbol_open_q || in_kind != symbol_kind_q;

  assign new_packet = in_valid_q & is_lsig & symbol_first;
  assign store      = in_valid_q & is_lsig & primary;
  assign fetch      = in_valid_q & is_symbol & primary & stored_q[slot];
  assign decide1    = in_valid_q & in_last_q & (in_kind == KIND_SYMBOL1);
  assign decide2    = in_valid_q & in_last_q & (in_kind == KIND_SYMBOL2);

  // symbol boundaries
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      symbol_open_q <= 1'b0;
    end else if (in_valid_q) begin
      symbol_open_q <= !in_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      symbol_kind_q <= in_kind;
    end
  end

  // valid bits of the tone store
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_q) begin
        stored_q[i] <= 1'b0;
      end else if (store && slot == 6'(i)) begin
        stored_q[i] <= 1'b1;
      end else if (new_packet) begin
        stored_q[i] <= 1'b0;
      end
    end
  end

  // REQUANTIZE
  logic [47:0] tone_rq;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      tone_rq[12 * part +: 12] = requantize(in_data_q[16 * part +: 16]);
    end
  end

  // TONE STORE (stages 2 and 3)
  logic [63:0] store_rdata;

  acq_sram_128x64 u_tone_sram (
    .clk   (clk),
    .ce    (store | fetch),
    .we    (store),
    .addr  ({1'b0, slot}),
    .wdata ({16'd0, tone_rq}),
    .rdata (store_rdata)
  );

  logic        s2_fetch_q;
  logic        s2_first_q;
  logic        s2_new_packet_q;
  logic        s2_decide1_q;
  logic        s2_decide2_q;
  logic [47:0] s2_tone_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s2_fetch_q      <= 1'b0;
      s2_first_q      <= 1'b0;
      s2_new_packet_q <= 1'b0;
      s2_decide1_q    <= 1'b0;
      s2_decide2_q    <= 1'b0;
    end else begin
      s2_fetch_q      <= fetch;
      s2_first_q      <= in_valid_q & symbol_first;
      s2_new_packet_q <= new_packet;
      s2_decide1_q    <= decide1;
      s2_decide2_q    <= decide2;
    end
  end

  always_ff @(posedge clk) begin
    s2_tone_q <= tone_rq;
  end

  logic        s3_fetch_q;
  logic        s3_first_q;
  logic        s3_new_packet_q;
  logic        s3_decide1_q;
  logic        s3_decide2_q;
  logic [47:0] s3_tone_q;
  logic [47:0] s3_lsig_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s3_fetch_q      <= 1'b0;
      s3_first_q      <= 1'b0;
      s3_new_packet_q <= 1'b0;
      s3_decide1_q    <= 1'b0;
      s3_decide2_q    <= 1'b0;
    end else begin
      s3_fetch_q      <= s2_fetch_q;
      s3_first_q      <= s2_first_q;
      s3_new_packet_q <= s2_new_packet_q;
      s3_decide1_q    <= s2_decide1_q;
      s3_decide2_q    <= s2_decide2_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_tone_q <= s2_tone_q;
  end

  // capture register loads only on a read's return
  always_ff @(posedge clk) begin
    if (s2_fetch_q) begin
      s3_lsig_q <= store_rdata[47:0];
    end
  end

  // COMPLEX PRODUCT (stages 4 and 5)
  logic signed [11:0] tone_i [2];
  logic signed [11:0] tone_q [2];
  logic signed [11:0] lsig_i [2];
  logic signed [11:0] lsig_q [2];

  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      tone_i[chain] = s3_tone_q[24 * chain +: 12];
      tone_q[chain] = s3_tone_q[24 * chain + 12 +: 12];
      lsig_i[chain] = s3_lsig_q[24 * chain +: 12];
      lsig_q[chain] = s3_lsig_q[24 * chain + 12 +: 12];
    end
  end

  logic               s4_use_q;
  logic               s4_first_q;
  logic               s4_new_packet_q;
  logic               s4_decide1_q;
  logic               s4_decide2_q;
  logic signed [17:0] s4_low_q [2][4];      // a * b[5:0]
  logic signed [17:0] s4_high_q [2][4];     // a * b[11:6]
  logic signed [11:0] factor_a [2][4];
  logic signed [11:0] factor_b [2][4];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s4_use_q        <= 1'b0;
      s4_first_q      <= 1'b0;
      s4_new_packet_q <= 1'b0;
      s4_decide1_q    <= 1'b0;
      s4_decide2_q    <= 1'b0;
    end else begin
      s4_use_q        <= s3_fetch_q;
      s4_first_q      <= s3_first_q;
      s4_new_packet_q <= s3_new_packet_q;
      s4_decide1_q    <= s3_decide1_q;
      s4_decide2_q    <= s3_decide2_q;
    end
  end

  // products tI LI, tQ LQ, tQ LI and tI LQ of each chain
  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      factor_a[chain][0] = tone_i[chain];
      factor_b[chain][0] = lsig_i[chain];
      factor_a[chain][1] = tone_q[chain];
      factor_b[chain][1] = lsig_q[chain];
      factor_a[chain][2] = tone_q[chain];
      factor_b[chain][2] = lsig_i[chain];
      factor_a[chain][3] = tone_i[chain];
      factor_b[chain][3] = lsig_q[chain];
    end
  end

  // Each 12 x 12 product is split on the bits of b into two 12 x 6 halves, which stage 5 adds, so that the
  // multiplier spans two stages.
  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 2; chain++) begin
      for (int product = 0; product < 4; product++) begin
        s4_low_q[chain][product]  <= factor_a[chain][product] * $signed({1'b0, factor_b[chain][product][5:0]});
        s4_high_q[chain][product] <= factor_a[chain][product] * $signed(factor_b[chain][product][11:6]);
      end
    end
  end

  logic               s5_use_q;
  logic               s5_first_q;
  logic               s5_new_packet_q;
  logic               s5_decide1_q;
  logic               s5_decide2_q;
  logic signed [25:0] s5_u_i_q;
  logic signed [25:0] s5_u_q_q;
  logic signed [25:0] product_full [2][4];
  logic signed [25:0] u_i;
  logic signed [25:0] u_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s5_use_q        <= 1'b0;
      s5_first_q      <= 1'b0;
      s5_new_packet_q <= 1'b0;
      s5_decide1_q    <= 1'b0;
      s5_decide2_q    <= 1'b0;
    end else begin
      s5_use_q        <= s4_use_q;
      s5_first_q      <= s4_first_q;
      s5_new_packet_q <= s4_new_packet_q;
      s5_decide1_q    <= s4_decide1_q;
      s5_decide2_q    <= s4_decide2_q;
    end
  end

  // u = t0 * conj(L0) + t1 * conj(L1), one adder tree per part
  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      for (int product = 0; product < 4; product++) begin
        product_full[chain][product] = (26'(s4_high_q[chain][product]) <<< 6) + 26'(s4_low_q[chain][product]);
      end
    end
    u_i = product_full[0][0] + product_full[0][1] + product_full[1][0] + product_full[1][1];
    u_q = product_full[0][2] - product_full[0][3] + product_full[1][2] - product_full[1][3];
  end

  always_ff @(posedge clk) begin
    s5_u_i_q <= u_i;
    s5_u_q_q <= u_q;
  end

  // ACCUMULATE (stage 6)
  logic               s6_new_packet_q;
  logic               s6_decide1_q;
  logic               s6_decide2_q;
  logic signed [31:0] sum_real_q;           // S
  logic [31:0]        abs_real_q;           // AI
  logic [31:0]        abs_imag_q;           // AQ
  logic signed [31:0] sum_real_base;
  logic [31:0]        abs_real_base;
  logic [31:0]        abs_imag_base;
  logic               u_i_sign;
  logic               u_q_sign;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s6_new_packet_q <= 1'b0;
      s6_decide1_q    <= 1'b0;
      s6_decide2_q    <= 1'b0;
    end else begin
      s6_new_packet_q <= s5_new_packet_q;
      s6_decide1_q    <= s5_decide1_q;
      s6_decide2_q    <= s5_decide2_q;
    end
  end

  assign u_i_sign = s5_u_i_q[25];
  assign u_q_sign = s5_u_q_q[25];

  assign sum_real_base = s5_first_q ? 32'sd0 : sum_real_q;
  assign abs_real_base = s5_first_q ? 32'd0 : abs_real_q;
  assign abs_imag_base = s5_first_q ? 32'd0 : abs_imag_q;

  // |u| is added as the inverted value plus a carry, to keep one carry chain in the recurrence
  always_ff @(posedge clk) begin
    if (s5_first_q || s5_use_q) begin
      if (s5_use_q) begin
        sum_real_q <= sum_real_base + 32'(s5_u_i_q);
        abs_real_q <= abs_real_base + 32'(26'(s5_u_i_q) ^ {26{u_i_sign}}) + 32'(u_i_sign);
        abs_imag_q <= abs_imag_base + 32'(26'(s5_u_q_q) ^ {26{u_q_sign}}) + 32'(u_q_sign);
      end else begin
        sum_real_q <= sum_real_base;
        abs_real_q <= abs_real_base;
        abs_imag_q <= abs_imag_base;
      end
    end
  end

  // METRIC COMPARE (stage 7)
  logic               s7_new_packet_q;
  logic               s7_decide1_q;
  logic               s7_decide2_q;
  logic               repeated_q;           // S > 0 and 16 S >= REPTHR (AI + AQ)
  logic               qbpsk_q;              // AQ > 2 AI
  logic signed [37:0] repeat_margin;

  // 16 S - REPTHR (AI + AQ) as one sum of shifted terms, so that only its sign needs a carry chain
  always_comb begin
    repeat_margin = 38'(sum_real_q) <<< 4;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      repeat_margin = repeat_margin - ((38'(abs_real_q) << bit_index) & {38{cfg_repthr[bit_index]}});
      repeat_margin = repeat_margin - ((38'(abs_imag_q) << bit_index) & {38{cfg_repthr[bit_index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s7_new_packet_q <= 1'b0;
      s7_decide1_q    <= 1'b0;
      s7_decide2_q    <= 1'b0;
    end else begin
      s7_new_packet_q <= s6_new_packet_q;
      s7_decide1_q    <= s6_decide1_q;
      s7_decide2_q    <= s6_decide2_q;
    end
  end

  always_ff @(posedge clk) begin
    repeated_q <= sum_real_q > 32'sd0 && !repeat_margin[37];
    qbpsk_q    <= {1'b0, abs_imag_q} > {abs_real_q, 1'b0};
  end

  // DECISION (stage 8)
  logic       open_q;
  logic       decide_q;
  logic [1:0] code_q;
  logic       decide;
  logic [1:0] code;

  always_comb begin
    decide = 1'b0;
    code   = FMT_LEGACY;
    if (s7_decide1_q) begin
      decide = open_q & (repeated_q | qbpsk_q);
      code   = repeated_q ? FMT_HE : FMT_HT;
    end else if (s7_decide2_q) begin
      decide = open_q;
      code   = qbpsk_q ? FMT_VHT : FMT_LEGACY;
    end
  end

  // a packet is open after reset, so symbols without an L-SIG still decide
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      open_q   <= 1'b1;
      decide_q <= 1'b0;
    end else begin
      open_q   <= s7_new_packet_q | (open_q & !decide);
      decide_q <= decide;
    end
  end

  always_ff @(posedge clk) begin
    code_q <= code;
  end

  // FORMAT OUTPUT (stage 9)
  logic       fmt_valid_q;
  logic [1:0] fmt_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fmt_valid_q <= 1'b0;
      fmt_q       <= FMT_LEGACY;
    end else begin
      fmt_valid_q <= decide_q;
      if (decide_q) begin
        fmt_q <= code_q;
      end
    end
  end

  assign tone_fmt_valid = fmt_valid_q;
  assign tone_fmt       = fmt_q;
  assign fmt_evt_valid  = fmt_valid_q;
  assign fmt_evt_code   = fmt_q;

endmodule
