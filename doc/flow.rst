Flow notes
==========

The flow is a small Tcl library on Yosys and OpenROAD, driven by make. Each stage reads the database of the one
before it from ``build/flow/`` and writes its own, so a stage can be run again alone.

=============  ===============================  ==================================================================
stage          script                           result
=============  ===============================  ==================================================================
synthesis      ``flow/synth.tcl``               ``1_synth.v``, ``1_synth.odb``, cells by unit
floorplan      ``flow/he_acq/floorplan.tcl``    macros, pins, taps, power grid: ``2_floorplan.odb``
slices         ``flow/he_acq/slice.tcl``        fixed slice registers: ``3_1_slice.odb``
placement      ``flow/place.tcl``               ``3_2_global.odb``
repair         ``flow/repair.tcl``              repair at SS and detailed placement: ``3_place.odb``
scan           ``flow/scan.tcl``                12 chains by location and gate depth: ``4_scan.odb``
clock tree     ``flow/cts.tcl``                 gate clones, tree, moves, leaf order, setup repair: ``5_1_setup.odb``
hold           ``flow/hold.tcl``                hold repair at SS and FF, ``func`` then ``shift``: ``5_cts.odb``
global route   ``flow/route.tcl``               routing guides and repair: ``6_groute.odb``
routed hold    ``flow/route_hold.tcl``          hold repair on global-route wires, ``func`` then ``shift``: ``6_hold.odb``
port skew      ``flow/skew_apply.tcl``          the committed plan's clock input moves and hold buffers: ``6_skew.odb``
detail route   ``flow/detail_route.tcl``        ``7_route.odb``, router violations
ECO guard      ``flow/eco_guard.tcl``           extraction, hold at FF, cells kept for hold: ``7_route.spef``
ECO            ``flow/eco.tcl``                 SLVT twins on failing paths and slew drivers: ``7_eco.odb``
scan hold      ``flow/eco_hold.tcl``            SLVT clock cells for the chains' first registers: ``7_eco_hold.odb``
clock skew     ``flow/eco_skew.tcl``            SLVT clock cells for the latest registers: ``7_eco_skew.odb``
final          ``flow/final.tcl``               fill, ``8_final.odb``, DEF, netlist, SDC, SPEF
GDS            ``flow/backend.mk``              ``8_final.gds`` by KLayout from the DEF
views          ``flow/views.tcl``               LEF, Liberty at SS and FF (one session each), netlist, SPEF, SDC
=============  ===============================  ==================================================================

Outline
-------

The outline is fixed since the RTL freeze. Run b2 routed 13,970 um2 of standard cells, 112 um2 of taps and
11,958 um2 of macros, 26,040 um2 in all; at 56% and a height of 1.5 times the width that gives a core of
176.094 x 264.330 um (3,261 sites by 979 rows) and a die of 178.254 x 266.490 um with the margin of 1.08 um.
The two estimate tiers of 84 um each leave a middle band of about 96 um for the estimator and the east pins.
Placed utilization was 54.10% in run c1; the utilization check judges the routed design.

Settings by stage
-----------------

- Synthesis: LVT cells at SS, every flip-flop a scan flip-flop (SDFH) with SE on ``scan_en``, Kogge-Stone
  carry chains, ABC mapped for delay at 893 ps. ``DFFHQx4`` is not used because it has no scan twin. The clock
  gate wrapper is replaced by one ICG cell. Each ``splitnets`` is followed by ``sort``: the order of the
  wires it leaves differs from run to run, later passes name and map cells in that order, and five
  syntheses of one commit gave five netlists; with ``sort``, syntheses in different checkouts are identical.
- Constraints: the functional SDC holds ``scan_en`` at 0. The flow lifts that and adds a setup-only false path
  from ``scan_en``, so that its buffer tree and shift-mode hold are still repaired, while its setup belongs to
  the 5 ns shift mode.
- Placement: routability driven at a target density of 0.62, not timing driven, because the timing-driven mode
  took 14 minutes and ended no better after repair.
- Repair: ``repair_design`` and ``repair_timing`` at SS with estimated placement parasitics and clock wires on
  M5, then ``global_connect`` for the new buffers and detailed placement.
