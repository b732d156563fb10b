First back-end pass (in progress)
=================================

Run b1 took a copy of the 32-lane placement (run p3) through scan stitching, the clock tree, hold repair and
global routing with the back-end scripts (``flow/scan.tcl``, ``flow/cts.tcl``, ``flow/he_acq/clock.tcl``,
``flow/hold.tcl``, ``flow/route.tcl``). These scripts are not yet called by make, and the 20-lane design has not
been through them. Detailed routing was still running when this record was written.

Scan. Twelve chains by location, 14,615 flops, 1,217 to 1,218 flops a chain (spread 0.08%). The shift
simulation through every chain passed, and failed as expected on a netlist with one chain broken.

Clock tree and hold. The figures after each step, setup at SS in ``func``, hold at FF:

=========================  ============  ============  ============  ============
step                       setup WNS     setup TNS     hold WNS      hold buffers
=========================  ============  ============  ============  ============
scan, before the tree      -25.6 ps      -257 ps       not timed     0
tree and setup repair      not recorded  not recorded  not recorded  0
functional hold repair     -46.0 ps      -1,445 ps     +3.5 ps       7,933
shift hold repair          (shift mode)  (shift mode)  +10.0 ps      753
global route               -52.8 ps      -2,014 ps     not timed     
=========================  ============  ============  ============  ============

The 7,933 hold buffers are the main finding. The setup skew report after the tree reads 253 ps on ``clk``, from
a delay-line register (``u_ltf_xcorr.g_chain[0].g_tap[99].tap_q``, 535 ps insertion) to a register on the
ungated branch (291 ps)::

     534.95 source latency u_ltf_xcorr.g_chain[0].g_tap[99].tap_q[9]_reg/CLK ^
    -290.57 target latency u_ltf_xcorr.round_q_q[10]_reg/CLK ^

The gated delay-line branches (``tap_clk``, 2,048 sinks a chain) come out far later than the free branches, so
short paths from them into ungated registers need hold buffers, and setup on the reverse paths suffers. The next
pass balances the gated branches against the free ones, or builds the delay-line clock as its own trunk.

Not done: detailed routing to the end, fill, GDS, views and the sign-off run. Every figure here is at 32 lanes.
