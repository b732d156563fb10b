// Estimator datapath of one receive chain: read word, smoothing pipeline, write word.
module ltf_est_lane (
  input  logic              reset,
  input  logic              step_clk,
  input  logic              read_clk,
  input  logic [3:0]        write_clk,      // one per tone slot
  input  logic [3:0][127:0] rdata,          // capture registers, stream s half h at 2s+h
  input  logic [3:0]        read_load,      // one per tone slot
  input  logic [3:0][3:0]   read_select,    // one-hot per tone slot, none loads zero
  input  logic [31:0]       tone,
  input  logic [1:0]        tone_slot,
  input  logic              write_shift,
  input  logic              combine,
  input  logic              pilot_repair,   // flags for the next step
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
  // rq(v, 1, 16) of a 17-bit sum; only 65535 rounds out of range, and it is caught on the sum
  // itself so that the check runs beside the rounding increment.
  function automatic logic [15:0] halve(input logic signed [16:0] sum);
    logic signed [16:0] increment;
    logic [15:0]        shifted;
    increment = {16'd0, sum[0] & ~sum[16]};
    shifted = 16'((sum >>> 1) + increment);
    if (sum == 17'sd65535) begin
      return 16'h7fff;
    end
    return shifted;
  endfunction

  // Sum of the neighbours that lie inside the ranges, the other one counting as zero
  function automatic logic [33:0] neighbour_sum(input logic [31:0] left, input logic [31:0] right,
                                                input logic left_in, input logic right_in);
    logic [31:0]        left_part;
    logic [31:0]        right_part;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    left_part = left & {32{left_in}};
    right_part = right & {32{right_in}};
    sum_i = $signed(left_part[15:0]) + $signed(right_part[15:0]);
    sum_q = $signed(left_part[31:16]) + $signed(right_part[31:16]);
    return {sum_q, sum_i};
  endfunction

  // interp(): the halved sum with both neighbours inside, else the one neighbour or zero
  function automatic logic [31:0] interpolate(input logic [33:0] sum, input logic both);
    if (both) begin
      return {halve(sum[33:17]), halve(sum[16:0])};
    end
    return {sum[32:17], sum[15:0]};
  endfunction

  // STEP FLAGS
  logic pilot_repair_q;
  logic pilot_near_q;
  logic pilot_left_in_q;
  logic pilot_right_in_q;
  logic fill_q;
  logic fill_left_in_q;
  logic fill_right_in_q;
  logic centre_in_q;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      pilot_repair_q <= 1'b0;
      pilot_near_q <= 1'b0;
      pilot_left_in_q <= 1'b0;
      pilot_right_in_q <= 1'b0;
      fill_q <= 1'b0;
      fill_left_in_q <= 1'b0;
      fill_right_in_q <= 1'b0;
      centre_in_q <= 1'b0;
    end else begin
      pilot_repair_q <= pilot_repair;
      pilot_near_q <= pilot_near;
      pilot_left_in_q <= pilot_left_in;
      pilot_right_in_q <= pilot_right_in;
      fill_q <= fill;
      fill_left_in_q <= fill_left_in;
      fill_right_in_q <= fill_right_in;
      centre_in_q <= centre_in;
    end
  end

  // READ WORD
  logic [127:0] read_word;

  always_comb begin
    logic [127:0] bank_word;
    logic [15:0]  select_bits;
    read_word = '0;
    select_bits = read_select;
    for (int bank = 0; bank < 4; bank++) begin
      bank_word = rdata[bank];
      for (int slot = 0; slot < 4; slot++) begin
        if (select_bits[4*slot + bank]) begin
          read_word[32*slot +: 32] = read_word[32*slot +: 32] | bank_word[32*slot +: 32];
        end
      end
    end
  end

  // P-MATRIX COMBINE
  // y0 leaves the read word and y1 the write word, one tone a cycle. The sums are registered,
  // so each rounded result enters the top slot one cycle after its tone left the bottom one.
  logic [67:0] combine_q;                   // y0 - y1 and y0 + y1, Q above I
  logic [31:0] stream0_result;
  logic [31:0] stream1_result;

  always_ff @(posedge read_clk) begin
    combine_q[16:0] <= $signed(read_q[15:0]) - $signed(write_q[15:0]);
    combine_q[33:17] <= $signed(read_q[31:16]) - $signed(write_q[31:16]);
    combine_q[50:34] <= $signed(read_q[15:0]) + $signed(write_q[15:0]);
    combine_q[67:51] <= $signed(read_q[31:16]) + $signed(write_q[31:16]);
  end

  assign stream0_result = interpolate(combine_q[33:0], 1'b1);
  assign stream1_result = interpolate(combine_q[67:34], 1'b1);

  logic [127:0] read_shift;

  assign read_shift = {stream1_result, read_q[127:32]};

  always_ff @(posedge read_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (read_load[slot]) begin
        read_q[32*slot +: 32] <= read_word[32*slot +: 32];
      end else begin
        read_q[32*slot +: 32] <= read_shift[32*slot +: 32];
      end
    end
  end

  // PILOT REPAIR
  // Neighbour sum in one step, rounding and selection in the next
  logic [3:0][31:0] raw_q;                  // r[m-2] .. r[m+1], the head is r[m+2]
  logic [33:0]      pilot_sum_q;
  logic             pilot_both_q;
  logic             pilot_use_q;
  logic [31:0]      pilot_centre_q;
  logic [31:0]      repaired;

  always_ff @(posedge step_clk) begin
    raw_q <= {read_q[31:0], raw_q[3:1]};
    pilot_sum_q <= neighbour_sum(pilot_near_q ? raw_q[1] : raw_q[0], pilot_near_q ? raw_q[3] : read_q[31:0],
                                 pilot_left_in_q, pilot_right_in_q);
    pilot_both_q <= pilot_left_in_q && pilot_right_in_q;
    pilot_use_q <= pilot_repair_q;
    pilot_centre_q <= raw_q[2];
  end

  assign repaired = pilot_use_q ? interpolate(pilot_sum_q, pilot_both_q) : pilot_centre_q;

  // 2X INTERPOLATION
  logic [2:0][31:0] repaired_q;             // a[m-1], a[m], a[m+1]
  logic [33:0]      fill_sum_q;
  logic             fill_both_q;
  logic             fill_use_q;
  logic             fill_centre_in_q;
  logic [31:0]      fill_centre_q;
  logic [31:0]      filled;

  always_ff @(posedge step_clk) begin
    repaired_q <= {repaired, repaired_q[2:1]};
    fill_sum_q <= neighbour_sum(repaired_q[0], repaired_q[2], fill_left_in_q, fill_right_in_q);
    fill_both_q <= fill_left_in_q && fill_right_in_q;
    fill_use_q <= fill_q;
    fill_centre_in_q <= centre_in_q;
    fill_centre_q <= repaired_q[1];
  end

  always_comb begin
    filled = fill_use_q ? interpolate(fill_sum_q, fill_both_q) : fill_centre_q;
    if (!fill_centre_in_q) begin
      filled = '0;
    end
  end

  // TONE WINDOW
  logic [4:0][31:0] tap_q;                  // h[m-2] .. h[m+2]

  always_ff @(posedge step_clk) begin
    tap_q <= {filled, tap_q[4:1]};
  end

  // 5-TAP FILTER
  logic [31:0] result;

  for (genvar part = 0; part < 2; part++) begin : g_part
    ltf_est_filter u_filter (
      .reset      (reset),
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

  // WRITE WORD
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [31:0] shift_in;
    logic [31:0] tone_q;

    if (slot == 3) begin : g_top
      assign shift_in = combine ? stream0_result : result;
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
