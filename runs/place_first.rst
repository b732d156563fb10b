First placements
================

Run p1: scan enable timed in functional mode
--------------------------------------------

The first placement at 32 lanes ended repair with 13,205 failing endpoints and a worst slack of -225 ps::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -225.513 | -12458.0 | -1504888.2 | 13205 | u_ltf_est.u_capture.g_entry\[7\].value_q\[24\]_reg/SE

Every worst endpoint was the SE pin of a scan flip-flop. The functional constraints left ``scan_en`` free, so the
port's 446 ps input delay plus a buffer tree to about 13,000 flops was timed against 893 ps. In functional mode
``scan_en`` is low, so the functional SDC now holds it at 0 by case analysis, and the scan paths are timed in
the ``shift`` mode at 5 ns instead.

Run p2 and p3: placement within the period
------------------------------------------

With the case analysis, repair at SS closed placement to -1.8 ps (p2). After the detailed placement fixes that
followed (a flop left off-site beside the slice columns, DPL-0036), p3 reads:

==========================  ===================  ====================
figure                      p3, placement        p3, global route
==========================  ===================  ====================
worst setup slack           -5.5 ps              -89.8 ps
total negative slack        -82.5 ps             -10,855 ps
overflow                    not run              0
utilization                 56%                  56%
cells                       95,331               95,331
SLVT share                  0.73%                0.73%
==========================  ===================  ====================

The placed slack is within the 5% bound of the period (-45 ps). With global-route parasitics the worst slack
falls to -90 ps, so the tree and repair after it have work to do. Global routing has no overflow at 56%
utilization, which confirms that the slice columns (red in the picture) leave the routing beside them usable.

Not run here: the clock tree, hold, routing and everything after it. These figures are at 32 lanes; the
design is set to 20 lanes (the run record on ``LANES``).
