// Register map: configuration, status and command registers on aclk.

module ctrl_regs (
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         write_en,
  input  logic [9:0]   write_word,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  input  logic [9:0]   read_word,
  output logic [31:0]  read_data,

  output logic [2:0]   cfg_leak,
  output logic [7:0]   cfg_thr,
  output logic [26:0]  cfg_pmin,
  output logic [15:0]  cfg_disarm,
  output logic [255:0] cfg_ref,
  output logic [15:0]  cfg_wstart,
  output logic [15:0]  cfg_wlen,
  output logic [24:0]  cfg_peak_thr,
  output logic [10:0]  cfg_pri,
  output logic [3:0]   cfg_repthr,
  output logic [11:0]  cfg_c0,
  output logic [11:0]  cfg_c1,
  output logic [11:0]  cfg_c2,
  output logic [175:0] cfg_range_start,
  output logic [175:0] cfg_range_end,
  output logic [15:0]  cfg_range_en,
  output logic         rearm_axi,
  output logic         overflow_clear,

  input  logic         overflow,
  input  logic [3:0]   level,
  input  logic         armed,
  input  logic         busy,
  input  logic         window_open
);

  localparam logic [31:0] ID_VALUE = 32'h4841_0100;

  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CTRL   = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;

  // CONFIGURATION TABLE
  localparam int CFG_LEAK     = 0;
  localparam int CFG_THR      = 1;
  localparam int CFG_PMIN     = 2;
  localparam int CFG_DISARM   = 3;
  localparam int CFG_WSTART   = 4;
  localparam int CFG_WLEN     = 5;
  localparam int CFG_PEAK_THR = 6;
  localparam int CFG_REF      = 7;          // REF0 to REF7
  localparam int CFG_PRI      = 15;
  localparam int CFG_REPTHR   = 16;
  localparam int CFG_C0       = 17;
  localparam int CFG_C1       = 18;
  localparam int CFG_C2       = 19;
  localparam int CFG_RANGE    = 20;         // RANGE_b_j at CFG_RANGE + 4 b + j
  localparam int CFG_COUNT    = 36;

  function automatic logic [9:0] cfg_word(input int position);
    if (position < CFG_REF) begin
      cfg_word = 10'(position + 4);
    end else if (position < CFG_PRI) begin
      cfg_word = 10'(position - CFG_REF + 16);
    end else if (position < CFG_C0) begin
      cfg_word = 10'(position - CFG_PRI + 24);
    end else if (position < CFG_RANGE) begin
      cfg_word = 10'(position - CFG_C0 + 28);
    end else begin
      cfg_word = 10'(position - CFG_RANGE + 32);
    end
  endfunction

  function automatic logic [31:0] cfg_mask(input int position);
    if (position == CFG_LEAK) begin
      cfg_mask = 32'h0000_0007;
    end else if (position == CFG_THR) begin
      cfg_mask = 32'h0000_00FF;
    end else if (position == CFG_PMIN) begin
      cfg_mask = 32'h07FF_FFFF;
    end else if (position == CFG_PEAK_THR) begin
      cfg_mask = 32'h01FF_FFFF;
    end else if (position < CFG_REF) begin
      cfg_mask = 32'h0000_FFFF;
    end else if (position < CFG_PRI) begin
      cfg_mask = 32'hFFFF_FFFF;
    end else if (position == CFG_PRI) begin
      cfg_mask = 32'h0000_07FF;
    end else if (position == CFG_REPTHR) begin
      cfg_mask = 32'h0000_000F;
    end else if (position < CFG_RANGE) begin
      cfg_mask = 32'h0000_0FFF;
    end else begin
      cfg_mask = 32'h87FF_07FF;
    end
  endfunction

  function automatic logic [31:0] cfg_reset(input int position);
    case (position)
      CFG_LEAK:     cfg_reset = 32'd4;
      CFG_THR:      cfg_reset = 32'd128;
      CFG_PMIN:     cfg_reset = 32'd4096;
      CFG_DISARM:   cfg_reset = 32'd5760;
      CFG_WSTART:   cfg_reset = 32'd256;
      CFG_WLEN:     cfg_reset = 32'd2048;
      CFG_PEAK_THR: cfg_reset = 32'd4096;
      CFG_REPTHR:   cfg_reset = 32'd12;
      CFG_C0:       cfg_reset = 32'd1024;
      default:      cfg_reset = 32'd0;
    endcase
  endfunction

  // CONFIGURATION REGISTERS
  wire [CFG_COUNT-1:0][31:0] cfg_value;

  for (genvar number = 0; number < CFG_COUNT; number++) begin : g_cfg
    localparam logic [9:0] WORD = cfg_word(number);

    logic [31:0] value;

    ctrl_cfg_reg #(
      .MASK  (cfg_mask(number)),
      .RESET (cfg_reset(number))
    ) u_reg (
      .aclk         (aclk),
      .rst_n        (axi_rst_n),
      .scan_en      (scan_en),
      .write        (write_en && write_word == WORD),
      .write_data   (write_data),
      .write_strobe (write_strobe),
      .value        (value)
    );

    assign cfg_value[number] = value;
  end

  assign cfg_leak     = cfg_value[CFG_LEAK][2:0];
  assign cfg_thr      = cfg_value[CFG_THR][7:0];
  assign cfg_pmin     = cfg_value[CFG_PMIN][26:0];
  assign cfg_disarm   = cfg_value[CFG_DISARM][15:0];
  assign cfg_wstart   = cfg_value[CFG_WSTART][15:0];
  assign cfg_wlen     = cfg_value[CFG_WLEN][15:0];
  assign cfg_peak_thr = cfg_value[CFG_PEAK_THR][24:0];
  assign cfg_pri      = cfg_value[CFG_PRI][10:0];
  assign cfg_repthr   = cfg_value[CFG_REPTHR][3:0];
  assign cfg_c0       = cfg_value[CFG_C0][11:0];
  assign cfg_c1       = cfg_value[CFG_C1][11:0];
  assign cfg_c2       = cfg_value[CFG_C2][11:0];

  for (genvar word = 0; word < 8; word++) begin : g_ref
    assign cfg_ref[32 * word +: 32] = cfg_value[CFG_REF + word];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_range
    assign cfg_range_start[11 * entry +: 11] = cfg_value[CFG_RANGE + entry][10:0];
    assign cfg_range_end[11 * entry +: 11]   = cfg_value[CFG_RANGE + entry][26:16];
    assign cfg_range_en[entry]               = cfg_value[CFG_RANGE + entry][31];
  end

  // COMMAND PULSES
  logic rearm_q;
  logic clear_q;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      rearm_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      rearm_q <= write_en & (write_word == WORD_CTRL) & write_strobe[0] & write_data[0];
      clear_q <= write_en & (write_word == WORD_STATUS) & write_strobe[0] & write_data[0];
    end
  end

  assign rearm_axi      = rearm_q;
  assign overflow_clear = clear_q;

  // STATUS
  logic [31:0] status;

  // core fields read their reset values while the core is in reset
  always_comb begin
    status = 32'd0;
    if (core_rst_n) begin
      status[0]    = overflow;
      status[11:8] = level;
      status[16]   = armed;
      status[17]   = busy;
      status[18]   = window_open;
    end
  end

  // READ MUX
  always_comb begin
    read_data = 32'd0;
    if (read_word == WORD_ID) begin
      read_data = ID_VALUE;
    end
    if (read_word == WORD_STATUS) begin
      read_data = status;
    end
    for (int index = 0; index < CFG_COUNT; index++) begin
      if (read_word == cfg_word(index)) begin
        read_data = cfg_value[index];
      end
    end
  end

endmodule
