Release 2.1
===========

Release 2.1 of ``he_acq`` is the commit tagged ``v2.1``. It carries run c7, recorded in
``runs/closure_c7.rst``: the first run built from a clean checkout (commit ``f45f2df``, an empty build folder
and an empty HOME), with its ECO database taken through the scan input hold stage of commit ``ebc2e88`` and
the stages after it, and its views committed in ``c0be661``.

Verdict
-------

The release is **signed off**. ``make signoff`` on run c7's build at ``c0be661`` ended SIGNOFF PASS: 29 checks
passed, and ``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge (no lock
folder beside the checkout, the configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, no fault is listed). The pending list is empty. Every own check passed: floorplan, slice,
utilization, SLVT share, clock skew at SS and FF, the reset simulation, the scan shift simulation and its
broken-chain run, and the self-test. It took 2,055 s: 1,395 s for ``signoff run`` and 660 s for the own
checks; its build step found nothing to do.

``signoff run signoff/he_acq.toml -j 8 --release`` on the same build at commit ``aba87db`` ended SIGNOFF PASS
with the release bars applied: 29 checks passed, ``record`` among them (every recorded figure within 2% of
``runs/signoff.csv``, which holds run c6's record), and ``lock``, ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge. It took 1,456 s.

The same ``make signoff`` from the clean clone of ``f45f2df`` had taken 9,050 s (build 6,892 s) and ended
SIGNOFF FAIL on one hold path and on views committed from run c6; both are closed in this release (review rows
V23 and, by committing run c7's views, the ``rebuilt`` check). A clean checkout of this release has not been
built through; ``runs/closure_c7.rst`` says what was shown to repeat (every database up to the input of
detailed routing) and what was not (detailed routing, the ECO and the final stages).

CI (``make ci``) passed 10 of 10 steps from a clean clone of ``aba87db``, the release commit before these notes
and the README's CI line were written, with an empty HOME, in 837 s.

Targets
-------

============================  ==============================  ==============================================  ==========
target                        specification                   measured                                        run
============================  ==============================  ==============================================  ==========
core clock, ``func``          893 ps at SS, slack >= 0        +5.89 ps (TT +140.6, FF +196.2)                 c7 sign-off
hold                          >= 0 at every corner            +1.03 ps at FF in ``shift``, +2.69 in ``func``  c7 sign-off
cycles per sample             <= 7                            7                                               bench
format decision               <= 10 cycles                    9                                               bench
smoothed estimates            <= 9,000 cycles                 4,165 (at most 5,127)                           bench
coverage                      90% lines and branches          99.1% and 99.0%                                 c7 sign-off
mutants                       85% of 30, 70% of 20            100% and 100%                                   c7 sign-off
utilization                   56%                             55.95% routed                                   own check
core aspect                   1.5                             1.501                                           own check
die area                      at most 47,504 um2              47,502.9 um2                                    c7 sign-off
SLVT share                    at most 25% of cells            2.73%                                           own check
clock skew at SS              at most 100 ps                  75.4 ps                                         own check
clock insertion at SS         at most 500 ps                  387.1 ps                                        own check
port skew                     44.65 ps                        37.8 ps at SS                                   c7 sign-off
clock slew at TT              at most 60 ps                   24.9 ps                                         c7 sign-off
slew at SS                    at most 320 ps                  274.9 ps                                        c7 sign-off
static IR drop                3% per rail                     2.67% VDD, 2.01% VSS                            c7 sign-off
DRC, LVS                      clean                           clean in the judged rules, LVS clean            c7 sign-off
routing                       no violation                    0                                               c7 sign-off
scan                          12 chains within 5%             1,194 to 1,195 flops (0.08%)                    scan stage
power on the workload         none                            69.90 mW at TT                                  c7 sign-off
placed cells                  about 50,000 (plan)             93,827                                          c7 sign-off
============================  ==============================  ==============================================  ==========

The locked limits plan 100,000 cells, while the requirements speak of about 50,000 placed; the size check passes
with either.

What is delivered
-----------------

==================================  ======================================================  ==============
file                                content                                                 size (bytes)
==================================  ======================================================  ==============
``views/he_acq.lef``                abstract: pins as placed, M9 supply pins, obstructions  79,081
                                    M1 to M7 over the die and on the M8 straps
``views/he_acq_SS.lib``             timing model at SS, a session of its own                321,003
``views/he_acq_FF.lib``             timing model at FF, a session of its own                320,210
``views/he_acq.sdc``                the block's functional constraints                      212,086
``build/flow/views/he_acq.v``       final netlist with scan (build product)                 16,707,124
``build/flow/views/he_acq.spef``    extracted parasitics (build product)                    175,538,448
``build/flow/views/he_acq.gds``     layout, the macros as empty cells (build product)       172,834,884
``he_acq_scan_chains.txt``          scan chain order (build product)                        708,309
==================================  ======================================================  ==============

The committed views are written by ``make views-commit`` from run c7's final database. The sign-off's
``rebuilt`` check builds them again and finds them equal. The netlist, SPEF and GDS are build products of run c7
and are rebuilt by ``make views``. The integration notes (``doc/integration.rst``) give the outline, macro places,
pin map, clocking, resets, scan, power, corners, port budgets with the Liberty figures beside them, and the open
items. The outline, macro places, pins and supply grid are those of release 2.0; the LEF is byte for byte the
same.

Changes since release 2.0
-------------------------

- Synthesis repeats: ``sort`` after each ``splitnets`` (review row V21).
- A slice register keeps a twin of another threshold voltage that a repair gives it, and the ECO's SLVT swaps
  may take slice registers (row V22).
- A scan input hold stage after the ECO, timed as the sign-off times the ports (row V23).

Margins and listed items
------------------------

- Hold at FF is met by 1.03 ps in ``shift`` and 2.69 ps in ``func``, setup at SS by 5.89 ps. Flat timing at the
  chip top may read a few ps worse.
- The stages from the tree to the ECO read their SDC before their parasitics and so time the ports against
  another reference register than the sign-off; in ``shift`` a session reading the parasitics first still read
  another mean clock arrival than the sign-off, which is not explained.
- The AXI4-Lite ports have no arcs in the Liberty views, because ``aclk`` is generated inside the block; the top
  times that interface flat.
- Timing and power through the fakeram macros rest on their single typical view and are estimates.
- The RTL proof leaves 290 of 44,955 compare points to 64 random runs of 20,000 cycles, with 0 differences.
