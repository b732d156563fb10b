Run d1: the format detector's QBPSK margin and the tone port's reset, laid out anew
==================================================================================

Run d1 is the first layout of the design after release 2.1. Two RTL faults found at the block's ports needed
changes in the format detector (review rows V24 and V25), and a change to the RTL changes the synthesized
netlist, so the block was built again from synthesis rather than mended by an ECO on run c7's database. The
build ran in the working checkout with an empty build folder, 4 threads a stage and 8 in detailed routing.

The RTL changes
---------------

- QBPSK test (V24). Legacy packets at 12 Mb/s and above were decided HT or VHT: 43 of 60 packets of QPSK,
  16-QAM and 64-QAM data in a trial at 2% noise. The HT and VHT tests are now ``AQ > 2 AI``, one shift in
  stage 7 of the format detector, with the factor derived in the specification (Format detector). The bench
  run ``fmt_legacy`` fails on the old RTL at its first QAM packet and passes on the new one.
- Tone ready in reset (V25). ``tone_tready`` was cleared by the unit's distribution register, so a tone was
  taken at the third edge with ``rst_n`` sampled low. The ready is now cleared by the port register. The bench
  run ``rst_tready`` saw one tone taken at the third edge in each of 12 resets on the old RTL (24 errors) and
  none on the new, where one tone is taken at each of the first two edges.

``signoff run signoff/he_acq.toml --only lock,design,bench,coverage,mutants`` on the new RTL and bench: all five
groups passed, bench 15 of 15 items (12 runs, chained as ``rst_core+rst_tready`` and
``fmt_stream+fmt_legacy`` to stay within the limit of 12 runs), mutants 2 of 2.

Two stages that failed on the new netlist
-----------------------------------------

The RTL change moved every placement, and two stages that had passed on every earlier netlist stopped:

- Scan stage, DPL-0033. The slew repair after stitching sized the slice register
  ``u_ltf_xcorr.g_chain[0].g_tap[99].tap_q[14]_reg`` up from SDFHx1 to SDFHx2, and the wider cell overlapped
  its fixed neighbour. The repair now has the wider SDFH cells out of use and buffers those nets instead.
- Tree stage, ``scan_order: chain 2 ends at net net1745 after 420 flops``. With buffers instead of a bigger
  flop, one flop's QN loads were split over several buffers, and the chain walk followed one that does not
  lead to the next SI pin. The walk now searches the buffers level by level.

The clock tree on this netlist
------------------------------

