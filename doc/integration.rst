Integration notes
=================

``he_acq`` is a hard block with one instance on the chip. It is delivered as GDS, an abstract LEF, Liberty
models at SS and FF, the final Verilog netlist with scan, its SPEF and SDC, the scan chain order and the slice
script. These notes give what the chip top must provide and what it can rely on. The figures are from run d4 (the
routed design whose views are committed in ``views/``, recorded in ``runs/closure_d4.rst``): ``make signoff``
from a clean checkout, whose sign-off run ended SIGNOFF PASS. Run d4 holds the RTL after release 2.1, with the
format detector's QBPSK test and the tone port's ready in reset mended (design review rows V24 and V25), and
is not released. Release 2.1
(tag ``v2.1``) carries run c7's views and these notes as they stood for run c7, release 2.0 (tag ``v2.0``)
run c6's, and release 1.0 (tag ``v1.0``) run c2's.

Outline and macros
------------------

The die is 178.254 x 266.490 um and the core 176.094 x 264.330 um (3,261 sites by 979 rows), with a margin of
1.08 um (four rows) on every side. The outline is fixed and does not follow the cell area. The origin of the
abstract is the lower left corner of the die. Ten SRAM macros lie inside the core, all in their own halo, and
none is seen by the top. The north estimate tier stands 2.16 um (eight rows) below the top of the core, so that
the buffers of its clock pins have a strip of rows above it.

==========================================  =====================  ======  =============================
instance                                    macro                  orient  lower left to upper right (um)
==========================================  =====================  ======  =============================
``u_fmt_detect.u_tone_sram.u_ram``          ``fakeram7_128x64``    MY      1.080 180.816 17.800 202.416
``u_stf_acorr.u_lag_sram.u_ram``            ``fakeram7_128x64``    MY      1.080 109.440 17.800 131.040
``u_ltf_est.g_pair[0].g_half[0]``           ``fakeram_256x128``    MY      86.294 179.232 103.014 263.232
``u_ltf_est.g_pair[0].g_half[1]``           ``fakeram_256x128``    R0      115.014 179.232 131.734 263.232
``u_ltf_est.g_pair[1].g_half[0]``           ``fakeram_256x128``    MY      131.734 179.232 148.454 263.232
``u_ltf_est.g_pair[1].g_half[1]``           ``fakeram_256x128``    R0      160.454 179.232 177.174 263.232
``u_ltf_est.g_pair[2].g_half[0]``           ``fakeram_256x128``    MY      86.294 1.104 103.014 85.104
``u_ltf_est.g_pair[2].g_half[1]``           ``fakeram_256x128``    R0      115.014 1.104 131.734 85.104
``u_ltf_est.g_pair[3].g_half[0]``           ``fakeram_256x128``    MY      131.734 1.104 148.454 85.104
``u_ltf_est.g_pair[3].g_half[1]``           ``fakeram_256x128``    R0      160.454 1.104 177.174 85.104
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
``smp_data``        input   48     west   M4     y 6.252 to 106.380
``tone_tvalid``     input   1      west   M4     y 133.308
``tone_tready``     output  1      west   M4     y 133.788
``tone_tlast``      input   1      west   M4     y 134.316
``tone_tuser``      input   20     west   M4     y 134.796 to 144.348
``tone_tdata``      input   64     west   M4     y 144.876 to 176.556
``tone_fmt``        output  2      west   M4     y 177.564 to 178.044
``tone_fmt_valid``  output  1      west   M4     y 178.572
``scan_in``         input   12     north  M5     x 3.372 to 9.996
``scan_out``        output  12     north  M5     x 10.620 to 17.196
``scan_en``         input   1      north  M5     x 17.820
``rst_n``           input   1      north  M5     x 18.444
``aclken``          input   1      north  M5     x 19.020
``s_axi_araddr``    input   12     north  M5     x 19.644 to 26.220
``s_axi_aresetn``   input   1      north  M5     x 26.844
``s_axi_arready``   output  1      north  M5     x 27.468
``s_axi_arvalid``   input   1      north  M5     x 28.044
``s_axi_awaddr``    input   12     north  M5     x 28.668 to 35.244
``s_axi_awready``   output  1      north  M5     x 35.868
``s_axi_awvalid``   input   1      north  M5     x 36.444
``s_axi_bready``    input   1      north  M5     x 37.068
``s_axi_bresp``     output  2      north  M5     x 37.692 to 38.268
``s_axi_bvalid``    output  1      north  M5     x 38.892
``s_axi_rdata``     output  32     north  M5     x 39.468 to 58.140
``s_axi_rready``    input   1      north  M5     x 58.716
``s_axi_rresp``     output  2      north  M5     x 59.340 to 59.916
``s_axi_rvalid``    output  1      north  M5     x 60.540
``s_axi_wdata``     input   32     north  M5     x 61.116 to 79.788
``s_axi_wready``    output  1      north  M5     x 80.364
``s_axi_wstrb``     input   4      north  M5     x 80.988 to 82.812
``s_axi_wvalid``    input   1      north  M5     x 83.388
``clk``             input   1      north  M5     x 84.012
``est_req``         input   1      east   M4     y 87.324
``est_addr``        input   11     east   M4     y 87.756 to 92.124
``est_data``        output  128    east   M4     y 92.556 to 148.140
``evt_tvalid``      output  1      east   M4     y 148.572
``evt_tready``      input   1      east   M4     y 149.004
``evt_tdata``       output  64     east   M4     y 149.436 to 177.036
``VSS``             inout   1      top    M9     x 4.080 to 172.080, 15 straps
``VDD``             inout   1      top    M9     x 7.680 to 175.680, 15 straps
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
``clk`` registers, earliest to latest           304.4 to 402.1    191.7 to 261.5
``clk`` skew                                    97.7              69.7
``aclk`` registers, earliest to latest          317.8 to 334.0    183.5 to 193.3
``aclk`` skew                                   16.2              9.8
Liberty clock tree path, min to max (rise)      215.2 to 393.6    147.8 to 259.5
mean ``clk`` arrival at the port registers      336.9             211.3
mean ``aclk`` arrival at the port registers     305.7             179.4
==============================================  ================  ================

