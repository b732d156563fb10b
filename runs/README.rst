Runs
====

One row per run that reached a stage. Slack is setup at SS in ``func`` in ps (placement: estimated wires and
ideal clocks; global route: global-route parasitics; final: the flow's own extraction). Hold is at FF and needs
the clock tree. DRC is the detailed router's count. The sign-off figures of run b2 are in ``backend_20.rst``,
those of run c2 in ``closure_c2.rst``, those of run c3 in ``closure_c3.rst``, those of run c4, whose sign-off
failed on a loop in its clock tree, in ``closure_c4.rst``, those of run c5 in ``closure_c5.rst``, those of run c6, the first to end SIGNOFF PASS, in
``closure_c6.rst``, those of run c7, the first built from a clean checkout, and of run c7a in ``closure_c7.rst``, and those of
run c8, ``make signoff`` from a clean checkout of release 2.1, which rebuilt run c7's databases byte for byte, in
``closure_c8.rst``, those of run d1, the first layout of the RTL after release 2.1, whose ECO stage stopped
on port skew, in ``closure_d1.rst``, and those of run d2, run d1 with the port skew stage and routed again,
in ``closure_d2.rst``, those of run d3, run d2's routed database with the clock skew stage, in
``closure_d3.rst``, and those of run d4, ``make signoff`` from a clean checkout of run d3's flow, which rebuilt
run d3's databases byte for byte, in ``closure_d4.rst``. Run f1, the function checks of the bench
case ``search_edge`` on run d4's RTL, reached no stage and is in ``function_f1.rst``; run d5, ``make signoff``
from a clean checkout with that case, which rebuilt run d4's layout, is in ``closure_d5.rst``. Run c2's hold at global route is after the hold repair on routed
wires, in a session of both corners.

=====  ==========================  =====  ==========  ===========  ======  ==========  =====  ============  ==========================
run    stage reached               lanes  WNS (ps)    TNS (ps)     hold    overflow    DRC    cells         record
=====  ==========================  =====  ==========  ===========  ======  ==========  =====  ============  ==========================
p1     placement (repair failed)   32     -225.5      -1,504,888   n/a     n/a         n/a    97,799        ``place_first.rst``
p2     placement                   32     -1.8        -4.4         n/a     n/a         n/a    91,953        ``place_first.rst``
p3     placement                   32     -5.5        -82.5        n/a     n/a         n/a    95,331        ``place_first.rst``
p3     global route estimate       32     -89.8       -10,855      n/a     0           n/a    95,331        ``place_first.rst``
p4     placement                   20     -10.2       -62.7        n/a     n/a         n/a    90,519        ``place_lanes20.rst``
p4     global route estimate       20     -33.8       -3,929       n/a     0           n/a    90,519        ``place_lanes20.rst``
b1     global route (after tree)   32     -52.8       -2,014       +3.5    not read    n/a    not read      ``backend_first.rst``
b2a    global route (after tree)   20     -115.9      -5,952       n/a     0           n/a    not read      ``backend_20.rst``
b2     global route (after tree)   20     -0.8        -2.0         +3.4    0           n/a    95,109        ``backend_20.rst``
b2     final (extracted)           20     -27.1       -261.8       -2.7    0           0      95,109        ``backend_20.rst``
c1     tree and setup repair       20     -6.1        -6.1         +5.1    n/a         n/a    94,799        ``closure_c1.rst``
c1     global route (after tree)   20     -28.9       -46.4        n/a     0           n/a    not read      ``closure_c1.rst``
c2     global route (after tree)   20     -9.6        -24.8        +12.0   0           n/a    not read      ``closure_c2.rst``
c2     detail route (extracted)    20     -7.0        -119.6       +4.9    0           0      not read      ``closure_c2.rst``
c2     final (sign-off)            20     +2.4        0            +4.9    0           0      94,809        ``closure_c2.rst``
c3     tree and setup repair       20     -5.9        -11.7        +9.7    n/a         n/a    not read      ``closure_c3.rst``
c3     global route (after tree)   20     -8.9        -11.7        +12.0   0           n/a    not read      ``closure_c3.rst``
c3     detail route (extracted)    20     -8.1        -33.9        +1.6    0           0      not read      ``closure_c3.rst``
c3     final (sign-off)            20     +2.9        0            +1.6    0           0      94,929        ``closure_c3.rst``
t1     global route (after tree)   20     -8.7        -8.9         +12.0   0           n/a    not read      ``trial_t1.rst``
c4     global route (after tree)   20     -8.8        -26.5        +12.0   0           n/a    not read      ``closure_c4.rst``
c4     final (sign-off, FAIL)      20     -13.0       -13.0        -1.7    0           0      95,821        ``closure_c4.rst``
t2     global route (after tree)   20     -11.2       -32.7        +12.0   0           n/a    not read      ``trial_t2_t3.rst``
t3     global route (after tree)   20     -2.4        -2.5         +12.0   0           n/a    not read      ``trial_t2_t3.rst``
c5     global route (after tree)   20     -7.6        -8.8         +10.8   0           n/a    not read      ``closure_c5.rst``
c5     detail route (extracted)    20     -24.6       -1,216.3     +2.8    0           0      not read      ``closure_c5.rst``
c5     final (sign-off)            20     +2.5        0            +2.8    0           0      97,493        ``closure_c5.rst``
c6a    global route (stopped)      20     -16.8       -196.1       n/a     0           n/a    not read      ``closure_c6.rst``
c6     global route (after tree)   20     -11.2       -40.0        +12.0   0           n/a    not read      ``closure_c6.rst``
c6     detail route (extracted)    20     -29.1       -1,541.5     +1.5    0           0      not read      ``closure_c6.rst``
c6     final (sign-off, PASS)      20     +2.3        0            +1.5    0           0      95,189        ``closure_c6.rst``
c7a    global route (stopped)      20     -37.3       -226.6       +12.0   0           n/a    not read      ``closure_c7.rst``
c7     placement                   20     -21.1       -87.9        n/a     n/a         n/a    not read      ``closure_c7.rst``
c7     global route (after tree)   20     -10.0       -68.5        +9.4    0           n/a    not read      ``closure_c7.rst``
c7     detail route (extracted)    20     -32.2       -53.7        +3.1    0           0      not read      ``closure_c7.rst``
c7     final (sign-off, FAIL)      20     +5.9        0            -2.8    0           0      93,827        ``closure_c7.rst``
c7     scan hold, final (PASS)     20     +5.9        0            +1.0    0           0      93,827        ``closure_c7.rst``
c8     clean checkout (PASS)       20     +5.9        0            +1.0    0           0      93,827        ``closure_c8.rst``
d1     placement                   20     -14.1       -68.6        n/a     n/a         n/a    not read      ``closure_d1.rst``
d1     global route (after tree)   20     -28.4       -47.6        +5.4    0           n/a    not read      ``closure_d1.rst``
d1     detail route (ECO stopped)  20     -4.2        -8.3         +6.3    0           0      not read      ``closure_d1.rst``
d2     detail route (extracted)    20     -9.0        -20.3        +6.3    0           0      not read      ``closure_d2.rst``
d2     final (sign-off, PASS)      20     +2.6        0            +6.3    0           0      not read      ``closure_d2.rst``
d3     clock skew, final (PASS)    20     +2.6        0            +6.3    0           0      94,537        ``closure_d3.rst``
d4     clean checkout (PASS)       20     +2.6        0            +6.3    0           0      94,537        ``closure_d4.rst``
d5     clean checkout (PASS)       20     +2.6        0            +6.3    0           0      94,537        ``closure_d5.rst``
=====  ==========================  =====  ==========  ===========  ======  ==========  =====  ============  ==========================

Area is in the run records. The choice of ``LANES`` is recorded in ``synth_lanes.rst``.
