package he_acq_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] STF_LEAK_ADDRESS = 12'h010;
  localparam logic [11:0] STF_PMIN_ADDRESS = 12'h018;
  localparam logic [11:0] STF_DISARM_ADDRESS = 12'h01C;
  localparam logic [11:0] LTF_PEAK_THR_ADDRESS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4841_0100;
  localparam logic [31:0] STATUS_FIELDS = 32'h0007_0F01;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0001_0000;
  localparam int STATUS_OVERFLOW = 0;
  localparam int STATUS_ARMED = 16;
  localparam int WRITABLE_COUNT = 36;
  localparam int UNMAPPED_COUNT = 14;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  function automatic register_t writable_register(int index);
    register_t entry;
    if (index >= 20) begin
      entry.address = 12'h080 + 12'(4 * (index - 20));
      entry.reset_value = 32'h0;
      entry.mask = 32'h87FF_07FF;
    end else if (index >= 7 && index < 15) begin
      entry.address = 12'h040 + 12'(4 * (index - 7));
      entry.reset_value = 32'h0;
      entry.mask = 32'hFFFF_FFFF;
    end else begin
      case (index)
        0: entry = '{12'h010, 32'd4, 32'h0000_0007};
        1: entry = '{12'h014, 32'd128, 32'h0000_00FF};
        2: entry = '{12'h018, 32'd4096, 32'h07FF_FFFF};
        3: entry = '{12'h01C, 32'd5760, 32'h0000_FFFF};
        4: entry = '{12'h020, 32'd256, 32'h0000_FFFF};
        5: entry = '{12'h024, 32'd2048, 32'h0000_FFFF};
        6: entry = '{12'h028, 32'd4096, 32'h01FF_FFFF};
        15: entry = '{12'h060, 32'd0, 32'h0000_07FF};
        16: entry = '{12'h064, 32'd12, 32'h0000_000F};
        17: entry = '{12'h070, 32'd1024, 32'h0000_0FFF};
        18: entry = '{12'h074, 32'd0, 32'h0000_0FFF};
        default: entry = '{12'h078, 32'd0, 32'h0000_0FFF};
      endcase
    end
    return entry;
  endfunction

  function automatic int writable_index(logic [11:0] address);
    for (int index = 0; index < WRITABLE_COUNT; index++)
      if (writable_register(index).address == {address[11:2], 2'b00}) return index;
    return -1;
  endfunction

  function automatic logic [11:0] unmapped_address(int index);
    case (index)
      0: return 12'h00C;
      1: return 12'h02C;
      2: return 12'h030;
      3: return 12'h034;
      4: return 12'h038;
      5: return 12'h03C;
      6: return 12'h068;
      7: return 12'h06C;
      8: return 12'h07C;
      9: return 12'h0C0;
      10: return 12'h0FC;
      11: return 12'h100;
      12: return 12'h7F0;
      default: return 12'hFFC;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // TONE TAG
  localparam int KIND_OTHER = 0;
  localparam int KIND_LSIG = 1;
  localparam int KIND_SYMBOL1 = 2;
  localparam int KIND_SYMBOL2 = 3;
  localparam int KIND_HELTF = 4;

  function automatic int tag_kind(logic [19:0] tag);
    return int'(tag[14:12]);
  endfunction

  function automatic logic [10:0] tag_address(logic [19:0] tag);
    return tag[10:0];
  endfunction

  function automatic bit tag_number(logic [19:0] tag);
    return tag[16];
  endfunction

  function automatic bit tag_two_symbols(logic [19:0] tag);
    return tag[17];
  endfunction

  // EVENTS
  localparam logic [63:0] STAMP_BITS = 64'h0FFF_FFFF_0000_0000;
  localparam int EVENT_DETECT = 1;
  localparam int EVENT_CFO = 2;
  localparam int EVENT_TIMING = 3;
  localparam int EVENT_FORMAT = 4;
  localparam int EVENT_DONE = 5;

  function automatic int event_type(logic [63:0] value);
    return int'(value[63:60]);
  endfunction

  function automatic longint event_stamp(logic [63:0] value);
    return longint'(value[59:32]);
  endfunction

  function automatic string event_text(logic [63:0] value);
    return $sformatf("type %0d stamp %0d payload 0x%08h", value[63:60], value[59:32], value[31:0]);
  endfunction

  // ARITHMETIC
  function automatic longint rq(longint value, int shift, int width);
    longint magnitude;
    longint rounded;
    longint limit;
    if (shift == 0) begin
      rounded = value;
    end else begin
      magnitude = value < 0 ? -value : value;
      rounded = (magnitude + (longint'(1) << (shift - 1))) >>> shift;
      if (value < 0) rounded = -rounded;
    end
    limit = longint'(1) << (width - 1);
    if (rounded > limit - 1) rounded = limit - 1;
    if (rounded < -limit) rounded = -limit;
    return rounded;
  endfunction

  // P-matrix combine of one tone, {Q, I} of 16 bits each
  function automatic logic [31:0] combine_tone(logic [31:0] first, logic [31:0] second, bit add);
    longint first_i = longint'($signed(first[15:0]));
    longint first_q = longint'($signed(first[31:16]));
    longint second_i = longint'($signed(second[15:0]));
    longint second_q = longint'($signed(second[31:16]));
    longint sum_i = add ? first_i + second_i : first_i - second_i;
    longint sum_q = add ? first_q + second_q : first_q - second_q;
    return {16'(rq(sum_q, 1, 16)), 16'(rq(sum_i, 1, 16))};
  endfunction

endpackage
