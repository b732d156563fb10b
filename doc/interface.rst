HE acquisition interface
========================

This note gives what is seen at the ports and registers of ``he_acq``, fully enough to verify the block from
them. The function behind the ports is in the specification (HE acquisition and channel estimator).

Ports
-----

Every port is registered at the block edge. Port budgets are measured from the mean clock arrival at the port
registers.

=================  ===  =====  =====  ======================================================================
port               dir  width  clock  description
=================  ===  =====  =====  ======================================================================
``clk``            in   1             core clock, 893 ps
``rst_n``          in   1      clk    core reset, active low
``aclken``         in   1      clk    enable of the ``aclk`` gate, one core cycle ahead of ``aclk``
``scan_en``        in   1      clk    scan shift enable, low in ``func``
``scan_in``        in   12     clk    scan chain inputs
``scan_out``       out  12     clk    scan chain outputs (low in ``func``)
``smp_valid``      in   1      clk    a sample of both chains
``smp_data``       in   48     clk    11:0 chain 0 I, 23:12 chain 0 Q, 35:24 chain 1 I, 47:36 chain 1 Q
``tone_tvalid``    in   1      clk    AXI4-Stream tones
``tone_tready``    out  1      clk
``tone_tdata``     in   64     clk    15:0 chain 0 I, 31:16 chain 0 Q, 47:32 chain 1 I, 63:48 chain 1 Q
``tone_tuser``     in   20     clk    tone index, pilot flag and symbol tag (below)
``tone_tlast``     in   1      clk    last tone of a symbol
``tone_fmt_valid`` out  1      clk    format decision, one cycle
``tone_fmt``       out  2      clk    0 legacy, 1 HT, 2 VHT, 3 HE
``est_req``        in   1      clk    estimate read
``est_addr``       in   11     clk    tone address (tone index mod 2048)
``est_data``       out  128    clk    estimates of pairs 0 to 3 in 31:0 to 127:96, I low, Q high
``evt_tvalid``     out  1      clk    event stream
``evt_tready``     in   1      clk
``evt_tdata``      out  64     clk    type 63:60, time stamp 59:32, payload 31:0
``s_axi_aresetn``  in   1      aclk   AXI4-Lite reset, active low
``s_axi_aw*``      in   12     aclk   ``awvalid``, ``awready`` (out), ``awaddr[11:0]``
``s_axi_w*``       in   32     aclk   ``wvalid``, ``wready`` (out), ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``       out  2      aclk   ``bvalid``, ``bready`` (in), ``bresp[1:0]``
``s_axi_ar*``      in   12     aclk   ``arvalid``, ``arready`` (out), ``araddr[11:0]``
``s_axi_r*``       out  32     aclk   ``rvalid``, ``rready`` (in), ``rdata[31:0]``, ``rresp[1:0]``
=================  ===  =====  =====  ======================================================================

Pair ``P`` of ``est_data`` is rx ``P / 2`` and stream ``P mod 2``.

Tone tag
~~~~~~~~

==========  ============  ===========================================================================
bits        field         meaning
==========  ============  ===========================================================================
10:0        index         tone index, signed
11          pilot         the tone is a pilot
14:12       kind          0 other, 1 L-SIG, 2 first symbol after L-SIG, 3 second symbol after L-SIG,
                          4 HE-LTF, 5 to 7 reserved (treated as other)
15          size          HE-LTF size: 0 for 2x, 1 for 4x
16          number        HE-LTF symbol number, 0 or 1
17          count         HE-LTF symbol count: 0 for one symbol (one stream), 1 for two
19:18       bandwidth     0 for 20, 1 for 40, 2 for 80, 3 for 160 MHz
==========  ============  ===========================================================================

Size, number, count and bandwidth are read only on kind-4 tones. The tag must be the same on every tone of a
symbol. Within a symbol the FFT sends tones in increasing index order.

Reset and the first cycle after it
----------------------------------

Inputs of a domain are ignored at every clock edge at which its reset is sampled low and at the first edge at
which it is sampled high. From the next edge on they are taken. So a sample offered in the first cycle after
``rst_n`` ends is dropped and the next one is accepted as sample 0, and an AXI4-Lite request offered in the first
``aclk`` cycle after ``s_axi_aresetn`` ends waits, because the ready outputs are still low.

