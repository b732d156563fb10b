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
  logic [6:1] pipe_q;   // cycles after raw_valid

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      raw_valid <= 1'b0;
      sample_count <= '0;
      pipe_q <= '0;
    end else begin
      raw_valid <= smp_valid_q;
      sample_count <= sample_count + 28'(raw_valid);
      pipe_q <= {pipe_q[5:1], raw_valid};
    end
  end

  assign raw_data = smp_data_q;
  assign raw_index = sample_count;

  // NCO
  logic        load_pending_q;
  logic [27:0] load_index_q;
  logic [23:0] load_increment_q;
  logic [23:0] phase_q;
  logic [23:0] increment_q;
  logic [9:0]  address_q;
  logic        load_now;

  assign load_now = load_pending_q && (sample_count == load_index_q);

  always_ff @(posedge clk) begin
    if (cfo_valid) begin
      load_index_q <= cfo_index + 28'd8;
      load_increment_q <= {{7{cfo_theta[15]}}, cfo_theta, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_pending_q <= 1'b0;
      phase_q <= '0;
      increment_q <= '0;
    end else begin
      if (raw_valid) begin
        if (load_now) begin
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

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      address_q <= load_now ? 10'd0 : phase_q[23:14];
      ltf_index <= sample_count;
    end
  end

  // SINE TABLE
  // Quarter-wave table: the odd quadrants read it mirrored, the lower half-turn negates sine.
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;
  logic [10:0] sine_value;
  logic [10:0] cosine_value;
  logic [10:0] sine_magnitude_q;
  logic [10:0] cosine_magnitude_q;
  logic        sine_negative_q;
  logic        cosine_negative_q;
  logic [11:0] sine_q;
  logic [11:0] cosine_q;

  assign sine_index = address_q[8] ? 9'd256 - 9'(address_q[7:0]) : 9'(address_q[7:0]);
  assign cosine_index = address_q[8] ? 9'(address_q[7:0]) : 9'd256 - 9'(address_q[7:0]);

  nco_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_value)
  );

  nco_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_value)
  );

  always_ff @(posedge clk) begin
    sine_magnitude_q <= sine_value;
    cosine_magnitude_q <= cosine_value;
    sine_negative_q <= address_q[9];
    cosine_negative_q <= address_q[9] ^ address_q[8];
  end

  always_ff @(posedge clk) begin
    sine_q <= sine_negative_q ? -12'(sine_magnitude_q) : 12'(sine_magnitude_q);
    cosine_q <= cosine_negative_q ? -12'(cosine_magnitude_q) : 12'(cosine_magnitude_q);
  end

  // DEROTATION
  // One complex multiplier serves chain 0 and then chain 1. Each 12 x 12 product is split at
  // bit 6 of the table value into two partial products, which are added in the second stage.
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [17:0] ic_high_q;
  logic signed [17:0] ic_low_q;
  logic signed [17:0] qs_high_q;
  logic signed [17:0] qs_low_q;
  logic signed [17:0] qc_high_q;
  logic signed [17:0] qc_low_q;
  logic signed [17:0] is_high_q;
  logic signed [17:0] is_low_q;
  logic signed [24:0] y_i_q;
  logic signed [24:0] y_q_q;

  assign x_i = signed'(pipe_q[4] ? smp_data_q[35:24] : smp_data_q[11:0]);
  assign x_q = signed'(pipe_q[4] ? smp_data_q[47:36] : smp_data_q[23:12]);
  assign cosine_high = signed'(cosine_q[11:6]);
  assign cosine_low = signed'({1'b0, cosine_q[5:0]});
  assign sine_high = signed'(sine_q[11:6]);
  assign sine_low = signed'({1'b0, sine_q[5:0]});

  always_ff @(posedge clk) begin
    ic_high_q <= 18'(x_i * cosine_high);
    ic_low_q <= 18'(x_i * cosine_low);
    qs_high_q <= 18'(x_q * sine_high);
    qs_low_q <= 18'(x_q * sine_low);
    qc_high_q <= 18'(x_q * cosine_high);
    qc_low_q <= 18'(x_q * cosine_low);
    is_high_q <= 18'(x_i * sine_high);
    is_low_q <= 18'(x_i * sine_low);
  end

  always_ff @(posedge clk) begin
    y_i_q <= ((25'(ic_high_q) + 25'(qs_high_q)) <<< 6) + 25'(ic_low_q) + 25'(qs_low_q);
    y_q_q <= ((25'(qc_high_q) - 25'(is_high_q)) <<< 6) + 25'(qc_low_q) - 25'(is_low_q);
  end

  // REQUANTIZATION
  // rq(y, 15, 8): add 2^14, less one for a negative value, shift, then saturate.
  logic signed [25:0] biased_i;
  logic signed [25:0] biased_q;
  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;
  logic [7:0]         z_i;
  logic [7:0]         z_q;

  assign biased_i = 26'(y_i_q) + 26'sd16383 + 26'(!y_i_q[24]);
  assign biased_q = 26'(y_q_q) + 26'sd16383 + 26'(!y_q_q[24]);
  assign shifted_i = biased_i[25:15];
  assign shifted_q = biased_q[25:15];
  assign z_i = (shifted_i > 11'sd127) ? 8'h7f : (shifted_i < -11'sd128) ? 8'h80 : shifted_i[7:0];
  assign z_q = (shifted_q > 11'sd127) ? 8'h7f : (shifted_q < -11'sd128) ? 8'h80 : shifted_q[7:0];

  always_ff @(posedge clk) begin
    if (pipe_q[5]) begin
      ltf_data[15:0] <= {z_q, z_i};
    end
    if (pipe_q[6]) begin
      ltf_data[31:16] <= {z_q, z_i};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ltf_valid <= 1'b0;
    end else begin
      ltf_valid <= pipe_q[6];
    end
  end

endmodule