- Scan: flops are cut into 12 chains of equal length, taken in order of the number of clock gates ahead of
  them and then west to east, each chain in a snake that starts and ends at the north edge. After the tree
  each chain is reordered leaf by leaf; the chains are walked in the database from each ``scan_in`` port to
  its ``scan_out`` gate, since a chain list left by another placement cut 10 of run c4's 12 chains. The walk
  searches through buffers level by level, since a repair may split a flop's loads over several buffers of
  which only one leads on. The slice registers stay where the slice script put them, so the slew repair after
  stitching may not size flops up (in run d1 one slice register grew to SDFHx2 and overlapped its
  neighbour), and it buffers those nets instead.
- Clock tree: each clock gate of more than 128 registers is cloned once per cluster of its registers, and one
  BUFx12 tree is built from the north pin with the gates balanced by their subtrees' delay. The SRAMs and the
  ``aclk`` gate are off the tree while it is built. A gate or leaf more than 20 ps from the registers' mean
  moves to a nearby tree net, and so do the leaves at the end of failing input paths, within the port skew
  window. Each register more than 25 um from its leaf buffer gets a BUFx12 of its own beside its group, a
  sibling of that leaf buffer, and each group of gate clones more than 30 um from their test enable driver
  gets a BUFx4 (run c2 missed clock slew on capture registers 45 to 75 um from their leaf, and slew on the
  clones' SE pins). The ``aclk`` gate stands under the pin and is fed from the tree net whose arrival suits its branch,
  and each SRAM gets its own buffer on the register tree, 100 ps ahead of the register mean, corrected on
  the measured arrival (run c4 was fed for 50 ps by a wire model of 1 ps/um and came out 73 to 166 ps ahead
  once routed, with -13.0 ps of setup into the SRAMs led most). Each feed has a repeater midway, and taps no
  net above more than a quarter of the registers. The SDC is read
  again with ``::clock_tree_built`` set, so the port budgets count from the built tree.
- Hold: both corners loaded, a margin of 12 ps, ``func`` first and then ``shift``. Setup repair leaves the fixed
  slice registers at their size: after each repair a slice register on another cell goes back to its own,
  unless the new cell is its twin in another threshold voltage, of the same function, width and height, so
  that its place is unchanged (in a clean build of run c6's flow, giving back one SLVT correlator sum register
  took setup at global route from +0.06 to -37.3 ps).
- Routing: signals on M2 to M7, a layer adjustment of 0.25 and 0.4 on M2, setup repair on global-route
  parasitics with a slew margin of 20%. After that repair, each net over 60 um of up to 12 loads whose worst
  load slew is still estimated above 190 ps gets the next larger cell of the same function and threshold
  voltage, or a BUFx2 midway where there is none or the driver is a slice register: extraction put such
  nets up to 1.84 times their global-route estimate (run c5: 217 ps estimated, 398 ps routed, on a write data
  net running 87.7 um beside the parallel SRAM bus), where most nets read within 1.21 times. Hold is repaired again on the global-route parasitics, both corners
  loaded, margin 12 ps, ``func`` then ``shift``, and the new buffers are routed incrementally: in run c2 the
  global-route wires took hold at FF to -17.3 ps on the estimate macros' write data (50 ps hold time of the
  macros), which the repair on placement wires had passed. In ``shift``, each scan input still under 15 ps
  of hold at FF then gets a BUFx2 of its own: a scan input fed straight from a register on another leaf
  has no cell to take a margin, and run c4 read +11.2 ps there and -1.7 ps once routed. Run c5 used 18 ps
  (2,623 buffers, and utilization over the plan); against its sign-off, unbuffered scan inputs moved by
  -8.5 ps at worst, so run c6 uses 15 ps (308 buffers).
