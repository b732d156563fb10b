Integration notes
=================

``he_acq`` is a hard block with one instance on the chip. It is delivered as GDS, an abstract LEF, Liberty
models at SS and FF, the final Verilog netlist with scan, its SPEF and SDC, the scan chain order and the slice
script. These notes give what the chip top must provide and what it can rely on. The figures are from run b2, the
last routed design, which lies in the outline before it was fixed; the closing run in the fixed outline
replaces them.

Outline and macros
------------------

The die is 174.528 x 260.820 um and the core 172.368 x 258.660 um, with a margin of 1.08 um (four rows) on
every side. The origin of the abstract is the lower left corner of the die. Ten SRAM macros lie inside the
core, all in their own halo, and none is seen by the top.

==========================================  =====================  ======  =============================
instance                                    macro                  orient  lower left to upper right (um)
==========================================  =====================  ======  =============================
``u_fmt_detect.u_tone_sram.u_ram``          ``fakeram7_128x64``    MY      1.080 176.976 17.800 198.576
``u_stf_acorr.u_lag_sram.u_ram``            ``fakeram7_128x64``    MY      1.080 107.136 17.800 128.736
``u_ltf_est.g_pair[0].g_half[0]``           ``fakeram_256x128``    MY      82.568 175.728 99.288 259.728
``u_ltf_est.g_pair[0].g_half[1]``           ``fakeram_256x128``    R0      111.288 175.728 128.008 259.728
``u_ltf_est.g_pair[1].g_half[0]``           ``fakeram_256x128``    MY      128.008 175.728 144.728 259.728
``u_ltf_est.g_pair[1].g_half[1]``           ``fakeram_256x128``    R0      156.728 175.728 173.448 259.728
``u_ltf_est.g_pair[2].g_half[0]``           ``fakeram_256x128``    MY      82.568 1.104 99.288 85.104
``u_ltf_est.g_pair[2].g_half[1]``           ``fakeram_256x128``    R0      111.288 1.104 128.008 85.104
``u_ltf_est.g_pair[3].g_half[0]``           ``fakeram_256x128``    MY      128.008 1.104 144.728 85.104
``u_ltf_est.g_pair[3].g_half[1]``           ``fakeram_256x128``    R0      156.728 1.104 173.448 85.104
==========================================  =====================  ======  =============================

The estimate macros are named by their wrapper (``.u_sram.u_ram`` left out).

Pins
----

Signal pins are 24 nm wide and 240 nm deep, on M4 on the west and east edges and on M5 on the north edge, on
the routing tracks. The south edge has no pins. The table gives every port or bus with the centres of its first
and last pin along the edge, in die coordinates. It is written by ``flow/pin_map.tcl`` from the final database
(``make pin-map``).

==================  ======  =====  =====  =====  ===========================
port                dir     width  edge   layer  pin centres (um)
==================  ======  =====  =====  =====  ===========================
``smp_valid``       input   1      west   M4     y 4.140
``smp_data``        input   48     west   M4     y 6.204 to 104.076
``tone_tvalid``     input   1      west   M4     y 130.956
``tone_tready``     output  1      west   M4     y 131.484
``tone_tlast``      input   1      west   M4     y 131.964
``tone_tuser``      input   20     west   M4     y 132.444 to 141.660
``tone_tdata``      input   64     west   M4     y 142.140 to 172.812
``tone_fmt``        output  2      west   M4     y 173.772 to 174.252
``tone_fmt_valid``  output  1      west   M4     y 174.732
``scan_in``         input   12     north  M5     x 3.372 to 9.660
``scan_out``        output  12     north  M5     x 10.236 to 16.572
``scan_en``         input   1      north  M5     x 17.148
``rst_n``           input   1      north  M5     x 17.724
``aclken``          input   1      north  M5     x 18.300
``s_axi_araddr``    input   12     north  M5     x 18.876 to 25.164
``s_axi_aresetn``   input   1      north  M5     x 25.740
``s_axi_arready``   output  1      north  M5     x 26.316
``s_axi_arvalid``   input   1      north  M5     x 26.892
``s_axi_awaddr``    input   12     north  M5     x 27.468 to 33.804
``s_axi_awready``   output  1      north  M5     x 34.380
``s_axi_awvalid``   input   1      north  M5     x 34.956
``s_axi_bready``    input   1      north  M5     x 35.532
``s_axi_bresp``     output  2      north  M5     x 36.108 to 36.636
``s_axi_bvalid``    output  1      north  M5     x 37.212
``s_axi_rdata``     output  32     north  M5     x 37.788 to 55.596
``s_axi_rready``    input   1      north  M5     x 56.172
``s_axi_rresp``     output  2      north  M5     x 56.748 to 57.324
``s_axi_rvalid``    output  1      north  M5     x 57.900
``s_axi_wdata``     input   32     north  M5     x 58.476 to 76.284
``s_axi_wready``    output  1      north  M5     x 76.860
``s_axi_wstrb``     input   4      north  M5     x 77.388 to 79.116
``s_axi_wvalid``    input   1      north  M5     x 79.692
``clk``             input   1      north  M5     x 80.268
``est_req``         input   1      east   M4     y 87.324
``est_addr``        input   11     east   M4     y 87.756 to 91.932
``est_data``        output  128    east   M4     y 92.364 to 145.788
``evt_tvalid``      output  1      east   M4     y 146.172
``evt_tready``      input   1      east   M4     y 146.604
``evt_tdata``       output  64     east   M4     y 147.036 to 173.532
``VSS``             inout   1      top    M9     x 4.080 to 172.080, 15 straps
``VDD``             inout   1      top    M9     x 7.680 to 163.680, 14 straps
==================  ======  =====  =====  =====  ===========================

