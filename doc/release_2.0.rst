Release 2.0
===========

Release 2.0 of ``he_acq`` is the commit tagged ``v2.0``. It carries run c6: the flow of commit ``c7fc10a``
built from the global route stage on (placement, scan and tree as run c5's), its views committed in
``85fca59``, recorded in ``runs/closure_c6.rst``, and ``SIGNOFF_ARGS=--record make signoff`` on that build,
whose figures are in ``runs/signoff.csv``.

Verdict
-------

The release is **signed off**. ``make signoff`` ended SIGNOFF PASS: 29 checks passed, and ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` had nothing to judge (the configuration freezes nothing, the
kit has no antenna rules, no macro is a hardened block, no fault is listed, and the record run writes
``runs/signoff.csv`` rather than comparing with it). The pending list is empty. Every own check passed:
floorplan, slice, utilization, SLVT share, clock skew at SS and FF, the reset simulation, the scan shift
simulation and its broken-chain run, and the self-test.

With the records committed (commit ``5f35299``), ``signoff run signoff/he_acq.toml -j 8 --release`` on the same
build ended SIGNOFF PASS with the release bars applied: 30 checks passed, ``record`` among them (every one of
the 15 recorded figures within 2% of ``runs/signoff.csv``), and ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge. It took 1,473 s.

The ``make signoff`` run took 2,337 s: 1,468 s for ``signoff run`` and 869 s for the nine own checks.

``make signoff`` was run on the build already made, not from a clean checkout: its build step found nothing to
do. A whole build from a clean checkout takes about three and a half hours and was not repeated for the
release. CI (``make ci``) passed from a clean clone of ``9da3cc3``, the release commit before this line and the
README's CI line were written, with an empty HOME, in 758 s.

Targets
-------

============================  ==============================  ==============================================  ==========
target                        specification                   measured                                        run
============================  ==============================  ==============================================  ==========
core clock, ``func``          893 ps at SS, slack >= 0        +2.26 ps (TT +119.0, FF +180.1)                 c6 sign-off
hold                          >= 0 at every corner            +1.46 ps at FF in both modes                    c6 sign-off
cycles per sample             <= 7                            7                                               bench
format decision               <= 10 cycles                    9                                               bench
smoothed estimates            <= 9,000 cycles                 4,165 (at most 5,127)                           bench
coverage                      90% lines and branches          99.1% and 99.0%                                 c6 sign-off
mutants                       85% of 30, 70% of 20            100% and 100%                                   c6 sign-off
utilization                   56%                             56.24% routed                                   own check
core aspect                   1.5                             1.501                                           own check
die area                      at most 47,504 um2              47,502.9 um2                                    c6 sign-off
SLVT share                    at most 25% of cells            4.97%                                           own check
clock skew at SS              at most 100 ps                  89.9 ps                                         own check
clock insertion at SS         at most 500 ps                  404.7 ps                                        own check
port skew                     44.65 ps                        42.1 ps at SS                                   c6 sign-off
clock slew at TT              at most 60 ps                   30.6 ps                                         c6 sign-off
slew at SS                    at most 320 ps                  235.3 ps                                        c6 sign-off
static IR drop                3% per rail                     2.68% VDD, 2.29% VSS                            c6 sign-off
DRC, LVS                      clean                           clean in the judged rules, LVS clean            c6 sign-off
routing                       no violation                    0                                               c6 sign-off
scan                          12 chains within 5%             1,194 to 1,195 flops (0.08%)                    scan stage
power on the workload         none                            70.26 mW at TT                                  c6 sign-off
placed cells                  about 50,000 (plan)             95,189                                          c6 sign-off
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
``views/he_acq_SS.lib``             timing model at SS, a session of its own                321,006
``views/he_acq_FF.lib``             timing model at FF, a session of its own                320,217
``views/he_acq.sdc``                the block's functional constraints                      208,580
``build/flow/views/he_acq.v``       final netlist with scan (build product)                 16,931,320
``build/flow/views/he_acq.spef``    extracted parasitics (build product)                    178,732,829
``build/flow/views/he_acq.gds``     layout, the macros as empty cells (build product)       174,827,834
``he_acq_scan_chains.txt``          scan chain order (build product)                        708,309
==================================  ======================================================  ==============

The committed views are written by ``make views-commit`` from run c6's final database. The sign-off's
``rebuilt`` check builds them again and finds them equal. The netlist, SPEF and GDS are build products of run c6
and are rebuilt by ``make views``. The integration notes (``doc/integration.rst``) give the outline, macro places,
pin map, clocking, resets, scan, power, corners, port budgets with the Liberty figures beside them, and the open
items.

Margins and listed items
------------------------

- Setup at SS and hold at FF are met by 2.26 and 1.46 ps. Flat timing at the chip top may read a few ps worse.
- The AXI4-Lite ports have no arcs in the Liberty views, because ``aclk`` is generated inside the block; the top
  times that interface flat.
- Runs made in different sessions from the same scripts have differed in detail, so a rebuild from a clean
  checkout may not repeat run c6 exactly.
- Timing and power through the fakeram macros rest on their single typical view and are estimates.
- The RTL proof leaves 304 of 44,955 compare points to 64 random runs of 20,000 cycles, with 0 differences.
