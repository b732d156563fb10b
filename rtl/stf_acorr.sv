// STF autocorrelator with packet detect, arming and the CORDIC for the coarse CFO.

module stf_acorr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        raw_valid,
  input  logic [47:0] raw_data,
  input  logic [27:0] raw_index,

  input  logic [2:0]  cfg_leak,
  input  logic [7:0]  cfg_thr,
  input  logic [26:0] cfg_pmin,
  input  logic [15:0] cfg_disarm,

  input  logic        rearm_axi,
  input  logic        search_fail_valid,
  input  logic [27:0] search_fail_index,

  output logic        det_valid,
  output logic [27:0] det_index,
  output logic [26:0] det_power,

  output logic        cfo_valid,
  output logic [15:0] cfo_theta,
  output logic [27:0] cfo_index,

  output logic        armed
);

  // RESET DISTRIBUTION
  logic rst_q;    // active low

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // SAMPLE PIPELINE
  logic [15:1] pipe_q;    // cycles after raw_valid

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pipe_q <= '0;
    end else begin
      pipe_q <= {pipe_q[14:1], raw_valid};
    end
  end

  // LAG LINE
  // The oldest sample is read in the cycle of raw_valid and overwritten by the new one in the next.
  logic        filled_q;
  logic        live_q;
  logic [6:0]  write_address_q;
  logic [63:0] lag_rdata;
  logic [47:0] lag_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      filled_q <= 1'b0;
    end else if (raw_valid && raw_index[6:0] == 7'd127) begin
      filled_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      live_q <= filled_q;
      write_address_q <= raw_index[6:0];
    end
  end

  acq_sram_128x64 u_lag_sram (
    .clk   (clk),
    .ce    (raw_valid | pipe_q[1]),
    .we    (pipe_q[1]),
    .addr  (pipe_q[1] ? write_address_q : raw_index[6:0]),
    .wdata ({16'd0, raw_data}),
    .rdata (lag_rdata)
  );

  always_ff @(posedge clk) begin
    if (pipe_q[1]) begin
      lag_q <= lag_rdata[47:0];
    end
  end

  // PRODUCTS
  // Two multipliers form one sum of two products a cycle, in the order
  // power 0, power 1, x * conj(d) I and Q of chain 0, then of chain 1.
  // The operands are registered ahead of the multipliers.
  logic               step_chain;
  logic               step_power;
  logic               step_cross;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] d_i;
  logic signed [11:0] d_q;
  logic signed [11:0] a1;
  logic signed [11:0] b1;
  logic signed [11:0] a2;
  logic signed [11:0] b2;
  logic signed [11:0] a1_q;
  logic signed [11:0] b1_q;
  logic signed [11:0] a2_q;
  logic signed [11:0] b2_q;
  logic               cross_q;
  logic signed [17:0] m1_high_q;
  logic signed [17:0] m1_low_q;
  logic signed [17:0] m2_high_q;
  logic signed [17:0] m2_low_q;
  logic               subtract_q;
  logic signed [24:0] first_sum;
  logic signed [24:0] second_sum;
  logic signed [24:0] product_q;

  assign step_chain = pipe_q[1] | pipe_q[4] | pipe_q[5];
  assign step_power = raw_valid | pipe_q[1];
  assign step_cross = pipe_q[3] | pipe_q[5];

  assign x_i = signed'(step_chain ? raw_data[35:24] : raw_data[11:0]);
  assign x_q = signed'(step_chain ? raw_data[47:36] : raw_data[23:12]);
  assign d_i = live_q ? signed'(step_chain ? lag_q[35:24] : lag_q[11:0]) : 12'sd0;
  assign d_q = live_q ? signed'(step_chain ? lag_q[47:36] : lag_q[23:12]) : 12'sd0;

  assign a1 = step_cross ? x_q : x_i;
  assign b1 = step_power ? x_i : d_i;
  assign a2 = step_cross ? x_i : x_q;
  assign b2 = step_power ? x_q : d_q;

  always_ff @(posedge clk) begin
    a1_q <= a1;
    b1_q <= b1;
    a2_q <= a2;
    b2_q <= b2;
    cross_q <= step_cross;
  end

  always_ff @(posedge clk) begin
    m1_high_q <= 18'(a1_q * signed'(b1_q[11:6]));
    m1_low_q <= 18'(a1_q * signed'({1'b0, b1_q[5:0]}));
    m2_high_q <= 18'(a2_q * signed'(b2_q[11:6]));
    m2_low_q <= 18'(a2_q * signed'({1'b0, b2_q[5:0]}));
    subtract_q <= cross_q;
  end

  assign first_sum = (25'(m1_high_q) <<< 6) + 25'(m1_low_q);
  assign second_sum = (25'(m2_high_q) <<< 6) + 25'(m2_low_q);

  always_ff @(posedge clk) begin
    product_q <= subtract_q ? first_sum - second_sum : first_sum + second_sum;
  end

  // rq(product, 6, 18)
  logic signed [25:0] product_biased;
  logic signed [19:0] product_shifted;
  logic signed [17:0] input_q;

  assign product_biased = 26'(product_q) + 26'sd31 + 26'(!product_q[24]);
  assign product_shifted = product_biased[25:6];

  always_ff @(posedge clk) begin
    if (product_shifted[19:17] == 3'b000 || product_shifted[19:17] == 3'b111) begin
      input_q <= product_shifted[17:0];
    end else begin
      input_q <= {product_shifted[19], {17{!product_shifted[19]}}};
    end
  end

  // LEAKY INTEGRATORS
  // The six integrators form a ring in product order (P0, P1, AI0, AQ0, AI1, AQ1). One update
  // datapath serves the head, and the ring turns once per update. The leak term of the next
  // head is prepared a cycle ahead in leak_q.
  logic               turn;
  logic signed [25:0] ring_q [6];
  logic signed [25:0] leak_source;
  logic signed [26:0] leak_bias;
  logic signed [26:0] leak_biased;
  logic signed [25:0] leak_q;
  logic signed [27:0] update;
  logic signed [25:0] update_sat;

  assign turn = |pipe_q[9:4];
  assign leak_source = turn ? ring_q[1] : ring_q[0];

  // rq(A, L, 26) = (A + 2^(L-1) - (A < 0)) >>> L, and A itself for L = 0
  always_comb begin
    leak_bias = '0;
    if (cfg_leak != 3'd0) begin
      leak_bias = (27'sd1 <<< (cfg_leak - 3'd1)) - 27'(leak_source[25]);
    end
  end

  assign leak_biased = 27'(leak_source) + leak_bias;

  always_ff @(posedge clk) begin
    leak_q <= 26'(leak_biased >>> cfg_leak);
  end

  assign update = 28'(ring_q[0]) - 28'(leak_q) + 28'(input_q);
  always_comb begin
    if (update[27:25] == 3'b000 || update[27:25] == 3'b111) begin
      update_sat = update[25:0];
    end else begin
      update_sat = {update[27], {25{!update[27]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int k = 0; k < 6; k++) begin
        ring_q[k] <= '0;
      end
    end else if (turn) begin
      for (int k = 0; k < 5; k++) begin
        ring_q[k] <= ring_q[k+1];
      end
      ring_q[5] <= update_sat;
    end
  end

  // CHAIN COMBINE
  logic signed [26:0] combined_i_q;
  logic signed [26:0] combined_q_q;
  logic [26:0]        combined_power_q;

  always_ff @(posedge clk) begin
    if (pipe_q[10]) begin
      combined_power_q <= 27'(ring_q[0]) + 27'(ring_q[1]);
      combined_i_q <= 27'(ring_q[2]) + 27'(ring_q[4]);
      combined_q_q <= 27'(ring_q[3]) + 27'(ring_q[5]);
    end
  end

  // DETECT METRIC
  // These registers follow the held combine registers, so they need no enable. THR * PC is
  // formed two bits of THR a cycle, high bits first, in the cycles after the combine.
  logic [26:0] abs_i_q;
  logic [26:0] abs_q_q;
  logic        power_ok_q;
  logic [26:0] larger_q;
  logic [26:0] smaller_q;
  logic [26:0] magnitude_q;
  logic [1:0]  thr_digit;
  logic [34:0] thr_product_q;
  logic        ratio_ok;

  always_ff @(posedge clk) begin
    abs_i_q <= combined_i_q[26] ? 27'(-combined_i_q) : 27'(combined_i_q);
    abs_q_q <= combined_q_q[26] ? 27'(-combined_q_q) : 27'(combined_q_q);
    power_ok_q <= combined_power_q >= cfg_pmin;
  end

  always_ff @(posedge clk) begin
    if (abs_i_q >= abs_q_q) begin
      larger_q <= abs_i_q;
      smaller_q <= abs_q_q;
    end else begin
      larger_q <= abs_q_q;
      smaller_q <= abs_i_q;
    end
    magnitude_q <= larger_q + (smaller_q >> 1);
  end

  always_comb begin
    case (1'b1)
      pipe_q[11]: thr_digit = cfg_thr[7:6];
      pipe_q[12]: thr_digit = cfg_thr[5:4];
      pipe_q[13]: thr_digit = cfg_thr[3:2];
      default:    thr_digit = cfg_thr[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    thr_product_q <= (pipe_q[11] ? 35'd0 : thr_product_q << 2)
                   + (thr_digit[0] ? 35'(combined_power_q) : 35'd0)
                   + (thr_digit[1] ? 35'(combined_power_q) << 1 : 35'd0);
  end

  assign ratio_ok = {magnitude_q, 8'd0} >= thr_product_q;

  // ARMING
  // The detector evaluates sample n when it is armed or n has reached armed_from, as a
  // serial-number comparison so that the 28-bit sample count may wrap. The 8 samples after a
  // detect are never evaluated. Samples reach the decision in order, so a count of decisions
  // since reset is the sample index.
  logic        decide;
  logic [27:0] decide_index_q;
  logic        armed_q;
  logic [3:0]  lockout_q;
  logic [27:0] armed_from_q;
  logic        rearm_pending_q;
  logic [27:0] from_distance;
  logic        evaluate;
  logic        fire;
  logic [27:0] close_rearm;
  logic [27:0] close_distance;
  logic [27:0] fire_distance;
  logic        close_applies;
  logic [27:0] last_fire_q;

  assign decide = pipe_q[15];
  assign from_distance = decide_index_q - armed_from_q;
  assign evaluate = armed_q | rearm_pending_q | !from_distance[27];
  assign fire = decide && evaluate && (lockout_q == 4'd0) && ratio_ok && power_ok_q;

  // A failed search re-arms from n_close + 4, unless a later detect has already disarmed again.
  assign close_rearm = search_fail_index + 28'd4;
  assign close_distance = close_rearm - armed_from_q;
  assign fire_distance = last_fire_q - search_fail_index;
  assign close_applies = search_fail_valid && !armed_q && close_distance[27]
                         && (fire_distance[27] || fire_distance == 28'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      armed_q <= 1'b1;
      armed_from_q <= '0;
      rearm_pending_q <= 1'b0;
      last_fire_q <= '0;
      lockout_q <= '0;
      decide_index_q <= '0;
    end else begin
      if (decide) begin
        decide_index_q <= decide_index_q + 28'd1;
        rearm_pending_q <= 1'b0;
      end
      if (decide && lockout_q != 4'd0) begin
        lockout_q <= lockout_q - 4'd1;
      end
      if (rearm_axi) begin
        rearm_pending_q <= 1'b1;
      end
      if (fire) begin
        armed_q <= 1'b0;
        armed_from_q <= decide_index_q + 28'(cfg_disarm) + 28'd1;
        last_fire_q <= decide_index_q;
        lockout_q <= 4'd8;
      end else begin
        if (decide && evaluate) begin
          armed_q <= 1'b1;
        end
        if (close_applies) begin
          armed_from_q <= close_rearm;
        end
      end
    end
  end

  assign armed = armed_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= fire;
    end
  end

  assign det_index = last_fire_q;
  assign det_power = combined_power_q;

  // CORDIC
  logic               busy_q;
  logic [3:0]         step_q;
  logic signed [28:0] cordic_x_q;
  logic signed [28:0] cordic_y_q;
  logic [15:0]        cordic_z_q;
  logic signed [28:0] cordic_x_shift;
  logic signed [28:0] cordic_y_shift;
  logic [15:0]        angle;
  logic               y_negative;

  always_comb begin
    case (step_q)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // iteration direction
  assign y_negative = cordic_y_q[28];
  assign cordic_x_shift = cordic_x_q >>> step_q;
  assign cordic_y_shift = cordic_y_q >>> step_q;

  always_ff @(posedge clk) begin
    if (fire) begin
      if (combined_i_q[26]) begin
        cordic_x_q <= -29'(combined_i_q);
        cordic_y_q <= -29'(combined_q_q);
        cordic_z_q <= 16'h8000;
      end else begin
        cordic_x_q <= 29'(combined_i_q);
        cordic_y_q <= 29'(combined_q_q);
        cordic_z_q <= 16'h0000;
      end
    end else if (busy_q) begin
      cordic_x_q <= cordic_x_q + (cordic_y_shift ^ {29{y_negative}}) + 29'(y_negative);
      cordic_y_q <= cordic_y_q + (cordic_x_shift ^ {29{!y_negative}}) + 29'(!y_negative);
      cordic_z_q <= cordic_z_q + (angle ^ {16{y_negative}}) + 16'(y_negative);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= 1'b0;
      step_q <= '0;
      cfo_valid <= 1'b0;
    end else begin
      cfo_valid <= busy_q && (step_q == 4'd15);
      if (fire) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd15) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign cfo_theta = cordic_z_q;
  assign cfo_index = last_fire_q;

endmodule