Outputs take their reset values within 3 cycles of the first edge at which the reset is sampled low, and keep
them until the reset ends. During ``rst_n``: ``tone_tready``, ``evt_tvalid`` and ``tone_fmt_valid`` are low,
``est_data`` is zero and ``scan_out`` is low. ``tone_tready`` rises within 4 cycles after the reset ends. During ``s_axi_aresetn``:
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low, and they
rise (the ready outputs) within 2 ``aclk`` cycles after the reset ends. A reset in the middle of a transfer ends
it without completion. A transfer that was accepted before the reset is not completed after it. A write that
completed before the reset takes effect: a ``CTRL.REARM`` re-arms the detector, and a write of 1 to
``STATUS.OVERFLOW`` clears the flag.

``tone_tready`` is registered, so it is still high at the first two edges at which ``rst_n`` is sampled low, and
a tone offered there is taken. Such a tone is lost with the reset. From the third of these edges until the
reset ends, ``tone_tready`` is low and no tone is taken.

Samples
-------

``smp_valid`` may be high at most once in any 7 consecutive cycles. Every such sample is accepted, and the
figure ``cycles_per_sample`` of the workload run is 7. Samples closer together are outside the specification.

Tones
-----

A tone is taken when ``tone_tvalid`` and ``tone_tready`` are both high at a clock edge. ``tone_tready`` is a
registered output: it is low during ``rst_n``, while the estimator smooths, and while the HE-LTF capture buffer
is full; it is high otherwise. Tones of kinds 0 to 3 are taken at one per cycle whenever ``tone_tready`` is high.
HE-LTF tones may see ``tone_tready`` drop during their symbol while capture writes and estimate reads share an
SRAM, and during symbol 1 of a two-stream HE-LTF. There a word's tones are taken first, and the word is then
read back, combined and written in 9 cycles, so symbol 1 is taken at about 13 cycles a word in 4x and about 11
in 2x.

Cases where tone requests meet:

- A symbol cut short (a new symbol starts without ``tone_tlast``): a tone whose kind differs from the open
  symbol's, or a kind-4 tone whose number differs from the open symbol's, starts the new symbol. The cut
  symbol gives no format decision. A cut HE-LTF capture still writes the word it was gathering, and gives no
  smoothing and no done event. The words it wrote keep what it wrote.
- A count-2 capture waits for its symbol 1 across symbols of other kinds.
- ``rst_n`` in the middle of a capture: the words not yet written keep their old contents.
- A kind-2 or kind-3 symbol with no L-SIG since reset: no valid tone, so ``S = AI = AQ = 0``. Symbol 1 then
  decides nothing and symbol 2 decides legacy.
- An unexpected kind-4 number-1 symbol (no open count-2 capture): taken and ignored.
- A tone with a reserved kind, or kind 0: taken and ignored.
- A decision and a new L-SIG tone in the same cycle: the decision is output, and the new packet starts.

Format output
~~~~~~~~~~~~~

Take edge ``t`` as the edge that took the deciding symbol's last tone. ``tone_fmt_valid`` rises at edge
``t + 8`` and falls at edge ``t + 9``, so it is high for exactly one cycle per decision and a receiver takes it
at edge ``t + 9``. ``tone_fmt`` changes at edge ``t + 8`` and holds its value otherwise. The figure
``format_latency_cycles`` is the distance to the receiving edge, 9.

Estimate port
-------------

``est_req`` with ``est_addr`` taken at edge ``t`` changes ``est_data`` at edge ``t + 3``, so a receiver takes
it at edge ``t + 4``, for any pattern of requests, one per cycle at most. ``est_data`` holds its value between
such updates and is zero after reset.

Cases where reads meet the estimator's accesses:

- A read during capture or smoothing returns, for each tone, either the value before or after that tone's
  update by the current capture or smoothing step. Which one is not specified. A read after the done event
  returns the smoothed estimates of the last packet.
- A read always wins the SRAM. A smoothing engine that loses its SRAM waits one cycle, and capture waits,
  dropping ``tone_tready`` if its buffer fills. Reads in every cycle during smoothing delay the done event by
  one cycle per read that hits an engine's SRAM.
- Before any capture after power-up, reads return the SRAM's power-up contents.

Events
------

``evt_tvalid`` and ``evt_tdata`` follow the AXI4-Stream rules: once ``evt_tvalid`` is high it stays high with
``evt_tdata`` stable until ``evt_tready`` is high at an edge. The queue holds 8 events and outputs them in the
order they were queued. Events that arrive in the same cycle are queued in type order: detect, CFO, timing,
format, done. When the queue is full, a new event is dropped and ``STATUS.OVERFLOW`` is set, and within one
cycle the dropped events are the last in type order. The room is counted before the output, so a new event
that meets a full queue is dropped even when an event leaves the queue in the same cycle. The queue keeps its
contents while ``evt_tready`` is low for any time.

