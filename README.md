# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV, and routed but not yet closed there.

![Routed he_acq](doc/layout_routed.png)

The routed design of run b2 at 20 lanes, M2 to M9 of the GDS: the eight estimate macros in two tiers on the
east side, the tone and lag SRAMs on the west edge, and the M8 and M9 straps over the whole core. The placed
design with the units in colour is in `doc/layout.png`.

## Targets and results

Figures are from run b2 on commit `4fcc75f` (flow) and the sign-off run on it (`make signoff`); the runs are
listed in `runs/README.rst`, and run b2 is recorded in `runs/backend_20.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | -27.1 ps at SS (42 of 29,428 endpoints, TNS -261.8 ps); TT +130.9 ps, FF +186.3 ps | sign-off |
| hold at SS and FF | >= 0 | -2.7 ps at FF (2 endpoints in `func`, 3 in `shift`); SS +13.0 ps, TT +4.3 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload` | bench |
| coverage | 90% of lines and branches | 99.4% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 58.41% routed (56.26% placed) | own check |
| core aspect | 1.5 | 1.501 (172.368 x 258.660 um) | own check |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 2.56% (2,436 of 95,109 cells) | own check |
| clock skew at SS | <= 100 ps | 122.3 ps on `clk` (339.8 to 462.1 ps), 88.5 ps on `aclk` | own check |
| clock insertion at SS | <= 500 ps | 462.1 ps on `clk`, 394.7 ps on `aclk` | own check |
| scan | 12 chains within 5% | 12 chains of 1,172 to 1,173 flops (0.09%) | scan stage |
| scan shift simulation | every chain | 2,406 bits through all 12 chains of the final netlist, 0 wrong | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| routing | no violation | 0 router violations after 8 iterations (100 min) | detail route |
| static IR drop | <= 3% per rail | 3.51% on VDD, 4.47% on VSS (15 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | LVS clean; DRC 182 markers in 2 rules (M6.W.2, V7.M7.EN.1) on 98 of 486 windows | sign-off |
| power on the workload | none | 72.5 mW at TT (macros 42.0 mW, clock 11.5 mW) | sign-off |
| placed cells | about 50,000 (plan) | 90,519 placed at `LANES` = 20; 95,109 after the tree and repairs | p4, b2 |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (12 runs,
bit-exact against the model), coverage and mutants, and the whole back end in make: synthesis, floorplan,
power grid, slice placement, placement, scan, clock tree, hold repair in both modes, routing with no router
violation, fill, the final database, the GDS and the views (LEF, Liberty at SS and FF, netlist, SPEF, SDC).
`make signoff` ran the sign-off command in full on the routed design (2,326 s). It passed the function checks
(bench, coverage, mutants, gate-level runs from random starts), size, equivalence with the synthesized
netlist, structure, crossings, placement, macros, grid, routing, antenna, power, LVS, corners, parasitics and
the constraint checks.

The design is not signed off. That run ended SIGNOFF FAIL, because the pending list still named checks that
now pass. The list was renewed from it, and a second run of every check but the bench group on commit `e1809f7`
then found nothing failed off the list (its goals check had no bench figures to read, since the bench did not
run). These misses stand in `signoff/pending`, each with its figure:
- Setup in `func` at SS: -27.1 ps on 42 endpoints of the estimator's read path. Hold at FF: -2.7 ps on 2 scan
  paths in `func` and 3 in `shift`.
- Slew: 20 pins over the 320 ps limit at SS. Clocks: port skew 45.5 ps against 44.65 ps on 2 port registers,
  and 77 ps of clock slew against 60 ps at TT on 7 SRAM capture registers.
- Static IR drop: 3.51% on VDD and 4.47% on VSS against 3%, at the west edge.
- DRC: 171 markers of M6.W.2 and 11 of V7.M7.EN.1 in the grid's stacked vias.
- Proof of the final netlist against the RTL: 214 registers of the RTL find no partner in the netlist (the
  capture and engine state registers among them, which synthesis re-encodes), and 2,232 registers whose next
  state depends on them are reported as differing. Equivalence with the synthesized netlist and every
  gate-level run pass; the next pass synthesizes without state re-encoding to settle it.
- The run record `runs/signoff.csv` is not written yet.

Also open:
- The own clock check reads 122.3 ps of skew on `clk` at SS with the extracted SPEF, over the budget of
  100 ps, and the routed utilization is 58.41%, over the 56% target; 56% at an aspect of 1.5 needs a core of
  176.07 x 264.11 um for the routed areas.
- The AXI4-Lite read address is decoded before the read data register, so that input is not registered at the
  block edge as the plan asks.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; the design
  places 90,519 cells at the lowest lane count, and 95,109 after the tree and repairs.
- The final stage renames the nets of the tree's delay buffers, whose names the clock script gives to both the
  buffer and its net; the clock script itself still does so.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description, design review table, integration notes, flow notes |
| `rtl/` | SystemVerilog, one module per file; `nco_sine_rom.sv` is generated by `model/gen_nco_rom.py` |
| `sim/` | simulation models of the two SRAM macro types |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | test cases written by `tests/cases/gen_cases.py` from the model |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow on Yosys and OpenROAD, with the block's setup, floorplan, slice and clock files |
| `signoff/` | sign-off configuration and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3 with numpy and pytest.

## Test command

    make ci

It runs the model tests, `signoff run signoff/he_acq.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, `signoff run --early` on the placed database (constraints, exceptions, unconstrained
endpoints, taps), the floorplan check (utilization, aspect, macro places and orientation, channel keep-outs, pin
sides and layers, supply layers, every supply pin on VDD or VSS, scan chains), the slice check, the four-state
reset simulation of the RTL, the SLVT share of the placement, and the self-test that plants a fault for each own
check. CI calls it from `.ci/run`. From a clean clone of commit `e1809f7` it took 925 s; the flow through
placement is 484 s of that and the bench with coverage and mutants 267 s.

## Sign-off

    make signoff

It builds every result from the committed files (the back end after placement takes about two hours, 100
minutes of it in detailed routing on 8 threads), runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result. On commit `4fcc75f`, with
the build already made, it took 3,211 s: 2,326 s for the sign-off run and 818 s for the own checks. Of the own
checks, slice, SLVT share, reset, both scan runs and the self-test passed; utilization (58.41%, also read by the
floorplan check) and clock skew (122.3 ps) failed. The hand-off views are in
`build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
