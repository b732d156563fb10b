// HE-LTF channel estimator with its eight estimate SRAMs and the estimate port.
module ltf_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tone_valid,
  input  logic [63:0]  tone_data,
  input  logic [19:0]  tone_user,
  input  logic         tone_last,
  output logic         est_room,
  input  logic         est_req,
  input  logic [10:0]  est_addr,
  output logic [127:0] est_data,
  input  logic [11:0]  cfg_c0,
  input  logic [11:0]  cfg_c1,
  input  logic [11:0]  cfg_c2,
  input  logic [175:0] cfg_range_start,
  input  logic [175:0] cfg_range_end,
  input  logic [15:0]  cfg_range_en,
  output logic         done_evt_valid,
  output logic [31:0]  done_evt_payload,
  output logic         busy
);
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ESTIMATE PORT
  logic              port_valid;
  logic [8:0]        port_word;
  logic [1:0]        port_take;
  logic [7:0][127:0] capture_q;

  assign port_take = {port_valid && port_word[8], port_valid && !port_word[8]};

  ltf_est_port u_port (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .est_req    (est_req),
    .est_addr   (est_addr),
    .read_valid (port_valid),
    .read_word  (port_word),
    .rdata      (capture_q),
    .est_data   (est_data)
  );

  // CAPTURE
  logic [63:0]       head_data;
  logic [1:0]        head_slot;
  logic [3:0]        capture_slot_enable;
  logic              capture_combine;
  logic              capture_read_load;
  logic [3:0]        capture_read_select;
  logic              from_read;
  logic [3:0]        capture_pairs;
  logic              capture_write;
  logic              capture_half;
  logic [7:0]        capture_addr;
  logic              smooth_start;
  logic              packet_4x;
  logic              packet_two;
  logic [1:0]        packet_bandwidth;
  logic [31:0][10:0] pilot_list;
  logic [5:0]        pilot_count;

  ltf_est_capture u_capture (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .tone_valid       (tone_valid),
    .tone_data        (tone_data),
    .tone_user        (tone_user),
    .tone_last        (tone_last),
    .est_room         (est_room),
    .port_take        (port_take),
    .head_data        (head_data),
    .head_slot        (head_slot),
    .slot_enable      (capture_slot_enable),
    .combine          (capture_combine),
    .read_load        (capture_read_load),
    .read_select      (capture_read_select),
    .from_read        (from_read),
    .sram_pairs       (capture_pairs),
    .sram_write       (capture_write),
    .sram_half        (capture_half),
    .sram_addr        (capture_addr),
    .smooth_start     (smooth_start),
    .smooth_done      (done_evt_valid),
    .packet_4x        (packet_4x),
    .packet_two       (packet_two),
    .packet_bandwidth (packet_bandwidth),
    .pilot_list       (pilot_list),
    .pilot_count      (pilot_count)
  );

  // SMOOTHING SEQUENCER
  logic       step;
  logic [3:0] engine_pairs;
  logic       engine_write;
  logic       engine_half;
  logic [7:0] engine_addr;
  logic       engine_next_load;
  logic [3:0] engine_next_select;
  logic       pilot_repair;
  logic       pilot_near;
  logic       pilot_left_in;
  logic       pilot_right_in;
  logic       fill;
  logic       fill_left_in;
  logic       fill_right_in;
  logic       centre_in;
  logic [4:0] tap_in;

  ltf_est_engine u_engine (
    .clk              (clk),
    .reset            (reset_q),
    .start            (smooth_start),
    .packet_4x        (packet_4x),
    .packet_two       (packet_two),
    .packet_bandwidth (packet_bandwidth),
    .pilot_list       (pilot_list),
    .pilot_count      (pilot_count),
    .cfg_range_start  (cfg_range_start),
    .cfg_range_end    (cfg_range_end),
    .cfg_range_en     (cfg_range_en),
    .port_take        (port_take),
    .running          (busy),
    .step             (step),
    .sram_pairs       (engine_pairs),
    .sram_write       (engine_write),
    .sram_half        (engine_half),
    .sram_addr        (engine_addr),
    .next_read_load   (engine_next_load),
    .next_read_select (engine_next_select),
    .pilot_repair     (pilot_repair),
    .pilot_near       (pilot_near),
    .pilot_left_in    (pilot_left_in),
    .pilot_right_in   (pilot_right_in),
    .fill             (fill),
    .fill_left_in     (fill_left_in),
    .fill_right_in    (fill_right_in),
    .centre_in        (centre_in),
    .tap_in           (tap_in),
    .done_evt_valid   (done_evt_valid),
    .done_evt_payload (done_evt_payload)
  );

  // DATAPATH CLOCKS
  logic       step_clk;
  logic       read_clk;
  logic [3:0] write_clk;
  logic       write_shift;

  acq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step || reset_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_read_load || capture_combine || step || reset_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_write_gate
    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_slot_enable[slot] || step || reset_q),
      .test_enable (scan_en),
      .gated_clk   (write_clk[slot])
    );
  end

  assign write_shift = capture_combine || busy;

  // READ WORD CONTROLS
  // Each read word load and select drives 256 muxes, so the engine's part is registered once per chain and
  // tone slot from the engine's next state and merged with the capture's part next to the slot.
  logic [1:0][3:0]       engine_load_q;
  logic [1:0][3:0][3:0]  engine_select_q;
  logic [1:0][3:0]       read_load;
  logic [1:0][3:0][3:0]  read_select;

  for (genvar chain = 0; chain < 2; chain++) begin : g_read_control
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        engine_load_q[chain][slot] <= engine_next_load;
        engine_select_q[chain][slot] <= engine_next_select;
      end

      assign read_load[chain][slot] = capture_read_load || engine_load_q[chain][slot];
      assign read_select[chain][slot] = capture_read_load ? capture_read_select : engine_select_q[chain][slot];
    end
  end

  // DATAPATH
  // The coefficients come a long way from the configuration registers and fan out to every
  // Booth row, so they are taken into a local register first.
  logic [11:0]       c0_q;
  logic [11:0]       c1_q;
  logic [11:0]       c2_q;
  logic [1:0][127:0] read_word;

  always_ff @(posedge clk) begin
    c0_q <= cfg_c0;
    c1_q <= cfg_c1;
    c2_q <= cfg_c2;
  end

  logic [1:0][127:0] write_word;

  for (genvar chain = 0; chain < 2; chain++) begin : g_lane
    ltf_est_lane u_lane (
      .reset          (reset_q),
      .step_clk       (step_clk),
      .read_clk       (read_clk),
      .write_clk      (write_clk),
      .rdata          (capture_q[4*chain +: 4]),
      .read_load      (read_load[chain]),
      .read_select    (read_select[chain]),
      .tone           (head_data[32*chain +: 32]),
      .tone_slot      (head_slot),
      .write_shift    (write_shift),
      .combine        (capture_combine),
      .pilot_repair   (pilot_repair),
      .pilot_near     (pilot_near),
      .pilot_left_in  (pilot_left_in),
      .pilot_right_in (pilot_right_in),
      .fill           (fill),
      .fill_left_in   (fill_left_in),
      .fill_right_in  (fill_right_in),
      .centre_in      (centre_in),
      .tap_in         (tap_in),
      .c0             (c0_q),
      .c1             (c1_q),
      .c2             (c2_q),
      .read_q         (read_word[chain]),
      .write_q        (write_word[chain])
    );
  end

  // SRAMS
  // The estimate port takes every SRAM of its half; capture and smoothing never run together.
  logic [3:0] user_pairs;
  logic       user_write;
  logic       user_half;
  logic [7:0] user_addr;

  assign user_pairs = capture_pairs | engine_pairs;
  assign user_write = capture_write | engine_write;
  assign user_half = capture_half | engine_half;
  assign user_addr = capture_addr | engine_addr;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         user;
      logic         ce;
      logic         we;
      logic [7:0]   addr;
      logic [127:0] wdata;
      logic [127:0] rdata;
      logic         return_q;
      logic         capture_clk;
      logic [127:0] word_q;

      assign user = user_pairs[pair] && user_half == 1'(half);
      assign ce = port_take[half] || user;
      assign we = !port_take[half] && user && user_write;
      assign addr = port_take[half] ? port_word[7:0] : user_addr;

      if (pair % 2 == 0) begin : g_stream0
        assign wdata = write_word[pair/2];
      end else begin : g_stream1
        assign wdata = from_read ? read_word[pair/2] : write_word[pair/2];
      end

      acq_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata)
      );

      // Read data goes straight into the capture register, which loads only on a read's return.
      always_ff @(posedge clk) begin
        if (reset_q) begin
          return_q <= 1'b0;
        end else begin
          return_q <= ce && !we;
        end
      end

      acq_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (return_q || reset_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        word_q <= rdata;
      end

      assign capture_q[2*pair+half] = word_q;
    end
  end
endmodule
