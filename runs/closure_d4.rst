Run d4: ``make signoff`` from a clean checkout of the mended RTL
================================================================

Run d4 is ``make signoff`` in a fresh clone of commit ``5c36b53``, with an empty build folder and an empty
HOME, run as one command (``SIGNOFF_ARGS=--record make signoff``): every result from the committed files, from
synthesis through detailed routing, the ECO stages, the final stage, the GDS, the views and the pictures, then
the sign-off command and the project's nine own checks. The RTL is the one after release 2.1, with the format
detector's QBPSK rule and the tone port's ready in reset (design review rows V24 and V25); the flow is that of
the clock skew stage (``3986699``), and the commits from there to ``5c36b53`` change views, documents and
records only.

Verdict and times
-----------------

``make signoff`` exited 0 after 20,896 s, with 11 of 11 steps passed:

====================================  ========  ===============================================================
step                                  time      result
====================================  ========  ===============================================================
build (synthesis to the pictures)     15,217 s  PASS
sign-off command                      3,792 s   **SIGNOFF PASS**: 28 passed; lock, frozen, antenna, levels,
                                                faults and record not applicable
floorplan                             69 s      PASS: utilization 56.07%, aspect 1.501
slice                                 5 s       PASS: 4,956 registers within one site of their scripted place
utilization                           11 s      PASS: 56.07% of the fixed outline, routed
SLVT share                            10 s      PASS: 3,228 of 94,537 cells (3.41%)
clock skew                            269 s     PASS at SS and FF: ``clk`` 97.7 ps at SS, 69.7 ps at FF
reset simulation                      41 s      PASS: 13 outputs known on the RTL and the final netlist
scan shift simulation                 670 s     PASS: 12 chains, 2,405 bits, 0 wrong
scan shift on a broken chain          659 s     PASS: the simulation fails on a cut chain
self-test of the own checks           153 s     PASS: every check failed on its bad input
====================================  ========  ===============================================================

Stage times, from the times the stage databases were written (4 threads a stage, detailed routing 12):
synthesis about 3 min; floorplan, slices and placement with its repair 8 min 52 s; scan 127 s; tree and setup
repair 794 s; tree hold repair 209 s; tree database 118 s; global route and its repair 404 s; hold on routes
449 s; port skew stage 84 s; detailed routing 10,959 s (the router's own elapsed time 10,456 s, peak
36,754 MB); ECO 351 s; ``7_eco_hold`` 215 s; ``7_eco_skew`` 210 s; final stage 187 s; GDS, views and pictures
about 385 s.

The build repeats run d3
------------------------

Every result file of the clean build was compared by content with the working build of run d3
(``closure_d3.rst``), which had been built from run d2's databases:

- every netlist and database, from ``1_synth.v`` through ``6_skew.odb``, ``7_route.odb``, ``7_eco.odb``,
  ``7_eco_hold.odb``, ``7_eco_skew.odb``, ``8_final.odb``, ``8_final.v``, ``8_final.def`` and ``8_final.sdc``,
  the view netlist and SDCs, the scan chain list, the reports and the pictures, is byte for byte the same:
  88 of the 94 result files compared, the other six being those below;
- ``7_route.spef``, ``8_final.spef`` and the view SPEF differ only in their ``*DATE`` line, and the GDS and the
  view GDS only in their date records (compared record by record with the BGNLIB and BGNSTR records left out);
- the rebuilt LEF, both Liberty models and the SDC equal the committed ones in ``views/``, and the three
  pictures equal the committed ``doc/layout_units.png``, ``doc/layout_power.png`` and
  ``doc/layout_congestion.png``;
- the stage time report differs, as it holds the times.

Run d4's layout is therefore run d3's, now built by ``make signoff`` alone.

The router's violations by iteration were those of run d3's rebuild (31,039, 5,338, 4,071, 157, 7, 4, 3, 3 and 0).

Sign-off
--------

Its figures, written by the command to ``runs/signoff.csv`` in the clone, are those already committed there
(the file came out unchanged): setup +2.586 ps and hold +6.308 ps, 60,522 timed endpoints, 727,457 um of wire,
69.948 mW at TT on the workload, cell area 14,021 um2 on a core of 46,547 um2. From its report:

- Setup at SS +2.59 ps in ``func``, TT +154.4 ps, FF +203.2 ps; ``shift`` +2,537.5 ps at SS.
- Hold in ``func``: SS +21.6, TT +16.6, FF +6.3 ps; in ``shift``: SS +19.9, TT +15.8, FF +6.3 ps.
- Port skew in ``func``: ``clk`` 35.2 ps at SS, 29.9 ps at TT, 27.4 ps at FF (window 44.65 ps, 361 port
  registers, the latest ``u_ctrl.evt_tdata[8]_reg``); ``aclk`` 8.3 ps at SS. In ``shift`` 38.6 ps at SS
  (window 250 ps, 515 port registers). Clock slew 25.0 ps at TT, worst of 14,335 register clock pins.
- Mean ``clk`` arrival at the registers 354.8 ps at SS; the sign-off's own clock skew figure, not judged,
  reads 97.7 ps.
- Slew 262.2 ps at worst at SS (limit 320 ps), 0 pins over; capacitance 14.4 fF at worst (limit 23.04 fF).
- Static IR drop 2.92% on VDD (20.4 mV at x = 19.44, y = 110.97 um) and 1.95% on VSS (13.7 mV), limit 3%.
- Power 69.95 mW: clock 8.64 mW, leakage 1.48 mW, macros 42.05 mW (the assumed macro figures).
- Routing: 0 of 94,506 signal nets open, 0 shorts, 0 rule violations. LVS clean; DRC clean in the judged
  rules. Equivalence with the synthesized netlist: 238 of 238 outputs and 14,335 of 14,335 registers. RTL
  proof: 238 of 238 outputs, 14,494 of 14,789 register next states, and no difference in 64 random runs of
  20,000 cycles.
- Bench 15 of 15, coverage 99.1% of lines and 99.0% of branches, mutants 30 of 30 and 20 of 20, gate-level
  runs 24 of 24; ``rebuilt`` 4 of 4 (the committed views equal the rebuilt ones).

``lock`` is not applicable in a clean clone, as in run c8; the limits judged are the committed ones in
``signoff/``.

Own checks
----------

From the same ``make signoff``, on the final database: floorplan (utilization 56.07%, aspect 1.501), slice
(4,956 of 4,956), utilization (56.07% of the fixed outline, routed), SLVT share (3,228 of 94,537 cells, 3.41%),
clock skew (``clk`` 97.7 ps at SS, 304.4 to 402.1 ps, mean 354.8 ps, 13,403 registers; ``aclk`` 16.2 ps; at
FF ``clk`` 69.7 ps, ``aclk`` 9.8 ps; insertion 402.1 ps at SS), the reset simulation on the RTL and the final
netlist (13 of 13 required outputs known), the scan shift simulation (12 chains, 2,405 bits, 0 wrong), its
run on a broken chain and the self-test: all nine passed, in 1,887 s.

Not run or not checked
----------------------

- CI did not run in this clone; it ran from a clean clone of ``3986699`` (10 of 10 steps, 1,859 s,
  ``closure_d3.rst``), whose flow this commit keeps.
- The SRAM clock pins' slew is not judged by the sign-off and was not read (integration notes, Open items).
