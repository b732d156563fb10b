# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**The RTL at this commit is not yet signed off.** Its layout, run d3 (`runs/closure_d3.rst`), passed
`signoff run --record` (**SIGNOFF PASS**, 29 passed; frozen, antenna, levels, faults and record not
applicable) and all nine own checks, but on a build made in a working checkout from run d2's databases. The
run that signs a design off, one `make signoff` from a clean checkout with an empty build folder, has not yet
run on this RTL. This RTL carries the format detector's QBPSK rule and the tone port's ready in reset of review
rows V24 and V25. Run d3 is run d2's routed database (`runs/closure_d2.rst`) taken through the clock skew stage
after the ECO; `clk` spreads 97.7 ps at SS (304.4 to 402.1 ps) and 69.7 ps at FF. The table, the views in
`views/`, the integration notes and the pictures are run d3's.

Release 2.1 (tag `v2.1`) is run c7, of the RTL before the two mends: `make signoff` on it ended SIGNOFF PASS
with every own check passed, and run c8, `make signoff` in an empty clone of release 2.1 with an empty HOME,
rebuilt every database of run c7 byte for byte and passed again (`runs/closure_c8.rst`). Its release run
(`signoff run --release`) ended SIGNOFF PASS, and its notes are `doc/release_2.1.rst`. Release 2.0 (tag
`v2.0`) is run c6, also signed off (`doc/release_2.0.rst`). Release 1.0 (tag `v1.0`) is run c2, which was not
signed off. Run d3 is not released.

![Routed he_acq](doc/layout_units.png)