The samples enter low on the west edge next to the sample front, the tones higher up next to the format
detector. The estimate port and the events leave on the east edge within the middle band between the two
estimate tiers. Control, AXI4-Lite, scan and ``clk`` are on the north edge, with ``clk`` nearest the middle.
Nets to these pins should reach them from outside the block on the same layer.

Clocks
------

``clk`` is the only clock pin (893 ps). The block builds its own tree from the pin, and ``aclk`` (1,786 ps)
is a branch of that tree. It is the output of a clock gate placed beside the root, whose enable is the port
``aclken`` taken through one register without reset.

- The chip's clock controller drives ``aclken`` high during the core cycle that ends one core cycle before
  each ``aclk`` rising edge, that is, in the phase opposite to the enable of its own divide-by-two gate for the
  chip's AXI4-Lite clock. ``aclken`` is a core-clock input with the control budget below.
- The chip's AXI4-Lite master must run on a clock made the same way from the same ``clk``, so that its edges
  are the block's ``aclk`` edges. Paths between ``clk`` and ``aclk`` inside the block are single-cycle paths
  of 893 ps, and the block has no synchronizer.

Clock arrivals at the registers, from the ``clk`` pin with the extracted parasitics (the own clock check and
the Liberty models):

==============================================  ================  ================
figure                                          SS                FF
==============================================  ================  ================
``clk`` registers, earliest to latest           339.8 to 462.1    204.5 to 283.2
``clk`` skew                                    122.3             78.7
``aclk`` registers, earliest to latest          306.3 to 394.7    187.4 to 240.1
``aclk`` skew                                   88.5              52.7
Liberty clock tree path, min to max (rise)      243.0 to 438.9    167.4 to 276.9
mean ``clk`` arrival at the port registers      378.3             239.9
mean ``aclk`` arrival at the port registers     348.1             219.9
==============================================  ================  ================

Times are in ps. The first four rows include a BUFx4 driving the clock pin, as the sign-off constraints
model it. The Liberty models and the last two rows do not, because the top's own tree drives the pin.

The top must balance its tree to the block's clock pin by the mean arrival at the port registers: 378.3 ps at
SS and 239.9 ps at FF from the pin to the registers. The Liberty models carry the clock tree path as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, and a top that balances by those instead
balances to the latest register (438.9 ps at SS), 60 ps after the port registers.

Resets and power-on
-------------------

Both resets are active low, synchronous and registered at the port.

=================  ========  =================  ===================================================
reset              clock     minimum length     note
=================  ========  =================  ===================================================
``rst_n``          clk       4 cycles           clears the core domain
``s_axi_aresetn``  aclk      4 ``aclk`` cycles  clears the AXI4-Lite interface and the configuration,
                                                and ``aclken`` must run during it
=================  ========  =================  ===================================================

Either reset can be asserted alone, and the other domain keeps running. The SRAM contents survive both, and
the configuration survives ``rst_n``.

- From power-up until 3 cycles after the first edge at which ``rst_n`` is sampled low, every core output is
  undefined, and the top must not take ``tone_tready``, ``tone_fmt_valid``, ``evt_tvalid`` or ``est_data`` as
  valid. The same holds for the AXI4-Lite outputs until 3 ``aclk`` cycles after ``s_axi_aresetn`` is first
  sampled low.
- Inputs are ignored at every edge at which the domain's reset is sampled low and at the first edge at which it
  is sampled high. The first input accepted is the one at the second edge with the reset high. A sample offered
  in the first cycle after ``rst_n`` ends is dropped, and the next one becomes sample 0.
