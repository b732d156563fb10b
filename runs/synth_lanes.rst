First synthesis and the choice of LANES
=======================================

The first full synthesis of the RTL (flow synthesis script, LVT cells at SS, scan flops, Kogge-Stone adders,
ABC mapped for delay at 893 ps) counted 94,917 cells at 32 lanes, about twice the planned 45,500. Every unit
came out over its estimate. The per-unit counts are from ``build/flow/reports/synth_units.txt``.

=============  ========  =================  =================  ===============================================
unit           estimate  32 lanes (cells)   20 lanes (cells)   where the cells go
=============  ========  =================  =================  ===============================================
smp_front      3,500     7,979              4,792              two 12 x 12 multipliers, sine table, NCO
stf_acorr      5,000     10,965             8,992              products, six 26-bit integrators, ratio compare,
                                                               CORDIC
ltf_xcorr      16,000    24,841             20,167             4,096 delay-line flops, lane muxes, tree
fmt_detect     4,500     14,089             14,142             eight 12 x 12 products at one tone a cycle
ltf_est        13,000    27,750             27,574             12 multiply-adds of 17 x 12 bits, capture buffer
ctrl           3,500     9,267              9,224              1,621 flops of registers and the event queue
total          45,500    94,917             84,898
=============  ========  =================  =================  ===============================================

The 32-lane column is the first synthesis. The 20-lane column came later, after the time-domain units were
reworked (``smp_front`` now shares two multipliers over four cycles), so only ``ltf_xcorr`` differs by the
lane count alone: 24,841 against 20,167 cells at the flow's mapping.

``LANES`` only scales the lane registers, the lane muxes and the correlator tree. The delay lines (4,096
flops) and every other unit are fixed by the function. Twenty lanes, the lower bound, come nearest the
50,000 placed cells of the plan, and a correlation then takes ``ceil(128/20) = 7`` cycles, exactly the 7
cycles between samples. We set ``LANES = 20``.

The design is still well above the plan at the bound, so the planned size is corrected rather than the logic
cut: about 85,000 synthesized and 95,000 placed cells. The sign-off size check allows 1.5 times the planned
100,000 cells. The delay-driven mapping is a large share of the count (a 12 x 6 multiplier maps to 669 cells
with it and 361 without), so area recovery on paths with slack is the first place to look for a smaller
netlist.
