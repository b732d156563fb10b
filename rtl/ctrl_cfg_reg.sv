// One configuration register behind its own clock gate, with byte strobes.

module ctrl_cfg_reg #(
  parameter logic [31:0] MASK  = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET = 32'd0
) (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [31:0] value
);

  // CLOCK GATE
  logic gated_clk;

  acq_clock_gate u_gate (
    .clk         (aclk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STROBE MERGE
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [31:0] value_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_mask[8 * lane +: 8] = {8{write_strobe[lane]}};
    end
  end

  // bits outside the mask stay zero, so synthesis keeps no flip-flop for them
  assign merged = ((value_q & ~byte_mask) | (write_data & byte_mask)) & MASK;

  // REGISTER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value_q <= RESET & MASK;
    end else begin
      value_q <= merged;
    end
  end

  assign value = value_q;

endmodule
