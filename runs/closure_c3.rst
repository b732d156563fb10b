Run c3: the tree stage against the two misses of run c2
========================================================

Run c3 is run c2's flow with one change in the tree stage (commit ``3db2ca6``), built from the floorplan on in
the build folder of run c2 and taken through routing, the ECO stage, the final stage and the views. Its views
were committed in ``52bf262`` and ``SIGNOFF_ARGS=--record make signoff`` was run on it.

Up to the scan stage, run c3 repeated run c2 exactly: the scan stage read -100.36 ps and TNS -2,511.40 ps at
SS in both runs, at the same thread count. The difference between runs c1 and c2 (made in different sessions)
therefore did not come back here.

The two misses of run c2 and their causes
-----------------------------------------

- Clock slew at TT, 85.9 ps against 60 ps on 10 capture registers. The estimate macros of the south tier have
  their read data pins at the south end of the pin column, 80 um from the middle band. The placer put eight
  capture registers of ``u_ltf_est.g_pair[2].g_half[0]`` and four of ``g_pair[3].g_half[0]`` at the tier's
  west edge (x = 84 um, y = 8 to 36 um), where their scan neighbours and their read data pins pull them,
  and the tree builder put the leaf buffer of their capture clock among the leaf's other registers in the
  middle band, 45 to 75 um away.
- Slew at SS, 322.4 ps against 320 ps on two SE pins of the step gate's clones. The 16 clones share the
  gate's test enable net, which the placement repair had buffered for the gate's own place; after cloning
  one BUFx24 drove it over 60 by 84 um.

Change in the tree stage
------------------------

- Leaf spans. After the tree, every register more than 25 um from its leaf's buffer is moved to a buffer of
  its own beside its group (a sibling of the leaf buffer where the leaf is a buffer). Run c3 got 22 such
  buffers.
- Test enable of the clones. Each group of clones more than 30 um from their test enable driver gets a
  BUFx4 of its own: 25 in run c3.

A first build of run c3 also kept four rows at the far end of each north pin channel, for the north SRAMs'
clock buffers; its tree stage stopped in legalization and the change was withdrawn (``trial_t1.rst``).

Figures by stage
----------------

From the stage logs; slack is setup at SS in ``func``.

==========================================  ================  ================
figure                                      run c2            run c3
==========================================  ================  ================
tree: leaf buffers / test enable buffers    none              22 / 25
tree: gate and leaf moves                   85                84
tree: ``clk`` registers (estimate)          353 to 425 ps     356 to 426 ps
after setup repair                          -5.03 ps          -5.92 ps
hold buffers after the tree, func / shift   3,318 / 336       3,384 / 283
global route overflow                       0                 0
after global-route repair                   -9.62 ps          -8.92 ps
hold buffers on routes, func / shift        323 / 7           313 / 110
before detailed routing                     -11.32 ps         -15.00 ps
detailed routing                            6,389 s           6,357 s
router violations by iteration              29,194 ... 0      29,628, 5,121, 3,754, 130, 2, 1, 1, 0
routed, extracted, before the ECO           -7.0 ps           -8.1 ps (TNS -33.9 ps)
ECO: SLVT swaps (refused for hold)          241 (3)           167 (2)
hold at FF after the ECO, func / shift      +4.9 / +1.4 ps    +1.6 / +0.1 ps
final stage                                 +2.39 ps          +2.90 ps
==========================================  ================  ================

Detailed routing ran on 8 threads with a peak of 35.4 GB. The other stages ran on 4 threads: floorplan 6 s,
slice 7 s, global placement 52 s, repair 267 s, legalization 56 s, scan 39 s, tree 148 s, setup repair 351 s,
hold 127 s (func) and 62 s (shift), global route 74 s, its repair 137 s, hold on routes 79 s (func) and 116 s
(shift), ECO 79 s, final 99 s.

Clock and test enable slew before routing
-----------------------------------------

A session at TT (clock pins) or SS (SE pins) on the stage's database, with the stage's own parasitics
(``estimate_parasitics -placement`` after the tree, ``-global_routing`` after the hold repair on routes):

==========================================  ===============  ===============
figure                                      run c2           run c3
==========================================  ===============  ===============
worst register clock slew at TT, tree       108.7 ps         24.0 ps
worst register clock slew at TT, GR         not read         30.4 ps
worst SE slew at SS, tree                   316.2 ps         187.1 ps
worst SE slew at SS, GR                     not read         205.9 ps
==========================================  ===============  ===============

A new slew miss on routed wires
-------------------------------

