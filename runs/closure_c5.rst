Run c5: scan chains walked in the database, SRAM feeds on measured arrival, scan input margin
=============================================================================================

Run c5 is the flow of commit ``fb8ea6c``: run c4's flow with the loop fix of the tree stage and three more
changes, each against a miss of run c4. Its placement and scan stages are run c4's (the same scan database);
it was built from the tree stage on in the build folder of run c4 and taken through routing, the ECO stage,
the final stage and the views.

Changes, each against a miss of run c4
--------------------------------------

- Clock loop (review row V14): the tree stage's balance reads the nets below a buffer again before each move,
  and ends with a guard that stops the stage when a clock net is not reached from the clock pin (commit
  ``ea8b18e``). Run c5's tree stage reached every net.
- Scan chains (review row V16): run c4 cut 10 of its 12 chains, because the tree stage reordered the chains
  from a chain list that had been written for another placement (trial t1's scan database came with run
  c3's list). The chains are now walked in the database from each ``scan_in`` port to its ``scan_out`` gate;
  the list is only written. On run c4's final database the walk stops with an error ("chain 0 ends at net
  u_fmt_detect.n5543 after 12 flops, before its scan_out gate"); on the scan database it passes.
- SRAM clock feeds (review row V15, setup): run c4 fed each SRAM's buffer for a lead of 50 ps on the register
  mean, with the wire to the buffer counted at 1 ps/um. Long wires are far from linear, and the routed leads
  were 73 to 166 ps at SS; the worst setup, -13.03 ps, was into the two SRAMs led 166 ps. By run c4's routed
  figures (SRAM inputs from -13.0 to +216.0 ps of setup at SS and +9.7 to +101.8 ps of hold at FF), a lead of
  100 ps leaves every SRAM input about 29 ps of setup and no hold miss over 3 ps. Each feed is now corrected
  on the measured arrival for a lead of 100 ps, taps no net above more than a quarter of the registers, and
  has a repeater midway, moved with the feed.
- Hold on scan inputs (review row V15, hold): a scan input fed straight from a register on another leaf has
  no cell between to take a margin; run c4's worst read +11.2 ps at FF at global route and -1.7 ps routed. In
  the ``shift`` hold step on global-route wires, each scan input still under 18 ps of hold at FF gets a BUFx2
  of its own (about +10 ps at FF).

Three intermediate builds of the tree stage were stopped and are not run c5. With the feed correction tapping
any tree net, the register mean moved from 394 to 430 ps at the tree stage, because the feeds loaded the
trunk. With no net above more than a quarter of the registers tapped, the leads read 76 to 116 ps, but the
SRAM buffers' inputs, each at the end of one long feed wire, read up to 290 ps of slew at SS at global route against the
320 ps limit, and the ``clk`` spread on global-route wires was 131.4 ps; its detailed route was stopped two
minutes in. With the tapped driver limited to 80 um, the north tier's feeds found no net early enough (leads
of 186 and 263 ps).

Figures by stage
----------------

From the stage logs; slack is setup at SS in ``func``. The placement and scan stages are run c4's.

==========================================  ================================  =====================================
figure                                      run c4                            run c5
==========================================  ================================  =====================================
tree: leaf buffers / test enable buffers    25 / 29 (chained)                 25 / 29 (chained)
tree: gate and leaf moves                   189 (two buffers in a loop)       190, every clock net reached
SRAM leads on the register mean (estimate)  fed for 50 ps, not measured       90 to 105 ps, repeater slew <= 80 ps
``clk`` register mean after the tree        407 ps                            393 ps
after setup repair                          -0.90 ps                          +0.83 ps
hold buffers after the tree, func / shift   4,656 / 0                         3,760 / 0
global route overflow                       0                                 0
``clk`` spread on global-route wires        365.5 to 467.6 ps                 353.0 to 457.5 ps (mean 403.7)
after global-route repair                   -8.38 ps                          -7.59 ps
hold buffers on routes, func / shift        253 / 39                          161 / 110, and 2,623 scan input BUFx2
before detailed routing (SS session)        -8.82 ps                          -7.59 ps
detailed routing                            6,530 s (peak 36.5 GB)            6,677 s (peak 34.6 GB)
router violations by iteration              30,143 ... 8, 8, 0                29,793, 4,923, 3,828, 96, 8, 3, 3, 0
routed, extracted, before the ECO           -25.2 ps (TNS -859.8 ps)          -24.6 ps (TNS -1,216.3 ps)
hold at FF before the ECO, func             -1.7 ps                           +2.8 ps
ECO: SLVT swaps (refused for hold)          506 (1)                           550 (1)
after the ECO: setup at SS / hold at FF     -13.03 / -1.7 ps (sign-off)       +2.47 ps (final stage) / +2.8 ps
slew over 320 ps at SS (final stage)        0                                 1 pin, 348.3 ps
==========================================  ================================  =====================================

