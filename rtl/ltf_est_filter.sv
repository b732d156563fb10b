// Symmetric 5-tap smoothing filter for one part (I or Q) of one receive chain.
module ltf_est_filter (
  input  logic        reset,
  input  logic        clk,
  input  logic [15:0] tap_left2,
  input  logic [15:0] tap_left1,
  input  logic [15:0] tap_centre,
  input  logic [15:0] tap_right1,
  input  logic [15:0] tap_right2,
  input  logic [4:0]  tap_in,         // in(m-2) .. in(m+2) for the next step
  input  logic [11:0] c0,
  input  logic [11:0] c1,
  input  logic [11:0] c2,
  output logic [15:0] result
);
  // Row j of a radix-4 Booth product x * c, with its sign bit inverted so that every row is
  // positive; the rows of all products together are short of RowBias. The +1 that completes
  // the negation of row j-1 sits in the two free low bits of row j.
  function automatic logic [29:0] booth_row(input logic [16:0] x, input logic [11:0] c, input int j);
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [17:0] magnitude;
    logic [17:0] row;
    logic [29:0] shifted;
    digit = {c[2*j+1], c[2*j], (j == 0) ? 1'b0 : c[2*j-1]};
    one = digit[1] ^ digit[0];
    two = (digit == 3'b100) || (digit == 3'b011);
    magnitude = '0;
    if (one) begin
      magnitude = {x[16], x};
    end
    if (two) begin
      magnitude = {x, 1'b0};
    end
    row = magnitude ^ {18{digit[2]}};
    shifted = 30'({~row[17], row[16:0]}) << (2 * j);
    if (j > 0) begin
      shifted[2*j-2] = c[2*j-1];
    end
    return shifted;
  endfunction

  localparam logic [29:0] RowBias = 30'(-3 * ((1 << 17) + (1 << 19) + (1 << 21) + (1 << 23) + (1 << 25) + (1 << 27)));
  localparam logic [29:0] RoundBias = 30'(1 << 9);

  // PRE-ADD
  logic [4:0]         tap_in_q;
  logic [15:0]        outer1_left;
  logic [15:0]        outer1_right;
  logic [15:0]        outer2_left;
  logic [15:0]        outer2_right;
  logic signed [16:0] centre_q;
  logic signed [16:0] pair1_q;
  logic signed [16:0] pair2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_in_q <= '0;
    end else begin
      tap_in_q <= tap_in;
    end
  end

  // Taps mirrored at a range edge
  assign outer1_left = tap_in_q[1] ? tap_left1 : tap_right1;
  assign outer1_right = tap_in_q[3] ? tap_right1 : tap_left1;
  assign outer2_left = tap_in_q[0] ? tap_left2 : tap_right2;
  assign outer2_right = tap_in_q[4] ? tap_right2 : tap_left2;

  always_ff @(posedge clk) begin
    if (tap_in_q[2]) begin
      centre_q <= 17'($signed(tap_centre));
      pair1_q <= $signed(outer1_left) + $signed(outer1_right);
      pair2_q <= $signed(outer2_left) + $signed(outer2_right);
    end else begin
      centre_q <= '0;
      pair1_q <= '0;
      pair2_q <= '0;
    end
  end

  // PARTIAL PRODUCTS
  // Each group of nine rows and one vector of carries and biases is reduced to carry-save form;
  // the carry-propagate add waits for the next stage.
  function automatic logic [1:0][29:0] compress(input logic [29:0] first, input logic [29:0] second,
                                                input logic [29:0] third);
    logic [1:0][29:0] pair;
    pair[0] = first ^ second ^ third;
    pair[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return pair;
  endfunction

  function automatic logic [1:0][29:0] reduce(input logic [9:0][29:0] rows);
    logic [6:0][29:0] level1;
    logic [4:0][29:0] level2;
    logic [3:0][29:0] level3;
    logic [2:0][29:0] level4;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = level2[4:3];
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  logic [9:0][29:0] rows_a;
  logic [9:0][29:0] rows_b;
  logic [3:0][29:0] partial_q;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      rows_a[j] = booth_row(centre_q, c0, j);
      rows_b[j] = booth_row(pair2_q, c2, j);
    end
    for (int j = 0; j < 3; j++) begin
      rows_a[6+j] = booth_row(pair1_q, c1, j);
      rows_b[6+j] = booth_row(pair1_q, c1, j + 3);
    end
    // +1 of the last row of each product
    rows_a[9] = RowBias | RoundBias | (30'(c0[11]) << 10);
    rows_b[9] = (30'(c1[11] ^ c2[11]) << 10) | (30'(c1[11] & c2[11]) << 11);
  end

  always_ff @(posedge clk) begin
    partial_q[1:0] <= reduce(rows_a);
    partial_q[3:2] <= reduce(rows_b);
  end

  // SUM
  logic signed [29:0] total_q;

  always_ff @(posedge clk) begin
    total_q <= partial_q[0] + partial_q[1] + partial_q[2] + partial_q[3];
  end

  // ROUND AND SATURATE
  // total_q already holds t + 2^9; a negative t that ends on an exact tie needs one less.
  logic               tie_low;
  logic signed [19:0] scaled;

  assign tie_low = (total_q[9:0] == 10'd0) && (total_q[29] || (total_q[29:10] == 20'd0));
  assign scaled = total_q[29:10] - 20'(tie_low);

  always_comb begin
    if (scaled > 20'sd32767) begin
      result = 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      result = 16'h8000;
    end else begin
      result = scaled[15:0];
    end
  end
endmodule