The extracted routed design read five slew misses at SS before the ECO, three of them on the inputs of the
new test enable buffers: the BUFx24 that feeds them and 18 registers next to it drives 38.7 fF of wire that
runs up to 136 um to the farthest buffer, and the routed wire reads 350.2 ps there where the global-route
estimate read about 200 ps. The ECO's swaps mended the other two; these need a repeater, since the net is
constant and its driver is already the largest buffer.

A repair stage on routed wires (``flow/eco_route.tcl``, ``make eco-route``) repairs design rules on the
extracted wires with the case on ``scan_en`` lifted, keeps every other cell locked, removes the wires of the
touched nets and routes again. It added 23 repeaters in 14 nets. Its detailed route stopped with DRT-1231, no
access point on ``u_ltf_xcorr.index_b_q[8]_reg/SE``, 11 minutes in; a second try that also removed the wires
of the 1,045 cells within 2 um of a new cell (1,713 nets) stopped on the same pin. The final stage therefore
still starts from the ECO stage, the target stands apart from the chain, and the miss is listed.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` on the built design (the build step had nothing to do): ``signoff run``
took 1,967 s and ended SIGNOFF OPEN, 28 checks passed, ``electrical`` open, ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable. The pending list held only the ``electrical`` row; the
``clocks`` row of run c2 had been removed before the run. The own checks took 936 s: floorplan, slice
(4,956 of 4,956 within one site), utilization (56.19%), SLVT share (4.12%), the reset simulation on the RTL and
the final netlist, the scan shift simulation (12 chains, 2,405 bits, 0 wrong), its broken-chain run (fails as it
must) and the self-test passed; the clock skew check failed at SS (105.7 ps against 100 ps) and passed at FF.
``make signoff`` took 2,903 s in all and ended with 10 steps passed and 1 failed (``skew``). The record
``runs/signoff.csv`` was renewed by this run.

Figures (``build/signoff/he_acq/report.json`` and the own checks), run c2 beside::

    setup func   SS +2.90 (c2 +2.39)   TT +140.0   FF +191.1 ps
                 SS worst: u_ltf_est.c2_q[1]_reg to u_ltf_est.g_lane[0].u_lane.g_part[0].u_filter.partial_q[66]_reg
    setup shift  SS +2,545.2 ps
    hold func    SS +13.50 (c2 +6.04)  TT +9.70 (+7.18)  FF +1.55 (+4.92) ps
                 SS worst: u_ltf_xcorr.g_chain[0].g_tap[102].tap_q[13]_reg to g_tap[103].tap_q[13]_reg
    hold shift   SS +12.18 (c2 +2.04)  TT +8.58 (+6.51)  FF +1.55 (+2.60) ps
    clock slew   28.2 ps at TT, u_ctrl.cfg_range_end[136]_reg/CLK (c2 85.9 ps): passes
    port skew    34.4 ps (c2 37.6) against 44.65 ps
    clk at SS    311.6 to 417.3 ps, mean 366.7, skew 105.7 ps (c2 315.6 to 410.8, 95.2): own check fails
    clk at FF    197.3 to 260.1 ps, skew 62.8 ps
    aclk at SS   331.4 to 350.2 ps, skew 18.8 ps
    slew         3 pins over 320 ps at SS: test_enable_4_buffer/A 350.2, _5 342.9, _6 333.8 ps
                 (4 at FF, up to 352.3 ps); capacitance: none over
    IR           VDD 2.66% (18.6 mV, at the lag SRAM), VSS 2.04% (14.3 mV)
    power        69.95 mW at TT, clock 8.55 mW
    size         94,929 placed cells, utilization 56.19%, SLVT 4.12% (3,913 cells)
    DRC          0 markers in the judged rules on 98 of 486 windows; LVS clean; router 0

The clock skew at SS comes from one register: ``u_smp_front.pipe_q[5]_reg`` stands alone on
``clock_leaf_27``, one of the new leaf buffers, at 311.6 ps, 19 ps ahead of the next register (330.6 ps). The
latest registers are the event queue's behind its arrive gate (107 registers over 411 ps, up to 417.3 ps).
Without that one register the registers spread over 86.7 ps. The tree stage balances each new leaf buffer
only through the gate and leaf taps, within 40 um and to 20 ps of the mean at placement; a single register on
its own buffer arrives earlier once routed than that estimate read.

Misses by class, run c2 to run c3
---------------------------------

- Clock slew at TT: 85.9 ps to 28.2 ps, closed.
- Slew at SS: 2 pins up to 322.4 ps (the clones' SE pins) to 3 pins up to 350.2 ps (the inputs of the clones'
  new test enable buffers), open. The clones' SE pins themselves now read under 320 ps.
- Clock skew at SS (own check): 95.2 ps passing to 105.7 ps failing, open.
- Hold at FF: +4.92 to +1.55 ps, still met, with less margin.