The tree stage left a spread of 76 ps on placement estimates (358 to 434 ps), but 124.8 ps on global-route
wires (345.6 to 470.4 ps, mean 396.4 ps), against 101.7 ps in run c7 (342.6 to 444.3 ps). The latest 250
registers are the capture words of ``u_ltf_est.g_pair[1]``, whose two capture gates the tree stage had tapped
onto a net of the gate tree that comes 346 ps at the gates on these wires; next come the event data port
registers at 462 ps. The earliest are two leaves of ``u_smp_front`` at 346 to 350 ps, and they are the capture
side of the worst setup paths, from ``u_smp_front.pipe_q[5]_reg`` (404 ps) to ``m2_low_q[17]_reg`` (353 ps,
on a leaf fed from another leaf's net): -37.2 ps after the tree's setup repair and -28.4 ps after the
global-route repair. Six changes were tried on this run's databases and none was kept:

=================================================  ==========================================  =============
trial                                              result on global-route wires                kept
=================================================  ==========================================  =============
the tree stage's gate and leaf taps again, on      137 moves, spread 319.5 to 490.6 ps          no
global-route wires (bound 20 ps)
the same, bound 40 ps, one moved input a net       23 moves, spread 315.8 to 479.6 ps           no
the nearest nets tried one by one, measured        best 117.4 ps, 7 ps narrower                 no
delay buffers before leaves more than 30 ps early  spread 367.3 to 470.4 ps; setup -47.6 ps      no
(the stage of trial t3)                            (TNS -153.0 ps) after the repair
late gates one and two levels up, measured         wider for each gate alone (127 to 134 ps)     no
early capture leaves moved later after the         the one leaf found had no later net within   no
tree's setup repair                                60 um
=================================================  ==========================================  =============

The delay buffers raised the early side by 21.7 ps, as in trial t3, but those leaves also launch the sample
front's next stage, whose paths then failed by more. The run went on with the tree as the tree stage built it.

Figures by stage
----------------

From the stage logs of run d1; slack is setup at SS in ``func``.

==========================================  =====================================  =====================================
figure                                      run c7                                 run d1
==========================================  =====================================  =====================================
placement                                   -21.12 ps (TNS -87.9 ps)               -14.06 ps (TNS -68.6 ps)
tree and setup repair                       -12.67 ps (one endpoint)               -37.16 ps (TNS -55.4 ps)
hold buffers after the tree                 3,647                                  4,195
``clk`` spread on global-route wires        342.6 to 444.3 ps (mean 387.0)         345.6 to 470.4 ps (mean 396.4)
long nets resized / buffered                306 / 2                                293 / 3 (296 nets over 60 um)
after global-route repair                   -10.01 ps (TNS -68.5 ps)               -28.39 ps (TNS -47.6 ps)
hold buffers on routes, func / shift        269 / 25                               559 / 78
scan input BUFx2 (under 15 ps)              247                                    267
detailed routing                            5,110 s (peak 35.0 GB)                 12,255 s (peak 35.7 GB)
router violations by iteration              20,916, 4,100, 3,371, 126, 6, 5, 5, 0  31,177, 5,310, 4,057, 150, 2, 0
routed, extracted, before the ECO           -32.2 ps (TNS -53.7 ps)                -4.2 ps (TNS -8.3 ps)
hold at FF before the ECO, func             +3.1 ps                                +6.3 ps
port registers around the mean at SS        within the window after 5 swaps        -48.2 to +71.9 ps; -48.2 to +61.1 ps
                                                                                   after 4 swaps, window 44.65 ps
==========================================  =====================================  =====================================

Where the run stopped
---------------------

The ECO stage stopped with ``eco: port register u_smp_front.raw_data[22]_reg/CLK -48.2 ps before the mean``.
Its port skew step makes late port registers earlier by SLVT twins of their clock buffers: it swapped four,
on the capture clock of ``u_ltf_est.g_pair[1].g_half[0]`` and on the leaves of the event data registers, and
took the late side from +71.9 to +61.1 ps before no LVT buffer was left on the latest path. It has no move for
an early register, and the sample port registers on the leaf that came 50 ps early on global-route wires stood
48.2 ps before the mean routed, outside the window of 44.65 ps on their own. So the ECO, ``7_eco_hold``, the
final stage, the views and the sign-off were not run on run d1, and none of its figures after detailed routing
is signed off. Setup routed was better than on global-route wires (-4.2 against -28.4 ps), within the reach of
the ECO's SLVT swaps.

The cause is the tree on this netlist, not the routing: the same groups stood out on global-route wires before
detailed routing (the ``u_smp_front`` leaves early, the ``g_pair[1]`` capture words and the event data late),
and the port registers among them move with their leaves. What the next run needs, as far as this run shows:

- The tree stage must balance the port registers' leaves on global-route wires, or with a margin that covers
  the 50 ps that placement estimates miss there, before the setup repair leans on the skew. The leaves of the
  sample front's first stages must then come later together, so that the multiplier paths keep their skew.
- The late side needs the capture gates of ``g_pair[1]`` nearer the tree's root on global-route wires; moving
  each gate alone made the spread wider, so both move together or the tree is built with them as sinks of
  known delay.

Run d2 (``closure_d2.rst``) goes on from run d1's global-route database: a plan read from run d1's routed
wires moves the outlying port registers' clock inputs before the design is routed again.

Not run or not checked
----------------------

- The ECO, ``7_eco_hold``, the final stage, the GDS, the views and the pictures of run d1; the sign-off command
  and the own checks on its final database.
- The views in ``views/`` and the layout pictures in ``doc/`` are still run c7's, of the RTL before the two
  changes.
