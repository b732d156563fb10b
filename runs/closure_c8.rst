Run c8: ``make signoff`` from a clean checkout of release 2.1
=============================================================

Run c8 is ``make signoff`` in a fresh clone of commit ``aac753b`` (tag ``v2.1``, run c7's release), with an
empty build folder and an empty HOME: every result from the committed files, then the sign-off command and
the own checks. It asked whether the flow in make rebuilds run c7 by itself, including the stages that run
c7 had not repeated from a clean checkout (detailed routing, the ECO, ``7_eco_hold`` and the final stage).

Verdict and times
-----------------

``make signoff`` exited 0 after 9,414 s, with 11 of 11 steps passed:

====================================  ========  ===============================================================
step                                  time      result
====================================  ========  ===============================================================
build (synthesis to the pictures)     7,164 s   PASS
sign-off command                      1,460 s   **SIGNOFF PASS**: 29 passed; lock, frozen, antenna, levels and
                                                faults not applicable
floorplan                             25 s      PASS: utilization 55.95%, aspect 1.501
slice                                 2 s       PASS: 4,956 registers within one site of their scripted place
utilization                           5 s       PASS: 55.95% of the fixed outline, routed
SLVT share                            6 s       PASS: 2,564 of 93,827 cells (2.73%)
clock skew                            88 s      PASS at SS and FF
reset simulation                      20 s      PASS: 13 outputs known on the RTL and the final netlist
scan shift simulation                 304 s     PASS
scan shift on a broken chain          296 s     PASS
self-test of the own checks           44 s      PASS: every check failed on its bad input
====================================  ========  ===============================================================

Stage times, from the times the stage databases were written (4 threads, detailed routing 8): synthesis
87 s; floorplan, slices and placement with its repair 4 min 15 s; scan 73 s; tree and setup repair 424 s;
tree hold repair 94 s; tree database 53 s; global route and its repair 171 s; hold on routes 195 s; detailed
routing 5,262 s (the router's own elapsed time 4,936 s, peak 34,690 MB); ECO 152 s; ``7_eco_hold`` 158 s;
final stage 23 s; GDS, views and pictures about 220 s.

The build repeats run c7
------------------------

Every file of the build was compared with run c7's build (the one that was signed off) by MD5:

- Byte for byte the same: the netlists ``1_synth.v``, ``4_scan.v`` and ``8_final.v``, and every database
  from ``1_synth.odb`` through ``3_place.odb``, ``4_scan.odb``, ``5_1_setup.odb``, ``5_2_hold.odb``,
  ``5_cts.odb``, ``6_groute.odb``, ``6_hold_func.odb``, ``6_hold.odb``, ``7_route.odb``, ``7_eco.odb``,
  ``7_eco_hold.odb`` to ``8_final.odb``, and ``8_final.def``.
- The views: the LEF, the Liberty files at SS and FF and the SDC are the same as the committed ones; the
  netlist and the scan chain list are the same as run c7's, and the SPEF view differs from run c7's only in
  its ``*DATE`` line.
- The SPEF files ``7_route.spef`` and ``8_final.spef`` differ only in their ``*DATE`` line (equal with that
  line left out).
- The GDS has the same size (172,834,884 bytes) and, read record by record, 17,712,496 records of which
  179 differ, all of them the dates in the library and structure headers; no other record differs.
- The detailed router's violation counts at each of its 76 reported steps are the same as run c7's.

In run c7 the tree stage's database had once differed in 6 bytes between two checkouts; here it was the
same.

The sign-off report against run c7's
------------------------------------

The sign-off's ``report.json`` of this run and of run c7's passing sign-off were compared entry by entry:
1,311 entries each, 32 differing. Of those, 28 are run times (each check's seconds and the bench's
simulation time), 3 are item texts of coverage and DRC that name the report folder, and 1 is the GDS's hash
among the inputs (its header dates). Every verdict, item and figure is the same, among them:

- setup +5.885 ps at SS in ``func``; hold +1.032 ps (``shift`` at FF, from ``scan_in[7]``);
- 60,522 timed endpoints, 2 exceptions, 0 excepted endpoints;
- die 47,503 um2, core 46,547 um2, cells 13,966 um2, 7.242e5 um of wire, 0 router violations;
- 69.902 mW on the workload at TT;
- bench: 7 cycles per sample, format decision in 9 cycles, estimates in 4,165 cycles; 84,154 synthesized
  cells.

So every figure of run c7 in the README, the integration notes and ``closure_c7.rst`` is also run c8's.

The record
----------

``signoff run signoff/he_acq.toml --record`` on this build (1,494 s) ended SIGNOFF PASS, 28 checks passed
(``record`` not applicable: it wrote the 15 figures instead of comparing them), and wrote
``runs/signoff.csv``, which had held run c6's record until then. Against run c6's record: cell area 14,099.5
to 13,965.6 um2, 85,427 to 84,154 synthesized cells, wire 737,545 to 724,202 um, power 70.26 to 69.90 mW,
setup +2.256 to +5.885 ps, hold +1.456 to +1.032 ps; the other nine figures are unchanged.
