# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**Run c6 is signed off**: `make signoff` on it ends **SIGNOFF PASS** (29 checks passed; frozen, antenna,
levels, faults and record not applicable), and every own check passes. Its views are in `views/`. Release 2.0 (tag
`v2.0`) is run c6, and its release run (`signoff run --release`) also ended SIGNOFF PASS; its notes are
`doc/release_2.0.rst`. Release 1.0 (tag `v1.0`) is the routed design of run c2 in
the fixed outline, which was not signed off; its notes are `doc/release_1.0.rst`. Run c6 closed run c5's two
misses at their causes: the slew miss (348.3 ps against 320 ps at SS on one pin) at global route, and the
utilization miss (56.58%) by a scan input hold margin set from run c5's own sign-off.

![Routed he_acq](doc/layout_units.png)

The routed design of run c6, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png` and the congestion at
global route `doc/layout_congestion.png` (both of run c6); the static drop maps `doc/ir_c2_VDD.png` and
`doc/ir_c2_VSS.png` are run c2's (run c6 has the same grid; its sign-off reads 2.68% on VDD and 2.29% on VSS).

## Targets and results

Figures are from run c6: the flow of commit `c7fc10a` built from the global route stage on (placement, scan
and tree as run c5's), its views committed in `85fca59`, and `SIGNOFF_ARGS=--record make signoff` on that
build (recorded in `runs/closure_c6.rst` and `runs/signoff.csv`). Run c5's figures are in
`runs/closure_c5.rst`, and run c2's, those of release 1.0, in `runs/closure_c2.rst`. The runs are listed in
`runs/README.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | +2.26 ps at SS; TT +119.0 ps, FF +180.1 ps; `shift` +2,519.7 ps at SS | sign-off |
| hold at SS, TT and FF | >= 0 | `func` SS +15.61, TT +12.97, FF +1.46 ps; `shift` SS +15.60, TT +11.15, FF +1.46 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload`, 5,127 at most | bench |
| coverage | 90% of lines and branches | 99.1% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 56.24% routed in the fixed outline (14,099.5 um2 of cells, 119.4 um2 of taps, 11,958.1 um2 of macros) | own check |
| core aspect | 1.5 | 1.501 (176.094 x 264.330 um) | own check |
| die area | at most 47,504 um2 | 47,502.9 um2 (178.254 x 266.490 um) | sign-off |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 4.97% (4,727 of 95,189 cells) | own check |
| clock skew at SS | <= 100 ps | 89.9 ps on `clk` (314.8 to 404.7 ps), 14.9 ps on `aclk`; FF 59.9 ps | own check |
| clock insertion at SS | <= 500 ps | 404.7 ps on `clk`, 340.7 ps on `aclk` | own check |
| port skew | within 5% of the period (44.65 ps) | 42.1 ps at SS, 32.1 ps at TT, 29.2 ps at FF | sign-off |
| clock slew at TT | <= 60 ps | 30.6 ps, worst of 14,335 register clock pins | sign-off |
| slew at SS | <= 320 ps | 235.3 ps at worst, 0 pins over (run c5: 348.3 ps on one pin) | sign-off |
| scan | 12 chains within 5% | 12 chains of 1,194 to 1,195 flops | scan stage |
| scan shift simulation | every chain | all 12 chains of the final netlist, 2,405 bits checked, 0 wrong | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| RTL proof | final netlist equals the RTL | pass (14,485 of 14,789 register next states proved; 0 differences in 64 random runs of 20,000 cycles) | sign-off |
| routing | no violation | 0 router violations (5,894 s on 8 threads), 737,545 um of wire | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.68% on VDD (18.7 mV), 2.29% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | 70.26 mW at TT (clock 8.78 mW, leakage 1.49 mW) | sign-off |
| placed cells | about 50,000 (plan) | 95,189 at `LANES` = 20 | sign-off |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, and the back end in make from synthesis to the views.
Run c6 passed every check of the sign-off, SIGNOFF PASS with an empty pending list: timing in both modes at
every corner, clocks (clock slew at TT, port skew), electrical, the RTL proof on the final netlist, size,
structure, crossings, placement, macros, grid, routing, static IR drop, DRC, LVS, power, the gate-level bench,
corners, parasitics, constraints and the rebuilt views; and every own check passed. The review table
(`doc/design_review.rst`) gives each class's cause, fix and run: rows V1 to V9 for run b2's misses, V10 to V20
for those of runs c2 to c6.

Run c6 (`runs/closure_c6.rst`) is run c5's flow with three changes, built from the global route stage on:
- At global route, each net over 60 um of up to 12 loads whose slew is still estimated above 190 ps after the
  repair gets a stronger driver of the same function and threshold voltage, or a BUFx2 midway (264 resized,
  2 buffered). Extraction had put such nets up to 1.84 times their estimate; run c5's miss was one of them
  (217 ps estimated, 398 ps routed).
- Scan inputs get a hold buffer under 15 ps at FF instead of 18 ps (308 buffers instead of 2,623), from the
  moves that run c5's sign-off showed against the estimate; utilization went from 56.58% to 56.24%.
- The ECO stage swaps a register at the end of a path still failing after its rounds to its SLVT twin, when
  the hold at FF allows: one register, setup at SS from -2.41 to +1.96 ps in the final stage.

Open or listed:
- `make signoff` was run on a build already made, not from a clean checkout: a whole build takes about three
  and a half hours, about 100 minutes of it in detailed routing. A clean checkout rebuilds run c6 only if the
  build repeats it; runs made in different sessions have differed in detail.
- Setup at SS and hold at FF are met by 2.26 and 1.46 ps; flat timing at the chip top may read a few ps
  worse.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run c6
  places 95,189 cells at the lowest lane count.
- The repair stage on routed wires (`make eco-route`, not in the chain) never converged in its detailed route
  in three runs (c3 to c5); run c6 needed it for nothing.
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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run c6, written by `make views-commit` |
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
check. CI calls it from `.ci/run`. From a clean clone of commit `9da3cc3` (release 2.0, tag `v2.0`, before this line was
written), with an empty HOME, it took 758 s and passed 10 of 10 steps.

## Sign-off

    make signoff

It builds every result from the committed files (the back end after placement takes about three hours, about
100 minutes of it in detailed routing on 8 threads), runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result; the step `signoff`
counts as passed when the command exits 0, which it does for SIGNOFF OPEN too, so the verdict is its last
line. On run c6's build (commit `85fca59`, the pending list empty), with the build already made, it took 2,337 s:
1,468 s for the sign-off run, which ended SIGNOFF PASS (29 checks passed), and 869 s for the nine own checks, which
all passed. The hand-off views are in `build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
