Integration notes
=================

``he_acq`` is one hardened block with one instance on the chip. These notes give what the chip top must
provide and what it receives.

Clocks
------

- ``clk`` is the core clock, 1.12 GHz (893 ps), driven from the chip's clock tree into the block's north edge.
  The block builds its own tree from that pin.
- ``aclk`` (560 MHz) is made inside the block by a clock gate on ``clk`` beside the root. Its enable is the
  port ``aclken``, taken through one register without reset. The chip's clock controller must drive
  ``aclken`` high during the core cycle that ends one core cycle before each ``aclk`` rising edge, that is, in
  the phase opposite to the enable of its own divide-by-two gate for the AXI4-Lite clock. The AXI4-Lite
  interface of the block is timed against this ``aclk``, so the chip's AXI4-Lite master must run on a clock
  made the same way.
- ``aclk`` is a branch of the ``clk`` tree, so paths between the two are single-cycle paths of 893 ps. There is
  no synchronizer and no asynchronous crossing in the block.

Resets
------

=================  ========  ================  ====================================================
reset              clock     minimum length    note
=================  ========  ================  ====================================================
``rst_n``          clk       4 cycles          synchronous; inputs are taken from the second edge
                                               at which it is sampled high
``s_axi_aresetn``  aclk      4 ``aclk`` cycles synchronous to ``aclk``; ``aclken`` must run during it
=================  ========  ================  ====================================================

Either reset can be asserted alone. The SRAM contents survive both. The configuration survives ``rst_n``.

Test
----

In scan shift, ``scan_en`` is high, every clock gate is open and ``clk`` runs at up to 200 MHz. The 12 chains
run from ``scan_in[i]`` to ``scan_out[i]``. The flow stitches them by location, so their order is given in the
scan definition written with the netlist, not by the RTL. In functional mode ``scan_en`` must be low.

Views
-----

``make views`` builds the hand-off views from the final database:

==============================  ==========================================================
view                            content
==============================  ==========================================================
GDS                             the block with its macros as references to the kit's views
LEF                             the abstract, with pins on M4 (east and west) and M5 (north)
                                and supply pins on M9
Liberty, SS and FF              timing models, each written in a session of its own corner,
                                from constraints without a driving cell on the clock
netlist                         the final Verilog netlist with scan
SPEF                            extracted parasitics at each corner
SDC                             the constraints of each mode
==============================  ==========================================================

Figures that rest on the fakeram macros' single timing view are estimates.

Slice script
------------

The delay-line, lane and first tree registers of the L-LTF cross-correlator are placed by the slice script of
the flow before global placement and stay fixed. The chip top must not move cells inside the block. The script
takes ``LANES`` and the core outline, and is delivered with the views so that a re-run of the block with
another ``LANES`` keeps the same column structure.

Power
-----

VDD and VSS pins are M9 straps. The block's static IR drop is judged with feed points on its M9 straps every
50 um for each rail, standing for the chip's bump array. The chip's own drop down to those points adds to the
block's, so the chip top gets the remainder of the 3% per rail.