Stage times (4 threads, detailed routing 8): tree 230 s and setup repair 266 s; hold 96 s (func) and 42 s
(shift); global route 48 s and its repair 164 s; hold on routes 86 s and 175 s; detailed routing 6,677 s;
ECO 40 s of extraction and 30 s of swaps (with the guard and the two FF reports about 5 minutes); final
stage, GDS, views and pictures about 8 minutes.

The scan input buffers are those of the ``shift`` hold step on global-route wires (18 ps at FF); the 110 hold
buffers of that step came before them.

SRAM clocks on the routed design
--------------------------------

Sessions on the final database with the final stage's SPEF: arrivals at SS, SRAM input setup at SS and input
hold at FF in ``func`` (worst pin of each macro), clock pin slew at TT.

=============================  ==============================  ==============================
figure                         run c4                          run c5
=============================  ==============================  ==============================
``clk`` register mean at SS    377 ps                          367 ps
SRAM clock arrivals at SS      211 to 304 ps                   258 to 283 ps
lead on the register mean      73 to 166 ps                    84 to 109 ps
SRAM input setup at SS         -13.0 to +216.0 ps              +15.6 to +230.0 ps
SRAM input hold at FF          +9.7 to +101.8 ps               +18.4 to +74.0 ps
SRAM read path setup at SS     +547.7 to +683.0 ps             +539.2 to +679.1 ps
SRAM clock pin slew at TT      19.8 to 22.8 ps                 19.2 to 21.2 ps
=============================  ==============================  ==============================

The worst SRAM input setup of run c5 is that of ``u_ltf_est.g_pair[1].g_half[1]`` (+15.6 ps), whose clock
arrives 109 ps ahead of the mean.

First sign-off and the port skew ECO
------------------------------------

The first ``SIGNOFF_ARGS=--record make signoff`` on run c5 (commit ``12d29df``, 1,496 s for the sign-off
command) ended SIGNOFF FAIL: 27 checks passed; ``clocks`` failed on the port skew window and ``electrical``
was open on its listed miss. Setup +2.47 ps and hold +2.84 ps passed, as did the RTL proof, structure,
crossings, the gate-level bench, power, IR drop, DRC and LVS.

