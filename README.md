# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**The RTL at this commit is signed off by run d5** (`runs/closure_d5.rst`): `make signoff` in a clean clone
of commit `db31841`, with an empty build folder and an empty HOME, built every result from the committed files
and ran the sign-off command and the nine own checks. The sign-off run ended **SIGNOFF PASS** (28 passed;
lock, frozen, antenna, levels, faults and record not applicable; recorded in `runs/signoff.csv`), and all nine
own checks passed. The lock comparison does not apply in a clean clone, which holds no locked limits to compare;
the limits judged are the committed ones in `signoff/`. The commits after `db31841` change documents and run
records only. Run d5 rebuilt run d4's layout (the RTL, constraints and flow of `5c36b53`) with the same
sign-off figures, views and pictures; its bench has one more case than run d4's, `search_edge` (review row
V29, `runs/function_f1.rst`), which passed on the RTL and on both gate netlists. This RTL carries the format
detector's QBPSK rule and the tone port's ready in reset of review rows V24 and V25, and it is not released.
The table and the sign-off times are run d5's; the views in `views/`, the integration notes and the pictures
are run d4's, which run d5 rebuilt unchanged.

Release 2.1 (tag `v2.1`, notes `doc/release_2.1.rst`) holds the RTL before those two mends, signed off by
run c8, `make signoff` from a clean clone of it (`runs/closure_c8.rst`). Release 2.0 (tag `v2.0`,
`doc/release_2.0.rst`) is run c6, also signed off. Release 1.0 (tag `v1.0`) is run c2, which was not signed
off.

![Routed he_acq](doc/layout_units.png)

The routed design of run d4, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png` and the congestion at
global route `doc/layout_congestion.png` (both run d4's); the static drop maps `doc/ir_c2_VDD.png` and
`doc/ir_c2_VSS.png` are run c2's, on the same grid (run d5's sign-off reads 2.92% on VDD and 1.95% on VSS).

## Targets and results

Figures are from run d5 (`runs/closure_d5.rst`): its sign-off run, `signoff run signoff/he_acq.toml -j 8
--record` on the final database of the clean clone of `db31841` (recorded in `runs/signoff.csv`), and the own
checks of the same `make signoff` on that database. The bench figures come from that sign-off's bench.
Earlier runs' figures are in their records, listed in `runs/README.rst`.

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
| routing | no violation | 0 router violations (10,959 s on 12 threads), 727,457 um of wire | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.92% on VDD (20.4 mV), 1.95% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | estimate (no SRAM power in the macro views; 1.2 and 0.5 mW a macro assumed): 69.95 mW at TT (clock 8.64 mW, leakage 1.48 mW) | sign-off |
| placed cells | about 50,000 (plan) | 94,537 at `LANES` = 20 | own check |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model; the search window's last sample and the re-arm after it are timed to the sample
by the case `search_edge`), coverage and mutants, the back end in make from synthesis to the views, and the
sign-off of the RTL of this commit by `make signoff` from a clean checkout (run d5): SIGNOFF PASS with an
empty pending list, timing in both modes at every corner, clocks (clock slew at TT, port skew), electrical,
the RTL proof on the final netlist, size, structure, crossings, placement, macros, grid, routing, static IR
drop, DRC, LVS, power, the gate-level bench, corners, parasitics, constraints and the rebuilt views; and every
own check passed. The review table (`doc/design_review.rst`) gives each class's cause, fix and run.

The clock tree has two skew stages besides the tree builder's balance:
- The port skew stage (`6_skew`, `flow/skew_apply.tcl`) makes the committed plan `flow/he_acq/skew_plan.txt`
  on the global-route database: clock input moves for port registers outside the window, and BUFx2 hold
  buffers.
- The clock skew stage (`7_eco_skew`, `flow/eco_skew.tcl`) takes the latest registers' clock cells earlier
  by SLVT twins, guarded for setup into them and hold out of them, until `clk` spreads at most 98 ps at SS;
  hold at FF is then read again in both modes.

Open or listed:
- Margins are thin: setup at SS +2.59 ps, hold at FF +6.3 ps in both modes, `clk` skew at SS 97.7 ps against
  100 ps, and static drop on VDD 2.92% against 3%. Flat timing at the chip top may read a few ps worse.
- The `clk` skew cannot be cut further by this flow: its earliest registers, 8 sample front registers on two
  leaves at 304.4 to 306.5 ps, can only be made later with new wires, and the latest, from 402.1 ps, have no
  LVT clock cell left that passes the clock skew stage's guards.
- The skew plan names the cells and nets of the current netlist; another netlist needs `make skew-plan` on its
  own routed database first (see Scripts outside the build).
- Clock input moves on a routed database, with the touched nets routed again incrementally, do not converge
  in detailed routing (`runs/closure_d2.rst`); the cause is not known. The moves are therefore made before
  detailed routing, which costs a whole detailed route for each new plan.
- The stages from the tree to the ECO read their SDC before their parasitics, so they time the ports against
  another reference register than the sign-off; in `shift`, even a session reading the parasitics first
  reads another mean clock arrival than the sign-off (356.5 against 348.3 ps at SS), which is not explained.
- The ECO stage's own timing report after its swaps is not trusted (once -1,084 ps where a fresh session read
  -8.9 ps); its endpoint register step therefore acts only on a few small misses.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run d5
  places 94,537 cells at the lowest lane count.

## Scripts outside the build

These stay in the tree but are not called by `make signoff` or CI, since the current layout does not need
them. Each is named with the commit at which it last ran.

| script | what it does | last run |
|---|---|---|
| `make skew-plan`, `make skew-plan-commit` (`flow/skew_plan.tcl`) | writes the port skew plan from a routed, extracted database | `0c4d757`, on run d1's routed database; the committed plan is its output |
| `make eco-route` (`flow/eco_route.tcl`, `flow/he_acq/eco_reroute.txt`) | setup, hold and slew repair with new cells on the routed database, the touched nets routed again | `12d29df` (run c5); its detailed route did not converge in runs c3 to c5 |
| `flow/clock_balance.tcl` | clock input moves to balance `clk` arrivals on global-route wires | `43da22e` (trial t3) |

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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run d4, written by `make views-commit` |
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
check. CI calls it from `.ci/run`; from a clean clone of commit `db31841` (the bench and flow of this commit), with
an empty HOME, it passed 10 of 10 steps in 884 s, the function step (bench with `search_edge`, coverage and
mutants) in 274 s.

## Sign-off

    make signoff

It builds every result from the committed files, runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result; the step `signoff`
counts as passed when the command exits 0, which it does for SIGNOFF OPEN too, so the verdict is its last
line. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. In run d5 it took 8,836 s from an empty build
folder: the build 6,542 s (detailed routing 4,230 s of it, on 12 threads; the other stages 4), the sign-off
run 1,432 s and the nine own checks 862 s. Run d4, the same build on another machine, took 20,896 s. The hand-off views are in
`build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`)
and the GDS is `build/flow/8_final.gds`.
