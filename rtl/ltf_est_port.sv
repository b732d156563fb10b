// Estimate read port with a fixed latency of four cycles.
module ltf_est_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              est_req,
  input  logic [10:0]       est_addr,
  output logic              read_valid,
  output logic [8:0]        read_word,     // half and word address
  input  logic [7:0][127:0] rdata,        // capture registers, pair p half h at 2p+h
  output logic [127:0]      est_data
);
  // INPUT REGISTER
  // The input register has no reset. A request sampled while the reset is asserted, or at the
  // first edge after it, reads the SRAM but is dropped on its way to the output.
  logic [1:0] read_tone;

  always_ff @(posedge clk) begin
    read_valid <= est_req;
    read_word <= est_addr[10:2];
    read_tone <= est_addr[1:0];
  end

  // SRAM AND CAPTURE
  logic       sram_valid_q;
  logic [2:0] sram_select_q;
  logic       capture_valid_q;
  logic [2:0] capture_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      sram_valid_q <= read_valid;
      capture_valid_q <= sram_valid_q;
    end
    sram_select_q <= {read_word[8], read_tone};
    capture_select_q <= sram_select_q;
  end

  // TONE SELECT AND OUTPUT
  logic         output_clk;
  logic [127:0] selected;

  for (genvar pair = 0; pair < 4; pair++) begin : g_select
    logic [255:0] halves;

    assign halves = {rdata[2*pair+1], rdata[2*pair]};
    always_comb begin
      selected[32*pair +: 32] = '0;
      for (int option = 0; option < 8; option++) begin
        selected[32*pair +: 32] = selected[32*pair +: 32] | (halves[32*option +: 32] & {32{capture_select_q == 3'(option)}});
      end
    end
  end

  acq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture_valid_q || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      est_data <= '0;
    end else begin
      est_data <= selected;
    end
  end
endmodule
