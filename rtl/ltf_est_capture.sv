// HE-LTF capture: tone buffer, symbol tracking, word assembly, P-matrix write-back and pilot list.
module ltf_est_capture (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              tone_valid,
  input  logic [63:0]       tone_data,
  input  logic [19:0]       tone_user,
  input  logic              tone_last,
  output logic              est_room,
  input  logic [1:0]        port_take,      // the estimate port holds this half in this cycle
  output logic [63:0]       head_data,
  output logic [1:0]        head_slot,
  output logic [3:0]        slot_enable,
  output logic              combine,
  output logic              read_load,
  output logic [3:0]        read_select,
  output logic              from_read,      // stream-1 pairs take the read word
  output logic [3:0]        sram_pairs,
  output logic              sram_write,
  output logic              sram_half,
  output logic [7:0]        sram_addr,
  output logic              smooth_start,
  input  logic              smooth_done,
  output logic              packet_4x,
  output logic              packet_two,
  output logic [1:0]        packet_bandwidth,
  output logic [31:0][10:0] pilot_list,
  output logic [5:0]        pilot_count
);
  localparam int Depth = 8;
  localparam logic [2:0] KindLtf = 3'd4;

  typedef enum logic [2:0] {
    Idle,
    Symbol0,
    Wait1,
    Symbol1,
    Drain,
    Smooth
  } capture_state_t;

  typedef enum logic [2:0] {
    Free,
    Read,
    Return,
    Load,
    Combine,
    Write
  } merge_state_t;

  capture_state_t state_q;
  capture_state_t state_next;

  // TONE BUFFER
  // Eight entries behind a head register, so that the decode of the head tone starts at a flop.
  logic [Depth-1:0][84:0] entry_q;
  logic [Depth-1:0]       entry_clk;
  logic [2:0]             write_ptr_q;
  logic [2:0]             read_ptr_q;
  logic [3:0]             count_q;            // entries behind the head
  logic [3:0]             count_next;
  logic [84:0]            buffered;
  logic                   pop;
  logic                   head_load;
  logic                   bypass;
  logic                   buffer_read;
  logic                   buffer_write;
  logic                   head_clk;
  logic                   head_valid;
  logic                   head_valid_next;
  logic [84:0]            head;

  assign head_load = pop || !head_valid;
  assign bypass = head_load && count_q == 4'd0 && tone_valid;
  assign buffer_read = head_load && count_q != 4'd0;
  assign buffer_write = tone_valid && !bypass;
  assign count_next = count_q + 4'(buffer_write) - 4'(buffer_read);
  assign head_valid_next = buffer_read || bypass || (head_valid && !pop);

  for (genvar index = 0; index < Depth; index++) begin : g_entry
    logic [84:0] value_q;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_write && write_ptr_q == 3'(index)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      value_q <= {tone_last, tone_user, tone_data};
    end

    assign entry_q[index] = value_q;
  end

  always_comb begin
    buffered = '0;
    for (int index = 0; index < Depth; index++) begin
      buffered = buffered | (entry_q[index] & {85{read_ptr_q == 3'(index)}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(buffer_write);
      read_ptr_q <= read_ptr_q + 3'(buffer_read);
      count_q <= count_next;
      head_valid <= head_valid_next;
    end
  end

  acq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count_q != 4'd0) begin
      head <= buffered;
    end else begin
      head <= {tone_last, tone_user, tone_data};
    end
  end

  // The tone port register follows est_room a cycle later and up to four tones are in flight
  // behind it, so room is offered only while five places are free.
  always_ff @(posedge clk) begin
    if (reset) begin
      est_room <= 1'b0;
    end else begin
      est_room <= (count_next + 4'(head_valid_next) <= 4'(Depth - 4)) && (state_next != Drain) && (state_next != Smooth);
    end
  end

  // HEAD TONE
  logic [10:0] head_index;
  logic        head_pilot;
  logic [2:0]  head_kind;
  logic        head_4x;
  logic        head_number;
  logic        head_two;
  logic [1:0]  head_bandwidth;
  logic        head_last;
  logic [8:0]  head_word;

  assign head_data = head[63:0];
  assign head_index = head[74:64];
  assign head_pilot = head[75];
  assign head_kind = (head[78:76] > KindLtf) ? 3'd0 : head[78:76];  // reserved kinds count as 0
  assign head_4x = head[79];
  assign head_number = head[80];
  assign head_two = head[81];
  assign head_bandwidth = head[83:82];
  assign head_last = head[84];
  assign head_word = head_index[10:2];
  assign head_slot = head_index[1:0];

  // SYMBOL TRACKING
  logic           open_q;
  logic [2:0]     open_kind_q;
  logic           open_number_q;
  logic           new_symbol;
  logic           start0;
  logic           start1;
  logic           first0;
  logic           capture_tone;
  logic           tone_symbol1;
  capture_state_t state_after;

  assign new_symbol = !open_q || (head_kind != open_kind_q) || (head_kind == KindLtf && head_number != open_number_q);
  assign start0 = head_kind == KindLtf && !head_number;
  assign start1 = head_kind == KindLtf && head_number && state_q == Wait1;
  assign first0 = new_symbol && start0;

  always_comb begin
    state_after = state_q;
    capture_tone = 1'b0;
    if (new_symbol) begin
      if (start0) begin
        state_after = Symbol0;
        capture_tone = 1'b1;
      end else if (start1) begin
        state_after = Symbol1;
        capture_tone = 1'b1;
      end else if (state_q != Wait1) begin
        // A count-2 capture waits for symbol 1 across symbols that end with their last tone.
        state_after = Idle;
      end
    end else begin
      capture_tone = (state_q == Symbol0) || (state_q == Symbol1);
    end
  end

  assign tone_symbol1 = state_after == Symbol1;

  // WORD ASSEMBLY
  merge_state_t merge_q;
  logic [2:0]   combine_count_q;
  logic         word_valid_q;
  logic [8:0]   word_q;
  logic         word_closed_q;
  logic         word_symbol1_q;
  logic         hold;
  logic         head_merges;
  logic         flush;
  logic         word_granted;
  logic         word_done;
  logic         word_free;

  assign hold = (state_q == Drain) || (state_q == Smooth);
  assign head_merges = word_valid_q && !word_closed_q && merge_q == Free && capture_tone && !new_symbol
                       && head_word == word_q;
  assign flush = word_valid_q && merge_q == Free && (word_closed_q || (head_valid && !hold && !head_merges));
  assign word_granted = !port_take[word_q[8]];

  // A symbol-0 word is written at once; a symbol-1 word is written when its merge is done.
  assign word_done = word_granted && ((flush && !word_symbol1_q) || merge_q == Write);
  assign word_free = !word_valid_q || word_done;
  assign pop = head_valid && !hold && (head_merges || word_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
      word_q <= '0;
      word_closed_q <= 1'b0;
      word_symbol1_q <= 1'b0;
    end else if (pop && capture_tone) begin
      word_valid_q <= 1'b1;
      word_q <= head_word;
      word_closed_q <= head_last;
      word_symbol1_q <= tone_symbol1;
    end else if (word_done) begin
      word_valid_q <= 1'b0;
    end
  end

  always_comb begin
    slot_enable = '0;
    if (pop && capture_tone) begin
      if (head_merges) begin
        slot_enable[head_slot] = 1'b1;
      end else begin
        slot_enable = '1;
      end
    end
    if (combine) begin
      slot_enable = '1;
    end
  end

  // SYMBOL-1 MERGE
  // y0 comes back from the stream-0 pair into the read word, then five cycles combine one tone
  // each through a registered sum, leaving H0 in the write word and H1 in the read word.
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_q <= Free;
      combine_count_q <= '0;
    end else begin
      case (merge_q)
        Free: begin
          if (flush && word_symbol1_q) begin
            merge_q <= Read;
          end
        end
        Read: begin
          if (word_granted) begin
            merge_q <= Return;
          end
        end
        Return: begin
          merge_q <= Load;
        end
        Load: begin
          merge_q <= Combine;
        end
        Combine: begin
          if (combine_count_q == 3'd4) begin
            combine_count_q <= '0;
            merge_q <= Write;
          end else begin
            combine_count_q <= combine_count_q + 3'd1;
          end
        end
        Write: begin
          if (word_granted) begin
            merge_q <= Free;
          end
        end
        default: begin
          merge_q <= Free;
        end
      endcase
    end
  end

  assign combine = merge_q == Combine;
  assign read_load = merge_q == Load;
  assign read_select = {2'b00, word_q[8], !word_q[8]};
  assign from_read = state_q != Smooth;

  // SRAM REQUESTS
  always_comb begin
    sram_pairs = '0;
    sram_write = 1'b0;
    if (word_granted) begin
      if (flush && !word_symbol1_q) begin
        sram_pairs = 4'b0101;
        sram_write = 1'b1;
      end
      if (merge_q == Read) begin
        sram_pairs = 4'b0101;
      end
      if (merge_q == Write) begin
        sram_pairs = 4'b1111;
        sram_write = 1'b1;
      end
    end
  end

  assign sram_half = (sram_pairs != 4'd0) && word_q[8];
  assign sram_addr = (sram_pairs != 4'd0) ? word_q[7:0] : 8'd0;

  // CAPTURE STATE
  always_comb begin
    state_next = state_q;
    if (pop) begin
      state_next = state_after;
      if (capture_tone && head_last) begin
        if (state_after == Symbol1 || (state_after == Symbol0 && !(first0 ? head_two : packet_two))) begin
          state_next = Drain;
        end else begin
          state_next = Wait1;
        end
      end
    end
    if (state_q == Drain && !word_valid_q && merge_q == Free) begin
      state_next = Smooth;
    end
    if (state_q == Smooth && smooth_done) begin
      state_next = Idle;
    end
  end

  assign smooth_start = state_q == Drain && state_next == Smooth;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= Idle;
      open_q <= 1'b0;
      open_kind_q <= '0;
      open_number_q <= 1'b0;
      packet_4x <= 1'b0;
      packet_two <= 1'b0;
      packet_bandwidth <= '0;
    end else begin
      state_q <= state_next;
      if (pop) begin
        open_q <= !head_last;
        open_kind_q <= head_kind;
        open_number_q <= head_number;
        if (first0) begin
          packet_4x <= head_4x;
          packet_two <= head_two;
          packet_bandwidth <= head_bandwidth;
        end
      end
    end
  end

  // PILOT LIST
  // The append is registered, so the entry gates see a flop.
  logic        pilot_append;
  logic        pilot_write_q;
  logic [4:0]  pilot_slot_q;
  logic [10:0] pilot_value_q;

  assign pilot_append = pop && capture_tone && !tone_symbol1 && head_pilot && (first0 || pilot_count != 6'd32);

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_count <= '0;
      pilot_write_q <= 1'b0;
    end else begin
      if (pop && first0) begin
        pilot_count <= 6'(head_pilot);
      end else if (pilot_append) begin
        pilot_count <= pilot_count + 6'd1;
      end
      pilot_write_q <= pilot_append;
    end
    pilot_slot_q <= first0 ? 5'd0 : pilot_count[4:0];
    pilot_value_q <= head_index;
  end

  for (genvar index = 0; index < 32; index++) begin : g_pilot
    logic        pilot_clk;
    logic [10:0] index_q;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pilot_write_q && pilot_slot_q == 5'(index)) || reset),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
      index_q <= pilot_value_q;
    end

    assign pilot_list[index] = index_q;
  end
endmodule
