# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**Release 1.0** (tag `v1.0`) is the routed design of run c2 in the fixed outline; its notes are
`doc/release_1.0.rst`. The main line now carries run c5, whose views are in `views/`. Neither is **signed
off**. Run c5's `make signoff` ends **SIGNOFF OPEN**: 28 checks pass and one listed miss stands, slew of
348.3 ps against 320 ps at SS on one input pin (`u_ltf_est.n35270/B`); of the own checks, utilization fails at
56.58% against the plan's 56% (see Status). Run c5 closed run c3's slew miss, run c3's clock skew miss (88.9 ps
at SS) and both of run c4's timing misses, but it is not released, since it is not signed off.

![Routed he_acq](doc/layout_units.png)

The routed design of run c5, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png` and the congestion at
global route `doc/layout_congestion.png` (both of run c5); the static drop maps `doc/ir_c2_VDD.png` and
`doc/ir_c2_VSS.png` are run c2's (run c5 has the same grid; its sign-off reads 2.68% on VDD and 2.29% on VSS).

## Targets and results

Figures are from run c5: the flow of commit `e6639e6` built from the tree stage on (placement and scan as run
c4's), its views committed in `e6639e6`, and `SIGNOFF_ARGS=--record make signoff` on that build (recorded in
`runs/closure_c5.rst` and `runs/signoff.csv`). Run c2's figures, those of release 1.0, are in
`runs/closure_c2.rst`, and run c3's in `runs/closure_c3.rst`. The runs are listed in `runs/README.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | +2.47 ps at SS; TT +126.4 ps, FF +183.5 ps; `shift` +2,519 ps at SS | sign-off |
| hold at SS, TT and FF | >= 0 | `func` SS +16.48, TT +13.91, FF +2.84 ps; `shift` SS +16.48, TT +12.04, FF +2.84 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload`, 5,127 at most | bench |
| coverage | 90% of lines and branches | 99.1% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | **56.58% routed in the fixed outline, does not round to 56% (miss)** | own check |
| core aspect | 1.5 | 1.501 (176.094 x 264.330 um) | own check |
| die area | at most 47,504 um2 | 47,502.9 um2 (178.254 x 266.490 um) | sign-off |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 4.47% (4,357 of 97,493 cells) | own check |
| clock skew at SS | <= 100 ps | 88.9 ps on `clk` (318.4 to 407.3 ps), 14.5 ps on `aclk`; FF 58.7 ps | own check |
| clock insertion at SS | <= 500 ps | 407.3 ps on `clk`, 342.5 ps on `aclk` | own check |
| port skew | within 5% of the period (44.65 ps) | 42.5 ps at SS, 33.4 ps at TT, 30.5 ps at FF | sign-off |
| clock slew at TT | <= 60 ps | 30.6 ps, worst of 14,335 register clock pins; SRAM clock pins 19.2 to 21.2 ps | sign-off; own session |
| slew at SS | <= 320 ps | **348.3 ps on `u_ltf_est.n35270/B` (miss, listed)** | sign-off |
| scan | 12 chains within 5% | 12 chains of 1,194 to 1,195 flops | scan stage |
| scan shift simulation | every chain | all 12 chains of the final netlist, 2,405 bits checked, 0 wrong | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| RTL proof | final netlist equals the RTL | pass (14,486 of 14,789 register next states proved; 0 differences in 64 random runs of 20,000 cycles) | sign-off |
| routing | no violation | 0 router violations (6,677 s on 8 threads) | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.68% on VDD (18.8 mV), 2.29% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | 70.3 mW at TT (clock 8.8 mW, leakage 1.5 mW) | sign-off |
| placed cells | about 50,000 (plan) | 97,493 at `LANES` = 20 | sign-off |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, and the back end in make from synthesis to the views.
Run c5 passed every check of the sign-off except `electrical`: timing in both modes at every corner, clocks
(clock slew at TT, port skew), the RTL proof on the final netlist, size, structure, crossings, placement,
macros, grid, routing, static IR drop, DRC, LVS, power, the gate-level bench, corners, parasitics, constraints
and the rebuilt views. The review table (`doc/design_review.rst`) gives each class's cause, fix and run: rows
V1 to V9 for run b2's misses, V10 to V18 for those of runs c2 to c5.

Run c5 (`runs/closure_c5.rst`) is run c4's flow with four changes: the tree stage's loop fix and guard (every
clock net reached), scan chains walked in the database (run c4 cut 10 of 12), SRAM clock feeds corrected on the
measured arrival for a lead of 100 ps with a repeater midway (run c4's leads were 73 to 166 ps, and its worst
setup, -13.03 ps, went into the SRAMs led most), and a BUFx2 on each scan input under 18 ps of hold at FF at
global route (run c4 missed by 1.7 ps there once routed). Its first sign-off failed on port skew (58.1 ps at
SS on the event data registers, whose leaves the tree stage had moved later for input paths); the ECO stage
now swaps five clock buffers on their path to SLVT, which kept the window and also brought the own clock skew
check under 100 ps.

Open:
- Slew at SS (`electrical`, in `signoff/pending`): 348.3 ps against 320 ps on `u_ltf_est.n35270/B`, at the end
  of 29.3 fF of wire (87 um) from a NAND2x1 that is SLVT already; the net has 98.9 ps of setup slack. It needs a
  resized or new cell with new wires. The repair stage on routed wires (`make eco-route`, `flow/eco_route.tcl`)
  put buffers on it, but in three attempts over runs c3 to c5 its detailed route never converged within the
  session (run c5: 445 and then 810 violations 12 minutes into its first iteration), so it is not in the chain.
  Review row V18.
- Utilization (own check, fails): 56.58% of the fixed outline against the plan's 56% (run c3: 56.19%). The
  2,623 BUFx2 on scan inputs that close hold at FF take 191.2 um2, more than the 182.3 um2 of cell area that run
  c5 has over run c3.
- Hold at FF is met by 2.84 ps in both modes; flat timing at the chip top may read a few ps worse.

Also open or listed:
- `make signoff` was run on a build already made, not from a clean checkout: a whole build takes about three
  and a half hours, nearly two of them in detailed routing. A clean checkout rebuilds run c5 only if the build
  repeats it; runs made in different sessions have differed in detail.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run c5
  places 97,493 cells at the lowest lane count.
- The ECO stage's own report after its swaps is not trusted: in that session the timing read -1,084 ps where
  a fresh session read -8.9 ps. The figure once given for the ECO on run b2 (-21.8 to +4.9 ps) came from such
  a report and is withdrawn.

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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run c5, written by `make views-commit` |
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
check. CI calls it from `.ci/run`. From a clean clone of commit `3bfd661` (run c5's documents, before this line was written),
with an empty HOME, it took 921 s and passed 10 of 10 steps.

## Sign-off

    make signoff

It builds every result from the committed files (the back end after placement takes about three hours, 111
minutes of it in detailed routing on 8 threads), runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result; the step `signoff`
counts as passed when the command exits 0, which it does for SIGNOFF OPEN too, so the verdict is its last
line. On run c5's build (commit `e6639e6` with the pending list of the run record), with the build already made,
it took 2,299 s: 1,426 s for the sign-off run, which ended SIGNOFF OPEN (28 checks passed, `electrical` open),
and 873 s for the own checks, of which `utilization` failed (56.58%) and the other nine passed. The hand-off views are in
`build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
