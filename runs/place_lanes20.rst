Placement at 20 lanes
=====================

Run p4 is the first placement at ``LANES = 20``, on the outline taken from the 20-lane synthesis
(172.368 x 258.660 um core).

The first attempt failed in detailed placement::

    [WARNING DPL-0005] Overlap check failed (40).
     u_ltf_xcorr.g_chain\[0\].g_tap\[80\].tap_q\[0\]_reg (SDFHx1_ASAP7_75t_L) overlaps u_ltf_xcorr.g_chain\[0\].g_quad\[0\].sum_q\[1\]_reg

With 20 lanes a chain has nine column groups (seven segments, the lanes and the first tree) at a pitch of
4.43 um. The slice script moves a column east when it would cover a tap column, and the tree column moved into
segment 4's. The script now starts every column east of the one before it, after the tap shift. The slice
check then reports every one of the 4,956 scripted registers within one site of its place.

==========================  ============  ===================
figure                      placement     global route
==========================  ============  ===================
worst setup slack (SS)      -10.2 ps      -33.8 ps
total negative slack        -62.7 ps      -3,929 ps
overflow                    not run       0
utilization                 56.26%        56.26%
aspect                      1.501         1.501
cells                       90,519        90,519
SLVT share                  0.69%         0.69%
wire length                 not run       821,750 um
==========================  ============  ===================

The placed worst slack is within the 5% bound of the period. The worst register paths are in the STF
autocorrelator's product (``u_stf_acorr.product_q``), the CORDIC and the smoothing filter's final sum, each a
two-stage multiplier or adder close to the cycle. Global placement is no longer timing driven: the timing-driven
mode took 14 minutes and ended no better after repair than the plain mode does in under one.

Not run here: the clock tree, hold, routing and all later stages.