- Port skew: ``port_skew/func/SS/clk`` 58.1 ps against 44.65 ps (``u_ctrl.evt_tdata[34]_reg`` at 425.3 ps,
  mean 367.2 ps; 20 of 361 port registers over) and ``port_skew/func/TT/clk`` 45.15 ps (13 over). The tree
  stage had moved the event data registers' leaves later for the ``evt_tready`` input paths, within the window
  on placement wires (run c4 read +50.5 ps for them at global route and +36.2 ps routed; run c5 read +53.8 ps
  at global route and +58.1 ps routed, with the register mean 11 ps earlier than run c4's).
  The ECO stage now swaps the lowest LVT buffer on the clock path of the latest port register to its SLVT twin
  (same footprint, no wire changes) while that register stands more than 40.15 ps after the mean. On run c5
  it swapped ``clkbuf_leaf_247``, ``_245``, ``_249``, ``_254`` and ``_255_clk_regs`` and read the port
  registers from -42.5 to +38.5 ps of the mean at SS (-42.6 to +58.1 before). A session on the final
  database read +33.4 ps at TT and +30.5 ps at FF after the same five swaps.
- Slew: ``u_ltf_est.n35270/B`` 348.3 ps against 320 ps at SS, the only pin over. A NAND2x1, SLVT already,
  drives 29.3 fF of wire, 87 um north to a gate beside the north tier's SRAM write data; the net has 98.9 ps of
  setup slack. No same-footprint cell drives harder, so it needs a new or resized cell and new wires. The
  repair stage on routed wires (``make eco-route``, out of the chain) put 4 buffers on 4 nets (10 nets
  touched); its detailed route read 445 violations at 50% of its first iteration and 810 at 60%, 12 minutes
  in, and was stopped. It stays listed as pending.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` on the build after the port skew ECO (commit ``e6639e6``, views
committed in it) ended **SIGNOFF OPEN**: 28 checks passed, ``electrical`` open on its listed miss; frozen,
antenna, levels, faults and record not applicable. The sign-off command took 1,426 s. Figures from its report:

- Setup: +2.47 ps at SS in ``func`` (``u_ltf_xcorr.fill_q[5]_reg`` to
  ``u_ltf_xcorr.g_chain[1].g_lane[9].lane_q[10]_reg/D``), +126.4 ps at TT, +183.5 ps at FF; ``shift`` +2,519 ps
  at SS.
- Hold: ``func`` +16.48 ps at SS (an SRAM read into ``u_ltf_est.g_pair[1].g_half[1].word_q[15]_reg``), +13.91
  ps at TT (``scan_in[5]`` into a scan input), +2.84 ps at FF (``u_stf_acorr.abs_i_q[26]_reg`` to
  ``u_stf_acorr.larger_q[26]_reg/D``); ``shift`` the same at SS and FF, +12.04 ps at TT.
- Clocks: port skew 42.5 ps at SS (``u_ltf_est.u_port.read_valid_reg``, 42.6 ps ahead of the mean), 33.4 ps at
  TT and 30.5 ps at FF against 44.65 ps; clock slew 30.6 ps at TT at worst over 14,335 register clock pins.
- Electrical: slew 348.3 ps at SS on ``u_ltf_est.n35270/B`` in both modes (listed); at TT and FF the worst is
  275.6 and 259.4 ps; capacitance within its limits.
- Static IR drop 2.68% on VDD (18.8 mV, at the lag SRAM) and 2.29% on VSS; power 70.3 mW at TT on the
  workload (clock 8.8 mW, leakage 1.5 mW).
- RTL proof: 238 of 238 outputs and 14,486 of 14,789 register next states proved, every register's clock and
  reset proved, 0 differences in 64 random runs of 20,000 cycles. Gate-level bench, DRC (98 of 486 windows,
  the judged rules), LVS, routing (0 violations, 740,433 um of wire) pass.
- Size: 97,493 placed cells, 14,260.1 um2 of cells, utilization 56.58% of the fixed outline.

Own checks on the same build: floorplan, slice (4,956 of 4,956), SLVT share (4.47%), clock skew (SS 88.9 ps
on ``clk``, 318.4 to 407.3 ps; FF 58.7 ps), the reset simulation, the scan shift simulation (12 chains, 2,405
bits, 0 wrong) and its run on a broken chain passed; utilization failed (56.58%, which does not round to 56%).

Misses by class, run c4 and run c5
----------------------------------

==========================  ============================================  ============================================
class                       run c4                                        run c5
==========================  ============================================  ============================================
clock loop                  12 registers unclocked                        none
scan chains                 10 of 12 cut                                  12 chains, shift simulation passes
setup at SS                 -13.03 ps (into an SRAM address)              +2.47 ps
hold at FF                  -1.7 ps (scan input)                          +2.84 ps
port skew                   43.05 ps                                      42.5 ps (58.1 ps before the ECO's swaps)
slew at SS                  passed                                        348.3 ps on one pin (listed)
clock skew (own)            not valid (loop)                              88.9 ps
utilization (own)           56.33%                                        56.58% (miss)
==========================  ============================================  ============================================
