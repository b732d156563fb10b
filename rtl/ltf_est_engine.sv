// Smoothing sequencer shared by the two engines, which step together on their own chains.
module ltf_est_engine (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              packet_4x,
  input  logic              packet_two,
  input  logic [1:0]        packet_bandwidth,
  input  logic [31:0][10:0] pilot_list,
  input  logic [5:0]        pilot_count,
  input  logic [175:0]      cfg_range_start,
  input  logic [175:0]      cfg_range_end,
  input  logic [15:0]       cfg_range_en,
  input  logic [1:0]        port_take,
  output logic              running,
  output logic              step,
  output logic [3:0]        sram_pairs,
  output logic              sram_write,
  output logic              sram_half,
  output logic [7:0]        sram_addr,
  output logic              next_read_load,   // read word controls for the next cycle
  output logic [3:0]        next_read_select,
  output logic              pilot_repair,
  output logic              pilot_near,
  output logic              pilot_left_in,
  output logic              pilot_right_in,
  output logic              fill,
  output logic              fill_left_in,
  output logic              fill_right_in,
  output logic              centre_in,
  output logic [4:0]        tap_in,
  output logic              done_evt_valid,
  output logic [31:0]       done_evt_payload
);
  // A pass walks 2048 tones and 8 empty positions, which keep the two passes apart in the
  // windows. Positions are counted on the read side. A tone reaches the write word 15 steps
  // after the read of its word plus its place in the word, so a word is written 19 steps after
  // it was read, in the one step of four that neither reads nor waits for read data.
  localparam logic [11:0] PassEnd = 12'd2055;
  localparam int WriteLag = 19;
  localparam logic [11:0] WriteStart = 12'(2056 - WriteLag);
  localparam logic [11:0] LastWord = 12'd2044;

  // COUNTERS
  logic [1:0]  read_pass_q;
  logic [11:0] read_pos_q;
  logic [1:0]  write_pass_q;
  logic [11:0] write_pos_q;
  logic        running_next;
  logic [1:0]  read_pass_next;
  logic [11:0] read_pos_next;
  logic        read_live;
  logic        read_now;
  logic        write_now;
  logic        access_half;
  logic        last_write;

  assign read_live = !read_pos_q[11] && (read_pass_q == 2'd0 || (read_pass_q == 2'd1 && packet_two));
  assign read_now = read_live && read_pos_q[1:0] == 2'd0;
  assign write_now = !write_pos_q[11] && !write_pass_q[1] && write_pos_q[1:0] == 2'd0;
  assign access_half = read_now ? !read_pos_q[10] : !write_pos_q[10];

  // The estimate port wins the SRAM, so the step waits a cycle.
  assign step = running && !((read_now || write_now) && port_take[access_half]);
  assign last_write = write_now && write_pass_q == 2'd1 && write_pos_q == LastWord;

  always_comb begin
    running_next = running;
    read_pass_next = read_pass_q;
    read_pos_next = read_pos_q;
    if (reset) begin
      running_next = 1'b0;
      read_pass_next = '0;
      read_pos_next = '0;
    end else if (start) begin
      running_next = 1'b1;
      read_pass_next = 2'd0;
      read_pos_next = 12'd0;
    end else if (step) begin
      if (last_write) begin
        running_next = 1'b0;
      end
      if (read_pos_q == PassEnd) begin
        read_pos_next = 12'd0;
        read_pass_next = read_pass_q + 2'd1;
      end else begin
        read_pos_next = read_pos_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    running <= running_next;
    read_pass_q <= read_pass_next;
    read_pos_q <= read_pos_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pass_q <= '0;
      write_pos_q <= '0;
    end else if (start) begin
      write_pass_q <= 2'd3;
      write_pos_q <= WriteStart;
    end else if (step) begin
      if (write_pos_q == PassEnd) begin
        write_pos_q <= 12'd0;
        write_pass_q <= write_pass_q + 2'd1;
      end else begin
        write_pos_q <= write_pos_q + 12'd1;
      end
    end
  end

  // SRAM REQUESTS
  // Engine c works on pair 2c + stream, so both engines share one request.
  always_comb begin
    sram_pairs = '0;
    sram_write = 1'b0;
    sram_half = 1'b0;
    sram_addr = '0;
    if (step && read_now) begin
      sram_pairs = read_pass_q[0] ? 4'b1010 : 4'b0101;
      sram_half = !read_pos_q[10];
      sram_addr = read_pos_q[9:2];
    end
    if (step && write_now) begin
      sram_pairs = write_pass_q[0] ? 4'b1010 : 4'b0101;
      sram_write = 1'b1;
      sram_half = !write_pos_q[10];
      sram_addr = write_pos_q[9:2];
    end
  end

  // READ WORD CONTROLS
  // Two steps after the read, with no SRAM access in between, the word sits in the capture register.
  // The load and select are decoded from the next counter state because the datapath registers them
  // in many copies to spread the fanout over the read word. packet_two holds from the drain through
  // smoothing, so its current value serves for the next cycle whenever the engine loads.
  logic next_read_live;

  assign next_read_live = !read_pos_next[11] && (read_pass_next == 2'd0 || (read_pass_next == 2'd1 && packet_two));
  assign next_read_load = running_next && read_pos_next[1:0] == 2'd2;
  assign next_read_select = next_read_live ? 4'(1 << {read_pass_next[0], !read_pos_next[10]}) : 4'd0;

  // TONE FLAGS
  logic [10:0] tone;
  logic        tone_live;
  logic        in_range;
  logic        pilot_hit;
  logic [5:0]  pilot_ptr_q;
  logic [12:0] in_q;                     // in(t-1) .. in(t-13) during step t
  logic [3:0]  pilot_q;

  assign tone = {!read_pos_q[10], read_pos_q[9:0]};
  assign tone_live = !read_pos_q[11] && !read_pass_q[1];

  // Range set of the packet's bandwidth, registered because the configuration is far away and
  // every comparator hangs on the selection
  logic [3:0][10:0] range_first;
  logic [3:0][10:0] range_last;
  logic [3:0]       range_enable;

  always_ff @(posedge clk) begin
    case (packet_bandwidth)
      2'd0: begin
        range_first <= cfg_range_start[43:0];
        range_last <= cfg_range_end[43:0];
        range_enable <= cfg_range_en[3:0];
      end
      2'd1: begin
        range_first <= cfg_range_start[87:44];
        range_last <= cfg_range_end[87:44];
        range_enable <= cfg_range_en[7:4];
      end
      2'd2: begin
        range_first <= cfg_range_start[131:88];
        range_last <= cfg_range_end[131:88];
        range_enable <= cfg_range_en[11:8];
      end
      default: begin
        range_first <= cfg_range_start[175:132];
        range_last <= cfg_range_end[175:132];
        range_enable <= cfg_range_en[15:12];
      end
    endcase
  end

  always_comb begin
    in_range = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (range_enable[j] && $signed(tone) >= $signed(range_first[j]) && $signed(tone) <= $signed(range_last[j])) begin
        in_range = 1'b1;
      end
    end
    in_range = in_range && tone_live;
  end

  logic [10:0] pilot_next;

  always_comb begin
    pilot_next = '0;
    for (int index = 0; index < 32; index++) begin
      pilot_next = pilot_next | (pilot_list[index] & {11{pilot_ptr_q[4:0] == 5'(index)}});
    end
  end

  assign pilot_hit = tone_live && packet_two && pilot_ptr_q < pilot_count && pilot_next == tone;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pilot_ptr_q <= '0;
      in_q <= '0;
      pilot_q <= '0;
    end else if (step) begin
      in_q <= {in_q[11:0], in_range};
      pilot_q <= {pilot_q[2:0], pilot_hit};
      if (read_pos_q == PassEnd) begin
        pilot_ptr_q <= '0;
      end else if (pilot_hit) begin
        pilot_ptr_q <= pilot_ptr_q + 6'd1;
      end
    end
  end

  // In step t pilot repair sums the neighbours of tone t-5, the 2x fill those of t-8, and the
  // filter takes t-12. The flags leave one step early because every lane and filter keeps its
  // own copy of them.
  assign pilot_repair = pilot_q[3];
  assign pilot_near = packet_4x;
  assign pilot_left_in = packet_4x ? in_q[4] : in_q[5];
  assign pilot_right_in = packet_4x ? in_q[2] : in_q[1];
  assign fill = !packet_4x && !read_pos_q[0];
  assign fill_left_in = in_q[7];
  assign fill_right_in = in_q[5];
  assign centre_in = in_q[6];
  assign tap_in = {in_q[8], in_q[9], in_q[10], in_q[11], in_q[12]};

  // DONE EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      done_evt_valid <= 1'b0;
      done_evt_payload <= '0;
    end else begin
      done_evt_valid <= step && last_write;
      done_evt_payload <= {26'd0, packet_bandwidth, 2'd0, packet_4x, packet_two};
    end
  end
endmodule
