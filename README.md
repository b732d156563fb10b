# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**Release 1.0** (tag `v1.0`) is the routed design of run c2 in the fixed outline; its notes are
`doc/release_1.0.rst`. The main line now carries run c3, whose views are in `views/`. Neither is **signed
off**. Run c3's `make signoff` ends SIGNOFF OPEN with one listed miss, slew on three inputs of the test enable
buffers of the constant `scan_en` net, and its own clock skew check fails at 105.7 ps against 100 ps (see
Status). Run c3 closed run c2's clock slew miss, but it traded run c2's other miss for these two, so it was not
released.

![Routed he_acq](doc/layout_units.png)

The routed design of run c3, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png`, the congestion at
global route `doc/layout_congestion.png` (all three of run c3), and the static drop maps of run c2
`doc/ir_c2_VDD.png` and `doc/ir_c2_VSS.png` (run c3 has the same grid and reads within 0.01 point).

## Targets and results

Figures are from run c3: the flow of commit `3db2ca6` built from the floorplan on, its views committed in
`52bf262`, and `SIGNOFF_ARGS=--record make signoff` on that build (recorded in `runs/closure_c3.rst` and
`runs/signoff.csv`). Run c2's figures, those of release 1.0, are in `runs/closure_c2.rst`. The runs are listed
in `runs/README.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | +2.90 ps at SS; TT +140.0 ps, FF +191.1 ps; `shift` +2,545 ps at SS | sign-off |
| hold at SS, TT and FF | >= 0 | `func` SS +13.50, TT +9.70, FF +1.55 ps; `shift` SS +12.18, TT +8.58, FF +1.55 ps | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload`, 5,127 at most | bench |
| coverage | 90% of lines and branches | 99.1% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 56.19% routed in the fixed outline | own check |
| core aspect | 1.5 | 1.501 (176.094 x 264.330 um) | own check |
| die area | at most 47,504 um2 | 47,502.9 um2 (178.254 x 266.490 um) | sign-off |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 4.12% (3,913 of 94,929 cells) | own check |
| clock skew at SS | <= 100 ps | **105.7 ps on `clk` (311.6 to 417.3 ps), miss**; 18.8 ps on `aclk`; FF 62.8 ps | own check |
| clock insertion at SS | <= 500 ps | 417.3 ps on `clk`, 350.2 ps on `aclk` | own check |
| port skew | within 5% of the period (44.65 ps) | 34.4 ps | sign-off |
| clock slew at TT | <= 60 ps | 28.2 ps, worst of 14,335 register clock pins (run c2: 85.9 ps) | sign-off |
| slew at SS | <= 320 ps | **350.2 ps on 3 test enable buffer inputs of `scan_en` (miss)** | sign-off |
| scan | 12 chains within 5% | 12 chains of 1,194 to 1,195 flops (0.08%) | scan stage |
| scan shift simulation | every chain | all 12 chains of the final netlist, 0 wrong bits | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| RTL proof | final netlist equals the RTL | pass (301 of 44,955 points rest on random runs) | sign-off |
| routing | no violation | 0 router violations (6,357 s on 8 threads) | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.66% on VDD (18.6 mV), 2.04% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | 70.0 mW at TT (macros 42.0 mW, clock 8.5 mW, leakage 1.5 mW) | sign-off |
| placed cells | about 50,000 (plan) | 94,929 at `LANES` = 20 | sign-off |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, and the back end in make from synthesis to the views.
Run c3 passed every check of the sign-off except `electrical`: timing in both modes at every corner, clocks
(clock slew at TT, port skew), the RTL proof on the final netlist, size, structure, crossings, placement,
macros, grid, routing, static IR drop, DRC, LVS, power, corners, parasitics, constraints and the rebuilt
views. The review table (`doc/design_review.rst`) gives each class's cause, fix and run: rows V1 to V9 for run
b2's misses, V10 to V13 for those of runs c2 and c3.

Run c4 (`runs/closure_c4.rst`), built after run c3 with trial t1's floorplan and chained test enable
buffers, closed run c3's slew miss (sign-off `electrical` passed) and brought the SRAM clock pins to 22.8 ps
at TT, but its `make signoff` ended **SIGNOFF FAIL**: the tree stage's balance made a loop of two leaf buffers
that leaves 12 registers without a clock (review row V14), and timing missed by -13.03 ps (setup at SS) and
-1.7 ps (hold at FF) (review row V15). Its views were not committed, and the figures below stay run c3's. The
tree stage now guards against such a loop and the own skew check fails on unclocked registers; neither fix has
been through a routed build. The repair stage on routed wires (`make eco-route`) now also sizes setup paths
and buffers failing scan inputs, but its detailed route did not finish on run c4, so it stays out of the chain.

Open:
- Slew at SS (`electrical`, in `signoff/pending`): 350.2, 342.9 and 333.8 ps against 320 ps on the inputs of
  three of the test enable buffers that run c3's tree stage gave the step gate's clones. The BUFx24 that feeds
  them drives 38.7 fF of wire up to 136 um; the global-route estimate read about 200 ps there. The net is
  constant in both modes. A repair stage on the routed wires (`make eco-route`, `flow/eco_route.tcl`) added 23
  repeaters, but its detailed route stopped twice with DRT-1231 on a pin beside them, so it is not in the chain.
  Review row V12.
- Clock skew at SS (own check, fails): 105.7 ps on `clk` against the plan's 100 ps. The earliest register,
  `u_smp_front.pipe_q[5]_reg` at 311.6 ps, stands alone on one of the new leaf buffers and 19 ps ahead of the
  next; without it the registers spread over 86.7 ps. `make signoff`'s step `skew` fails on it.
- SRAM clock pins: the north tier's clock pins read up to 137.2 ps of slew at TT, because the tier stands flush
  with the core's top edge and their buffers stand west of it. Sign-off judges register clock pins only; the
  plan asks for every clock pin. A floorplan with a row strip above the north tier (trial t1,
  `runs/trial_t1.rst`) read every clock pin under 34 ps at global route and is the next routed run. Review row
  V13.
- Hold at FF is met by 1.55 ps in both modes (run c2: 4.92 and 2.60 ps); flat timing at the chip top may read
  a few ps worse.

Also open or listed:
- `make signoff` was run on a build already made, not from a clean checkout: a whole build takes about three
  and a half hours, two of them in detailed routing. A clean checkout rebuilds run c3 only if the build repeats
  it: run c3 repeated run c2 exactly up to the scan stage in the same session and at the same thread count,
  while runs c1 and c2, made in different sessions, differed in detail.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run c3
  places 94,929 cells at the lowest lane count.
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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run c3, written by `make views-commit` |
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
check. CI calls it from `.ci/run`. From a clean clone of commit `3b16025` (run c3's documents, before this line was written)
it took 1,132 s and passed 10 of 10 steps.

## Sign-off

    make signoff

It builds every result from the committed files (the back end after placement takes about three hours, 106
minutes of it in detailed routing on 8 threads), runs `signoff run signoff/he_acq.toml` in full, and then the
own checks on the final database: floorplan, slice, utilization, SLVT share, clock skew and insertion at SS and
FF, the reset simulation on the RTL and the final netlist, the scan shift simulation through every chain and
its run on a broken chain, and the self-test. It prints each step's time and result; the step `signoff`
counts as passed when the command exits 0, which it does for SIGNOFF OPEN too, so the verdict is its last
line. On run c3's build (commit `52bf262` with the pending list of the run record), with the build already made,
it took 2,903 s: 1,967 s for the sign-off run, which ended SIGNOFF OPEN (28 checks passed, `electrical` open),
and 936 s for the own checks, of which `skew` failed (105.7 ps at SS) and the other nine passed. The hand-off views are in
`build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
