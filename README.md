# he_acq

`he_acq` is the HE preamble acquisition and channel estimator of a 2x2, 160 MHz Wi-Fi 6 client chip. It finds
packets in two receive chains sampled at 160 Msps, measures the coarse CFO and the symbol timing, decides the
packet format from the FFT's tones of L-SIG and the two symbols after it, and turns the HE-LTF tones into
smoothed 2x2 channel estimates that the equalizer reads. It is one flat block on ASAP7 with ten SRAM macros,
aimed at 1.12 GHz (893 ps) at the SS corner with 5% OCV.

**The RTL at this commit has a layout, run d2, which the sign-off passes; one own check fails on it.**
Two faults at the tone port were mended in the format detector after release 2.1 (review rows V24 and V25):
legacy packets at 12 Mb/s and above were decided HT or VHT, and `tone_tready` was still high at the third
edge of `rst_n`. The function is closed on the new RTL (`signoff run --only
lock,design,bench,coverage,mutants`: all five groups pass). Its first layout, run d1 (`runs/closure_d1.rst`),
stopped at the ECO stage on port skew (row V26). Run d2 (`runs/closure_d2.rst`) adds a port skew stage that
moves clock inputs before detailed routing, by a plan written from run d1's routed wires, and routes again:
its port registers stand -27.3 to +35.1 ps from the register mean at SS after the ECO (window 44.65 ps).
On run d2, `signoff run --record` (3,363 s) ended **SIGNOFF PASS**: 29 passed; frozen, antenna, levels, faults and record not applicable; setup +2.59 ps, hold +6.31 ps, 69.94 mW (`runs/signoff.csv`). The own clock skew check fails on run d2: `clk` spreads 105.9 ps at SS (304.4 to 410.3 ps)
against its limit of 100 ps (run d1 routed: 125.2 ps). The table below, the pictures in `doc/` excepted, still
gives run c7's figures, of the RTL before the two changes; the views in `views/` and the pictures are run
d2's.

**Run c7 is signed off**: `make signoff` on it ends **SIGNOFF PASS** (29 checks passed; lock, frozen, antenna,
levels and faults not applicable), and every own check passes. Run c7 is the first built from a clean
checkout: `make signoff` in an empty clone of `f45f2df` built everything from synthesis in 6,892 s and ended
SIGNOFF FAIL on one hold path (-4.80 ps) and on views still committed from run c6; a new ECO stage
(`ebc2e88`) closed the hold path on that build, its views were committed (`c0be661`), and `make signoff`
then passed. Run c8 then ran `make signoff` in an empty clone of release 2.1 (`aac753b`), with an empty
HOME: it built every database of run c7 again byte for byte, detailed routing and the ECO included, and
ended **SIGNOFF PASS** in 9,414 s with every own check passed (`runs/closure_c8.rst`). Run c7's views equalled run c8's; the views now in
`views/` are run d2's. Release 2.1 (tag `v2.1`) is run c7; its release run
(`signoff run --release`) also ended SIGNOFF PASS, and its notes are `doc/release_2.1.rst`. Release 2.0 (tag
`v2.0`) is run c6, also signed off (`doc/release_2.0.rst`). Release 1.0 (tag `v1.0`) is run c2, which was not signed
off.

![Routed he_acq](doc/layout_units.png)

The routed design of run d2, cells coloured by unit: the eight estimate macros in two tiers on the east side,
the tone and lag SRAMs on the west edge, the correlator's slice columns in the south-west, and the pins by
interface. The M8 and M9 grid with the 24 feed points a rail is `doc/layout_power.png` and the congestion at
global route `doc/layout_congestion.png` (run d2's, whose global route is run d1's); the static drop maps
`doc/ir_c2_VDD.png` and `doc/ir_c2_VSS.png` are run c2's (run c7 has the same grid; its sign-off reads 2.67% on VDD
and 2.01% on VSS).

## Targets and results

