Run d2: run d1 with the port skew stage, routed again
=====================================================

Run d2 continues run d1 (``closure_d1.rst``), the first layout of the RTL after release 2.1, whose ECO stage
stopped on port skew. It reuses run d1's databases through the hold repair on global-route wires
(``6_hold``), whose inputs are unchanged at this commit, adds the port skew stage
(``6_skew``, ``flow/skew_apply.tcl``) and routes the design again. The build ran in the working checkout,
4 threads a stage and 12 in detailed routing.

The plan from run d1's routed wires
-----------------------------------

``make skew-plan`` (``flow/skew_plan.tcl``) on run d1's routed database extracted it and read the port
registers at SS against the register mean of 356.7 ps. All but 14 of 505 stood within 38.6 ps. The plan
(``flow/he_acq/skew_plan.txt``, committed) moves those 14 and their groups:

=============================================  ==========  ===============================  ==================
registers                                      at SS       moved to                         expected
=============================================  ==========  ===============================  ==================
``u_ctrl.evt_tdata`` 4 to 8, 57, 59 to 61      +67.9 ps    ``clknet_leaf_243_clk_regs``     about +37.8 ps
(a leaf fed from another leaf's net)
``u_smp_front.raw_data`` 21, 22, 25, 27        -48.2 ps    ``clknet_leaf_12_clk_regs``      about -30.0 ps
(the other sample port registers' leaf)
``u_ltf_est.g_pair[1]`` capture words, 261     +71.9 ps    both capture gates' clock        about +40.3 ps
registers behind two gates on one net (one     (word 116)  inputs to ``clknet_leaf_20_clk``
port register, a scan chain head)                          (-31.6 ps)
=============================================  ==========  ===============================  ==================

The moved groups' paths were read before the plan was kept, on run d1's extraction:

- Event data registers, 30 ps earlier: setup at D at least 100.5 ps at SS; the hold of the one chain link
  that leaves the group, ``evt_tdata[8]`` to ``evt_tdata[42]/SI``, 29.1 ps at FF.
- Sample registers, 18 ps later: setup from them at least 34.8 ps at SS (``raw_data[27]``); hold from the
  ``smp_data`` ports at least 19.6 ps at FF; the chain links among the four move with them.
- Capture words, 31.6 ps earlier: the gates' enables keep 355.6 and 367.6 ps of setup at SS; the chain links
  between the two halves move together; the four links that leave the group for ``u_ltf_est.g_pair[3]``
  read 27.2 ps of hold at FF at worst, so each of those four scan inputs gets a BUFx2.

Moves on the routed database
----------------------------

The stage was first written as an ECO on run d1's routed database: the same moves, the wires of the 14
touched nets removed, incremental global routing, and detailed routing of the whole design, which leaves
every net that keeps its wires. Both tries were stopped in the router's first iteration, which read
1,296,909 violations at 30% of the design, the same count with the guides of all 94,506 nets and with only
the touched nets' guides kept; the same database had ended detailed routing with no violation. The cause was
not found. The moves are therefore made on the global-route database and the design is routed again.

Figures by stage
----------------

From the stage logs of run d2; slack is setup at SS in ``func``. The stages before ``6_skew`` are run d1's.

==========================================  =====================================  =====================================
figure                                      run d1                                 run d2
==========================================  =====================================  =====================================
skew stage                                  none                                   15 clock inputs moved, 4 BUFx2, 39 s
detailed routing                            12,255 s on 8 threads (peak 35.7 GB)   10,417 s on 12 threads (peak 36.6 GB)
router violations by iteration              31,177, 5,310, 4,057, 150, 2, 0        31,039, 5,338, 4,071, 157, 7, 4, 3,
                                                                                   3, 0
wire length                                 730,006 um (first iteration)           727,456 um
routed, extracted, before the ECO           -4.2 ps (TNS -8.3 ps)                  -9.0 ps (TNS -20.3 ps)
hold at FF before the ECO, func             +6.3 ps                                +6.3 ps
port registers around the mean at SS        -48.2 to +71.9 ps                      -27.5 to +46.3 ps
after the ECO's clock swaps                 -48.2 to +61.1 ps after 4 (stopped)    -27.3 to +35.1 ps after 19
ECO cell swaps to SLVT                      not run                                140 (7 refused for hold at FF)
hold at FF after the ECO, func / shift      not run                                +6.3 / +6.6 ps
final stage, setup                          not run                                +2.59 ps
==========================================  =====================================  =====================================

The plan moved the three groups as intended (the earliest port registers are now the other sample registers,
``raw_data[36]`` at -27.5 ps), but the two capture gates added load to ``clknet_leaf_20_clk``, whose net also
feeds the estimate output gate ``u_ltf_est.u_port.u_output_gate``: the ``est_data`` registers came at up to
+46.3 ps, against +38.5 ps in run d1. The ECO stage's clock swaps took them earlier; its first try, bounded at
12 swaps, ended at +44.1 ps against its target of 40.15 ps, so the bound is now 24, and the stage made 19
swaps: all 17 buffers of the output gate's subtree and two on the event data registers' clock path
(``clkbuf_leaf_243_clk_regs`` and the leaf above it), ending at -27.3 to +35.1 ps.

Sign-off
--------

``signoff run signoff/he_acq.toml -j 8 --record`` on run d2's final database, started once its views were
copied to ``views/``, beside the own checks, took 3,363 s and ended **SIGNOFF PASS**: 29 passed (slack 36 of
36, clocks 13 of 13 with the port skew, routing, DRC, LVS, IR, power, equiv, gatesim, bench 15 of 15 among
them); frozen, antenna, levels, faults and record not applicable. Its figures, in ``runs/signoff.csv``:
setup +2.586 ps and hold +6.308 ps, 60,522 timed endpoints, 727,460 um of wire, 69.936 mW, cell area
14,021 um2 on a core of 46,547 um2.

Own checks
----------

On the final database, run beside the sign-off (``/var/cache`` logs of the run): floorplan, slice,
utilization, SLVT share, reset simulation, scan shift simulation, its run on a broken chain and the self-test
passed. The clock skew check failed at SS: ``clk`` 13,403 registers from 304.4 to 410.3 ps (mean 354.9 ps),
105.9 ps against the limit of 100 ps; ``aclk`` 16.2 ps. At FF it passed (``clk`` 69.7 ps). Run d1's routed
tree spread 125.2 ps at SS (306.5 to 431.7 ps), its earliest registers in ``u_smp_front`` and its latest the
``g_pair[1]`` capture words; the skew stage took the latter 31.6 ps earlier, and the sample front's early
leaves are unchanged.

Not run or not checked
----------------------

- A run of ``make signoff`` from a clean checkout; run d2 was built in the working checkout
  from run d1's databases through ``6_hold``.
- A clock skew under 100 ps at SS: the own check fails, and no change for it was tried in this run.
