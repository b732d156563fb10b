Design review
=============

The plan was reviewed twice against the requirements before any RTL was written. Each row is a failing case
worked through the plan, the fix that the specification now carries, and the test or run that covers it. Rows
R1 to R8 come from the first review, rows S1 to S6 from the second, rows T1 to T3 were found while writing
the specification, and rows U1 and U2 came from the checks of the first routed run. Rows V1 to V9 are the
misses of the first routed run's sign-off, by class, and the last column names the run that closed each or
what still stands. Rows V10 and V11 are the two misses of run c2's sign-off, rows V12 and V13 were
found in run c3, rows V14 and V15 in run c4, row V16 in run c4's record afterwards, rows V17 to V19 in
run c5, row V20 in run c6, rows V21 and V22 in the first clean build (run c7a), row V23 in run c7, rows
V24 and V25 at the block's ports after release 2.1, row V26 in run d1, the first layout of that RTL,
row V27 in run d2, row V28 in the README after run d3, and row V29 from a one-line change to the
correlator's peak search that every bench run passed after run d4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - Two-stream HE-LTF pilots are mapped by the R matrix, so the P combine gives H0+H1 for stream 0 and zero
       for stream 1 at every pilot, and the filter spreads that into the data tones. Filtering across a band edge
       or DC mixes null tones in.
     - high
     - Pilot flag in the tone tag. With two streams every pilot is repaired from its data neighbours before
       interpolation. Interpolation and filtering run only inside the ranges of the packet's bandwidth, with
       taps mirrored at an edge.
     - Bench run ``pilots`` (bit-exact), and the model test against a floating-point channel with an error
       bound at pilots and range edges, which fails without the repair.
   * - R2
     - Folding the delay line into alternating segments does not match a lane tap list of ``l``, ``l+32``,
       ``l+64``, ``l+96``, so mux inputs would run the length of the column, and other lane counts break.
     - high
     - ``ceil(128/LANES)`` segments of ``LANES`` taps that alternate, lane ``l`` takes row ``l`` of every
       segment, the reference indexed the same way, the slice script takes ``LANES``.
     - Model test of the folded sum against the direct sum for every ``LANES`` from 20 to 64; timing events
       bit-exact in every bench run; the slice check; the congestion map at global route.
   * - R3
     - The kit's model of ``fakeram_256x128`` ORs each write into the old word, so a second packet reads back
       corrupted estimates in simulation.
     - medium
     - Own models of both macro types with a plain write and read data valid only in the cycle after a read;
       capture registers load only on a read's return.
     - Bench run ``workload`` (consecutive packets with different channels) and gate-level simulation.
   * - R4
     - With ``aclken`` registered at the port, ``aclk`` rises one core cycle late; unregistered, the gate's
       clock pin is far ahead of the port registers and fails the port-skew window.
     - high
     - ``aclken`` passes one register without reset to the gate beside the root, and the chip drives it one core
       cycle ahead (integration notes).
     - The bench's AXI4-Lite master is clocked by a gate made the same way; sign-off ``clocks`` and ``sdc`` in
       ``func``.
   * - R5
     - Synchronous resets do not reach registers behind a closed clock gate, so an AXI reset alone leaves a
       programmed threshold in place and the event queue stays unknown after power-up.
     - high
     - Every gate enable is forced on while its domain's reset is asserted; the AXI4-Lite reset is counted in
       ``aclk`` cycles with ``aclken`` running.
     - Bench runs ``rst_axi``, ``rst_core`` and ``rst_both``, reading every register back; the four-state reset
       simulation.
   * - R6
     - After ``rst_n`` the lag line returns stale words for 128 samples, and the integrators keep rounding
       residues that the model does not have.
     - medium
     - A fill count makes lag-line reads count as zero until 128 samples have been written; the model does the
       same.
     - Gate-level simulation from random starts; bench run ``rst_core`` (reset in mid-traffic, then a packet,
       bit-exact).
   * - R7
     - HT, VHT and HE STFs repeat with the 128-sample lag, so a free-running detector fires again inside every
       packet and fills the queue with false events.
     - medium
     - The detector is disarmed for ``DISARM`` samples after a detect, or until re-armed.
     - Bench run ``workload``: exactly one detect, CFO and timing event per packet.
   * - R8
     - The plan's datapaths need more cells than estimated, and a 16-bit product leaves the format decision at
       its bound.
     - high
     - Two smoothing engines each serving two pairs in turn; tones requantized to 12 bits before the format
       products; hold buffers counted in the placed budget.
     - First synthesis cell count by unit and the choice of ``LANES`` (run records); bench figures
       ``format_latency_cycles`` and ``estimate_latency_cycles``.
   * - S1
     - With a leak shift of 7, integrators stop leaking at a residue of 63, so after a signal the power and
       correlation of silence settle at equal values, the ratio reaches one and silence is detected after every
       disarm period.
     - high
     - Detect also needs the combined power at or above ``PMIN`` (reset value 4096), which software sets above
       ``2^(L+2)``.
     - Bench run ``silence``; model test that detects on silence with ``PMIN`` of zero and not with it set.
   * - S2
     - Static smoothing ranges programmed for 160 MHz are wrong for a 20 MHz packet that follows, whose tones lie
       partly outside them and whose filter reads the previous packet's estimates.
     - high
     - The HE-LTF tag carries the packet bandwidth, and four range sets (one per bandwidth) are programmed once.
       Tones outside the ranges are written as zero.
     - Bench run ``bw_mix``: packets of 160, 20, 80 and 40 MHz with no register write in between.
   * - S3
     - A false detect disarms the detector for a whole HE preamble, so a wanted packet a few microseconds later
       is lost.
     - high
     - A peak search that closes without a peak at or above ``PEAK_THR`` re-arms the detector four samples
       later. The long disarm stands only after a confirmed peak.
     - Bench run ``false_detect+search_edge``: ``false_detect`` bounds the re-arm after a burst's window, and
       ``search_edge`` times it to the sample (row V29).
   * - S4
     - Storing the symbol after L-SIG as well as L-SIG needs a read and a write per tone on the single-port tone
       SRAM, which fails the 10-cycle bound or overflows a write buffer at one tone per cycle.
     - medium
     - Only L-SIG is stored. Both following symbols are compared with L-SIG, so every tone needs one access and
       the tone stream never stalls for the format detector.
     - Bench run ``fmt_stream`` with ``tone_tvalid`` held high through L-SIG and both symbols.
   * - S5
     - The plan did not say which symbol decides each format, so an HE decision could come one symbol late
       while the latency figure still passed.
     - medium
     - HE and HT are decided at the end of the first symbol after L-SIG, VHT and legacy at the end of the
       second. One ``tone_fmt_valid`` pulse per packet, 9 cycles after the deciding symbol's last tone.
     - Bench runs ``workload`` and ``fmt_stream`` (format and latency from the deciding symbol).
   * - S6
     - In a 2x packet the odd tones 515, 509, -509 and -515 have only one sounded neighbour inside their range,
       and the interpolation there was undefined.
     - medium
     - An odd edge tone takes its one in-range neighbour's value; a tone with no sounded neighbour in range is
       zero.
     - Bench run ``bw_mix`` with non-zero old data in the gaps.
   * - T1
     - ``fakeram_256x128`` has no write mask, so a capture that writes fewer than four tones of a word would
       need a read-modify-write per word.
     - medium
     - Every capture write is a whole word, zero for tones not delivered in the symbol, so only the two-stream
       combine reads back.
     - Bench runs ``workload`` and ``bw_mix`` (2x symbols fill half of every word).
   * - T2
     - Estimate reads during smoothing take an engine's SRAM, so reads in every cycle could push the done event
       past the 9,000-cycle bound.
     - low
     - Each read costs an engine at most one cycle, and the pass needs about 4,200 of the 9,000 cycles, so up
       to about 4,500 reads fit.
     - Bench run ``est_smoothing`` (reads during smoothing, latency measured).
   * - T3
     - A synchronous reset is sampled by a port register, so inputs in the first cycle after it ends meet
       logic that is still in reset.
     - low
     - The interface description defines that inputs at the first edge with the reset high are ignored.
     - Bench runs ``rst_core`` and ``rst_axi`` (an access in the first cycle after each reset).
   * - U1
     - After scan stitching the last flop of each chain drives ``scan_out``, which then toggles in functional
       mode and is unknown after reset, while the interface calls it low in ``func``.
     - low
     - Each chain's end passes an AND gate with ``scan_en`` in the scan stage.
     - Reset simulation on the final netlist (``make check-reset``); equivalence with ``scan_en`` at 0.
   * - U2
     - From a random start state the event queue can show a valid event in the first cycles of the power-on
       reset, before the reset has acted, and a consumer with ``evt_tready`` high takes it.
     - low
     - The interface leaves outputs undefined for the first 3 cycles of a reset, so a consumer must not take
       events there; the bench holds ``evt_tready`` low in those cycles at power-on.
     - Gate-level runs of every bench test from three random starts and from all ones (sign-off gatesim).
   * - V1
     - Two clock gates each drove a deep subtree from one place (tap gates 2,048 registers, step gate 1,674),
       so gated registers came 100 to 170 ps after the free ones; padding the free leaves put insertion at
       462 ps and skew at 122.3 ps on ``clk``.
     - high
     - Gates of more than 128 registers are cloned per cluster of their registers, the tree builder balances
       the gates by subtree delay, and the pad buffers are gone.
     - Run c2 sign-off: skew 95.2 ps and insertion 410.8 ps at SS (own check, extracted), clock power 8.52 mW
       (11.5 in run b2), port skew 37.6 ps: closed. Clock slew at TT is row V10.
   * - V2
     - Setup at SS: the estimator's one-hot read select drove 256 muxes from one decode (-27.1 ps), and the
       AXI4-Lite read address reached the read data register through the decode.
     - high
     - Read load and select pre-decoded into a register per chain and tone slot; read address and writes
       registered at the block edge; SLVT swap on the routed design for what remains.
     - Run c2 sign-off: setup +2.39 ps at SS in ``func`` (241 SLVT swaps by the ECO stage): closed.
   * - V3
     - Hold at FF: -2.7 ps on scan paths into the estimate pairs' word registers.
     - medium
     - Hold margin 12 ps in both modes, hold repaired again on global-route wires (run c2 read -17.3 ps at FF
       there), and an ECO that leaves cells near a hold miss at FF alone.
     - Run c2 sign-off: hold +4.92 ps at FF in ``func``, +2.04 ps worst in ``shift``: closed.
   * - V4
     - Slew: 20 pins over 320 ps at SS, on nets sized before detailed routing.
     - medium
     - Slew margin 20 ps in the repair at global route; SLVT drivers in the ECO stage.
     - Run c2 sign-off: the nets of run b2 are clean; two SE pins of the ``scan_en`` net miss by 2.4 and 0.5
       ps, row V11.
   * - V5
     - Static IR drop: VSS lost 46 of its M5-to-M8 stacks under M6 straps of the other rail, and the feed array
       left the west edge 26 um from a point.
     - high
     - M6 straps between the M8 straps, denser macro grid, feed array centred on the core.
     - Run c2 sign-off: 2.67% on VDD (18.7 mV, at the lag SRAM) and 2.03% on VSS: closed. Maps in
       ``doc/ir_c2_VDD.png`` and ``doc/ir_c2_VSS.png``.
   * - V6
     - DRC: every M5-to-M8 stack left an M6 landing 1.536 um tall (M6.W.2) and a V7 array one cut longer than
       its V6 (V7.M7.EN.1).
     - high
     - Stacks held to eight cuts.
     - Run c2 sign-off: no marker in the judged rules on 98 of the die's 486 windows: closed.
   * - V7
     - The proof of the final netlist against the RTL found 214 registers without a partner: state machines
       re-encoded, equal registers and sign bits merged, a small array packed into one word.
     - high
     - Synthesis without the fsm pass, flops kept until named and out of wreduce, arrays mapped first.
     - Run c2 sign-off: the rtl check passes on the final netlist (304 of 44,955 points rest on random runs):
       closed.
   * - V8
     - The run record ``runs/signoff.csv`` was not written.
     - low
     - ``SIGNOFF_ARGS=--record make signoff`` on the first run that stands only on listed misses.
     - Run c2: ``runs/signoff.csv`` written and committed: closed.
   * - V9
     - The flow lifts the case on ``scan_en`` in its shift timing, which could leave gated registers untimed.
     - medium
     - None needed: run b2's sign-off timed every scan input in ``shift``.
     - Run c2's sign-off at SS: the SI pins of all 14,335 scan flops are timed endpoints in both modes, and all
       14,335 flops are ``clk`` sinks in ``shift`` (30,267 timed endpoints in ``shift``, 30,255 in ``func``):
       closed. Run c6's sign-off at SS reads the same counts (14,335 SI endpoints in each mode).
   * - V10
     - Clock slew at TT 85.9 ps against 60 ps on 10 SRAM capture registers of two estimate macros: the placer
       put them at the south tier's west edge, next to their read data pins and scan neighbours, and the
       tree builder left their leaf buffer among the leaf's other registers in the middle band, up to 75 um
       away.
     - medium
     - The tree stage gives every register more than 25 um from its leaf buffer a buffer of its own beside
       its group (22 in run c3).
     - Run c3 sign-off ``clocks``: worst register clock slew 28.2 ps at TT (c2: 85.9): closed.
   * - V11
     - Slew 322.4 ps against 320 ps on two step gate clones' SE pins: one BUFx24 drove ``scan_en`` to all 16
       clones over 60 by 84 um.
     - low
     - The tree stage gives each group of clones more than 30 um from the test enable driver a BUFx4 of its
       own (25 in run c3).
     - Run c3: the 55 clones' SE pins read at most 158.6 ps at SS on the extracted final design (a session
       of SS alone). The new buffers' own inputs are row V12.
   * - V12
     - Slew up to 350.2 ps against 320 ps on the inputs of three of those test enable buffers: the BUFx24 that
       feeds them drives 38.7 fF of wire up to 136 um, which read about 200 ps at global route.
     - low
     - Tried: a repair stage on routed wires (``make eco-route``) added 23 repeaters, and its detailed route
       stopped twice with DRT-1231 on a pin beside them. Next: the same repeaters placed in the tree stage,
       with a wire-length limit on the test enable nets, before routing. The net is constant in both modes.
     - Run c3 sign-off ``electrical``. Closed by run c4 (chained test enable buffers); run c5's sign-off
       reads none of these pins over the limit (row V18 is another pin).
   * - V13
     - Clock slew at TT on the SRAM clock pins of ``u_ltf_est.g_pair[1]`` (137.2 and 89.8 ps at TT in run c3's
       sign-off, 128.8 and 86.8 ps at TT in run c2's): the north tier stands flush with the core's top edge,
       so the clock buffers of its pins stand west of the tier and drive up to 76 um of wire into a 25 fF pin.
       Sign-off judges register clock pins, not macro pins; the plan sets 60 ps for every clock pin.
     - low
     - Tried: rows kept at the far end of the north pin channels, withdrawn when legalization failed; the
       tier 2.16 um lower, with a strip of rows above it, read every clock pin under 34 ps at TT at global
       route (trial t1), not yet routed.
     - Trial t1 (``runs/trial_t1.rst``). Closed by run c4 (19.8 to 22.8 ps at TT) and run c5 (19.2 to 21.2 ps
       at TT, each SRAM clock pin read on the final database with its SPEF).
   * - V14
     - A loop in the clock tree of run c4: the tree stage's balance moved ``clkbuf_leaf_254_clk_regs`` and
       ``clkbuf_leaf_255_clk_regs`` each onto the other's net, because it excluded the nets below a buffer as
       they stood before its first move. 12 registers take no clock; sign-off ``equiv``, ``rtl``,
       ``structure``, ``crossings``, ``constrained`` and the gate-level bench fail. The own clock skew check
       passed, counting only the registers reached.
     - high
     - The nets below are read again before each move, and the tree stage ends with a loop guard that stops
       it when a clock net is not reached from the clock pin. The skew check fails when a register clock pin
       takes no clock.
     - The skew check on run c4's final database now fails ("12 of 14335 register clock pins take no clock").
       Closed by run c5: every clock net reached in the tree stage, and sign-off ``structure``, ``equiv``,
       ``rtl``, ``crossings`` and ``constrained`` pass.
   * - V15
     - Timing of run c4's routed design after the ECO's swaps: setup -13.03 ps at SS into an SRAM address pin
       of the north tier, every cell on the path SLVT already; hold -1.7 ps at FF in both modes on a scan
       input fed straight from a register clocked 30.3 ps earlier.
     - medium
     - The repair stage on routed wires (``make eco-route``) sizes the setup path and buffers the failing scan
       inputs. Its detailed route stopped twice with DRT-1231 on an SE pin of an unchanged register, and with
       that pin's net routed again did not converge in the session, so it is not in the chain.
     - Run c4 sign-off ``slack``. Closed by run c5 with two changes made before routing instead: the SRAM
       feeds are corrected on the measured arrival for a lead of 100 ps (routed leads 84 to 109 ps, SRAM input
       setup +15.6 ps at worst), and each scan input under 18 ps of hold at FF at global route gets a BUFx2
       (2,623 of them). Run c5's sign-off reads setup +2.47 ps at SS and hold +2.84 ps at FF.
   * - V16
     - Run c4's scan chains: 10 of the 12 chains are cut (sign-off ``structure`` lists 10 unread
       ``scan_in`` inputs; the own floorplan check reads 2 chains from ``scan_in``; the shift simulation
       fails). The tree stage reordered each chain from the chain list on disk, taking the first flop listed
       as the chain's head, and that list had been written for another placement: run c4 took trial t1's scan
       database and kept run c3's list.
     - high
     - The tree stage walks each chain in the database from its ``scan_in`` port to its ``scan_out`` gate and
       only writes the list. The walk stops with an error on a chain that forks or ends before its gate, or
       when the chains do not hold every scan flop.
     - On run c4's final database the walk stops ("chain 0 ends at net u_fmt_detect.n5543 after 12 flops,
       before its scan_out gate"); on the scan database it passes, and the own floorplan check passes on run
       c5's tree and global-route databases (12 chains).
   * - V17
     - Port skew in run c5's first sign-off: the event data registers stood 58.1 ps after the register mean at
       SS (45.15 ps at TT) against 5% of the period (44.65 ps), 20 of 361 port registers over. The tree stage
       had moved their leaves later for the ``evt_tready`` input paths, within the window on placement wires;
       routed, the register mean came 11 ps earlier than run c4's while those leaves did not.
     - high
     - The ECO stage swaps the lowest LVT buffer on the clock path of the latest port register to its SLVT twin
       (same footprint, no wire changes) while that register stands more than 40.15 ps after the mean.
     - Run c5: five swaps, port skew 42.5 ps at SS (the earliest register, unchanged), 33.4 ps at TT, 30.5 ps
       at FF in the second sign-off; the own clock skew check reads 88.9 ps at SS (106.8 before). Closed.
   * - V18
     - Slew 348.3 ps against 320 ps at SS on ``u_ltf_est.n35270/B`` in run c5: a NAND2x1, SLVT already, drives
       29.3 fF of wire 87 um north to a gate beside the north tier's SRAM write data. The repair at global
       route left it under the limit on its estimate (217 ps; 24.8 fF of the routed load is coupling to the
       parallel write data wires).
     - low
     - After routing, no cell of the same footprint drives harder, and the repair stage on routed wires
       (``make eco-route``) did not converge in three runs (c3, c4, c5). The cause is at global route: there
       the routed slew read within 1.21 times the estimate for 99% of pins, but up to 1.84 times on nets over
       60 um. Each net over 60 um of up to 12 loads still estimated above 190 ps after the repair now gets the
       next larger cell of its function and threshold voltage, or a BUFx2 midway (run c6: 264 resized, 2
       buffered).
     - Run c6 sign-off ``electrical``: 0 pins over, worst 235.3 ps at SS; ``u_ltf_est.n35270/B`` 183.6 ps in a
       session on the final database: closed.
   * - V19
     - Utilization of run c5: 56.58% of the fixed outline, which does not round to the plan's 56% (run c3:
       56.19%).
     - low
     - The 2,623 BUFx2 put on scan inputs for hold at FF (row V15) took 191.2 um2. Against run c5's sign-off
       at FF, the unbuffered scan inputs under 30 ps at global route moved by -8.5 ps at worst (run c4: -12.9
       ps on one), so the margin is 15 ps instead of 18 ps: 308 buffers in run c6.
     - Own utilization check on run c6's final database: 56.24%; hold at FF +1.46 ps in both modes at
       sign-off (scan inputs +6.70 ps at worst): closed.
   * - V20
     - Setup at SS -2.41 ps in run c6 after the ECO's rounds of SLVT swaps, on one endpoint: ``evt_tready`` to
       ``u_ctrl.evt_tdata[40]_reg/D``, every cell on the path SLVT already, the capture register on a leaf that
       the port skew swaps (row V17) move earlier.
     - medium
     - The ECO stage swaps a register at the end of a path still failing to its SLVT twin (shorter setup
       time, same footprint) when the guard step read at least 10 ps of hold at FF on its outputs and on its D
       and SI; it acts only when at most 20 endpoints fail, none by more than 20 ps.
     - Run c6: one register swapped, final stage +1.96 ps; sign-off setup +2.26 ps at SS and hold at FF +1.46
       ps: closed.
   * - V21
     - Synthesis did not repeat. A clean checkout of run c6's flow synthesized a netlist other than run c6's
       (runs c2 to c6 had all reused one synthesis), and it and four syntheses of that commit in scratch checkouts
       gave five netlists, with the same cell counts: placement and everything after it then differed.
     - medium
     - The design dumped after each command of the synthesis script first differed after ``splitnets``; the
       sorted dumps were equal, so only the order of the wires differed, and later passes name and map cells
       in that order. ``YOSYS_MAX_THREADS=1`` did not change it. Each ``splitnets`` is now followed by
       ``sort``.
     - Two syntheses in two checkouts with ``sort`` gave the same netlist, and so did the clean build of run
       c7 and a third synthesis in another checkout: closed. Run c8, ``make signoff`` from a clean checkout
       of release 2.1, gave run c7's netlists and every database through the final stage byte for byte.
   * - V22
     - Setup at SS at global route in run c7a: the repair ended at +0.06 ps, and the report after it read
       -37.3 ps, from ``u_ltf_xcorr.g_chain[1].g_quad[0].sum_q[12]_reg`` (117.5 ps clock to output, 10.5 fF)
       to ``g_group[0].group_q_q[12]_reg/D``.
     - high
     - The repair had swapped that slice register to its SLVT twin, and the flow then gave every slice
       register whose cell had changed its cell back. A twin in another threshold voltage has the same
       function, width and height, so the register keeps its place; such twins are now kept, and only other
       cells are given back. The ECO stage's SLVT swaps may take slice registers too.
     - Run c7 at global route: one slice register kept on its twin, one given back; -10.01 ps after the
       repair (TNS -68.5 ps), and +5.88 ps at SS in the final stage: closed.
   * - V23
     - Hold at SS -3.30 ps in ``func`` (-4.80 ps in ``shift``, -2.83 ps at FF) in run c7's sign-off, from
       ``scan_in[7]`` to the SI pin of its chain's first register, ``u_ltf_est.u_capture.g_pilot[8].index_q[9]_reg``,
       where the ECO stage had read +7.2 ps for the worst hold of the design.
     - high
     - The port budgets count from the register nearest the mean clock arrival, which the SDC chooses when it
       is read; the sign-off reads its parasitics first, the flow's sessions read the SDC first. A session
       reading the SPEF first read -3.30 ps there, as the sign-off did. A new stage after the ECO, in such a
       session, takes the first registers' capture clocks earlier by SLVT twins of the buffers below their
       clock gates and of the gates (no wire change), while a scan input reads under 25 ps at SS.
     - Run c7, stage ``7_eco_hold``: 9 cells, ``scan_in[7]`` +9.4 ps, ``scan_in[8]`` +16.5 ps, ``scan_in[3]``
       +21.7 ps, ``scan_in[4]`` +32.9 ps at SS. Run c7's sign-off: that path +9.69 ps at SS in ``func`` and
       +1.03 ps at FF in ``shift``, SIGNOFF PASS: closed. Left open: the earlier stages still read the SDC
       first, and in ``shift`` even a session reading the SPEF first read otherwise than the sign-off, which
       is not explained.
   * - V24
     - Legacy packets at 12 Mb/s and above were decided HT or VHT (43 of 60 packets of QPSK, 16-QAM and 64-QAM
       data). After the product with the BPSK L-SIG tone, QPSK and QAM points give I and Q parts of the same
       size on average, so the test ``AQ > AI`` after symbol 1 and after symbol 2 went either way.
     - high
     - QBPSK needs ``AQ > 2 AI`` (specification, Format detector, with the factor derived there): without noise
       the test passes 64-QAM with probability 5.6e-9 over 48 tones, and QBPSK passes it in every one of
       20,000 symbols at 6 dB per chain. One shift in stage 7; the RTL, the model and the cases changed together.
     - Bench run ``fmt_legacy`` (60 QAM legacy packets with BPSK legacy, HT, VHT and HE packets, 2% noise),
       which the old RTL fails, and ``fmt_stream``'s boundary packets at ``AQ - 2 AI`` of 1 and 0; model test
       ``test_format_margin``. Run d2, the layout of the mended RTL, ends SIGNOFF PASS; its own clock
       skew check fails (row V26).
   * - V25
     - ``tone_tready`` was still high at the third edge with ``rst_n`` sampled low, so a tone was taken there
       while the format detector's input stage was already in reset (12 of 12 resets).
     - low
     - The ready is cleared by the unit's port reset register, one edge before its distribution register; after
       the reset ``est_room`` keeps it low until the estimator has left its own reset, so its rise is unchanged.
       The interface description says which two edges can still take a tone and that it is lost.
     - Bench run ``rst_tready`` (12 resets of 4 to 8 cycles with a tone offered every cycle) and the check in
       every run that ``tone_tready`` is low from the third edge of a reset; the old RTL fails both. Run d2
       ends SIGNOFF PASS (row V26 for its open own check).
   * - V26
     - Run d1's routed tree left port registers outside the window of 5% of the period (44.65 ps) at SS: four
       sample registers at -48.2 ps, nine event data registers at +68.0 ps on a leaf fed from another leaf's
       net, and a scan chain head among the ``g_pair[1]`` capture words at +71.9 ps. The ECO stage can only
       make late registers earlier, by SLVT twins, and stopped.
     - high
     - A port skew stage before detailed routing makes a committed plan, written from a routed and extracted
       database by ``flow/skew_plan.tcl``: free port registers move as a group to a nearby leaf whose
       registers stand inside the window, gated ones with their gates' clock inputs, with a BUFx2 before each
       scan input that leaves a moved subtree. The ECO stage's bound on its clock swaps went from 12 to 24.
     - Run d2 (``runs/closure_d2.rst``): port registers -27.5 to +46.3 ps routed, -27.3 to +35.1 ps after
       19 swaps in the ECO stage; its sign-off passes the port skew (SIGNOFF PASS). The moved gates slowed the
       estimate output gate's feed, and the ``clk`` skew at SS read 105.9 ps against 100 ps in the own
       check (run d1 routed: 125.2 ps), row V27.
   * - V27
     - Run d2's final database spread ``clk`` over 105.9 ps at SS (304.4 to 410.3 ps) against the
       specification's 100 ps: 306 registers behind clock gates stood after 400 ps, most below the tree's
       delay buffer ``delaybuf_0_clk``, and 8 sample front registers on two leaves before 307 ps.
     - medium
     - A clock skew stage after the scan input hold stage (``flow/eco_skew.tcl``): while the spread stands
       over 98 ps, the latest register's highest LVT clock buffer or gate whose registers all stand within
       12 ps of the latest takes its SLVT twin, with no wire change, if paths into its registers from
       elsewhere keep 8 ps of setup at SS and paths out of them keep 12 ps of hold at FF (ECO guard list)
       and 15 ps at SS. The early registers are left, since making them later needs new wires.
     - Run d3 (``runs/closure_d3.rst``): 12 swaps; the own check on the final database reads 97.7 ps at SS
       (304.4 to 402.1 ps) and 69.7 ps at FF; hold at FF +6.3 and +6.6 ps and setup +2.59 ps unchanged.
       Its sign-off ends SIGNOFF PASS, and all nine own checks pass.
       Run d4 (``runs/closure_d4.rst``), ``make signoff`` from a clean checkout, rebuilt the same final
       database and passed again: closed.
   * - V28
     - The README opened with "The RTL at this commit is signed off on its layout, run d3", though run d3 had
       been built in a working checkout from run d2's databases and no ``make signoff`` from a clean checkout
       had run on that RTL. By the requirements' definition of sign-off (Verification and sign-off) the
       sentence was not true, and the open item below it did not make it so.
     - medium
     - The README calls the RTL of a commit signed off only when one ``make signoff`` in a clean clone of that
       commit, with an empty build folder, has ended SIGNOFF PASS with every own check passed, and it names
       that run and commit.
     - Run d4 (``runs/closure_d4.rst``): ``make signoff`` in a clean clone of ``5c36b53`` with an empty HOME,
       SIGNOFF PASS and nine of nine own checks: closed.
   * - V29
     - A peak search window one sample longer than ``WLEN`` (the close taken when the count of window samples
       still to see reads 0 instead of 1) passed every bench run. In every case the largest metric of a window
       came before its last sample and no detect fell on the fourth sample after a close without a peak, so
       neither the extra sample nor a re-arm one sample late reached the event port.
     - medium
     - No RTL change; the RTL follows the specification (L-LTF cross-correlator, peak search). A new case,
       ``search_edge``, written by the case generator, sets ``WLEN`` to 0 (one sample) and places the window
       on the sample just before the first L-LTF peak, below ``PEAK_THR``, with the peak at or above it. The
       window closes without an event, and the detector, re-armed four samples later while the detect
       condition holds from the close on, fires on exactly that sample; the second detect's window closes the
       same way, and the third detect again falls four samples after its close. The generator checks each of
       these, and that a window of two samples on the same record gives a timing event at the peak.
     - Bench run ``false_detect+search_edge`` (events exact): passes on the RTL. With the longer window the
       bench fails at time-domain event 2, a timing event at the peak where the detect four samples after the
       close was due. Run f1 (``runs/function_f1.rst``): bench, coverage and mutants pass. Run d5
       (``runs/closure_d5.rst``), ``make signoff`` from a clean checkout of ``db31841``: the run passes on
       the RTL, the synthesized and the final netlist, SIGNOFF PASS and all nine own checks: closed.
