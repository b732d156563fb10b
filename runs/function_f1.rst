Run f1: the search window's close, checked at the event port
===============================================================

A window of the correlator's peak search that runs one sample longer than ``WLEN`` (in ``rtl/ltf_xcorr.sv``,
``last`` taken at ``left_q == 0`` instead of ``left_q == 1``) passed every bench run of run d4's bench. Design
review row V29 gives the cause. This record holds the runs that show the new case ``search_edge`` deciding it.
No RTL changed: the RTL is that of ``5c36b53``, signed off by run d4.

The case
--------

``python3 tests/cases/gen_cases.py search_edge`` writes ``tests/cases/search_edge/``: one VHT packet at sample
300 of a record of 3,300 samples, with the default registers of the generator except ``WLEN`` = 0 (one sample)
and ``WSTART`` = 1,321, which puts the first detect's window on the sample before the first L-LTF peak.

========================  ===================================================================================
item                      value from the reference model
========================  ===================================================================================
first detect              sample 449 (149 after the packet start)
its window                sample 1,770, metric 717, below ``PEAK_THR`` = 6,000; the peak, sample 1,771, is
                          62,518
second detect             sample 1,774, four samples after the close
its window                sample 3,095, no peak
third detect              sample 3,099, four samples after the close
events                    detect and CFO three times, no timing event
window of two samples     the same record with ``WLEN`` = 2 gives a timing event at sample 1,771, 62,518
========================  ===================================================================================

The generator stops with an error unless each of these holds, and the detect condition holds from each close
to the detect after it. With the window moved one sample later it stopped at ``search_edge: events [1, 2, 3]``
(a timing event), and one sample earlier at ``search_edge: metrics 788 and 717 around the peak``.
``gen_cases.py --check`` wrote every other case unchanged.

The bench
---------

The case runs after ``false_detect`` in the run ``+test=false_detect+search_edge``; it first writes every
register back to its reset value, then the case's writes, and compares the events exactly. The bench was built
by Verilator 5.046 with the sign-off command's options for its bench, without its probe module, once from the
committed RTL and once with the one line changed (both outside the repository):

=================================  ===============  ================================================================
run                                committed RTL    window one sample longer
=================================  ===============  ================================================================
``+test=false_detect``             BENCH PASS       BENCH PASS
``+test=search_edge``              BENCH PASS       BENCH FAIL: time-domain event 2 is type 3 (timing) stamp 1771
                                                    payload 0x0000f436, expected type 1 (detect) stamp 1774
``+test=false_detect+search_edge`` BENCH PASS       BENCH FAIL, the same first error
=================================  ===============  ================================================================

The case takes 25,415 cycles alone; the run ``false_detect+search_edge`` takes 0.47 s of wall time.

The function checks
-------------------

``signoff run signoff/he_acq.toml --only design,bench,coverage,mutants -j 8`` on the RTL, bench, cases and
``design.json`` of the commit that adds this record: SIGNOFF PARTIAL (as any ``--only`` run), 4 checks passed,
in 4 min 19 s.

- design: 14 of 14 items; bench: 15 of 15, twelve runs, each BENCH PASS;
- coverage: 99.1% of lines and 99.0% of branches, as in run d4;
- mutants: 30 of 30 and 20 of 20 caught, one replaced as proved equivalent, as in run d4. The draw did not
  hold the longer window, so these figures do not show the new case at work; the table above does.

CI (``.ci/run``, the README's test command) in a clean clone of ``db31841`` with an empty HOME passed 10 of 10
steps in 884 s; its function step, the same four checks, passed in 274 s.

Not run
-------

Run f1 did not run the case on the synthesized or the final netlist, since the machine held no build. Run d5
(``closure_d5.rst``), ``make signoff`` from a clean clone of ``db31841``, ran it on both in the sign-off's
gate-level bench, and it passed.
