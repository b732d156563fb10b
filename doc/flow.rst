Flow notes
==========

The flow is a small Tcl library on Yosys and OpenROAD, driven by make. Each stage reads the database of the one
before it from ``build/flow/`` and writes its own, so a stage can be run again alone.

=============  ===============================  ==================================================================
stage          script                           result
=============  ===============================  ==================================================================
synthesis      ``flow/synth.tcl``               ``1_synth.v``, ``1_synth.odb``, cells by unit
outline        ``flow/outline.tcl``             ``flow/he_acq/outline.tcl`` (generated, committed)
floorplan      ``flow/he_acq/floorplan.tcl``    macros, pins, taps, power grid: ``2_floorplan.odb``
slices         ``flow/he_acq/slice.tcl``        fixed slice registers: ``3_1_slice.odb``
placement      ``flow/place.tcl``               ``3_2_global.odb``
repair         ``flow/repair.tcl``              repair at SS and detailed placement: ``3_place.odb``
scan           ``flow/scan.tcl``                12 chains by location and gate depth: ``4_scan.odb``
clock tree     ``flow/cts.tcl``                 tree, delay buffers, leaf order, setup repair: ``5_1_setup.odb``
hold           ``flow/hold.tcl``                hold repair at SS and FF, ``func`` then ``shift``: ``5_cts.odb``
global route   ``flow/route.tcl``               routing guides and repair: ``6_groute.odb``
detail route   ``flow/detail_route.tcl``        ``7_route.odb``, router violations
final          ``flow/final.tcl``               fill, ``8_final.odb``, DEF, netlist, SDC, SPEF
GDS            ``flow/backend.mk``              ``8_final.gds`` by KLayout from the DEF
views          ``flow/views.tcl``               LEF, Liberty at SS and FF (one session each), netlist, SPEF, SDC
=============  ===============================  ==================================================================

Outline
-------

The core is sized from the synthesized netlist at 20 lanes:

- standard cells 12,746 um2 and an estimate of 251 um2 of taps,
- ten macros, 11,958 um2 by their Liberty areas,
- so (12,746 + 251 + 11,958) / 0.56 = 44,563 um2 of core.

With a height of 1.5 times the width, the core is 172.368 x 258.660 um after rounding to the site and row grid.
The two estimate tiers of 84 um each leave a middle band of about 90 um for the estimator and the east pins.

Placement grows the standard-cell area by repair buffers, and the clock tree and hold buffers add more. The
utilization was 56.26% after placement and 58.41% after routing (run b2), with 13,970 um2 of standard cells and
112 um2 of taps. For 56% at an aspect of 1.5 those routed areas need 46,500 um2 of core, 176.07 x 264.11 um, so
the outline grows by that much when the RTL is frozen.

Settings by stage
-----------------

- Synthesis: LVT cells at SS, every flip-flop a scan flip-flop (SDFH) with SE on ``scan_en``, Kogge-Stone
  carry chains, ABC mapped for delay at 893 ps. ``DFFHQx4`` is not used because it has no scan twin. The clock
  gate wrapper is replaced by one ICG cell.
- Constraints: the functional SDC holds ``scan_en`` at 0. The flow lifts that and adds a setup-only false path
  from ``scan_en``, so that its buffer tree and shift-mode hold are still repaired, while its setup belongs to
  the 5 ns shift mode.
- Placement: routability driven at a target density of 0.62, not timing driven, because the timing-driven mode
  took 14 minutes and ended no better after repair.
- Repair: ``repair_design`` and ``repair_timing`` at SS with estimated placement parasitics and clock wires on
  M5, then ``global_connect`` for the new buffers and detailed placement.
- Scan: flops are cut into 12 chains of equal length, taken in order of the number of clock gates ahead of
  them and then west to east, each chain in a snake that starts and ends at the north edge. After the tree
  each chain is reordered leaf by leaf. The slice registers stay where the slice script put them.
- Clock tree: one BUFx12 tree from the north pin without insertion-delay balancing. The ``aclk`` gate stands
  under the pin and is fed from the tree net whose arrival suits its branch, and each SRAM gets its own buffer
  on the register tree, 50 ps ahead of the register mean. The free registers' leaves get BUFx4 delay buffers
  until they meet the mean of the registers behind clock gates. The SDC is then read again with
  ``::clock_tree_built`` set, so the port budgets count from the built tree.
- Hold: both corners loaded, a margin of 10 ps, ``func`` first and then ``shift``. Setup repair leaves the fixed
  slice registers at their size.
- Routing: signals on M2 to M7, a layer adjustment of 0.25 and 0.4 on M2, setup repair on global-route
  parasitics, then detailed routing on 8 threads.
- Final: LVT and SLVT fillers, the DEF and netlist written before extraction, SPEF from the kit's RC rules.
