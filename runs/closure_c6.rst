Run c6: long nets given stronger drivers at global route, scan input margin 15 ps, endpoint register swap
===========================================================================================================

Run c6 is the flow of commit ``c7fc10a``: run c5's flow with three changes, each against a miss of run c5.
Its placement, scan and tree stages are run c5's (the same tree database); it was built from the global
route stage on in the build folder of run c5 and taken through detailed routing, the ECO stage, the final
stage and the views.

Changes, each against a miss of run c5
--------------------------------------

- Slew (review row V18): run c5's one pin over the limit, ``u_ltf_est.n35270/B`` at 348.3 ps at SS, is the
  end of an 87.7 um net from a NAND2x1 to a gate beside a north tier SRAM's write data pins. Global route
  estimated it at 15.75 fF and 217 ps; extraction gave 29.3 fF, 24.8 fF of it coupling to the parallel write
  data wires, and 398 ps before the ECO stage. Over run c5's 5,000 pins above 150 ps the routed slew read 1.00
  times the global-route estimate at the median and 1.21 at the 99th percentile, and ratios above 1.3 came
  only on nets over 60 um (the worst 1.84, on this net). At global route, after the repair, each net over 60
  um of up to 12 loads whose worst load slew is estimated above 190 ps now gets the next larger cell of the
  same function and threshold voltage (outside the dont_use list), or a BUFx2 midway where there is none or
  the driver is a slice register. In run c5 the nets over 60 um that stayed under 190 ps routed at 230 ps
  at most.
- Utilization (review row V19): run c5 buffered every scan input under 18 ps of hold at FF at global route,
  2,623 BUFx2 and 191.2 um2. Against run c5's sign-off at FF, the 10,013 unbuffered scan inputs under 30 ps
  at global route moved by -8.5 ps at worst (median -0.3 ps); run c4's -12.9 ps is the worst seen. The
  margin is now 15 ps.
- Setup after the ECO (new in this run, row V20): see below.

One trial on the way, on run c5's tree database, is not run c6 (row c6a of the run table):

