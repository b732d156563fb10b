Run d5: ``make signoff`` from a clean checkout with the bench case ``search_edge``
===================================================================================

Run d5 is ``make signoff`` in a fresh clone of commit ``db31841``, with an empty build folder and an empty
HOME, run as one command (``SIGNOFF_ARGS=--record make signoff``). The RTL, constraints and flow are those of
run d4 (``5c36b53``); the bench has one more case, ``search_edge``, run after ``false_detect`` (design review
row V29, run f1 in ``function_f1.rst``). The run therefore judges that case on the synthesized and the final
netlist as well as on the RTL, and rebuilds run d4's layout.

Verdict and times
-----------------

``make signoff`` exited 0 after 8,836 s, with 11 of 11 steps passed:

====================================  ========  ===============================================================
step                                  time      result
====================================  ========  ===============================================================
build (synthesis to the pictures)     6,542 s   PASS
sign-off command                      1,432 s   **SIGNOFF PASS**: 28 passed; lock, frozen, antenna, levels,
                                                faults and record not applicable
floorplan                             32 s      PASS: utilization 56.07%, aspect 1.501
slice                                 3 s       PASS: 4,956 registers within one site of their scripted place
utilization                           5 s       PASS: 56.07% of the fixed outline, routed
SLVT share                            7 s       PASS: 3,228 of 94,537 cells (3.41%)
clock skew                            112 s     PASS at SS and FF: ``clk`` 97.7 ps at SS (304.4 to 402.1 ps),
                                                69.7 ps at FF; ``aclk`` 16.2 ps at SS
reset simulation                      22 s      PASS: 13 outputs known on the RTL and the final netlist
scan shift simulation                 327 s     PASS: 2,405 bits, 0 wrong
scan shift on a broken chain          308 s     PASS: the simulation fails on a cut chain (103 bits wrong)
self-test of the own checks           46 s      PASS: every check failed on its bad input
====================================  ========  ===============================================================

The machine was another one than run d4's, and every step ran faster: detailed routing took 4,230 s on 12
threads (the router's own elapsed time 4,015 s, peak 36,044 MB) against 10,959 s in run d4. The router's
violations by iteration were run d4's: 31,039, 5,338, 4,071, 157, 7, 4, 3, 3 and 0.

The same layout as run d4
-------------------------

- The sign-off command's figures, written to ``runs/signoff.csv`` in the clone, equal the committed ones (the
  file came out unchanged, and the clone's tree was clean after the run): setup +2.586 ps at SS, hold
  +6.308 ps at FF, 727,457 um of wire, 69.948 mW, static drop 2.92% on VDD, ``clk`` skew 97.7 ps in the
  sign-off's own figure, 94,537 placed cells.
- The rebuilt LEF, both Liberty models and the SDC equal the committed ones in ``views/`` (the ``rebuilt``
  check, 4 of 4, and a byte compare), and the three pictures equal the committed ``doc/layout_units.png``,
  ``doc/layout_power.png`` and ``doc/layout_congestion.png``.

The result files were not compared with run d4's build, which was not on this machine.

The new case
------------

- Bench: 15 of 15 items, twelve runs, ``false_detect+search_edge`` among them; coverage 99.1% of lines and
  99.0% of branches; mutants 30 of 30 and 20 of 20.
- Gate-level bench: 24 of 24 runs passed, ``false_detect+search_edge`` on the synthesized netlist
  (``1_synth.v``) and on the final one.

Not run or not checked
----------------------

- CI did not run in this clone; it passed from a clean clone of the same commit, 10 of 10 steps in 884 s
  (``function_f1.rst``).
- The SRAM clock pins' slew is not judged by the sign-off and was not read (integration notes, Open items).
