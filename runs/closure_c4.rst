Run c4: trial t1's floorplan, chained test enable buffers, and the clock spread
==============================================================================

Run c4 is the flow of commit ``580f2c7``: run c3's flow with trial t1's floorplan (the north estimate tier
2.16 um below the north edge, a strip of rows above it) and two changes in the tree stage. Its placement and
scan stages were taken from the build of trial t1, whose flow up to the scan stage is the same (the scan
databases of the two builds are byte for byte equal); it was built from the tree stage on in the build folder
of run c3 and taken through routing, the ECO stage, the final stage and the views.

Changes, each against a miss of run c3
--------------------------------------

- SRAM clock pins (review row V13): the north tier stands eight rows below the north edge, so that the buffers
  of its clock pins stand beside the pins instead of west of the tier (trial t1).
- Slew at SS (``electrical``, review row V12): the gate clones' test enable buffers are chained. Each group's
  buffer is fed from the nearest source already placed (the feed net's driver or an earlier group's buffer),
  nearest first, so that no net carries the wire to every group. In run c3 all seven buffers of the step gate's
  clones hung on one BUFx24 net with 38.7 fF of wire up to 136 um.
- Clock skew (own check): a leaf span buffer may take a tap up to 80 um away in the tree
  stage's balance (40 um before). In run c3 the lone register on one such buffer had no nearer tap and set the
  routed skew.

Figures by stage
----------------

From the stage logs; slack is setup at SS in ``func``. The placement and scan stages are trial t1's.

==========================================  ================  ================
figure                                      run c3            run c4
==========================================  ================  ================
tree: leaf buffers / test enable buffers    22 / 25           25 / 29 (chained)
tree: gate and leaf moves                   84                189
tree: ``clk`` registers (estimate)          356 to 426 ps     356 to 428 ps
after setup repair                          -5.92 ps          -0.90 ps
hold buffers after the tree, func / shift   3,384 / 283       4,656 / 0
global route overflow                       0                 0
``clk`` spread on global-route wires        356.8 to 451.7    365.5 to 467.6 ps
after global-route repair                   -8.92 ps          -8.38 ps
hold buffers on routes, func / shift        313 / 110         253 / 39
before detailed routing                     -15.00 ps         -8.82 ps
detailed routing                            6,357 s           6,530 s (peak 36.5 GB)
router violations by iteration              29,628 ... 0      30,143, 5,191, 3,996, 141, 25, 8, 8, 0
routed, extracted, before the ECO           -8.1 ps           -25.2 ps (TNS -859.8 ps)
ECO: SLVT swaps (refused for hold)          167 (2)           506 (1)
after the ECO, SS / hold at FF              +2.90 / +1.6 ps   -13.03 / -1.7 ps
==========================================  ================  ================

Run c3's ``clk`` spread on global-route wires was read afterwards, on its stored database, with the same
session as run c4's.

Clock and test enable slew before routing
-----------------------------------------

A session at TT (clock pins) or SS (test enable inputs) on the stage's database, with the stage's own
parasitics:

==========================================  ===============  ===============
figure                                      run c3           run c4
==========================================  ===============  ===============
worst clock pin slew at TT, GR, SRAMs too   199.0 ps (SRAM)  37.2 ps (register)
worst test enable buffer input at SS, GR    about 200 ps     177.6 ps
==========================================  ===============  ===============

With the chain, each net feeds at most one test enable buffer from the old feed nets, and the farthest
link is about 30 um. The first buffer of each chain still hangs on a scan enable net of 44 to 65 pins that
the placement repair built; those read up to 177.6 ps at global route.

Timing on routed wires, and the repair stage that did not finish
----------------------------------------------------------------

The extracted routed design read -25.2 ps at SS before the ECO (run c3: -8.1 ps), TNS -859.8 ps, and 2 slew
misses, which the ECO's swaps mended. After its 506 SLVT swaps one endpoint was left at -13.03 ps: a path
from ``u_ltf_est.u_capture.head[78]_reg`` to address pin 7 of the SRAM of ``u_ltf_est.g_pair[1].g_half[1]``
in the north tier, 20 cells and repeaters, every one SLVT already. Hold at FF read -1.7 ps in both modes on
``u_ltf_xcorr.tim_metric[19]_reg/SI``, fed straight from ``u_ltf_est.u_capture.pilot_count[0]_reg/QN``
whose clock arrives 30.3 ps earlier at FF, and -0.1 ps on ``tim_metric[8]_reg/SI``.

The repair stage on routed wires (``flow/eco_route.tcl``, ``make eco-route``) was rewritten for these: setup
repair at SS in ``func`` (``repair_timing``; it sized 5 cells up, changed 1 flavour and swapped the pins of
4, and its estimate read +3.25 ps), a BUFx2 in front of each scan input that the FF reports list as
failing, and the slew repair only when the routed wires break a limit (none did; ``repair_design`` stopped
with RSZ-0074 on an untouched net when run regardless). Its detailed route:

