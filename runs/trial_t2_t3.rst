Trials t2 to t4: the clk arrival spread on global-route wires
=============================================================

Run c3's routed clock skew at SS was 105.7 ps against the specification's 100 ps, and run c4 read a spread of
102.1 ps on global-route wires before detailed routing (run c3 read 94.9 ps there). The two trials below were
built in a separate checkout of commit ``99df26f`` from run c4's scan database (t2) or tree database (t3 and
t4), to global route and the hold repair on its wires, while run c4 was in detailed routing. None was routed.

Where the spread comes from
---------------------------

The groups of registers on each leaf buffer and behind each gate, on run c4's global-route wires at SS
(a session of SS alone with ``estimate_parasitics -global_routing``), against the register mean of 417.2 ps:

===========================================  =========  ===========  ==========================================
group                                        registers  arrival      fed from
===========================================  =========  ===========  ==========================================
``clkbuf_leaf_8_clk_regs`` (12.0, 82.6)       13        365.5-367.3  a leaf net of the tree builder
``clkbuf_leaf_44`` and ``_41`` (west)         22        367.2-368.1  a delay net of the tree builder
``clock_leaf_31_buffer`` (leaf span)          1         368.7        a leaf net
``clkbuf_leaf_278`` and ``_279`` (SW corner)  17        456.5-457.8  a fifth-level net
``clkbuf_leaf_246`` to ``_248`` (east band)   33        466.6-467.6  another leaf's net (``clknet_leaf_245``)
===========================================  =========  ===========  ==========================================

The tree stage had balanced every group to within 20 ps of the mean on placement estimates; on global-route
wires the groups spread by about 50 ps either way. The latest groups hang on another leaf's net, one buffer
deeper than their neighbours, where the tree stage's balance moved them.

Trial t2: the input-path moves capped at 30 ps
----------------------------------------------

The tree stage moves the leaves that capture failing input paths up to 55 ps later, in up to three rounds.
In t2 each move was capped at 30 ps. The moves went to the same seven leaves of the east band
(``clkbuf_leaf_234`` and ``_245`` to ``_250``), whose input paths stayed at about -30 ps in every round:
the retap found no later net, and setup repair mended those paths afterwards.

==========================================  =================  =================
figure                                      run c4             trial t2
==========================================  =================  =================
setup at SS after the tree and repair       -0.90 ps           -2.12 ps
functional hold buffers after the tree      4,656              4,913
clk spread at SS on global-route wires      365.5 to 467.6 ps  365.5 to 465.1 ps
setup at SS after hold on routes            -8.82 ps           -11.23 ps
==========================================  =================  =================

The cap changed the spread by 2.5 ps: the input-path moves are not what makes the late groups late.

Trial t3: clock buffers in front of the early groups, on global-route wires
---------------------------------------------------------------------------

``flow/clock_balance.tcl`` (not in the chain) opens run c4's tree database, routes it globally, and puts one to
three BUFx12 in front of each leaf buffer or gate whose earliest register comes more than 30 ps ahead of the
mean, about 16 ps each, to bring it within 20 ps of the mean. The route stage then ran on its database as in
run c4. The same edit inside the route stage's session stopped the repair with EST-0104 (inconsistent
parasitics state), twice, once with the moves made by retapping instead of buffers; a session of its own
avoids that.

==========================================  =================  =================
figure                                      run c4             trial t3
==========================================  =================  =================
delay buffers                               none               24, before 20 groups
clk spread at SS on global-route wires      365.5 to 467.6 ps  387.2 to 481.1 ps
setup at SS after the global-route repair   -8.38 ps           -0.16 ps
hold buffers on routes, func                253                389
setup at SS after hold on routes            -8.82 ps           -2.38 ps
==========================================  =================  =================

The early side came up by 21.7 ps, and setup improved, but the late groups moved 7 to 13 ps later on the new
global route (``clkbuf_leaf_260``, fed from another leaf's net, is now the latest at 481.1 ps), so the spread
fell only from 102.1 to 93.9 ps. Run c3's spread grew by 10.8 ps from global route to the routed design, so
t3 alone would not meet 100 ps routed.

Trial t4: t3, and the late leaves fed one buffer higher
-------------------------------------------------------

The same script with one more step before the delay buffers (kept in the trial's checkout, not committed):
each leaf buffer fed from another leaf's net whose latest register comes more than 30 ps after the mean is
fed from that leaf buffer's own input instead. It moved 25 leaves.

==========================================  =================  =================
figure                                      trial t3           trial t4
==========================================  =================  =================
clk spread at SS on global-route wires      387.2 to 481.1 ps  387.2 to 490.2 ps
setup at SS after the global-route repair   -0.16 ps           -13.87 ps
hold buffers on routes, func                389                864
setup at SS after hold on routes            -2.38 ps           -13.86 ps
==========================================  =================  =================

It made the late side worse: the 25 leaves load the nets one level up, which delays every leaf on them,
and the moved leaves gain the wire from that net's driver. Moving leaves by hand against the tree builder's
structure does not balance it.

Run c4 routed
-------------

Run c4, routed and extracted, read a ``clk`` spread of 85.4 ps at SS (328.3 to 413.6 ps) against 102.1 ps on
its global-route wires, but that figure counts 13,391 registers: a loop in the tree left 12 without a clock
(``closure_c4.rst``), so it does not stand. Run c3 read 105.7 ps routed against 94.9 ps on its global-route
wires.

Next
----

The early side can be raised by delay buffers (t3). The late side needs the tree itself built with less
spread between the free and the gated branches, for example a tree stage that balances on global-route
wires instead of placement estimates, or the tree builder's own balancing with the gate clones' subtrees as
macro-like sinks of known delay. Neither was tried.