Times are in ps. The first four rows include a BUFx4 driving the clock pin, as the sign-off constraints
model it. The Liberty models and the last two rows do not, because the top's own tree drives the pin.

The top must balance its tree to the block's clock pin by the mean arrival at the port registers: 336.9 ps at
SS and 211.3 ps at FF from the pin to the registers. The Liberty models carry the clock tree path as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, and a top that balances by those instead
balances to the latest register (393.6 ps at SS), 57 ps after the port registers. The sign-off reads the
port registers within 35.2 ps of the mean at SS, 29.9 ps at TT and 27.4 ps at FF, against a window of
44.65 ps. The worst clock slew at a register clock pin is 25.0 ps at TT.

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

Every flip-flop is a scan flip-flop, 14,335 in all, in 12 chains of 1,194 or 1,195 flops (spread 0.08%), from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` is high, every clock gate is held open, ``aclk`` equals ``clk``, and
``clk`` runs at up to 200 MHz. The shift constraints give every scan port 2 ns in and out of the 5 ns period.
In functional mode ``scan_en`` must be low, and ``scan_out`` is then held low.

The flow stitches the chains by location and then reorders them by clock leaf, so their order follows the
layout and not the RTL. It is delivered as ``he_acq_scan_chains.txt``, one line per chain (number, length,
input and output port) followed by its flops from ``scan_in`` to ``scan_out``. ASAP7's scan flop has only an
inverted output, so the data is inverted along a chain, and test patterns must allow for it. The shift
simulation of the final netlist passes every chain. The sign-off times the SI pin of every scan flop in
``shift`` and has all 14,335 flops on ``clk`` there.

Power
-----

VDD and VSS are pins on M9 vertical straps of 1.6 um at a pitch of 12 um per rail (15 VDD straps at x = 7.68
to 175.68 um and 15 VSS straps at x = 4.08 to 172.08 um). Inside, M8 straps of the same width and pitch run
horizontally, M6 straps at a pitch of 6.0 um sit between the M8 straps, M5 straps run at 5.4 um (2.7 um over
the macros), and the M1 and M2 rails follow the rows. M5 reaches M8 through stacked vias of at most eight cuts.
The top's grid lands on the M9 pins. It must not use M8 over the block's own M8 straps, and M1 to M7 are blocked
over the whole block.

The block's static IR drop is judged with 24 feed points a rail on its M9 straps, on a 48 um by 50 um array
centred on the core that stands for the chip's contacts to the block: VDD at x = 19.68, 67.68, 115.68 and
163.68 um, VSS 3.6 um west of each, at y = 8.245 to 258.245 um every 50 um, so that no point of the core lies
more than about 25 um from a feed column or row. With that array, on the workload at TT, the drop in run d4 is
2.92% on VDD (20.4 mV, worst at x = 19.4, y = 111.0 um on the west side) and 1.95% on VSS (13.7 mV). The chip's own drop
down to these points adds to the block's, so the chip's share is what remains of the 3% per rail.

The static drop maps ``doc/ir_c2_VDD.png`` and ``doc/ir_c2_VSS.png`` are run c2's pictures (2.67% and 2.03%).
Run c2 was built on the same grid, with its north estimate tier still flush with the top of the core.

Power on the workload run at TT and 1.12 GHz is 69.95 mW, of which 8.64 mW is in the clock tree and 1.48 mW is
leakage. The macros are counted at 1.2 mW per 256x128 and 0.5 mW per 128x64 macro, because the fakeram views
carry no power, so the figure is an estimate.

Timing corners
--------------

The sign-off times the block in two modes, ``func`` at 893 ps and ``shift`` at 5 ns, at SS (0.63 V, 100 C), TT and FF,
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

.. Generated by flow/port_timing.py from the Liberty views; rerun make port-timing.

======================  ===  =====  ======  ======  ========  ============================  =====  =====
interface               dir  ports  budget  corner  mean clk  Liberty                       setup  hold
======================  ===  =====  ======  ======  ========  ============================  =====  =====
samples                 in   49     360     SS      336.9     setup -7.1                    203.2  81.5
samples                 in   49     360     FF      211.3     setup -34.4                   356.1  49.9
tones                   in   86     400     SS      336.9     setup -163.1                  319.2  97.4
tones                   in   86     400     FF      211.3     setup -117.6                  399.3  53.8
tones                   out  4      400     SS      336.9     clk to out 580.0              249.9  199.0
tones                   out  4      400     FF      211.3     clk to out 334.5              369.8  106.3
estimate port           in   12     445     SS      336.9     setup -153.6                  264.7  124.9
estimate port           in   12     445     FF      211.3     setup -117.9                  354.6  57.3
estimate port           out  128    445     SS      336.9     clk to out 613.1              171.8  203.5
estimate port           out  128    445     FF      211.3     clk to out 354.0              305.3  112.6
events                  in   1      400     SS      336.9     setup 16.7                    139.4  112.0
events                  in   1      400     FF      211.3     setup 13.2                    268.5  64.8
events                  out  65     400     SS      336.9     clk to out 661.9              168.0  184.0
events                  out  65     400     FF      211.3     clk to out 377.0              327.3  99.5
AXI4-Lite               in   66     890     SS      305.7     no arc
AXI4-Lite               in   66     890     FF      179.4     no arc
AXI4-Lite               out  41     890     SS      305.7     no arc
AXI4-Lite               out  41     890     FF      179.4     no arc
reset and clock enable  in   2      446     SS      336.9     setup -160.6                  270.7  133.9
reset and clock enable  in   2      446     FF      211.3     setup -117.1                  352.8  67.2
scan                    in   13     446     SS      336.9     setup -137.9 (3 without arc)  248.0  81.3
scan                    in   13     446     FF      211.3     setup -85.8 (3 without arc)   321.5  54.6
scan                    out  12     446     SS      336.9     no arc
scan                    out  12     446     FF      211.3     no arc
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
final database of run d4 all 4,956 do. The chip top sees only the hard block and must not move cells inside it.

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

- Sign-off judges the clock slew of register clock pins only, and the SRAMs' timing views carry no slew
  dependence. The SRAM clock pins were last read in run c5, at 19.2 to 21.2 ps at TT; runs c7 and d1 to d4
  built trees of their own, and they were not read in those.
- The AXI4-Lite interface has no arcs in the timing models: the top times it flat, from the netlist and the
  SPEF.
- Setup at SS is met by 2.59 ps, and hold at FF by 6.31 ps in both modes (a scan link between two estimate
  capture words), with the block's own constraints. The ``clk`` skew at SS is 97.7 ps against the
  specification's 100 ps, and the static drop on VDD 2.92% against 3%.
  Flat timing at the chip top may read hold a few ps worse than the block alone.
- Timing and power through the fakeram macros rest on their single typical view, so they are estimates.