1. with the nets of every cell within 2 um of a changed cell routed again (1,096 nets): DRT-1231, no access
   point on ``u_ltf_est.g_lane[1].u_lane.g_slot[2].tone_q[28]_reg/SE``, 10 minutes in;
2. with only the touched nets (24): the same pin, 10 minutes in;
3. with that pin's net routed again as well (``flow/he_acq/eco_reroute.txt``): 1,206 violations after the
   first iteration and 1,148 at 90% of the second, 35 minutes in. It was stopped there, for the time left
   in the session.

The final stage therefore starts from the ECO stage, as in run c3, and the timing miss is listed.

Sign-off: SIGNOFF FAIL, from a loop in the clock tree
-----------------------------------------------------

``SIGNOFF_ARGS=--record make signoff`` on the built design (the build step reran the final stage, the GDS,
the views and the pictures, 239 s): ``signoff run`` took 1,187 s and ended **SIGNOFF FAIL**, 19 checks passed;
failed ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir``, ``constrained`` and
``rebuilt``; open ``slack`` (the pending row written for it); not applicable ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record``. The own checks: slice, utilization (56.33%), SLVT share (4.99%), clock
skew, reset simulation, the broken-chain run and the self-test passed; the floorplan check (2 scan chains
start at ``scan_in``, 12 expected) and the scan shift simulation failed. ``make signoff`` ended 8 passed and 3
failed.

The cause is in the tree stage's balance: ``structure`` reports a combinational loop through
``clkbuf_leaf_254_clk_regs`` and ``clkbuf_leaf_255_clk_regs``. The gate and leaf taps of ``clock.tcl`` move a
leaf buffer's input onto a nearby tree net, excluding the nets below that buffer as they stood before the
first move; in the second round each of the two leaves was moved onto the other's net. The 12 registers on
them (``u_ltf_est.engine_select_q[10]_reg`` and 11 more) take no clock, which is what ``equiv``, ``rtl``,
``crossings`` and ``constrained`` report, and the gate-level bench does not build (Verilator: a wire that
drives itself), which stops ``gatesim``, ``power`` and ``ir``. ``rebuilt`` fails because the committed views
are still run c3's. The broken scan chains were not traced to their cause; the chains are reordered after the
tree, so they may follow from the same loop.

The own clock skew check passed (85.4 ps at SS, 328.3 to 413.6 ps) because it counted only the registers that
a clock reaches: 13,391 on ``clk``, where the tree stage had 13,403. That figure therefore does not stand.

Fixes made after the run, not yet run through a build:

- ``clock.tcl`` reads the nets below a buffer again before each move, and ends with a loop guard that stops
  the stage when a clock net is not reached from the clock pin. A build of the tree stage with it on run c4's
  scan database: the guard found every clock net reached, with 190 gate and leaf moves in two rounds (run c4: 189); the guard has not yet been seen to stop on a loop, and the build was not taken further.
- The own clock skew check fails when a register clock pin takes no clock. On run c4's final database it now
  reads "12 of 14335 register clock pins take no clock" at SS and FF and fails.

Run c4's views were not committed and ``runs/signoff.csv`` was left at run c3's record, since the design is
broken; the main line's views and figures stay run c3's.

Figures of the routed design that the loop does not touch
---------------------------------------------------------

Figures read on run c4's final database, valid for what they measure, with the loop standing:

- Slew: the ECO stage's session at SS read 2 slew misses before its swaps and none after, and the repair
  stage's session with the case on ``scan_en`` lifted read none; sign-off ``electrical`` passed.
- The ten SRAM clock pins read 19.8 to 22.8 ps of slew at TT (a session of TT alone with the extracted wires;
  run c3: up to 137.2 ps on the north tier).
- Sign-off figures of run c4's report: port skew 48.0 ps (the ``clocks`` check passed), worst register clock slew 33.1 ps at TT, 95,821 placed cells, utilization 56.33%.
- Timing (sign-off ``slack``): setup -13.03 ps at SS in ``func``, one endpoint of 29,996 (section above);
  hold -1.7 ps at FF in both modes, two endpoints.

Misses by class, run c3 to run c4
---------------------------------

- Slew at SS (``electrical``): 3 pins up to 350.2 ps to none, passed.
- SRAM clock pins at TT (not judged by sign-off): up to 137.2 ps to 22.8 ps.
- Setup at SS: +2.90 ps to -13.03 ps, one endpoint.
- Hold at FF: +1.55 ps to -1.7 ps, two scan inputs.
- New: a loop in the clock tree from the tree stage's balance, 12 registers unclocked, and with it the
  function, structure and gate-level checks; not closed.