The routed design of run d3, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png` and the congestion at
global route `doc/layout_congestion.png` (run d3's, whose global route is run d1's); the static drop maps
`doc/ir_c2_VDD.png` and `doc/ir_c2_VSS.png` are run c2's (run d3 has the same grid; its sign-off reads 2.92%
on VDD and 1.95% on VSS).

## Targets and results

Figures are from run d3 (`runs/closure_d3.rst`): its final database, `signoff run signoff/he_acq.toml -j 8
--record` on it at commit `bc1bef6` (recorded in `runs/signoff.csv`), and the own checks on the same
database. The bench figures come from that sign-off's bench. Earlier runs' figures are in their records,
listed in `runs/README.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | estimate (typical-only SRAM view): +2.59 ps at SS; TT +154.4 ps, FF +203.2 ps; `shift` +2,537.5 ps at SS | sign-off |
| hold at SS, TT and FF | >= 0 | estimate (typical-only SRAM view): `func` SS +21.6, TT +16.6, FF +6.3 ps; `shift` SS +19.9, TT +15.8, FF +6.3 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload`, 5,127 at most | bench |
| coverage | 90% of lines and branches | 99.1% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 56.07% routed in the fixed outline (14,020.6 um2 of cells, 119.4 um2 of taps, 11,958.1 um2 of macros) | own check |
| core aspect | 1.5 | 1.501 (176.094 x 264.330 um) | own check |
| die area | at most 47,504 um2 | 47,502.9 um2 (178.254 x 266.490 um) | sign-off |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 3.41% (3,228 of 94,537 cells) | own check |
| clock skew at SS | <= 100 ps | 97.7 ps on `clk` (304.4 to 402.1 ps), 16.2 ps on `aclk`; FF 69.7 ps | own check |
| clock insertion at SS | <= 500 ps | 402.1 ps on `clk`, 334.0 ps on `aclk` | own check |
| port skew | within 5% of the period (44.65 ps) | 35.2 ps at SS, 29.9 ps at TT, 27.4 ps at FF | sign-off |
| clock slew at TT | <= 60 ps | 25.0 ps, worst of 14,335 register clock pins | sign-off |
| slew at SS | <= 320 ps | 262.2 ps at worst, 0 pins over | sign-off |
| scan | 12 chains within 5% | 12 chains of 1,194 to 1,195 flops | scan stage |
| scan shift simulation | every chain | all 12 chains of the final netlist, 2,405 bits checked, 0 wrong | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| RTL proof | final netlist equals the RTL | pass (14,494 of 14,789 register next states proved; 0 differences in 64 random runs of 20,000 cycles) | sign-off |
| routing | no violation | 0 router violations (10,417 s on 12 threads, run d2), 727,457 um of wire | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.92% on VDD (20.4 mV), 1.95% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | estimate (no SRAM power in the macro views; 1.2 and 0.5 mW a macro assumed): 69.95 mW at TT (clock 8.64 mW, leakage 1.48 mW) | sign-off |
| placed cells | about 50,000 (plan) | 94,537 at `LANES` = 20 | own check |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, and the back end in make from synthesis to the views, on
the RTL of this commit. Run d3 passed every check of the sign-off, SIGNOFF PASS with an empty pending list:
timing in both modes at every corner, clocks (clock slew at TT, port skew), electrical, the RTL proof on the
final netlist, size, structure, crossings, placement, macros, grid, routing, static IR drop, DRC, LVS, power,
the gate-level bench, corners, parasitics, constraints and the rebuilt views; and every own check passed. The
review table (`doc/design_review.rst`) gives each class's cause, fix and run: rows V1 to V9 for run b2's
misses, V10 to V20 for those of runs c2 to c6, V21 to V23 for those of the clean builds c7a and c7, V24 and
V25 for the two RTL faults after release 2.1, V26 for run d1's port skew and V27 for run d2's clock skew.

The clock tree has two skew stages besides the tree builder's balance:
- The port skew stage (`6_skew`, `flow/skew_apply.tcl`) makes the committed plan `flow/he_acq/skew_plan.txt`
  on the global-route database: clock input moves for port registers outside the window, and BUFx2 hold
  buffers. The plan is written by `make skew-plan` from a routed, extracted database (not in the chain); the
  committed one comes from run d1's routed database.
- The clock skew stage (`7_eco_skew`, `flow/eco_skew.tcl`) takes the latest registers' clock cells earlier
  by SLVT twins, guarded for setup into them and hold out of them, until `clk` spreads at most 98 ps at SS;
  hold at FF is read again in both modes afterwards (run d3: +6.3 and +6.6 ps).

Open or listed:
- No `make signoff` from a clean checkout was run on run d3's commit as one command. A clean clone of
  `3986699`, with an empty HOME, passed CI and then built every result in the same build folder (`make
  build/flow/6_skew.odb`, then `make final gds views` after a pull of the views, 11,580 s with detailed
  routing 10,138 s on 12 threads): every netlist and database through `8_final.odb` is byte for byte run
  d3's, the GDS and SPEF differ only in their dates, and the views equal the committed ones. The sign-off
  command and the own checks were not run in the clone (`runs/closure_d3.rst`).
- The skew stage's plan (`flow/he_acq/skew_plan.txt`) was written from run d1's routed database and names
  that netlist's cells and nets; another netlist needs `make skew-plan` on its own routed database first.
- Moving clock inputs on the routed database with incremental detailed routing did not work: the router's
  first iteration read 1,296,909 violations at 30% of the design, on a database that had routed with none, and
  both tries were stopped (`runs/closure_d2.rst`). The cause was not found; the moves are made before
  detailed routing instead, which costs a whole detailed route.
- The clock skew at SS is met by 2.3 ps. Its earliest registers, 8 sample front registers on two leaves at
  304.4 to 306.5 ps, could only be made later with new wires, and the latest, from 402.1 ps, have no LVT
  clock cell left that passes the stage's guards.
- Run d1 needed two flow mends that every earlier netlist had not: the scan stage's slew repair may no
  longer size flops up (a slice register overlapped its neighbour), and the tree stage walks the chains
  through split buffer trees.
- The stages from the tree to the ECO still read their SDC before their parasitics, so they time the ports
  against another reference register than the sign-off; in `shift`, even a session reading the parasitics
  first read another mean clock arrival than the sign-off (356.5 against 348.3 ps at SS), which is not
  explained.
- Setup at SS is met by 2.59 ps, and hold at FF by 6.3 ps in both modes; flat timing at the chip top may
  read a few ps worse. Static IR drop on VDD is 2.92% against 3%.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run d3
  places 94,537 cells at the lowest lane count.
- The repair stage on routed wires (`make eco-route`, not in the chain) never converged in its detailed route
  in three runs (c3 to c5); runs c6 to d3 needed it for nothing.
- The ECO stage's own report after its swaps is not trusted: in that session the timing read -1,084 ps where
  a fresh session read -8.9 ps. The figure once given for the ECO on run b2 (-21.8 to +4.9 ps) came from such
  a report and is withdrawn. The endpoint register step therefore acts only on a few small misses.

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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run d3, written by `make views-commit` |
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
check. CI calls it from `.ci/run`. From a clean clone of commit `3986699` (the clock skew stage; the commits
after it change views and documents only), with an empty HOME, it took 1,859 s and passed 10 of 10 steps.

## Sign-off

    make signoff

It builds every result from the committed files (two hours from an empty build folder for run c7, 88
minutes of it in detailed routing on 8 threads; run d2's detailed routing alone took 10,417 s on 12), runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result; the step `signoff`
counts as passed when the command exits 0, which it does for SIGNOFF OPEN too, so the verdict is its last
line. In a clean clone of `f45f2df` with an empty HOME it took 9,050 s: the build 6,892 s, the sign-off run
1,457 s (SIGNOFF FAIL: hold on `scan_in[7]` and the views of run c6), and 701 s for the nine own checks, which
all passed. On that build at `c0be661`, after the stage `7_eco_hold` and with run c7's views committed, it
took 2,055 s: the build step found nothing to do, the sign-off run took 1,395 s and ended SIGNOFF PASS (29
checks passed), and the nine own checks (660 s) all passed. In a clean clone of `aac753b` (release 2.1)
with an empty HOME (run c8) it took 9,414 s: the build 7,164 s, the sign-off run 1,460 s, ending **SIGNOFF
PASS** (29 checks passed), and 790 s for the nine own checks, which all passed. Run d3 was not built by
`make signoff`: its sign-off run (`signoff run signoff/he_acq.toml -j 8 --record`, 3,090 s, SIGNOFF PASS) and
the nine own checks ran on the working build. The hand-off views are in `build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
