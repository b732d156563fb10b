Runs
====

One row per run that reached a stage. Slack is setup at SS in ``func`` in ps (placement: estimated wires and
ideal clocks; global route: global-route parasitics). Hold needs the clock tree and is not measured before it.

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
=====  ==========================  =====  ==========  ===========  ======  ==========  =====  ============  ==========================

Area is in the run records. The choice of ``LANES`` is recorded in ``synth_lanes.rst``.
