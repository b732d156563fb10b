Run d3: run d2 with the clock skew stage
========================================

Run d3 continues run d2 (``closure_d2.rst``), the layout of the RTL after release 2.1, whose sign-off passed
while the own clock skew check failed at SS: ``clk`` spread 105.9 ps (304.4 to 410.3 ps) against the
specification's 100 ps. It reuses run d2's databases through the scan input hold stage (``7_eco_hold``),
whose inputs are unchanged at this commit, and adds the clock skew stage (``7_eco_skew``,
``flow/eco_skew.tcl``) between it and the final stage. The build ran in the working checkout, 4 threads a
stage.

Where the spread came from
--------------------------

A session on run d2's final database at SS listed the register arrivals by leaf. Only 8 registers stood
before 315 ps: ``u_smp_front`` ``m1_high_q[11]`` to ``[16]`` on ``clknet_leaf_2_clk_regs`` (305.5 to 306.5
ps) and ``m2_high_q[10]`` and ``[12]`` on ``clknet_leaf_280_clk_regs`` (304.4 and 304.6 ps); the next were
the ``u_ltf_xcorr.g_chain[0]`` accumulators at 315.5 ps. Each of those two leaves hangs below a delay buffer
of the tree; every buffer on their clock paths is LVT, so a slower twin of the same footprint does not exist
in the flow's cells (LVT and SLVT), and a smaller buffer or an added load would need new wires. 306
registers stood after 400 ps, all behind clock gates: the 16 leaves of ``u_ltf_est.u_step_gate.u_icg_clone_3``
(405.5 to 410.3 ps) and the ``g_write_gate`` subtrees, both below ``delaybuf_0_clk``, the pilot capture gates
on ``clkbuf_leaf_11_clk`` and ``clkbuf_leaf_12_clk``, and ``clknet_leaf_234_clk_regs``.

The stage therefore takes the late side earlier by SLVT twins, which need no new wires.

Trials of the stage
-------------------

On run d2's ``7_eco_hold`` database, each a session of about 3.5 minutes:

- A setup guard of 12 ps on every path into the moved registers refused ``delaybuf_0_clk``, the step gate
  clone and its root buffer (11.2 ps at ``pair2_q[16]``, on a path that starts below the same cell), and
  ended at 101.9 ps after 15 leaf swaps of about 2.4 ps each.
- With the guard on paths from registers outside the moved subtree only, at 8 ps, ``delaybuf_0_clk`` (272
  registers) went first, and the stage reached 97.6 ps after 17 swaps. The step gate clone stayed LVT: a
  path into ``pair2_q[16]`` from ``tap_in_q[4]``, outside its subtree, has 6.8 ps.
- A band of 20 ps in place of 12 for the cells considered gave the same swaps; the latest register,
  ``u_ltf_est.u_engine.pilot_q[1]`` at 402.1 ps, has no LVT cell left on its clock path whose registers all
  stand late.

The committed stage stops at 98 ps, 2 ps under the budget.

Figures by stage
----------------

From the stage logs of run d3; the stages before ``7_eco_skew`` are run d2's.

==========================================  ==============================  ==============================
figure                                      run d2                          run d3
==========================================  ==============================  ==============================
clock skew stage                            none                            12 swaps to SLVT, 193 s
``clk`` at SS in the stage                  304.4 to 410.3 ps               304.4 to 402.1 ps
port registers around the mean at SS        -31.8 to +35.2 ps (stage)       -31.8 to +35.2 ps (stage)
hold at FF, ``func`` / ``shift``            +6.3 / +6.6 ps                  +6.3 / +6.6 ps
final stage, setup at SS                    +2.59 ps                        +2.59 ps
SLVT cells (own check)                      3,216 of 94,537                 3,228 of 94,537
==========================================  ==============================  ==============================

The swaps: ``delaybuf_0_clk`` (272 registers), ``clkbuf_leaf_11_clk`` (36), ``clkbuf_leaf_234_clk_regs``
(12), ``clkbuf_leaf_12_clk`` (24), the pilot 31 capture gate (12), and seven of the step gate clone's 16
leaf buffers (8 to 12 registers each).

Sign-off
--------

