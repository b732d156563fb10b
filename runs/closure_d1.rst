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
