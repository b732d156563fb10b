Run c7: the first whole build from a clean checkout
====================================================

Run c7 is ``make signoff`` in a clean clone of commit ``f45f2df`` with an empty build folder and an empty
HOME: synthesis through the views, then the sign-off command and the own checks. Its ECO database was then
taken through one new stage (commit ``ebc2e88``) and the final stage again; see the last sections. Run c7a,
a clean build of commit ``ba6f861`` (run c6's flow), was stopped at detailed routing.

Run c7a: what a clean checkout of run c6's flow built
-----------------------------------------------------

Runs c2 to c6 had all reused one synthesis. The clean build of ``ba6f861`` synthesized a netlist other than
run c6's, with the same cell counts, so its placement and everything after it differed from run c6's
(placement -55.25 ps; run c5's, which run c6 kept, -81.80 ps). Two faults came out of it:

- Synthesis does not repeat (review row V21). Four more syntheses of that commit in scratch checkouts gave
  four more netlists, three of them in one checkout, and two with ``YOSYS_MAX_THREADS=1`` two others again. The design written after
  each command of the synthesis script first differed after ``splitnets``, and the sorted dumps were equal:
  only the order of the wires differed, and later passes name and map cells in that order. Each
  ``splitnets`` is now followed by ``sort``; two syntheses in two checkouts then gave one netlist.
- At global route the setup repair ended at +0.06 ps, and the report after it read -37.26 ps (review row
  V22). The worst path ran from ``u_ltf_xcorr.g_chain[1].g_quad[0].sum_q[12]_reg`` (a slice register, LVT,
  117.5 ps from clock to output into 10.5 fF) to ``g_group[0].group_q_q[12]_reg/D``. The repair had swapped
  it to its SLVT twin, and the flow gives every slice register whose cell changed its cell back. Run c6 lost
  the same way at that stage (+0.06 to -11.24 ps, three registers given back). A twin in another threshold
  voltage has the same function, width and height, so the register keeps its place; such twins are now
  kept, and the ECO stage's SLVT swaps may take slice registers too.

Run c7a stood at -37.26 ps (TNS -226.6 ps) after the hold repair on routes and was stopped in its detailed
route, 36 minutes into the build.

Run c7: figures by stage
------------------------

From the stage logs of the clean build of ``f45f2df``; slack is setup at SS in ``func``.

==========================================  ================================  =====================================
figure                                      run c6 (run c5's stages before    run c7
                                            global route)
==========================================  ================================  =====================================
synthesis                                   one netlist since run c2          repeats (three checkouts, one netlist)
placement                                   -81.80 ps (TNS -433.1 ps)         -21.12 ps (TNS -87.9 ps)
tree and setup repair                       +0.83 ps                          -12.67 ps (one endpoint)
hold buffers after the tree                 3,760                             3,647
``clk`` spread on global-route wires        353.0 to 457.5 ps (mean 403.7)   342.6 to 444.3 ps (mean 387.0)
long nets resized / buffered                264 / 2                           306 / 2 (308 nets over 60 um)
after global-route repair                   -11.24 ps (TNS -40.0 ps)          -10.01 ps (TNS -68.5 ps)
slice registers given back / kept on twin   3 / (all given back)              1 / 1
hold buffers on routes, func / shift        172 / 110                         269 / 25
scan input BUFx2 (under 15 ps)              308                               247
detailed routing                            5,894 s (peak 35.8 GB)            5,110 s (peak 35.0 GB)
router violations by iteration              28,492, 4,783, 3,735, 125, 22,    20,916, 4,100, 3,371, 126, 6, 5,
                                            0                                 5, 0
routed, extracted, before the ECO           -29.1 ps (TNS -1,541.5 ps)        -32.2 ps (TNS -53.7 ps)
hold at FF before the ECO, func             +1.5 ps                           +3.1 ps
ECO: port skew clock swaps                  5                                 5
ECO: SLVT swaps (refused for hold)          565 (3)                           52 (2)
ECO: endpoint registers swapped             1                                 0
after the ECO: setup at SS (final stage)    +1.96 ps                          +5.88 ps
hold at FF after the ECO, func / shift      +1.5 / +2.7 ps                    +3.1 / +4.0 ps (flow's reading)
==========================================  ================================  =====================================

Stage times of the clean build (4 threads, detailed routing 8): synthesis 88 s; placement with its repair
about 4 minutes; tree 194 s and its setup repair 191 s; hold 73 s and 35 s; global route 37 s and its repair
109 s; hold on routes 75 s and 75 s; detailed routing 5,110 s; ECO 40 s of extraction and 16 s of swaps; the
whole build step 6,892 s.

The sign-off of the clean build
-------------------------------

``make signoff`` in the clean clone of ``f45f2df`` took 9,050 s in all: the build step 6,892 s, the sign-off
command 1,457 s and the own checks 701 s. It ended **SIGNOFF FAIL**: 27 checks passed, and two failed.

- ``rebuilt``: the committed views were run c6's, and run c7's differ (1,365 Liberty entries at SS, 1,340
  at FF, and the SDC, whose port budgets name another reference register). The LEF was equal. This failure
  follows from the build not repeating run c6; the views are now run c7's.
- ``slack``: hold on one path, from ``scan_in[7]`` to ``u_ltf_est.u_capture.g_pilot[8].index_q[9]_reg/SI``,
  the first register of its chain: -3.30 ps at SS in ``func``, -4.80 ps at SS, -1.15 ps at TT and -2.83 ps at
  FF in ``shift`` (at FF in ``shift`` a second, ``scan_in[4]`` into ``g_entry[7].value_q[45]_reg``, at -0.30
  ps). Every other timing figure passed: setup +5.89 ps at SS, +141.1 ps at TT and +197.1 ps at FF in
  ``func``; ``shift`` +2,536.4 ps; hold in ``func`` at FF +0.09 ps and at TT +0.32 ps.

The own checks on that build all passed: floorplan, slice (4,956 of 4,956), utilization 55.95%, SLVT share
2.72% of cells, clock skew at SS and FF, the reset simulation, the scan shift simulation and its run on a
broken chain, and the self-test.

Why the flow missed that hold (review row V23)
----------------------------------------------

A port's minimum input delay counts from the clock pin of the register nearest the mean clock arrival, and
the SDC chooses that register when it is read. The sign-off reads its parasitics first. The flow's sessions
read the SDC first and their parasitics after, so they timed the port paths against another register: the
ECO stage read +7.2 ps for the worst hold of the whole design at SS. A session on the final database that
read the SPEF first and then the SDC read -3.30 ps on that path and +5.88 ps of setup in ``func`` at SS, the
sign-off's figures to the hundredth. In ``shift`` such a session still read otherwise than the sign-off
(+33.6 ps at SS, +9.8 ps at FF; mean arrival 356.5 ps where the sign-off measured 348.3 ps); that is not
explained.

The first register of each chain sits on a late leaf of a gated subtree in the estimator's capture unit.
The new stage ``7_eco_hold`` (``flow/eco_hold.tcl``) opens the ECO database, reads the SPEF and then the
SDC, and while a scan input's path reads under 25 ps at SS it swaps the lowest LVT buffer below the first
register's clock gate, or that gate, to its SLVT twin. A cell is swapped only if it drives at most 128
registers, every register below it keeps 20 ps of setup at SS, and every path from them to a register
elsewhere keeps 20 ps of hold at SS. On run c7's ECO database:

=============  ==============================================  =========  ==========  ==========
scan input     first register                                  before     swaps       after (SS)
=============  ==============================================  =========  ==========  ==========
``scan_in[3]`` ``u_ltf_est.u_capture.g_entry[7].value_q[12]``  +5.3 ps    3           +21.7 ps
``scan_in[4]`` ``u_ltf_est.u_capture.g_entry[7].value_q[45]``  +22.0 ps   (shared)    +32.9 ps
``scan_in[7]`` ``u_ltf_est.u_capture.g_pilot[8].index_q[9]``   -3.3 ps    3           +9.4 ps
``scan_in[8]`` ``u_ltf_est.u_capture.g_pilot[10].index_q[4]``  +3.9 ps    3           +16.5 ps
=============  ==============================================  =========  ==========  ==========

The earlier stages (tree, hold, global route, hold on routes, ECO guard and ECO) still read their SDC
before their parasitics; moving that changes every stage from the tree on and needs a whole run.

Sign-off of run c7
------------------

With the views and pictures of this build committed (``c0be661``), ``make signoff`` in the same clean clone,
pulled to that commit, ran on the same build: its build step found nothing to do, since the new commits
changed documents and the committed views only. It ended **SIGNOFF PASS**: 29 checks passed; lock, frozen,
antenna, levels and faults not applicable (no record was written; ``record`` compared with run c6's and
passed). The sign-off command took 1,395 s. Figures from its report:

- Setup: +5.89 ps at SS in ``func`` (``u_smp_front.negate1_q_reg/QN`` to ``u_smp_front.y_q[23]_reg/D``),
  +140.6 ps at TT and +196.2 ps at FF (``evt_tready`` to ``u_ctrl.evt_tdata[57]`` and ``[47]``); ``shift``
  +2,536.5 ps at SS.
- Hold, every corner and mode at ``scan_in[7]`` to ``u_ltf_est.u_capture.g_pilot[8].index_q[9]_reg/SI``:
  ``func`` +9.69 ps at SS, +6.69 ps at TT, +2.69 ps at FF; ``shift`` +7.81 ps at SS, +5.22 ps at TT, +1.03
  ps at FF. Output hold at worst +30.2 ps (FF, ``s_axi_rvalid``).
- Clocks: port skew 37.8 ps at SS (``u_ltf_est.u_port.read_word[0]_reg`` 37.8 ps before the mean), 29.2 ps at
  TT and 25.1 ps at FF against 44.65 ps; clock slew 24.9 ps at TT at worst over 14,335 register clock pins.
- Electrical: worst slew 274.9 ps at SS (``u_ltf_est.n44936/B``), 0 pins over 320 ps; capacitance within its
  limits.
- Static IR drop 2.67% on VDD (18.7 mV, at the lag SRAM) and 2.01% on VSS (14.1 mV); power 69.90 mW at TT on
  the workload (clock 8.65 mW, leakage 1.46 mW).
- RTL proof: 238 of 238 outputs and 14,499 of 14,789 register next states proved, every register's clock
  and reset proved, 0 differences in 64 random runs of 20,000 cycles. The final netlist against the
  synthesized one: every output, register, clock, reset and macro input proved. Gate-level bench, DRC (the
  judged rules on 98 of 486 windows), LVS, routing (0 violations, 724,202 um of wire) and the rebuilt views
  (LEF, both Liberty files and the SDC equal) pass.
- Size: 93,827 placed cells, 13,965.6 um2 of cells, utilization 55.95% of the fixed outline; 60,522 timed
  endpoints.

Own checks on the same build: floorplan, slice (4,956 of 4,956), utilization (55.95%), SLVT share (2.73% of
cells), clock skew (SS 75.4 ps on ``clk``, 311.7 to 387.1 ps, insertion 387.1 ps; ``aclk`` 17.5 ps, insertion
338.2 ps; FF 62.3 ps), the reset simulation (13 of 13 outputs known on the RTL and the final netlist), the scan
shift simulation (12 chains, 2,405 bits, 0 wrong) and its run on a broken chain, and the self-test all
passed. ``make signoff`` took 2,055 s: 1,395 s for the sign-off command and 660 s for the own checks.

What stands from a clean checkout
---------------------------------

The whole build of run c7 came from a clean checkout of ``f45f2df``; only the stage ``7_eco_hold`` and the
stages after it (final, GDS, views, pictures, 285 s) ran again, on that build, after commit ``ebc2e88``,
and the passing sign-off ran after the views were committed. A clean checkout of the present commit has not
been built through: it takes about two and a half hours (build 6,892 s, sign-off and own checks about 40
minutes). That it would rebuild run c7 rests on the following, which was run: the netlist, the floorplan,
the placement, the scan stage, the tree stage's hold database and every database up to the input of
detailed routing (``6_hold.odb``) came out byte for byte the same in a second checkout (the tree stage's
own database differed in 6 bytes, with HPWL 649,052.3 against 649,052.2 um, and the hold stage after it was
the same again). Detailed routing, the ECO and the final stages were not repeated.

Run c8 (``closure_c8.rst``) later ran ``make signoff`` from a clean checkout of release 2.1: every database
of this build, detailed routing, the ECO and the final stage included, came out the same, and it ended
SIGNOFF PASS.

Misses by class, run c6 and run c7
----------------------------------

==========================  ============================================  ============================================
class                       run c6                                        run c7
==========================  ============================================  ============================================
setup at SS                 +2.26 ps                                      +5.89 ps
hold at FF                  +1.46 ps                                      +1.03 ps (clean build before 7_eco_hold:
                                                                          -2.83 ps)
port skew                   42.1 ps                                       37.8 ps
slew at SS                  235.3 ps worst, 0 over                        274.9 ps worst, 0 over
clock skew (own)            89.9 ps                                       75.4 ps
utilization (own)           56.24%                                        55.95%
sign-off verdict            SIGNOFF PASS (29 passed)                      SIGNOFF PASS (29 passed); the clean
                                                                          build before 7_eco_hold: SIGNOFF FAIL
                                                                          (slack, rebuilt)
==========================  ============================================  ============================================
