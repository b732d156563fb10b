// AXI4-Lite slave with one write and one read in flight.

module ctrl_axi (
  input  logic        aclk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_en,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data
);

  // WRITE CHANNELS
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        bvalid;
  logic        write_take;

  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take  = s_axi_wvalid & wready_q;

  // A write is complete at the edge that takes the later of its address and data, and reaches the register
  // map one edge later through the write registers, so no port drives the register map through logic. A read
  // taken at the same edge as the write therefore still returns the old value.
  assign write_take = (aw_take | aw_held_q) & (w_take | w_held_q);

  assign aw_held = (aw_take | aw_held_q) & !write_take;
  assign w_held  = (w_take | w_held_q) & !write_take;
  assign bvalid  = write_take | (bvalid_q & !s_axi_bready);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      write_en  <= 1'b0;
    end else begin
      awready_q <= !aw_held & !bvalid;
      wready_q  <= !w_held & !bvalid;
      bvalid_q  <= bvalid;
      aw_held_q <= aw_held;
      w_held_q  <= w_held;
      write_en  <= write_take;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_take) begin
      write_word   <= aw_held_q ? aw_word_q : s_axi_awaddr[11:2];
      write_data   <= w_held_q ? w_data_q : s_axi_wdata;
      write_strobe <= w_held_q ? w_strobe_q : s_axi_wstrb;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (w_take) begin
      w_data_q   <= s_axi_wdata;
      w_strobe_q <= s_axi_wstrb;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = 2'b00;

  // READ CHANNELS
  logic        arready_q;
  logic        read_wait_q;                 // address held, data taken at the next edge
  logic        rvalid_q;
  logic [9:0]  ar_word_q;
  logic [31:0] rdata_q;
  logic        ar_take;
  logic        rvalid;

  assign ar_take   = s_axi_arvalid & arready_q;
  assign read_word = ar_word_q;
  assign rvalid    = read_wait_q | (rvalid_q & !s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      arready_q   <= 1'b0;
      read_wait_q <= 1'b0;
      rvalid_q    <= 1'b0;
    end else begin
      arready_q   <= !ar_take & !rvalid;
      read_wait_q <= ar_take;
      rvalid_q    <= rvalid;
    end
  end

  // The read mux decodes this register, not s_axi_araddr, to keep the port off the read data path. arready
  // stays low until rready takes the data, so the address holds for the whole read.
  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_word_q <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (read_wait_q) begin
      rdata_q <= read_data;
    end
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = 2'b00;

endmodule
