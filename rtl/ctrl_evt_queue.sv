// Event queue of eight 64-bit events with a sticky overflow flag.

module ctrl_evt_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        det_valid,
  input  logic [27:0] det_index,
  input  logic [26:0] det_power,
  input  logic        cfo_valid,
  input  logic [27:0] cfo_index,
  input  logic [15:0] cfo_theta,
  input  logic        tim_valid,
  input  logic [27:0] tim_index,
  input  logic [24:0] tim_metric,
  input  logic        fmt_evt_valid,
  input  logic [1:0]  fmt_evt_code,
  input  logic        done_evt_valid,
  input  logic [31:0] done_evt_payload,
  input  logic [27:0] sample_count,

  output logic        evt_tvalid,
  input  logic        evt_tready,
  output logic [63:0] evt_tdata,

  input  logic        overflow_clear,
  output logic        overflow,
  output logic [3:0]  level
);

  // The output register is one of the eight places, so the store holds seven.
  localparam int TYPES = 5;
  localparam int DEPTH = 7;

  function automatic logic [2:0] wrap_add(input logic [2:0] base, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    if (sum >= 4'(DEPTH)) begin
      wrap_add = 3'(sum - 4'(DEPTH));
    end else begin
      wrap_add = sum[2:0];
    end
  endfunction

  // ARRIVAL REGISTER
  logic [TYPES-1:0] arrive;
  logic [TYPES-1:0] arrive_q;
  logic [2:0]       rank [TYPES];
  logic [2:0]       rank_q [TYPES];         // arrivals of lower types in the same cycle
  logic [2:0]       total_q;
  logic             arrive_clk;
  logic [27:0]      det_index_q;
  logic [26:0]      det_power_q;
  logic [27:0]      cfo_index_q;
  logic [15:0]      cfo_theta_q;
  logic [27:0]      tim_index_q;
  logic [24:0]      tim_metric_q;
  logic [1:0]       fmt_code_q;
  logic [31:0]      done_payload_q;
  logic [27:0]      stamp_q;                // sample count at queue, for format and done

  assign arrive = {done_evt_valid, fmt_evt_valid, tim_valid, cfo_valid, det_valid};

  always_comb begin
    rank[0] = 3'd0;
    for (int kind = 1; kind < TYPES; kind++) begin
      rank[kind] = rank[kind - 1] + 3'(arrive[kind - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= '0;
      total_q  <= 3'd0;
    end else begin
      arrive_q <= arrive;
      total_q  <= rank[TYPES - 1] + 3'(arrive[TYPES - 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < TYPES; kind++) begin
      rank_q[kind] <= rank[kind];
    end
  end

  acq_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (|arrive),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    det_index_q    <= det_index;
    det_power_q    <= det_power;
    cfo_index_q    <= cfo_index;
    cfo_theta_q    <= cfo_theta;
    tim_index_q    <= tim_index;
    tim_metric_q   <= tim_metric;
    fmt_code_q     <= fmt_evt_code;
    done_payload_q <= done_evt_payload;
    stamp_q        <= sample_count;
  end

  // event words in type order: detect, CFO, timing, format, done
  logic [TYPES-1:0][63:0] event_word;

  assign event_word[0] = {4'd1, det_index_q, 5'd0, det_power_q};
  assign event_word[1] = {4'd2, cfo_index_q, {16{cfo_theta_q[15]}}, cfo_theta_q};
  assign event_word[2] = {4'd3, tim_index_q, 7'd0, tim_metric_q};
  assign event_word[3] = {4'd4, stamp_q, 30'd0, fmt_code_q};
  assign event_word[4] = {4'd5, stamp_q, done_payload_q};

  // ADMISSION
  logic        out_valid_q;
  logic [63:0] out_q;
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  count_q;
  logic [3:0]  room;
  logic [2:0]  accepted;
  logic        drop;

  assign level = 4'(count_q) + 4'(out_valid_q);
  assign room  = 4'd8 - level;

  // the first arrivals in type order take the free places, the later ones are dropped
  assign accepted = 4'(total_q) > room ? 3'(room) : total_q;
  assign drop     = 4'(total_q) > room;

  // STORE
  logic [DEPTH-1:0]       store_write;
  logic [DEPTH-1:0][63:0] store_data;
  wire  [DEPTH-1:0][63:0] store_q;
  logic [2:0]             entry_offset [DEPTH];

  // Entry tail + n takes the arrival of rank n, so the data select needs only registered ranks and the tail.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_offset[entry] = wrap_add(3'(entry), 3'(DEPTH) - tail_q);
      store_write[entry]  = entry_offset[entry] < accepted;
      store_data[entry]   = 64'd0;
      for (int kind = 0; kind < TYPES; kind++) begin
        if (arrive_q[kind] && rank_q[kind] == entry_offset[entry]) begin
          store_data[entry] = event_word[kind];
        end
      end
    end
  end

  // Store entries have no reset and are read only after a write, so their gates are not forced on in reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= store_data[entry];
    end

    assign store_q[entry] = word_q;
  end

  // OUTPUT REGISTER
  logic refill;

  assign refill = count_q != 3'd0 && (!out_valid_q || evt_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_q       <= 64'd0;
    end else if (refill) begin
      out_valid_q <= 1'b1;
      out_q       <= store_q[head_q];
    end else if (evt_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign evt_tvalid = out_valid_q;
  assign evt_tdata  = out_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= 3'd0;
      tail_q  <= 3'd0;
      count_q <= 3'd0;
    end else begin
      head_q  <= wrap_add(head_q, 3'(refill));
      tail_q  <= wrap_add(tail_q, accepted);
      count_q <= count_q + accepted - 3'(refill);
    end
  end

  // OVERFLOW FLAG
  logic clear_seen_q;
  logic clear;
  logic overflow_q;

  // The clear comes from aclk and lasts two clk cycles. Only its first cycle clears the flag, so that an
  // overflow in the second cycle stays set.
  assign clear = overflow_clear & !clear_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
      overflow_q   <= 1'b0;
    end else begin
      clear_seen_q <= overflow_clear;
      overflow_q   <= drop | (overflow_q & !clear);
    end
  end

  assign overflow = overflow_q;

endmodule