Figures are from run c7, of the RTL of release 2.1 (the bench figures hold for this commit's RTL too, from its
function run): the clean build of commit `f45f2df`, with its ECO database taken through the stage
`7_eco_hold` of `ebc2e88` and the stages after it, and `make signoff` on that build at commit `c0be661`
(recorded in `runs/closure_c7.rst`). Run c8, `make signoff` from a clean checkout of `aac753b`, gave every
figure and item of the sign-off the same again (`runs/closure_c8.rst`); `runs/signoff.csv` holds run c8's
record, written by `signoff run --record` on that build. Run c6's figures are in `runs/closure_c6.rst`, and run c2's, those of release 1.0,
in `runs/closure_c2.rst`. The runs are listed in `runs/README.rst`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, `func` | 893 ps, slack >= 0 | estimate (typical-only SRAM view): +5.89 ps at SS; TT +140.6 ps, FF +196.2 ps; `shift` +2,536.5 ps at SS | sign-off |
| hold at SS, TT and FF | >= 0 | estimate (typical-only SRAM view): `func` SS +9.69, TT +6.69, FF +2.69 ps; `shift` SS +7.81, TT +5.22, FF +1.03 ps (all on `scan_in[7]`) | sign-off |
| cycles per sample | <= 7 | 7 | bench `workload` |
| format decision | <= 10 cycles | 9 in every run | bench |
| smoothed estimates | <= 9,000 cycles | 4,165 in `workload`, 5,127 at most | bench |
| coverage | 90% of lines and branches | 99.1% and 99.0% | sign-off |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | sign-off |
| utilization | 56% | 55.95% routed in the fixed outline (13,965.6 um2 of cells, 119.4 um2 of taps, 11,958.1 um2 of macros) | own check |
| core aspect | 1.5 | 1.501 (176.094 x 264.330 um) | own check |
| die area | at most 47,504 um2 | 47,502.9 um2 (178.254 x 266.490 um) | sign-off |
| slice placement | every scripted register within one site | 4,956 of 4,956 on the final database | own check |
| SLVT share | <= 25% of cells | 2.73% (2,564 of 93,827 cells) | own check |
| clock skew at SS | <= 100 ps | 75.4 ps on `clk` (311.7 to 387.1 ps), 17.5 ps on `aclk`; FF 62.3 ps | own check |
| clock insertion at SS | <= 500 ps | 387.1 ps on `clk`, 338.2 ps on `aclk` | own check |
| port skew | within 5% of the period (44.65 ps) | 37.8 ps at SS, 29.2 ps at TT, 25.1 ps at FF | sign-off |
| clock slew at TT | <= 60 ps | 24.9 ps, worst of 14,335 register clock pins | sign-off |
| slew at SS | <= 320 ps | 274.9 ps at worst, 0 pins over | sign-off |
| scan | 12 chains within 5% | 12 chains of 1,194 to 1,195 flops | scan stage |
| scan shift simulation | every chain | all 12 chains of the final netlist, 2,405 bits checked, 0 wrong | own check |
| reset simulation | no control output unknown | 13 of 13 known, on the RTL and the final netlist | own check |
| RTL proof | final netlist equals the RTL | pass (14,499 of 14,789 register next states proved; 0 differences in 64 random runs of 20,000 cycles) | sign-off |
| routing | no violation | 0 router violations (5,110 s on 8 threads), 724,202 um of wire | detail route, sign-off |
| static IR drop | <= 3% per rail | 2.67% on VDD (18.7 mV), 2.01% on VSS (24 feed points a rail) | sign-off |
| DRC, LVS | kit deck clean | DRC clean in the judged rules on 98 of 486 windows; LVS clean | sign-off |
| power on the workload | none | estimate (no SRAM power in the macro views; 1.2 and 0.5 mW a macro assumed): 69.90 mW at TT (clock 8.65 mW, leakage 1.46 mW) | sign-off |
| placed cells | about 50,000 (plan) | 93,827 at `LANES` = 20 | sign-off |

## Status

Closed: the specification, the reference model and its tests, the RTL at full size, the testbench (every run
bit-exact against the model), coverage and mutants, on the RTL of this commit; and the back end in make from
synthesis to the views, on the RTL of release 2.1. Run c7 (the RTL of release 2.1) passed every check of the sign-off, SIGNOFF PASS with an empty pending list: timing in both modes at
every corner, clocks (clock slew at TT, port skew), electrical, the RTL proof on the final netlist, size,
structure, crossings, placement, macros, grid, routing, static IR drop, DRC, LVS, power, the gate-level bench,
corners, parasitics, constraints and the rebuilt views; and every own check passed. The review table
(`doc/design_review.rst`) gives each class's cause, fix and run: rows V1 to V9 for run b2's misses, V10 to V20
for those of runs c2 to c6, V21 to V23 for those of the clean builds c7a and c7; run c8, a clean checkout of release 2.1, rebuilt run c7
and passed again.

Run c7 (`runs/closure_c7.rst`) is the first run built from a clean checkout. Three changes came from it:
- Synthesis now repeats (row V21): the order of the wires after `splitnets` differed from run to run, and
  five syntheses of one commit gave five netlists; a `sort` after each `splitnets` gives one. Every database
  up to the input of detailed routing then came out the same in a second checkout.
