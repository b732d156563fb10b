Back end at 20 lanes (run b2)
=============================

Run b2 took the 20-lane placement through the whole back end with make: scan stitching, the clock tree,
hold repair in both modes, global and detailed routing, fill, the final database, the GDS and the views.
Its first try at the tree (b2a, the scripts of run b1) was stopped after global routing, because the tree
was far from balanced, and its figures are kept below for comparison.

Clock tree
----------

The tree builder hangs every clock gate on a leaf of the main tree and builds the gate's own subtree below
it. With -no_insertion_delay nothing makes up for that subtree, so the gated registers came 100 to 170 ps
after the free ones at SS. The report of b2a::

    lat free registers                          min 271  mean 317  max 401 ps
    lat u_ltf_xcorr.g_chain[0].u_tap_gate       n=2156   mean 469 ps
    lat u_ltf_est.u_step_gate                   n=1805   mean 489 ps
    lat u_ltf_est.g_write_gate[0].u_gate        n=71     mean 419 ps

The port budgets count from the mean of all registers (453 ps), so registers on free leaves, which hold most
of the port registers, lost about 150 ps of every input budget (``evt_tready`` to ``u_ctrl.evt_tdata`` at
-128.6 ps). Two fixes were tried on the same scan database:

- Feeding each late gate from an earlier net of the tree (the way the ``aclk`` gate is fed) helped only the
  small gates. The big gates lie far from the root and their subtrees are deep, so even the root came 60 to
  140 ps short, and the early gates then squeezed their enable paths. Dropped.
- Delay buffers on the free leaves (``flow/he_acq/clock.tcl``, FREE BRANCHES): each leaf's free registers get
  a BUFx4 ahead of them, one a round, until they meet the gated registers' mean (457 ps). 1,573 buffers, and
  the free leaves then lie at 442 to 466 ps. Kept.

Scan
----

Chains stitched by location mix registers of different clock leaves, and every change of leaf along a chain
is a hold path with no logic. The flops are now taken in order of the number of clock gates ahead of them
(``flow/scan.tcl``), and after the tree each chain is reordered leaf by leaf (``flow/scan_order.tcl``), which
took the leaf changes from 6,315 to 1,560. Twelve chains of 1,172 to 1,173 flops (spread 0.09%). Each chain's
end passes an AND gate with ``scan_en``, so ``scan_out`` is low in ``func`` as the interface asks.

Results
-------

Setup at SS in ``func`` (estimated wires up to hold repair, global-route parasitics after), hold at FF:

================================  ==================  ==================  ==================
step                              b2a, b1 scripts     b2, delay buffers   b2, leaf order
================================  ==================  ==================  ==================
tree and setup repair, WNS        -128.6 ps           -28.1 ps            -35.5 ps
tree and setup repair, TNS        -6,785 ps           -277 ps             -924 ps
functional hold buffers           5,351               5,850               3,949
after hold repair, WNS            -147.1 ps           -64.8 ps            -20.1 ps
after hold repair, TNS            -8,178 ps           -2,240 ps           -573 ps
shift hold buffers                936                 not run             44
global route, WNS                 -115.9 ps           not run             -0.8 ps
global route, TNS                 -5,952 ps           not run             -2.0 ps
================================  ==================  ==================  ==================

Global routing of b2 left no overflow, with 23.6% of the routing resources used (M2 37%, M3 43%, M7 2%).
Hold at FF with global-route parasitics was +3.4 ps, TNS 0. The clock check on that database reads
118.5 ps of skew on ``clk`` (375.5 to 494.0 ps), over the budget of 100 ps, and 494.0 ps of insertion,
within 500 ps. The standard cells (13,970 um2 with the tree and the repairs, against 12,746 um2 from
synthesis) fill 58.41% of the core with the taps and macros.

Routing and final database
--------------------------

Detailed routing on 8 threads took 100 minutes (16 of them for pin access) and eight iterations, from 27,943
violations after the first to none after the eighth, with a peak of 35 GB. The final stage fills the rows with
LVT and SLVT fillers, renames the 1,573 nets that share a delay buffer's name (a Verilog netlist can't hold
both), writes the DEF, the netlist and the SDC, and extracts the SPEF. With its own extraction, setup at SS was
-27.1 ps, TNS -261.8 ps.

Areas after routing, from the utilization check on ``8_final.odb``: standard cells 13,969.9 um2 (12,746 um2
from synthesis, so 9.6% grew in scan, the tree and repair), taps 112.2 um2, macros 11,958.1 um2, 58.41% of the
172.368 x 258.660 um core. At 56% and an aspect of 1.5 these areas need 46,500 um2 of core, 176.07 x 264.11 um,
and with the 1.08 um margin a die of 178.23 x 266.27 um.

Sign-off
--------

``make signoff`` on commit ``4fcc75f`` ran ``signoff run signoff/he_acq.toml`` in full, both modes and every
corner. The checks that still fail are listed in ``signoff/pending`` with their figures, by class:

- Timing. Setup in ``func`` at SS -27.1 ps on 42 of 29,428 endpoints (TNS -261.8 ps), in the estimator's read
  path from ``u_engine.read_pos_q`` to the lane read registers. Hold at FF -2.7 ps on 2 endpoints in ``func``
  and 3 in ``shift``, all scan paths into the estimate pair's word registers.
- Electrical. 20 pins over the 320 ps slew limit at SS, worst 392 ps on ``u_ltf_est.n34268/B``.
- Clocks. Port skew 45.5 ps against 44.65 ps on 2 of 360 port registers; clock slew of 77 ps against 60 ps at
  TT on 7 SRAM capture registers of ``u_ltf_est.g_pair[2]``.
- Power grid. Static drop 3.51% on VDD and 4.47% on VSS against 3%, worst at the west edge, which lies 26 um from
  the nearest feed point.
- DRC. M6.W.2 (171 markers) and V7.M7.EN.1 (11 markers) in the grid's stacked vias, on the 98 windows drawn.
- RTL proof. 214 registers of the RTL find no partner in the final netlist, the state registers that synthesis
  re-encodes among them, and 2,232 registers whose next state depends on them are reported as differing.
  Equivalence with the synthesized netlist and every gate-level run pass, so the next pass synthesizes without
  state re-encoding to settle it.
- Record. No ``runs/signoff.csv`` yet.

Passed: lock, design, bench, coverage (99.4% of lines, 99.0% of branches), mutants (30 of 30, 20 of 20),
gatesim (every run on the synthesized and final netlists from three random starts and from all ones), size,
equiv, structure, crossings, placement, macros, grid, routing, antenna (the kit has no rules), power (72.5 mW at
TT on the workload), LVS, corners, parasitics, sdc, constrained and exceptions. The run itself ended SIGNOFF
FAIL, because the pending list still named checks that now pass; the list was renewed from it. The first gate-level runs failed at cycle 2: the bench held ``evt_tready``
high through the first cycles of the power-on reset, when the interface leaves the outputs undefined, and took
the random start state's event as a real one. The bench now holds it low there.

Own checks on the final database are in the table of the README, from the same ``make signoff``.

Not done in this run: an ECO for the last timing, slew and clock misses; a denser grid at the west and east
edges; the via rules of the grid's stacks. Each needs another pass through the back end.
