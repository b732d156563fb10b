Trial t1: a row strip above the north tier, for the SRAM clock pins
==================================================================

The macros' clock pins stand at the north end of their pin column. For the south tier that end faces the
middle band, and each SRAM gets its clock buffer a few um from its pin. The north tier stands flush with the
core's top edge, so its clock pins have no row near them: in run c2 the buffers of the four north macros
stood west of the tier, at x = 84 um, and drove up to 76 um of wire. Sign-off judges the clock slew of
register clock pins, not of macro pins, but the SRAMs' clock pins read up to 128.8 ps at TT against the
60 ps that the plan sets for every clock pin:

==========================================  =========  ====================  =================
clock pin (run c2, ``make signoff``)        wire (um)  buffer out / pin (ps)  source
==========================================  =========  ====================  =================
``u_ltf_est.g_pair[1].g_half[1]`` SRAM      76         19.2 / 128.8          TT, extracted
``u_ltf_est.g_pair[1].g_half[0]`` SRAM      64         32.5 / 86.8           TT, extracted
``u_ltf_est.g_pair[0].g_half[1]`` SRAM      31         33.6 / 56.6           TT, extracted
==========================================  =========  ====================  =================

The buffer's own output slew is 19 to 35 ps, so the slew is the wire's (8.8 to 11.2 fF of wire into a
25 fF pin), and a stronger buffer cannot mend it.

Two attempts
------------

1. Rows kept at the far end of each north pin channel (four rows, 1.08 um). In the first build of run c3
   the global placer spread cells of ``u_ltf_est`` into those channels, 13 to 20 um below the kept rows;
   legalization put them in the kept rows, and the setup repair after the tree then placed eight buffers on
   their nets in the middle of a channel, more than 100 rows from any row, where legalization failed
   (DPL-0036). The change was withdrawn, and run c3 was built with the floorplan of run c2.
2. The north tier 2.16 um lower (eight rows), so that a strip of rows runs above it along the core's top
   edge. The change is one line of the floorplan stage (``north_y`` lowered by 2.16 um). It was built in a
   separate checkout of commit ``3db2ca6`` with that line changed, from the floorplan to the hold repair on
   global-route wires, and was not routed further.

Figures of attempt 2
--------------------

Set against run c3 (the same flow without the change), from the stage logs and from a session at TT that
reads the database with the stage's own parasitics:

========================================  =================  =================
figure                                    run c3             trial t1
========================================  =================  =================
cells in the strip above the tier         none (no strip)    215
setup at SS after placement repair        -81.8 ps           -41.4 ps
setup at SS after the tree and repair     -5.92 ps           +0.83 ps
functional hold buffers after the tree    3,384              4,920
clk register arrivals at SS (estimate)    356 to 426 ps      347 to 428 ps
global route overflow                     0                  0
setup at SS after hold on routes          -15.00 ps          -11.89 ps
worst clock pin slew at TT, at GR         199.0 ps (SRAM)    33.8 ps (register)
worst register clock slew at TT, at GR    30.4 ps            33.8 ps
========================================  =================  =================

Every clock pin, the SRAMs' included, reads under 34 ps at TT at global route in the trial. It costs
1,536 more functional hold buffers after the tree and a slightly wider spread of register arrivals, which
the routed design would have to show. The trial is the floorplan for the next routed run; it is not in the
flow of run c3, whose north SRAM clock pins therefore stay as listed in the README.