- A slice register that a repair swaps to a twin of another threshold voltage keeps it (row V22); giving it
  back its cell had taken setup at global route from +0.06 to -37.3 ps in run c7a.
- A new stage after the ECO, `7_eco_hold`, reads its SDC after the parasitics, as the sign-off does, and
  takes the capture clocks of the scan chains' first registers earlier by SLVT twins (row V23): the clean
  build's sign-off had read hold -4.80 ps at SS and -2.83 ps at FF from `scan_in[7]`, which the flow's
  sessions, reading the SDC before the parasitics, had timed against another reference register.

Run c8 (`runs/closure_c8.rst`) is `make signoff` from a clean checkout of release 2.1 (`aac753b`), with an
empty build folder and an empty HOME. It took 9,414 s (build 7,164 s, of which detailed routing 5,262 s;
sign-off command 1,460 s; own checks 790 s) and ended SIGNOFF PASS, 29 checks passed, with all nine own
checks passed. Every netlist and database of the build, from synthesis through detailed routing, the ECO,
`7_eco_hold` and the final stage, is byte for byte run c7's; the SPEF and the GDS differ only in their
dates, and the views equal the committed ones.

Open or listed:
- Run d2, the layout of the RTL after release 2.1 (rows V24 to V26): SIGNOFF PASS, but the own clock skew
  check fails at SS (105.9 ps against 100 ps), and no clean-checkout `make signoff` of it was run. Its tree is balanced on placement estimates, and on run d1's
  netlist global-route wires spread it to 124.8 ps (run c7: 101.7 ps); none of six trials on those wires
  narrowed it usefully. The skew stage's capture gates, moved 31.6 ps earlier, added load to the net that
  feeds the estimate output gate, whose registers then took 19 SLVT swaps in the ECO stage.
- The skew stage's plan (`flow/he_acq/skew_plan.txt`) was written from run d1's routed database and names
  that netlist's cells and nets; another netlist needs `make skew-plan` on its own routed database first.
- Moving clock inputs on the routed database with incremental detailed routing did not work: the router's
  first iteration read 1,296,909 violations at 30% of the design, on a database that had routed with none, and
  both tries were stopped (`runs/closure_d2.rst`). The cause was not found; the moves are made before
  detailed routing instead, which costs a whole detailed route (10,417 s on 12 threads).
- Run d1 needed two flow mends that every earlier netlist had not: the scan stage's slew repair may no
  longer size flops up (a slice register overlapped its neighbour), and the tree stage walks the chains
  through split buffer trees.
- The stages from the tree to the ECO still read their SDC before their parasitics, so they time the ports
  against another reference register than the sign-off; in `shift`, even a session reading the parasitics
  first read another mean clock arrival than the sign-off (356.5 against 348.3 ps at SS), which is not
  explained.
- Hold at FF is met by 1.03 ps in `shift` and 2.69 ps in `func`, setup at SS by 5.89 ps; flat timing at the
  chip top may read a few ps worse.
- The Liberty views have no timing arcs for the AXI4-Lite ports, because `aclk` is generated inside the
  block; the integration notes ask the chip top to time that interface flat.
- The planned size of about 50,000 placed cells is not reachable with the function as specified; run c7
  places 93,827 cells at the lowest lane count.
- The repair stage on routed wires (`make eco-route`, not in the chain) never converged in its detailed route
  in three runs (c3 to c5); runs c6 and c7 needed it for nothing.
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
| `views/` | the hand-off LEF, Liberty at SS and FF and SDC of run d2, written by `make views-commit` |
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
check. CI calls it from `.ci/run`. From a clean clone of commit `32f2f52` (the mended RTL; the commits after it
change documents only), with an empty HOME, it took 1,774 s and passed 10 of 10 steps.

## Sign-off

    make signoff

It builds every result from the committed files (two hours from an empty build folder for run c7, 88
minutes of it in detailed routing on 8 threads; run d1's detailed routing alone took 12,255 s), runs `signoff run signoff/he_acq.toml` in full, and then the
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
PASS** (29 checks passed), and 790 s for the nine own checks, which all passed. The hand-off views are in `build/flow/views/` (`he_acq.lef`, `he_acq_SS.lib`, `he_acq_FF.lib`, `he_acq.v`, `he_acq.spef`, `he_acq.sdc`) and
the GDS is `build/flow/8_final.gds`.