- A BUFx2 midway on every such net (266 nets, two of them scan enable nets of 46 and 48 SE pins): a probe
  session read 482 ps on those SE pins afterwards, and the BUFx2 added about 90 ps to the SRAM write data
  paths (the midway point fell among the north tier's macros), so setup at SS read -16.84 ps after the
  global-route repair (run c5: -7.59 ps). Stopped after its global route stage. The flow now resizes the
  driver first and leaves nets of more than 12 loads to the repair.

Figures by stage
----------------

From the stage logs; slack is setup at SS in ``func``. The placement, scan and tree stages are run c5's.

==========================================  ================================  =====================================
figure                                      run c5                            run c6
==========================================  ================================  =====================================
global route overflow                       0                                 0
``clk`` spread on global-route wires        353.0 to 457.5 ps (mean 403.7)   353.0 to 457.5 ps (mean 403.7)
long nets resized / buffered                none                              264 / 2 (266 nets over 60 um)
worst long net left (estimate)              217.1 ps (n35270/B, probe)        204.2 ps
after global-route repair                   -7.59 ps                          -11.24 ps (TNS -39.99 ps)
hold buffers on routes, func / shift        161 / 110                         172 / 110
scan input BUFx2                            2,623 (under 18 ps)               308 (under 15 ps)
detailed routing                            6,677 s (peak 34.6 GB)            5,894 s (peak 35.8 GB)
router violations by iteration              29,793, 4,923, 3,828, 96, 8,      28,492, 4,783, 3,735, 125, 22, 0
                                            3, 3, 0
routed, extracted, before the ECO           -24.6 ps (TNS -1,216.3 ps)        -29.1 ps (TNS -1,541.5 ps)
slew over 320 ps at SS before the ECO       5 pins                            0
hold at FF before the ECO, func             +2.8 ps                           +1.5 ps
ECO: port skew clock swaps                  5                                 5 (the same buffers)
ECO: SLVT swaps (refused for hold)          550 (1)                           565 (3)
ECO: endpoint registers swapped             none (step added in run c6)       1
after the ECO: setup at SS (final stage)    +2.47 ps                          +1.96 ps
hold at FF after the ECO, func / shift      +2.8 / +2.8 ps                    +1.5 / +2.7 ps
slew at SS (final stage)                    348.3 ps on one pin               235.3 ps worst, 0 over
==========================================  ================================  =====================================

Stage times (4 threads, detailed routing 8): global route 48 s and its repair 159 s; hold on routes 84 s
(func) and 103 s (shift); detailed routing 5,894 s; ECO 41 s of extraction and 28 s of swaps (with the guard
and the two FF reports about 6 minutes); final stage, GDS, views and pictures about 8 minutes.

The ECO stage's endpoint register step
--------------------------------------

After the ECO's rounds of SLVT swaps the final stage read setup at SS -2.41 ps on one endpoint, from the
``evt_tready`` input to ``u_ctrl.evt_tdata[40]_reg/D``. Every cell on the path was SLVT already; the path
carries an AO21x2 driving 26.5 fF of wire, and its capture register is on one of the leaves that the port
skew swaps move earlier. A session on that final database with the register swapped to its SLVT twin read
+1.96 ps at SS, and at FF hold 16.8 -> 12.3 ps on its output and 48.7 -> 47.1 ps on D, 14.3 ps on SI.

The guard step now writes each listed cell's worst hold at FF on its outputs and, for a register, on its D
and SI; the rounds refuse the same cells as before. A register at the end of a path still failing after the
rounds takes its SLVT twin when the guard read at least 10 ps on both and its outputs keep 10 ps at SS. The
step acts only when at most 20 endpoints fail, none by more than 20 ps, since this session's timing after
many swaps has read far off before. On run c6 it swapped ``u_ctrl.evt_tdata[40]_reg`` (read at -2.71 ps in
the ECO session), and the final stage read +1.96 ps.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` on this build (commit ``85fca59``, views committed in it, the pending
list empty) ended **SIGNOFF PASS**: 29 checks passed; frozen, antenna, levels, faults and record not
applicable. The sign-off command took 1,468 s. Figures from its report:

- Setup: +2.26 ps at SS in ``func`` (``u_ctrl.cfg_repthr[0]_reg/QN`` to ``u_fmt_detect.repeated_q_reg/D``),
  +119.0 ps at TT and +180.1 ps at FF (both ``evt_tready`` to ``u_ctrl.evt_tdata[40]_reg/D``); ``shift``
  +2,519.7 ps at SS.
- Hold: ``func`` +15.61 ps at SS (an SRAM read into ``u_ltf_est.g_pair[1].g_half[1].word_q[15]_reg``), +12.97
  ps at TT (``scan_in[3]`` into a scan input), +1.46 ps at FF (``u_stf_acorr.cfo_theta[5]_reg`` to
  ``u_ctrl.u_evt_queue.cfo_theta_q[5]_reg/D``); ``shift`` +15.60 ps at SS, +11.15 ps at TT, +1.46 ps at FF.
  The worst scan input at FF in ``shift`` reads +6.70 ps (``u_ltf_xcorr.g_chain[0].g_tap[59].tap_q[10]_reg/SI``;
  run c5: +6.4 ps on an unbuffered one).
- Clocks: port skew 42.1 ps at SS (``u_ltf_est.u_port.read_valid_reg``), 32.1 ps at TT and 29.2 ps at FF
  against 44.65 ps; clock slew 30.6 ps at TT at worst over 14,335 register clock pins.
- Electrical: worst slew 235.3 ps at SS (``wire1195/A``), 210.5 ps at TT, 214.6 ps at FF, 0 pins over 320 ps;
  capacitance within its limits.
- Static IR drop 2.68% on VDD (18.7 mV, at the lag SRAM) and 2.29% on VSS; power 70.26 mW at TT on the
  workload (clock 8.78 mW, leakage 1.49 mW).
- RTL proof: 238 of 238 outputs and 14,485 of 14,789 register next states proved, every register's clock and
  reset proved, 0 differences in 64 random runs of 20,000 cycles (304 of 44,955 points rest on the random
  runs). Gate-level bench, DRC (98 of 486 windows, the judged rules), LVS, routing (0 violations, 737,545 um
  of wire) pass.
- Size: 95,189 placed cells, 14,099.5 um2 of cells, utilization 56.24% of the fixed outline; 60,522 timed
  endpoints.

Own checks on the same build: floorplan, slice (4,956 of 4,956), utilization (56.24%, which rounds to 56%),
SLVT share (4.97% of cells), clock skew (SS 89.9 ps on ``clk``, 314.8 to 404.7 ps; ``aclk`` 14.9 ps; FF 59.9
ps), the reset simulation (13 of 13 outputs known on the RTL and the final netlist), the scan shift simulation
(12 chains, 2,405 bits, 0 wrong) and its run on a broken chain, and the self-test all passed. ``make signoff``
took 2,337 s: 1,468 s for the sign-off command and 869 s for the own checks.

``make signoff`` ran on the build already made, not from a clean checkout: its build step found nothing to do.

Misses by class, run c5 and run c6
----------------------------------

==========================  ============================================  ============================================
class                       run c5                                        run c6
==========================  ============================================  ============================================
setup at SS                 +2.47 ps                                      +2.26 ps
hold at FF                  +2.84 ps                                      +1.46 ps
port skew                   42.5 ps                                       42.1 ps
slew at SS                  348.3 ps on one pin (listed)                  235.3 ps worst, 0 over
clock skew (own)            88.9 ps                                       89.9 ps
utilization (own)           56.58% (miss)                                 56.24%
sign-off verdict            SIGNOFF OPEN (28 passed, electrical listed)   SIGNOFF PASS (29 passed)
==========================  ============================================  ============================================