- Port skew: the committed plan ``flow/he_acq/skew_plan.txt`` moves clock inputs on the global-route database
  and puts BUFx2 hold buffers before scan inputs, and the touched nets are routed again globally. The plan is
  written by ``make skew-plan`` (``flow/skew_plan.tcl``, not in the chain) from a routed, extracted database
  at SS: port registers more than 38.65 ps from the register mean move to a nearby clock net, free registers
  as a group to the free leaf net within 25 um whose registers stand within 38.65 ps of the mean and nearest
  their own arrival, registers behind a clock gate with every gate on that gate's clock input net, whose
  input moves to the free tree net within 60 um that brings the farthest port register nearest 28.65 ps of
  the mean (1 ps/um of wire counted), with a BUFx2 before each scan input outside the moved subtrees that a
  register inside them feeds. Run d1's routed tree had port registers from -48.2 to +71.9 ps at SS, and the
  plan from it moves 13 registers and two capture gates (runs/closure_d2.rst). Moves on the routed database
  with only the touched nets routed again were tried first: the router's first iteration read 1,296,909
  violations at 30% of the design, with and without the guides of the untouched nets, and was stopped.
  Detailed routing then runs on 12 threads (run d1, on 8: 12,255 s, peak 35.7 GB).
- ECO: on the extracted routed design at SS, cells on failing setup paths and drivers over the slew limit take
  their SLVT twins, which have the same footprint, so no wire changes; slice registers among them too. A faster cell shortens hold paths too
  (in a trial at SS on run c2's global-route database, 548 swaps took hold from +14.0 to -16.5 ps), so a guard
  step at FF first lists every cell with an output within 20 ps of a hold miss, and those are not swapped. The
  guard and the reports after the ECO hold FF alone, one mode a session: with SS and FF in one session the
  tool crashed reading paths after a swap, and once that was avoided it read setup at -989 ps after the first
  swaps, because the ``aclk`` latency mixes the corners. Before those swaps, while the latest register on a
  port path stands more than 40.15 ps after the register mean at SS (the window is 5% of the period, 44.65
  ps), the lowest LVT buffer on its clock path takes its SLVT twin (run c5: five buffers, from +58.1 to +38.5
  ps; the tree stage had moved those registers' leaves later for input paths on placement wires). After the
  rounds of swaps, a register at the end of a path still failing takes its SLVT twin, with its shorter setup
  time, when the guard step read at least 10 ps of hold at FF on its outputs and on its D and SI (run c6: one
  register, -2.41 to +1.96 ps); the step acts only when at most 20 endpoints fail, none by more than 20 ps.
- Scan input hold: a session of its own reads the SPEF and only then the SDC, since the SDC chooses the
  register from which the port budgets count when it is read, and the sign-off chooses it with its
  parasitics loaded; the stages before read the SDC first (run c7's ECO stage read +7.2 ps for the worst
  hold at SS, where the sign-off read -3.30 ps from ``scan_in[7]``). While a scan input's path reads under
  25 ps at SS, the lowest LVT buffer below its first register's clock gate, or the gate, takes its SLVT twin,
  if it drives at most 128 registers, each keeps 20 ps of setup, and every path from them to a register
  elsewhere keeps 20 ps of hold at SS (run c7: 9 cells; ``scan_in[7]`` -3.3 to +9.4 ps at SS).
- Clock skew: the specification allows 100 ps between the earliest and the latest register arrival of
  ``clk`` at SS. While the spread stands over 98 ps at SS, the latest register's clock path gives up its
  highest LVT buffer or clock gate whose registers all stand within 12 ps of the latest, and which passes
  three guards: every path into its registers from a register elsewhere keeps 8 ps of setup at SS (and a
  gate's enable too); the ECO guard step read at least 12 ps of hold at FF on its registers' outputs, or did
  not list them; every path from them to a register elsewhere keeps 15 ps of hold at SS. The cell takes its
  SLVT twin (same footprint, no wire changes). The report steps of ``flow/eco_guard.tcl`` then read hold at
  FF in both modes on the new database. The earliest registers are not made later, since that would need new
  wires.
- Slew on routed wires (``make eco-route``, not in the chain): ``repair_design`` on the extracted wires with
  the case on ``scan_en`` lifted, every other cell locked, and the wires of the touched nets and of the cells
  within 2 um of a new cell removed and routed again. On run c3 the detailed route stopped twice with
  DRT-1231 on a pin beside a new repeater, so the final stage starts from the ECO stage.
- Final: LVT and SLVT fillers, the DEF and netlist written before extraction, SPEF from the kit's RC rules.
