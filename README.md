# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV. It was routed once (run b2) and is not signed off;
the closing pass in the fixed outline (run c1) has reached global routing.

![Routed he_acq](doc/layout_routed.png)

The routed design of run b2 at 20 lanes, M2 to M9 of the GDS: the eight estimate macros in two tiers on the
east side, the tone and lag SRAMs on the west edge, and the M8 and M9 straps over the whole core. The placed
design with the units in colour is in `doc/layout.png`.

## Targets and results

Figures are from run b2 on commit `4fcc75f` (flow) and the sign-off run on it (`make signoff`), in the outline
before it was fixed; the runs are listed in `runs/README.rst`, and run b2 is recorded in `runs/backend_20.rst`.
Run c1 (commit `46daafd`, recorded in `runs/closure_c1.rst`) has no sign-off figures yet: after the tree its
setup at SS was -6.1 ps with estimated wires and -28.9 ps (TNS -46.4 ps, six endpoints) at global route, with
no overflow.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | -27.1 ps at SS (42 of 29,428 endpoints, TNS -261.8 ps); TT +130.9 ps, FF +186.3 ps | sign-off |
| hold at SS and FF | >= 0 | -2.7 ps at FF (2 endpoints in `func`, 3 in `shift`); SS +13.0 ps, TT +4.3 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload` | bench |
| coverage | 90% of lines and branches | 99.4% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 58.41% routed in the old outline; the fixed outline reads 54.10% placed in run c1 | own check |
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

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, and the back end in make from synthesis to the views.
Run b2 was routed with no router violation and went through the whole sign-off run; it passed the function
checks, size, equivalence with the synthesized netlist, structure, crossings, placement, macros, grid,
routing, antenna, power, LVS, corners, parasitics and the constraint checks.

The design is not signed off. Run b2's misses stand in `signoff/pending` with their figures, and this pass
changed each at its cause; none of the changes has been through a sign-off run yet:
- RTL proof (214 registers without a partner): synthesis now keeps state encodings and every register, and
  the proof of the synthesized netlist against the RTL passes.
- DRC (M6.W.2 and V7.M7.EN.1 in the grid's stacks): the stacks are held to eight cuts and the M6 straps sit
  between the M8 straps; the deck's M5 to M9 rules found no marker on a whole floorplan of the fixed outline.
- IR drop (3.51% VDD, 4.47% VSS): the VSS stacks that run b2 lost under M6 straps are back, the macro grid is
  denser and the feed array is centred. The sign-off IR script on run b2's placement read 2.38% and 2.63% for
  the cells, but 3.29% at the tone SRAM's VDD pin, still over the 3% limit.
- Setup (-27.1 ps) and the worst `aclk` path: the estimator's read selects are pre-decoded and the AXI4-Lite
  read address and writes are registered. The clock tree clones its large gates instead of padding free
  leaves. Run c1 has six endpoints failing at global route, worst -28.9 ps.
- Hold at FF (-2.7 ps), slew (20 pins), clock slew and port skew: margins of 12 ps (hold) and 20 ps (slew)
  before routing, and an ECO stage that swaps failing cells to their SLVT twins on the routed design (on run
  b2 it took setup from -21.8 to +4.9 ps and the slew misses from 20 to 6).
- `runs/signoff.csv` is written by the first whole run that stands only on listed misses
  (`SIGNOFF_ARGS=--record make signoff`), and `views/` by `make views-commit` from the closing run.

Also open:
- Functional hold buffers did not fall with the new tree (4,075 in run c1, 3,949 in run b2).
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run c1
  places 94,799 cells after the tree at the lowest lane count.
- The integration notes still give run b2's figures.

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
endpoints, taps), the floorplan check (the fixed outline, aspect, macro places and orientation, channel keep-outs, pin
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