Events enter the queue when their units make them. With the stream ready, a timing event comes out ``S + 2``
cycles later after its window's last sample than a detect event does after its own sample
(``S = ceil(128 / LANES)``). So the detect event of the window's last sample, or of a sample taken up to
``S + 2`` cycles after it, comes out before that window's timing event.

Event formats are in the specification (Control and events).

AXI4-Lite
---------

The slave implements AXI4-Lite with 12-bit byte addresses and 32-bit data, without ``awprot`` and
``arprot``. It accepts one write and one read at a time. A write takes its address and data in either order
or together, writes the register, and answers ``bresp = 0`` (OKAY). A read answers ``rresp = 0`` and the
register value. Byte strobes are honoured on every writable register. Writes to read-only or unmapped
addresses change nothing, and reads of unmapped addresses return zero, both with OKAY. Address bits 1:0 are
ignored.

A read address taken at ``aclk`` edge ``t`` is held in a register, the register map is read at edge ``t + 1``, and
``s_axi_rvalid`` is high from edge ``t + 1`` until the edge that takes the data with ``s_axi_rready``.
``s_axi_arready`` falls at edge ``t`` and rises again at the edge that takes the data, so one read is open at a
time and back-to-back reads take their addresses three ``aclk`` cycles apart. A write is complete at the edge that
takes the later of its address and data, ``s_axi_bvalid`` rises at that edge, and the register changes one edge
later.

A read and a write of the same register taken at the same edge: the read returns the value from before the
write. A write of a configuration register while a packet is in flight takes effect for whatever sample or tone
the affected unit handles next, so the results of that packet are those of a mix of the old and new values.
Software writes the configuration between packets.

Register map
~~~~~~~~~~~~

============  ===============  ======  ==========  ==============================================================
address       name             access  reset       fields
============  ===============  ======  ==========  ==============================================================
0x000         ``ID``           RO      0x48410100  block identifier
0x004         ``CTRL``         WO      0           bit 0 ``REARM``: write 1 to re-arm the detector; reads 0
0x008         ``STATUS``       RW1C    0           bit 0 ``OVERFLOW`` (sticky, write 1 to clear), bits 11:8 queue
                                                   level (RO), bit 16 detector armed (RO), bit 17 estimator
                                                   busy (RO, high while smoothing runs, not during capture or
                                                   between the two HE-LTF symbols), bit 18 search window open
                                                   (RO, set by a detect and cleared once the window's last
                                                   sample has been searched, so also high between the detect
                                                   and ``n_d + WSTART``)
0x010         ``STF_LEAK``     RW      4           bits 2:0 leak shift ``L``
0x014         ``STF_THR``      RW      128         bits 7:0 ratio threshold ``THR`` (a ratio of ``THR / 256``)
0x018         ``STF_PMIN``     RW      4096        bits 26:0 minimum combined power ``PMIN``
0x01C         ``STF_DISARM``   RW      5760        bits 15:0 ``DISARM`` in samples
0x020         ``LTF_WSTART``   RW      256         bits 15:0 ``WSTART`` in samples after the detect
0x024         ``LTF_WLEN``     RW      2048        bits 15:0 ``WLEN`` in samples
0x028         ``LTF_PEAK_THR`` RW      4096        bits 24:0 ``PEAK_THR``
0x040-0x05C   ``REF0-REF7``    RW      0           reference bits, two per tap (specification, L-LTF
                                                   cross-correlator)
0x060         ``FMT_PRI``      RW      0           bits 10:0 ``PRI``, signed
0x064         ``FMT_REPTHR``   RW      12          bits 3:0 ``REPTHR``
0x070         ``EST_C0``       RW      1024        bits 11:0 ``C0``, signed
0x074         ``EST_C1``       RW      0           bits 11:0 ``C1``, signed
0x078         ``EST_C2``       RW      0           bits 11:0 ``C2``, signed
0x080-0x0BC   ``RANGE_b_j``    RW      0           at 0x080 + 16 b + 4 j, for bandwidth ``b`` and range ``j``:
                                                   bits 10:0 ``START``, bits 26:16 ``END`` (signed tone
                                                   indices), bit 31 enable
============  ===============  ======  ==========  ==============================================================

Bits not listed read zero and ignore writes. ``STATUS`` fields from the core read their reset values while
``rst_n`` is asserted. A write of 1 to ``STATUS.OVERFLOW`` in the same cycle as a new overflow leaves the flag
set.