``signoff run signoff/he_acq.toml -j 8 --record`` on run d3's final database, started once its views were
copied to ``views/``, beside the own checks and a CI run, took 3,090 s and ended **SIGNOFF PASS**: 29 passed
(slack 36 of 36, clocks 13 of 13, routing, DRC, LVS, IR, power, equiv, rtl, gatesim, bench 15 of 15 among
them); frozen, antenna, levels, faults and record not applicable. Its figures, in ``runs/signoff.csv``:
setup +2.586 ps and hold +6.308 ps (both as in run d2), 60,522 timed endpoints, 727,457 um of wire,
69.948 mW at TT on the workload, cell area 14,021 um2 on a core of 46,547 um2. From its report:

- Setup at SS +2.59 ps in ``func`` (``u_ltf_est.c1_q[1]`` to a filter's ``partial_q[4]``), TT +154.4 ps,
  FF +203.2 ps; ``shift`` +2,537.5 ps at SS.
- Hold in ``func``: SS +21.6, TT +16.6, FF +6.3 ps; in ``shift``: SS +19.9, TT +15.8, FF +6.3 ps (at FF
  ``g_pair[1].g_half[1].word_q[35]`` to ``g_pair[3].g_half[1].word_q[35]/SI``).
- Port skew in ``func``: ``clk`` 35.2 ps at SS, 29.9 ps at TT, 27.4 ps at FF (window 44.65 ps, 361 port
  registers); ``aclk`` 8.3 ps at SS. Clock slew 25.0 ps at TT, worst of 14,335 register clock pins.
- Mean ``clk`` arrival at the registers 354.8 ps at SS; the sign-off's own clock skew figure, not judged,
  reads 97.7 ps.
- Slew 262.2 ps at worst at SS (limit 320 ps), 0 pins over; capacitance 14.4 fF at worst (limit 23.04 fF).
- Static IR drop 2.92% on VDD (20.4 mV) and 1.95% on VSS (limit 3%).
- Power 69.95 mW: clock 8.64 mW, leakage 1.48 mW, macros 42.05 mW (the assumed macro figures).
- RTL proof: 238 of 238 outputs, 14,494 of 14,789 register next states, and no difference in 64 random runs
  of 20,000 cycles. DRC clean in the judged rules on 98 of 486 windows; LVS clean.

Own checks
----------

On the final database, beside the sign-off: floorplan, slice (4,956 of 4,956), utilization (56.07%, aspect
1.501), SLVT share (3,228 of 94,537 cells, 3.41%), clock skew (``clk`` 97.7 ps at SS, 304.4 to 402.1 ps,
mean 354.8 ps; ``aclk`` 16.2 ps; at FF ``clk`` 69.7 ps, ``aclk`` 9.8 ps; insertion 402.1 ps at SS), the
reset simulation on the RTL and the final netlist (13 of 13 outputs known), the scan shift simulation (12
chains, 2,405 bits, 0 wrong), its run on a broken chain (failed as it must) and the self-test: all nine
passed.

A rebuild in a clean clone
--------------------------

A clean clone of the stage's commit (``3986699``) ran ``.ci/run`` with an empty HOME (10 of 10 steps passed,
1,859 s) and then, in the same clone and build folder, ``make build/flow/6_skew.odb`` (2,163 s, beside the
sign-off) and, after a pull of the views and records (``22bac8d``), ``make final gds views`` (11,580 s, of
which detailed routing 10,138 s on 12 threads, with the same router violations by iteration as run d2).
Compared with the working build of run d3:

- every netlist and database, from ``1_synth.v`` through ``6_skew.odb``, ``7_route.odb``, the ECO stages,
  ``7_eco_skew.odb``, ``8_final.odb``, ``8_final.v``, ``8_final.def`` and ``8_final.sdc``, and the scan chain
  list, is byte for byte the same; run d1's databases, from which run d2 took its stages through
  ``6_hold``, were therefore the committed flow's;
- the SPEF and the GDS differ only in their dates (the GDS compared record by record with the date records
  left out);
- the rebuilt LEF, both Liberty models and the SDC equal the committed ones in ``views/``.

The sign-off command and the own checks were not run in the clone; they ran on the working build, which the
clone's equals.

Not run or not checked
----------------------

- ``make signoff`` as one command from a clean checkout: the clean clone above built every result in three
  ``make`` calls, and the sign-off command and the own checks did not run there.
- Making the earliest registers later, which needs new wires on the routed database; the incremental
  detailed routes tried on this design have not converged (``closure_d2.rst``).