- ``tone_tready`` rises within 4 cycles after ``rst_n`` ends, and the AXI4-Lite ready outputs within 2 ``aclk``
  cycles after ``s_axi_aresetn`` ends.

At power-on we expect the chip to start ``clk``, then run ``aclken``, then hold both resets for at least their
minimum length before releasing them. The order of release is free.

Scan
----

Every flip-flop is a scan flip-flop, in 12 chains of 1,172 or 1,173 flops (spread 0.09%), from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` is high, every clock gate is held open, ``aclk`` equals ``clk``, and
``clk`` runs at up to 200 MHz. The shift constraints give every scan port 2 ns in and out of the 5 ns period.
In functional mode ``scan_en`` must be low, and ``scan_out`` is then held low.

The flow stitches the chains by location and then reorders them by clock leaf, so their order follows the
layout and not the RTL. It is delivered as ``he_acq_scan_chains.txt``, one line per chain (number, length,
input and output port) followed by its flops from ``scan_in`` to ``scan_out``. ASAP7's scan flop has only an
inverted output, so the data is inverted along a chain, and test patterns must allow for it. The shift
simulation of the final netlist passes every chain.

Power
-----

VDD and VSS are pins on M9 vertical straps of 1.6 um at a pitch of 12 um per rail (14 VDD and 15 VSS straps,
table above). Inside, M8 straps of the same width and pitch run horizontally, M6 and M5 straps at 5.4 um, and
the M1 and M2 rails follow the rows. The top's grid lands on the M9 pins. It must not use M8 over the block's
own M8 straps, and M1 to M7 are blocked over the whole block.

The block's static IR drop is judged with 15 feed points a rail on its M9 straps, on a 48 um by 50 um array that
stands for the chip's bump array (VDD at x = 31.68, 79.68 and 127.68 um, VSS 3.6 um west of each, at y =
26.08 to 226.08 um every 50 um). With that array, on the workload at TT, the drop is 3.51% on VDD (24.6 mV at
the tone SRAM on the west edge) and 4.47% on VSS (31.3 mV near the west edge). The chip's own drop down to these
points adds to the block's, so the chip's share is what remains of the 3% per rail.

Power on the workload run at TT and 1.12 GHz is 72.5 mW: 42.0 mW in the macros, 11.5 mW in the clock tree,
9.5 mW sequential, 9.4 mW combinational and 1.5 mW leakage. The macro figure uses 1.2 mW per 256x128 and
0.5 mW per 128x64 macro, because the fakeram views carry no power, so it is an estimate. Leakage at SS is about
seven times that at TT.

Timing corners
--------------

The block is signed off in two modes, ``func`` at 893 ps and ``shift`` at 5 ns, at SS (0.63 V, 100 C), TT and FF,
with the one RC set of the kit. Every corner carries a 5% derate on cells and nets, early and late, and the SRAM
macros 10%, because they have only a typical view. The clock uncertainty is 27 ps for setup and 8 ps for hold.
The top should time the block with the same derates and uncertainty.

Port budgets
------------

Every port is registered at the block edge. Budgets count from the mean clock arrival at the port registers,
and every input and output has a minimum delay of 0 against the same arrival. The top must meet:

======================  =======================  ===========================
interface               input delay at most      output delay at most
======================  =======================  ===========================
samples                 360 ps                   none
tones                   400 ps                   400 ps
estimate port           445 ps                   445 ps
events                  400 ps                   400 ps
AXI4-Lite               890 ps of ``aclk``       890 ps of ``aclk``
control and scan        446 ps                   446 ps
======================  =======================  ===========================

The figures of the Liberty models beside these budgets are written by ``flow/port_timing.py`` (``make
port-timing``). "Liberty" is the worst setup of an input, or the worst clock-to-output of an output at 10 fF,
both from the clock pin. "setup" is the margin left once the budget is used: for an input, the latest arrival
that the Liberty allows (period less setup) less the arrival that the budget allows (mean arrival plus the
budget), and for an output, the time by which the budget wants the data (mean arrival plus the period less the
budget) less the clock-to-output. "hold" is the mean arrival less the Liberty hold for an input, and the
shortest clock-to-output less the mean arrival for an output. Times are in ps.

======================  ===  =====  ======  ======  ========  ============================  =====  =====
interface               dir  ports  budget  corner  mean clk  Liberty                       setup  hold
======================  ===  =====  ======  ======  ========  ============================  =====  =====
samples                 in   49     360     SS      378.3     setup -66.3                   221.0  82.2
samples                 in   49     360     FF      239.9     setup -71.7                   364.8  45.3
tones                   in   86     400     SS      378.3     setup -188.4                  303.1  111.2
tones                   in   86     400     FF      239.9     setup -140.1                  393.2  54.8
tones                   out  4      400     SS      378.3     clk to out 678.5              192.8  151.2
tones                   out  4      400     FF      239.9     clk to out 386.3              346.6  84.7
estimate port           in   12     445     SS      378.3     setup -193.8                  263.5  89.0
estimate port           in   12     445     FF      239.9     setup -144.8                  352.9  40.2
estimate port           out  128    445     SS      378.3     clk to out 625.0              201.3  144.1
estimate port           out  128    445     FF      239.9     clk to out 365.7              322.2  77.3
events                  in   1      400     SS      378.3     setup 11.1                    103.6  81.2
events                  in   1      400     FF      239.9     setup -0.2                    253.3  48.2
events                  out  65     400     SS      378.3     clk to out 667.3              204.0  169.5
events                  out  65     400     FF      239.9     clk to out 394.7              338.2  91.1
AXI4-Lite               in   66     890     SS      348.1     no arc
AXI4-Lite               in   66     890     FF      219.9     no arc
AXI4-Lite               out  41     890     SS      348.1     no arc
AXI4-Lite               out  41     890     FF      219.9     no arc
reset and clock enable  in   2      446     SS      378.3     setup -203.9                  272.6  131.0
reset and clock enable  in   2      446     FF      239.9     setup -150.3                  357.4  62.8
scan                    in   13     446     SS      378.3     setup -176.2 (3 without arc)  244.9  72.6
scan                    in   13     446     FF      239.9     setup -115.6 (3 without arc)  322.7  46.2
scan                    out  12     446     SS      378.3     no arc
scan                    out  12     446     FF      239.9     no arc
======================  ===  =====  ======  ======  ========  ============================  =====  =====

The AXI4-Lite ports, ``scan_out`` and ``scan_en`` have no arcs in the models. ``scan_out`` and ``scan_en`` are
held constant by the functional constraints. The AXI4-Lite registers are clocked by ``aclk``, which the block
makes from ``clk`` on an inner pin, and the timing model writes arcs only against clock ports. The top must time
the AXI4-Lite interface flat, from the netlist and the SPEF, or hold its side to the budgets above.

Slice placement
---------------

The delay-line, lane and first tree registers of the L-LTF cross-correlator are placed by
``flow/he_acq/slice.tcl`` in bit-ordered columns, one row group per lane, and fixed before global placement.
The script takes ``LANES`` and the core outline from the flow settings and finds the registers by name, so a
run of the block at another lane count (``make LANES=N place`` and the back end after it) keeps the same
column structure. The script writes the scripted places of every register, and ``make check-slice`` holds the
placed or final database to them: every scripted register must lie within one site of its place. On the
released design all 4,956 do. The chip top sees only the hard block and must not move cells inside it.

Views
-----

``make views`` builds the views from the final database into ``build/flow/views/``:

==============================  ==========================================================
file                            content
==============================  ==========================================================
``he_acq.gds``                  the layout, with the macros as empty cells named as the kit's
``he_acq.lef``                  abstract with the pins as placed, VDD and VSS on M9,
                                obstructions on M1 to M7 over the die and on the M8 straps
``he_acq_SS.lib``, ``_FF.lib``  timing models, each written in a session of its own corner,
                                from the functional constraints without a driving cell on
                                the clock
``he_acq.v``                    the final netlist with scan, fill and taps left out
``he_acq.spef``                 extracted parasitics; the kit has one RC set for every corner
``he_acq.sdc``                  the functional constraints as the final stage wrote them
``he_acq_scan_chains.txt``      the scan chain order
==============================  ==========================================================

``make views-commit`` copies the LEF, both Liberty files and the SDC into ``views/``, which is committed. The
sign-off then rebuilds them and checks that the committed copies equal the new ones, the Liberty figures
within 1% or 0.5 ps.

Figures that rest on the fakeram macros' single timing view, and the macro power, are estimates.

Open items
----------

- Setup in ``func`` at SS is -27.1 ps on 42 endpoints of the estimator's read path, and hold at FF -2.7 ps on 5
  scan paths. The Liberty models are written from this state.
- Clock skew on ``clk`` at SS is 122.3 ps against the budget of 100 ps, and the port skew on 2 port registers
  is 45.5 ps against 44.65 ps.
- The static IR drop with the feed points above is 3.51% on VDD and 4.47% on VSS, over the 3% of the whole chip.
  The chip's bump array must be at least as dense as the assumed one over the west edge.
- DRC finds 182 markers of two via and width rules (M6.W.2, V7.M7.EN.1) in the grid's stacked vias.
- The AXI4-Lite interface has no arcs in the timing models.
- The read address of the AXI4-Lite interface is decoded ahead of its register, so that input is not
  registered at the block edge.
