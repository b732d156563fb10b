// Sample input registers, NCO and derotation of both chains for the L-LTF path.

module smp_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,

  input  logic        cfo_valid,
  input  logic [15:0] cfo_theta,
  input  logic [27:0] cfo_index,

  output logic        raw_valid,
  output logic [47:0] raw_data,
  output logic [27:0] raw_index,

  output logic        ltf_valid,
  output logic [31:0] ltf_data,
  output logic [27:0] ltf_index,

  output logic [27:0] sample_count
);

  // RESET DISTRIBUTION
  logic rst_q;    // active low

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INPUT REGISTERS
  // The data register loads only with a sample and holds it for the 7 cycles until the next one.
  logic        smp_valid_q;
  logic [47:0] smp_data_q;

  always_ff @(posedge clk) begin
    smp_valid_q <= smp_valid;
    if (smp_valid) begin
      smp_data_q <= smp_data;
    end
  end

  // SAMPLE ACCEPT
  logic [7:1] pipe_q;   // cycles after raw_valid

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      raw_valid <= 1'b0;
      sample_count <= '0;
      pipe_q <= '0;
    end else begin
      raw_valid <= smp_valid_q;
      sample_count <= sample_count + 28'(raw_valid);
      pipe_q <= {pipe_q[6:1], raw_valid};
    end
  end

  assign raw_data = smp_data_q;
  assign raw_index = sample_count;

  // NCO
  // The load compare is registered ahead of the sample, so the table lookup fits in the accept cycle.
  logic        load_pending_q;
  logic [27:0] load_index_q;
  logic [23:0] load_increment_q;
  logic        load_match_q;
  logic [23:0] phase_q;
  logic [23:0] increment_q;
  logic [9:0]  address;

  always_ff @(posedge clk) begin
    if (cfo_valid) begin
      load_index_q <= cfo_index + 28'd8;
      load_increment_q <= {{7{cfo_theta[15]}}, cfo_theta, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_pending_q <= 1'b0;
      load_match_q <= 1'b0;
      phase_q <= '0;
      increment_q <= '0;
    end else begin
      load_match_q <= load_pending_q && (sample_count == load_index_q);
      if (raw_valid) begin
        if (load_match_q) begin
          phase_q <= load_increment_q;
          increment_q <= load_increment_q;
          load_pending_q <= 1'b0;
        end else begin
          phase_q <= phase_q + increment_q;
        end
      end
      if (cfo_valid) begin
        load_pending_q <= 1'b1;
      end
    end
  end

  assign address = load_match_q ? 10'd0 : phase_q[23:14];

  // SINE TABLE
  // One quarter-wave table gives the sine in the accept cycle and the cosine in the next.
  // The odd quadrants read it mirrored, and the signs go with the magnitudes to the multipliers.
  logic [9:0]  address_q;
  logic [8:0]  table_address;
  logic        mirror;
  logic [8:0]  table_index;
  logic [10:0] table_value;
  logic [10:0] sine_q;
  logic [10:0] cosine_q;
  logic        sine_negative_q;
  logic        cosine_negative_q;

  assign table_address = pipe_q[1] ? address_q[8:0] : address[8:0];
  assign mirror = table_address[8] ^ pipe_q[1];
  assign table_index = mirror ? 9'd256 - 9'(table_address[7:0]) : 9'(table_address[7:0]);

  nco_sine_rom u_sine_rom (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      address_q <= address;
      sine_q <= table_value;
      sine_negative_q <= address[9];
    end
    if (pipe_q[1]) begin
      cosine_q <= table_value;
      cosine_negative_q <= address_q[9] ^ address_q[8];
    end
    if (pipe_q[7]) begin
      ltf_index <= sample_count - 28'd1;
    end
  end

  // DEROTATION
  // Two multipliers form one output part a cycle: chain 0 I and Q, then chain 1 I and Q.
  // The sample register holds its value until the chain 1 operands are taken.
  //   yI = xI * COS + xQ * SIN      yQ = xQ * COS - xI * SIN
  // Each 12 x 11 product is split at bit 6 of the table magnitude into two partial products,
  // which are added in the second stage.
  logic               step_chain;
  logic               step_q_part;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] a1;
  logic signed [11:0] a2;
  logic signed [16:0] m1_high_q;
  logic signed [17:0] m1_low_q;
  logic signed [16:0] m2_high_q;
  logic signed [17:0] m2_low_q;
  logic               negate1_q;
  logic               negate2_q;
  logic signed [23:0] first_product;
  logic signed [23:0] second_product;
  logic signed [24:0] y_q;

  assign step_chain = pipe_q[4] | pipe_q[5];
  assign step_q_part = pipe_q[3] | pipe_q[5];

  assign x_i = signed'(step_chain ? smp_data_q[35:24] : smp_data_q[11:0]);
  assign x_q = signed'(step_chain ? smp_data_q[47:36] : smp_data_q[23:12]);
  assign a1 = step_q_part ? x_q : x_i;
  assign a2 = step_q_part ? x_i : x_q;

  always_ff @(posedge clk) begin
    m1_high_q <= 17'(a1 * signed'({1'b0, cosine_q[10:6]}));
    m1_low_q <= 18'(a1 * signed'({1'b0, cosine_q[5:0]}));
    m2_high_q <= 17'(a2 * signed'({1'b0, sine_q[10:6]}));
    m2_low_q <= 18'(a2 * signed'({1'b0, sine_q[5:0]}));
    negate1_q <= cosine_negative_q;
    negate2_q <= sine_negative_q ^ step_q_part;
  end

  assign first_product = (24'(m1_high_q) <<< 6) + 24'(m1_low_q);
  assign second_product = (24'(m2_high_q) <<< 6) + 24'(m2_low_q);

  always_ff @(posedge clk) begin
    y_q <= (negate1_q ? -25'(first_product) : 25'(first_product))
         + (negate2_q ? -25'(second_product) : 25'(second_product));
  end

  // REQUANTIZATION
  // rq(y, 15, 8): add 2^14, less one for a negative value, shift, then saturate.
  logic signed [25:0] biased;
  logic signed [10:0] shifted;
  logic [7:0]         z;

  assign biased = 26'(y_q) + 26'sd16383 + 26'(!y_q[24]);
  assign shifted = biased[25:15];
  assign z = (shifted > 11'sd127) ? 8'h7f : (shifted < -11'sd128) ? 8'h80 : shifted[7:0];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (pipe_q[4+part]) begin
        ltf_data[8*part +: 8] <= z;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ltf_valid <= 1'b0;
    end else begin
      ltf_valid <= pipe_q[7];
    end
  end

endmodule
