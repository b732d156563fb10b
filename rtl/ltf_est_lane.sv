// Estimator datapath of one receive chain: read word, smoothing pipeline, write word.
module ltf_est_lane (
  input  logic              step_clk,
  input  logic              read_clk,
  input  logic [3:0]        write_clk,      // one per tone slot
  input  logic [3:0][127:0] rdata,          // capture registers, stream s half h at 2s+h
  input  logic              read_load,
  input  logic [3:0]        read_select,    // one-hot, none loads zero
  input  logic [31:0]       tone,
  input  logic [1:0]        tone_slot,
  input  logic              write_shift,
  input  logic              combine,
  input  logic              pilot_repair,
  input  logic              pilot_near,     // neighbours at +-1 (4x) instead of +-2
  input  logic              pilot_left_in,
  input  logic              pilot_right_in,
  input  logic              fill,
  input  logic              fill_left_in,
  input  logic              fill_right_in,
  input  logic              centre_in,
  input  logic [4:0]        tap_in,         // in(m-2) .. in(m+2) at the filter
  input  logic [11:0]       c0,
  input  logic [11:0]       c1,
  input  logic [11:0]       c2,
  output logic [127:0]      read_q,
  output logic [127:0]      write_q
);
  // rq(v, 1, 16) of a 17-bit sum
  function automatic logic [15:0] halve(input logic signed [16:0] sum);
    logic signed [16:0] increment;
    logic signed [16:0] shifted;
    increment = {16'd0, sum[0] & ~sum[16]};
    shifted = (sum >>> 1) + increment;
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  function automatic logic [15:0] interpolate(input logic [15:0] left, input logic [15:0] right,
                                              input logic left_in, input logic right_in);
    logic signed [16:0] sum;
    sum = $signed(left) + $signed(right);
    if (left_in && right_in) begin
      return halve(sum);
    end
    if (left_in) begin
      return left;
    end
    if (right_in) begin
      return right;
    end
    return 16'd0;
  endfunction

  // READ WORD
  logic [127:0] read_word;
  logic [31:0]  stream0_high;
  logic [31:0]  stream1_high;

  always_comb begin
    read_word = '0;
    for (int source = 0; source < 4; source++) begin
      read_word = read_word | (rdata[source] & {128{read_select[source]}});
    end
  end

  // P-matrix combine: y0 leaves the read word, y1 the write word, one tone a cycle
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign difference_i = $signed(read_q[15:0]) - $signed(write_q[15:0]);
  assign difference_q = $signed(read_q[31:16]) - $signed(write_q[31:16]);
  assign sum_i = $signed(read_q[15:0]) + $signed(write_q[15:0]);
  assign sum_q = $signed(read_q[31:16]) + $signed(write_q[31:16]);
  assign stream0_high = {halve(difference_q), halve(difference_i)};
  assign stream1_high = {halve(sum_q), halve(sum_i)};

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_q <= read_word;
    end else begin
      read_q <= {stream1_high, read_q[127:32]};
    end
  end

  // PILOT REPAIR
  logic [3:0][31:0] raw_q;                  // r[m-2] .. r[m+1], the head is r[m+2]
  logic [31:0]      pilot_left;
  logic [31:0]      pilot_right;
  logic [31:0]      repaired;

  assign pilot_left = pilot_near ? raw_q[1] : raw_q[0];
  assign pilot_right = pilot_near ? raw_q[3] : read_q[31:0];

  always_comb begin
    repaired = raw_q[2];
    if (pilot_repair) begin
      repaired[15:0] = interpolate(pilot_left[15:0], pilot_right[15:0], pilot_left_in, pilot_right_in);
      repaired[31:16] = interpolate(pilot_left[31:16], pilot_right[31:16], pilot_left_in, pilot_right_in);
    end
  end

  // 2X INTERPOLATION
  logic [2:0][31:0] repaired_q;             // a[m-1], a[m], a[m+1]
  logic [31:0]      filled;

  always_comb begin
    filled = repaired_q[1];
    if (fill) begin
      filled[15:0] = interpolate(repaired_q[0][15:0], repaired_q[2][15:0], fill_left_in, fill_right_in);
      filled[31:16] = interpolate(repaired_q[0][31:16], repaired_q[2][31:16], fill_left_in, fill_right_in);
    end
    if (!centre_in) begin
      filled = '0;
    end
  end

  // TONE WINDOWS
  logic [4:0][31:0] tap_q;                  // h[m-2] .. h[m+2]

  always_ff @(posedge step_clk) begin
    raw_q <= {read_q[31:0], raw_q[3:1]};
    repaired_q <= {repaired, repaired_q[2:1]};
    tap_q <= {filled, tap_q[4:1]};
  end

  // 5-TAP FILTER
  logic [31:0] result;
  logic [31:0] result_q;
  logic [31:0] result_late_q;

  for (genvar part = 0; part < 2; part++) begin : g_part
    ltf_est_filter u_filter (
      .clk        (step_clk),
      .tap_left2  (tap_q[0][16*part +: 16]),
      .tap_left1  (tap_q[1][16*part +: 16]),
      .tap_centre (tap_q[2][16*part +: 16]),
      .tap_right1 (tap_q[3][16*part +: 16]),
      .tap_right2 (tap_q[4][16*part +: 16]),
      .tap_in     (tap_in),
      .c0         (c0),
      .c1         (c1),
      .c2         (c2),
      .result     (result[16*part +: 16])
    );
  end

  // Two delay stages put the last tone of a word just ahead of the engine's write slot.
  always_ff @(posedge step_clk) begin
    result_q <= result;
    result_late_q <= result_q;
  end

  // WRITE WORD
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [31:0] shift_in;
    logic [31:0] tone_q;

    if (slot == 3) begin : g_top
      assign shift_in = combine ? stream0_high : result_late_q;
    end else begin : g_lower
      assign shift_in = write_q[32*slot+32 +: 32];
    end

    always_ff @(posedge write_clk[slot]) begin
      if (write_shift) begin
        tone_q <= shift_in;
      end else if (tone_slot == 2'(slot)) begin
        tone_q <= tone;
      end else begin
        tone_q <= '0;
      end
    end

    assign write_q[32*slot +: 32] = tone_q;
  end
endmodule
