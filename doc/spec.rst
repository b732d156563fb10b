HE acquisition and channel estimator
====================================

``he_acq`` finds HE packets in two receive chains sampled at 160 Msps, estimates their coarse carrier
frequency offset (CFO) and symbol timing, classifies the packet format from the FFT's tones of L-SIG and the
two symbols after it, and turns the HE-LTF tones into smoothed 2x2 channel estimates that the equalizer reads.
It is one flat level on ASAP7, closed at 1.12 GHz (893 ps) at the SS corner with OCV.

The ports, the register map and the behaviour at each port are in the interface description (HE acquisition
interface). This document fixes the function bit by bit, the pipelines, the memories, the clocks and resets,
the floorplan and the budgets. The reference model (``model/he_acq_model.py``) implements every rule below,
and the RTL must match it bit for bit.

Number formats
--------------

All data is two's complement. Two operations recur:

``sat(v, w)``
  clamps ``v`` to the range of a ``w``-bit signed number, ``-2^(w-1)`` to ``2^(w-1)-1``.

``rq(v, s, w)``
  rounds ``v / 2^s`` to the nearest integer, ties away from zero, then applies ``sat(., w)``.
  For ``s = 0`` it is ``sat(v, w)``. In integer terms, ``rq(v, s, w) = sat(sign(v) * floor((|v| + 2^(s-1)) / 2^s), w)``.

``x >>> s`` is an arithmetic shift right (rounding towards minus infinity). A complex value has an I part
(real) and a Q part (imaginary); every operation on a complex value applies to both parts alike. ``conj``
negates the Q part.

Samples are counted from the first sample accepted after the core reset: sample ``n`` is the ``n``-th accepted
sample, starting at 0. This count, modulo ``2^28``, is the time stamp carried by the events.

Clocks, resets and modes
------------------------

``clk`` is the only clock port (893 ps). ``aclk`` runs at half its rate for the AXI4-Lite interface and the
configuration registers. It is the output of a clock-gate cell on ``clk``, placed beside the clock root, whose
enable is the port ``aclken`` taken through one register without reset. The chip's clock controller drives
``aclken`` high in every other core cycle, one core cycle ahead of the edge at which ``aclk`` should rise
(see the integration notes). Because ``aclk`` is a branch of the ``clk`` tree, paths between the two clocks
are ordinary single-cycle paths of 893 ps and no synchronizer is needed.

Both resets are active low, synchronous and registered at the port.

========================  ========  ===================================================================  ==============
reset                     clock     clears                                                               minimum length
========================  ========  ===================================================================  ==============
``rst_n``                 clk       the state of the core domain: sample front, NCO, lag-line fill       4 clk cycles
                                    count, integrators, detector state, delay lines, peak search,
                                    format detector, estimator, estimate port, event queue, sample
                                    counter, overflow flag
``s_axi_aresetn``         aclk      AXI4-Lite interface and the configuration registers (to their        4 aclk cycles
                                    reset values)
========================  ========  ===================================================================  ==============

Neither reset clears the SRAM contents. Pipeline data registers, SRAM capture registers and buffer
entries have no reset, because they are always written before they are used, so a start from any state
gives the same outputs once the reset has acted. While a domain is in reset its ports accept no transfer,
apart from a tone that the tone port can still take at the first two edges of ``rst_n`` and that is lost with
the reset (HE acquisition interface, Reset and the first cycle after it): ``tone_tready``, ``evt_tvalid`` and ``tone_fmt_valid`` are low and ``est_data`` reads zero during ``rst_n``,
and the AXI4-Lite ready and valid outputs are low during ``s_axi_aresetn``.

The reset is taken into a port register, then into one distribution register per unit. The ready of the
tone port is cleared from the port register itself, one edge earlier, so that it is low at the first edge at
which the logic behind the port is in reset. Every clock-gate
enable is forced on while its domain's reset is asserted internally, so that the reset reaches registers behind
closed gates. A reset pulse of one cycle would already clear every register, and the minimum length of four
cycles leaves margin for the distribution. The AXI4-Lite reset counts ``aclk`` cycles, so ``aclken`` must run
while it is asserted.

A reset of one domain alone leaves the other running. With ``rst_n`` alone, the AXI4-Lite interface keeps
working and the configuration is kept; status fields that come from the core read as their reset values. With
``s_axi_aresetn`` alone, the core keeps working and sees the reset values of the configuration registers from
the first ``aclk`` edge of the reset on.

The block has two modes. ``func`` is normal operation. ``shift`` is scan shift at 200 MHz over 12 chains of
equal length (within 5%): ``scan_en`` is high and forces every clock gate open through its test-enable pin, so
``aclk`` equals ``clk`` and one clock shifts every chain. The RTL declares ``scan_en``, ``scan_in[11:0]`` and
``scan_out[11:0]``, ties ``scan_out`` low and leaves the stitching to the flow. Every flip-flop is a scan
flip-flop.

Clock gating is explicit in the RTL, through the clock-gate wrapper ``acq_clock_gate``: the delay lines
(enabled once a sample), the lane and tree registers of the cross-correlator, the estimator datapath, the
configuration registers (one gate per register, opened by its write enable) and the event queue.

Units and data flow
-------------------

The time-domain path (samples to the detect, CFO and timing events) and the frequency-domain path (tones to
the format decision and the estimates) are driven by their own inputs and meet only at the event queue.

======================  ===================================================================================
unit                    function
======================  ===================================================================================
``smp_front``           input registers, NCO and derotation of both chains by one time-shared complex
                        multiplier, requantization to 8 bits for the L-LTF path
``stf_acorr``           lag line of 128 samples in SRAM, per-chain products and power, leaky integrators,
                        chain combine, detect by threshold ratio and minimum power, disarm and re-arm,
                        coarse CFO by an iterative CORDIC
``ltf_xcorr``           per chain a tapped delay line of 128 samples at 8-bit I/Q, ``LANES`` lane muxes and
                        lane registers, the ±1±j products, the correlator tree and the accumulator, the
                        combined metric and the peak search
``fmt_detect``          requantization of primary-20 MHz tones, the L-SIG tone store, the differential
                        metrics and the format decision
``ltf_est``             HE-LTF capture four tones to a word, P-matrix combine of two streams, two smoothing
                        engines (pilot repair, 2x interpolation, 5-tap filter), the estimate port
``ctrl``                AXI4-Lite slave, configuration and status registers, sample counter, event queue
======================  ===================================================================================

Samples arrive at most once every 7 cycles (160 Msps against 1120 MHz). The block has no ready on the sample
port, so it accepts every sample. Every unit of the time-domain path finishes the work of one sample within 7
cycles, pipelined where needed.

Sample front
~~~~~~~~~~~~

The input sample ``x_c[n]`` of chain ``c`` has 12-bit I and Q parts. The STF autocorrelator takes ``x_c[n]``
as it is, so that its angle measures the whole offset. The L-LTF path takes the derotated and requantized
sample ``z_c[n]``.

The NCO holds a 24-bit phase ``phi`` and a 24-bit increment ``inc`` (one turn is ``2^24``). Both are zero after
reset. Sample ``n`` is derotated with ``phi(n)``, and ``phi(n+1) = (phi(n) + inc) mod 2^24``. When the detector
fires at sample ``n_d`` and the CORDIC gives the angle ``theta`` (below), the NCO is loaded so that sample
``n_d + 8`` uses ``phi = 0`` and the samples after it use ``inc = (2 * theta) mod 2^24`` (``theta`` sign
extended). The factor 2 converts an angle per 128 samples in units of ``2^-16`` turn into an angle per sample in
units of ``2^-24`` turn. Samples up to ``n_d + 7`` keep the old phase and increment.

The sine table is addressed by ``a = phi[23:14]`` (truncated) and gives

    ``COS(a) = rq_real(2047 * cos(2 pi a / 1024))``, ``SIN(a) = rq_real(2047 * sin(2 pi a / 1024))``

where ``rq_real`` rounds to the nearest integer with ties away from zero. The RTL holds a quarter-wave table
of 257 entries that a script generates from the reference model.

Derotation multiplies by ``COS - j SIN``::

    yI = xI * COS + xQ * SIN
    yQ = xQ * COS - xI * SIN
    z  = rq(y, 15, 8)                      (I and Q)

Two 12 x 12 multipliers, each split into two pipeline stages, form the four products of chain 0 and then of
chain 1 over four cycles between samples, with one sine table lookup per sample.

STF autocorrelator
~~~~~~~~~~~~~~~~~~

The lag line keeps the last 128 samples of both chains in the 128x64 SRAM (48 of 64 bits used, chain 0 I, Q
then chain 1 I, Q from bit 0). For every sample, the oldest word is read and the new sample is written to the
same address in the next cycle. A fill count, cleared by ``rst_n``, makes the lagged sample read as zero until
128 samples have been written, so that stale SRAM contents never reach the integrators.

For each chain, with ``x = x_c[n]`` and the lagged sample ``d = x_c[n - 128]`` (zero for ``n < 128``)::

    pI = xI * dI + xQ * dQ                 p = x * conj(d)
    pQ = xQ * dI - xI * dQ
    q  = xI * xI + xQ * xQ
    p' = rq(p, 6, 18)                      (I and Q)
    q' = rq(q, 6, 18)

Three leaky integrators per chain (``AI``, ``AQ``, ``P``) of 26 bits, cleared by reset, are updated once per
sample with the leak shift ``L`` (configuration, 0 to 7)::

    A <- sat(A - rq(A, L, 26) + p', 26)
    P <- sat(P - rq(P, L, 26) + q', 26)

For ``L = 0``, ``rq(A, 0, 26) = A`` and the integrator holds the current input only. The chains are combined
and the correlation magnitude is approximated::

    CI = AI0 + AI1      CQ = AQ0 + AQ1      PC = P0 + P1             (27 bits)
    M  = max(|CI|, |CQ|) + (min(|CI|, |CQ|) >>> 1)

The detector fires at sample ``n`` when it is armed and both hold::

    256 * M >= THR * PC                    (THR: 8-bit ratio threshold)
    PC >= PMIN                             (PMIN: minimum power, 27 bits)

The minimum power keeps the detector quiet in silence. With a leak shift ``L`` each integrator can keep a
rounding residue of up to ``2^(L-1) - 1`` after its input falls to zero, so the power and correlation of two
chains can settle at equal small values and give a ratio of one. ``PMIN`` must be set above ``2^(L+2)``; its
reset value is 4096.

Arming rules:

- After ``rst_n`` the detector is armed.
- When it fires at sample ``n_d`` it emits a detect event (time stamp ``n_d``, payload ``PC``) and is disarmed.
- It is armed again for the samples after ``n_d + DISARM`` (``DISARM``, 16 bits, in samples), that is, sample
  ``n_d + DISARM + 1`` is the first one evaluated.
- Whatever re-arms it, the detector is never armed for samples ``n_d + 1`` to ``n_d + 8``. The CORDIC and the
  NCO load of one detect therefore finish before the next detect can happen.
- It is also re-armed early, from sample ``n_close + 4`` on, when the L-LTF peak search of this detect closes
  at sample ``n_close`` without a peak at or above its threshold. A false detect therefore blinds the receiver
  only for the search window. A new detect at ``n_close`` itself keeps this re-arm, so the detector is armed
  again after that detect's eight blind samples. A new detect at ``n_close + 1`` to ``n_close + 3`` cancels it.
- A write of 1 to ``CTRL.REARM`` reaches the detect decision while earlier samples are still in its pipeline,
  so it re-arms the detector from the first sample accepted no earlier than 13 cycles before the write
  completes at the AXI4-Lite port. If that sample fires, the detector either stays disarmed, as after any
  detect, or is armed again after that detect's eight blind samples. Both occur, depending on the write's
  timing.

The CFO is taken from ``CI`` and ``CQ`` of the detect sample by an iterative CORDIC in vectoring mode, one
iteration per cycle, with 29-bit ``x`` and ``y`` and a 16-bit angle ``z`` (one turn is ``2^16``)::

    if CI < 0:  x = -CI, y = -CQ, z = -32768          (rotate by half a turn)
    else:       x =  CI, y =  CQ, z = 0
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
    theta = z mod 2^16, as a signed 16-bit angle

``T[i] = rq_real(atan(2^-i) * 65536 / (2 pi))`` (``T[0] = 8192``). All updates of ``x`` and ``y`` in one
iteration use the values from before it. The CFO event follows the detect event and carries time stamp
``n_d`` and ``theta`` in payload bits 15:0. The CORDIC finishes within 40 cycles, well before sample ``n_d + 8``
loads the NCO.

L-LTF cross-correlator
~~~~~~~~~~~~~~~~~~~~~~

Each chain has a delay line of 128 taps of 8-bit I/Q. The kit's flip-flops have only an inverted output, so
odd taps hold the inverted sample and the lane muxes undo it; the values below are the true samples. After sample ``n`` is accepted, tap ``k`` holds
``z_c[n - k]`` (tap 0 is the newest, zeros until filled after reset). The reference is 128 values ±1±j held in
eight 32-bit registers ``REF0`` to ``REF7``: for tap ``k``, ``rI = -1`` if bit ``2 * (k mod 16)`` of
``REF[k / 16]`` is set (else +1), and ``rQ = -1`` if bit ``2 * (k mod 16) + 1`` is set. Per chain::

    R_c[n] = sum over k = 0..127 of tap_k * conj(r_k)                       (17-bit I and Q)
           with tap * conj(r) = (tI * rI + tQ * rQ) + j (tQ * rI - tI * rQ)

The correlation is folded onto ``LANES`` lanes. The delay line is laid out in ``S = ceil(128 / LANES)``
segments of ``LANES`` taps that alternate in direction. In cycle ``c`` of a correlation (``c = 0 .. S-1``),
lane ``l`` takes tap ``c * LANES + l`` if ``c`` is even and ``c * LANES + LANES - 1 - l`` if ``c`` is odd, with
its reference value; taps beyond 127 count as zero. The lane registers feed a tree of adders registered every
two levels, and an accumulator sums the ``S`` partial results. The sum is exact, so ``R_c`` does not depend on
``LANES``. ``LANES`` may be 20 to 64 (``S`` at most 7).

The metric combines both chains::

    m_c = rq(R_cI, 5, 12)^2 + rq(R_cQ, 5, 12)^2
    G[n] = m_0 + m_1                                                           (25 bits, unsigned)

Peak search. Each detect at ``n_d`` opens a search window of samples ``n_d + WSTART`` to
``n_d + WSTART + WLEN - 1`` (``WSTART`` and ``WLEN`` 16-bit registers; ``WSTART`` below 16 counts as 16, so
that the timing event always follows the CFO event, and ``WLEN`` of 0 counts as 1). The first sample of the
window gives the first maximum. After it, ``G`` is compared with the largest value so far, and a strictly
greater value replaces it with its sample index, so the first of equal maxima wins. After the last sample of the window
(``n_close``):

- if the maximum is at or above ``PEAK_THR`` (25 bits), a timing event is emitted with the peak's sample index
  as time stamp and the maximum as payload;
- otherwise no event is emitted, and the detector is re-armed as stated above.

A new detect while a window is open abandons that window without an event or a re-arm and opens a new one.
This happens after a re-arm by ``CTRL.REARM``, or when ``DISARM`` ends before the window closes. A detect at the last sample of an open window lets that
window close first, with its event or re-arm, and then opens the new one.

Format detector
~~~~~~~~~~~~~~~

The tone stream carries the symbol kind in ``tone_tuser`` (see the interface description). Tone indices of
L-SIG and the two symbols after it are on the legacy grid (312.5 kHz) of the operating channel, so a 160 MHz
channel spans -256 to 255 and its primary 20 MHz channel is centred on one of -224, -160, ..., 224. Tone indices
of HE-LTF symbols are on the 4x grid (78.125 kHz) of the operating channel, -1024 to 1023, whatever the packet's
bandwidth. The format detector
uses the L-SIG symbol (kind 1) and the first and second symbols after it (kinds 2 and 3), and only their
primary-20 MHz data tones: the tones with index ``k`` such that ``1 <= |k - PRI| <= 26`` and no pilot flag,
where ``PRI`` is the configured index of the primary channel's centre tone (signed 11 bits, on the grid of
these symbols). Tones of these symbols that are not primary data tones are accepted and ignored.

Each used tone is requantized, ``t_c = rq(tone_c, 4, 12)``, for both chains.

- L-SIG. The first tone of a kind-1 symbol starts a new packet: the 64 valid bits of the tone store are
  cleared and the decision is open. Each used tone is written to the tone store (128x64 SRAM) at address
  ``k - PRI + 32`` (6 to 58), 48 bits (chain 0 I, Q, chain 1 I, Q from bit 0), and its valid bit is set.
- Symbols 1 and 2. While the decision is open, each used tone whose valid bit is set is multiplied by the
  stored L-SIG tone ``L`` of the same index and the products are accumulated over the symbol::

      u  = sum over chains of t_c * conj(L_c)          (26-bit I and Q)
      S  = sum of uI            (signed)
      AI = sum of |uI|,   AQ = sum of |uQ|               (32-bit accumulators, cleared at the symbol's first tone)

  A symbol holds only one access to the tone store per tone (a write in L-SIG, a read in symbols 1 and 2), so
  the format detector never stalls the tone stream.
- Decision after symbol 1 (at its ``tone_tlast``): HE if ``S > 0`` and ``16 * S >= REPTHR * (AI + AQ)``
  (RL-SIG repeats L-SIG); otherwise HT if ``AQ > 2 * AI`` (QBPSK in HT-SIG1); otherwise the decision stays
  open.
- Decision after symbol 2 (at its ``tone_tlast``), if still open: VHT if ``AQ > 2 * AI`` (QBPSK in
  VHT-SIG-A2), otherwise legacy.
- A decision closes the packet. Later symbols of kinds 2 and 3 are ignored until the next L-SIG.

The factor 2 in the QBPSK test separates QBPSK from the data symbols of a legacy packet. Without noise,
``u = |h|^2 b s`` summed over the chains, where ``b`` is the BPSK value of the L-SIG tone and ``s`` the symbol's
point. For QBPSK only the noise reaches ``uI``. At 12 Mb/s and above both symbols carry QPSK, 16-QAM or
64-QAM, whose I and Q parts have the same distribution, so ``AQ / AI`` stays close to 1 and a bare ``AQ > AI``
goes either way. We set the factor from both sides:

- Data symbols. Over the 48 data tones of the primary channel and without noise, ``AQ > 2 * AI`` has the
  probability 0 for QPSK, 2.0e-11 for 16-QAM and 5.6e-9 for 64-QAM (exact, from the distributions of the
  sums of the I and Q levels). Noise pulls the ratio towards 1 and makes these smaller. A factor of 1.5 would
  already pass 2.5e-4 of the 64-QAM symbols.
- QBPSK. With equal noise on the L-SIG tones and the symbol's tones and a signal-to-noise ratio of 6 dB per
  chain and tone, ``AQ > 2 * AI`` held for every one of 20,000 symbols, and for 98.6% of them at 4 dB. A
  factor of 3 would miss 15% at 6 dB. A phase turn ``theta`` between L-SIG and the symbol gives a QBPSK
  symbol ``AQ / AI = cot(theta)``, so the factor allows up to 26.6 degrees.

These figures come from the reference model's tests (``test_format_margin``). ``2 * AI`` is a shift, so the
compare still fits in stage 7.

A decision asserts ``tone_fmt_valid`` for one cycle with ``tone_fmt`` (0 legacy, 1 HT, 2 VHT, 3 HE) exactly 9
cycles after the cycle in which the deciding symbol's last tone was accepted, and queues a format event. The
pipeline is: input register 1, tone store read 2 and 3, complex product 4 and 5, accumulate 6, metric compare 7,
decision register 8, output register 9. The bound of 10 cycles holds with one cycle to spare.

HE-LTF estimator
~~~~~~~~~~~~~~~~

The FFT removes the HE-LTF sequence's signs and sends HE-LTF tones (kind 4) with the HE-LTF size (2x or 4x),
the symbol number (0 or 1), the symbol count (1 or 2, which is the number of streams) and the packet bandwidth.
Tone indices of HE-LTF symbols are on the 4x grid (78.125 kHz), so the tones of a 2x symbol have even
indices. A tone ``k`` lives at address ``a = k mod 2048``.

Memory organization. Each rx-stream pair (rx ``c``, stream ``s``, pair ``P = 2c + s``) owns two 256x128
SRAMs: half 0 holds addresses 0 to 1023 and half 1 addresses 1024 to 2047. A word holds four consecutive
addresses ``4w .. 4w+3``, tone ``a mod 4`` in bits ``32 (a mod 4) + 31 .. 32 (a mod 4)``, with I in the low 16
bits and Q in the high 16 bits.

Capture.

- The first tone of a kind-4 symbol with number 0 starts a capture and latches size, count and bandwidth. The
  pilot list is cleared, and each tone of symbol 0 with the pilot flag is appended to it (32 entries, the
  pilots of a 160 MHz packet; further pilots are dropped).
- A word is touched by a symbol if at least one of its four tones is delivered in that symbol. Every write is a
  whole word, in which tones not delivered in the symbol are zero. Words not touched keep their old contents.
- Symbol 0: for each rx ``c`` and each touched word, the delivered tones ``y0`` are written to pair ``(c, 0)``.
- Symbol 1 (count 2 only): for each touched word, the pair-``(c, 0)`` word (``y0``) is read back and combined
  with the delivered tones ``y1`` (zero where not delivered) by the P matrix, and both pairs are written::

      H0 = rq(y0 - y1, 1, 16)      to pair (c, 0)
      H1 = rq(y0 + y1, 1, 16)      to pair (c, 1)

  This follows the HE-LTF mapping ``y0 = H0 + H1``, ``y1 = -H0 + H1``. Pilots are combined too, and repaired
  later. A symbol 1 that does not follow a symbol 0 of count 2 is accepted and ignored.
- The capture ends at the last tone of the last symbol (number 0 for count 1, number 1 for count 2). When every
  capture write is done, smoothing starts.

Tone ranges. The configuration holds four range sets, one per bandwidth (20, 40, 80, 160 MHz), each of four
ranges ``[START, END]`` of tone indices with an enable bit. Smoothing uses the set of the packet's bandwidth,
so packets of different bandwidths need no register writes in between. ``in(k)`` is true when ``k`` lies in an
enabled range of that set (the union of the ranges). Software programs the sets from the primary channel once.

Smoothing. Two engines work in parallel, engine ``c`` on rx ``c``: first pair ``(c, 0)``, then pair ``(c, 1)``.
An engine walks the tone index ``k`` from -1024 to 1023, one tone per cycle, reading each word once and writing
it once, in place. For count 1, the raw values of stream 1 count as zero. With ``r[k]`` the raw value at ``k``
and ``d = 2`` for 2x or ``1`` for 4x, the stages are::

    interp(v, k, e) =  rq(v[k-e] + v[k+e], 1, 16)   if in(k-e) and in(k+e)
                       v[k-e]                        if only in(k-e)
                       v[k+e]                        if only in(k+e)
                       0                             otherwise

    a[k] = interp(r, k, d)   if count is 2 and k is in the pilot list        (pilot repair)
           r[k]              otherwise
    b[k] = interp(a, k, 1)   if the size is 2x and k is odd                  (2x interpolation)
           a[k]              otherwise
    h[k] = b[k] if in(k), else 0

    for in(k), with j = 1, 2:
        L_j = h[k-j] if in(k-j), else h[k+j]                                 (taps mirrored at a range edge)
        R_j = h[k+j] if in(k+j), else h[k-j]
        out[k] = rq(C0 * h[k] + C1 * (L_1 + R_1) + C2 * (L_2 + R_2), 10, 16)
    for not in(k): out[k] = 0

``C0``, ``C1`` and ``C2`` are 12-bit signed coefficients (reset values 1024, 0, 0, which pass the estimates
through). Pilots are repaired only with two streams, because the standard maps pilots by the R matrix and the P
combine gives ``H0 + H1`` and zero there. An odd tone at a range edge in a 2x symbol has only one sounded
neighbour inside the range and takes that neighbour's value. Every location of every pair is written, so tones
outside the ranges read zero after smoothing and stale data never reaches the equalizer.

Each engine takes 2 x 2048 cycles plus its pipeline, and waits one cycle whenever the estimate port takes its
SRAM. The estimate-done event is queued when both engines have written their last word. From the last HE-LTF
tone to that event takes about 4,200 cycles, against the bound of 9,000. While smoothing runs, ``tone_tready``
is low, so the next packet's tones wait. ``tone_tready`` falls only once the last HE-LTF tone has left the
capture buffer, and it is registered. With a two-stream capture, or with estimate reads holding the capture
writes back, the last tone waits in the buffer, so up to six tones offered right after it are taken before
``tone_tready`` falls (the buffer offers room only while five places are free). The format detector takes
these tones as the port takes them. The estimator holds them and processes them after smoothing, in order.
The FFT controller sends nothing to the block between the HE-LTF and the next packet's L-SIG, so this costs
nothing in normal operation.

Estimate port. A request with address ``A`` reads the word of ``A`` in all four pairs and returns, 4 cycles
later, the 32-bit estimates of ``A`` for pairs 0 to 3 in ``est_data`` bits 31:0 to 127:96. The pipeline is:
input register 1, SRAM 2, capture register 3, tone select and output register 4. The port has priority over
capture and smoothing at every SRAM. ``est_data`` changes only 4 cycles after a request and holds its value
otherwise.

Control and events
~~~~~~~~~~~~~~~~~~

The configuration and status registers sit in the ``aclk`` domain and are read directly by the core, which runs on
the same tree. The AXI4-Lite slave registers the read address when it takes it and decodes the register map from
that register, so a read answers one ``aclk`` cycle later than it would from the port. A completed write reaches
the register map through registers as well, one edge after its response is raised. This keeps the decode out of
the paths from the ports, which already spend 890 ps of the ``aclk`` cycle outside the block, into the read data
and configuration registers. The sample counter sits in the sample front and counts accepted samples.

The event queue holds 8 events of 64 bits and drives the event stream (``evt_tvalid``, ``evt_tready``,
``evt_tdata``):

======  ========  ======================  =================================================
type    event     time stamp (59:32)      payload (31:0)
======  ========  ======================  =================================================
1       detect    detect sample ``n_d``   ``PC`` at ``n_d``, 27 bits, zero extended
2       CFO       ``n_d``                 ``theta`` in 15:0, sign extended to 31:0
3       timing    peak sample index       ``G`` maximum, 25 bits, zero extended
4       format    sample count at queue   format code in 1:0, zero above
5       done      sample count at queue   count - 1 in bit 0, size (1 for 4x) in bit 1, bandwidth in 5:4
======  ========  ======================  =================================================

The type is in bits 63:60. Events that arrive in the same cycle enter the queue in type order (detect first,
done last). Events that do not fit are dropped, the last in that order first, and the sticky ``OVERFLOW`` flag is
set. The time stamps of format and done events depend on the relative timing of the sample and tone streams and
are not modelled.

Memories
--------

=========================  ======================  =====  =============================================
use                        macro                   count  organization
=========================  ======================  =====  =============================================
HE-LTF estimates           ``fakeram_256x128``     8      two per rx-stream pair, 256 words of four tones
L-SIG tones                ``fakeram7_128x64``     1      64 words used, one tone of both chains each
STF lag line               ``fakeram7_128x64``     1      128 samples of both chains, 48 of 64 bits
=========================  ======================  =====  =============================================

Every macro sits behind an SRAM wrapper. The project's simulation models give read data only in the cycle after
a read (unknown otherwise) and write the whole word. Every SRAM output goes straight into a capture register
that loads only on a read's return. The fakeram views have one timing view, so sign-off derates them by 10%,
and power and IR-drop figures use 1.2 mW per 256x128 and 0.5 mW per 128x64. Figures that rest on these views
are estimates.

Pipelining rules
----------------

- An SRAM output goes straight into a register with no logic ahead of it. The 218 ps access plus 10% derate
  leaves about 550 ps of wire and setup in the 893 ps cycle.
- A multiplier of up to 12 x 12 bits gets two stages, a larger one three. Adder trees are registered every two
  levels.
- Recurrences (integrators, NCO, accumulators) close in one cycle. A recurrence that needs several cycles gets
  explicit pipeline registers, never a multicycle constraint.
- The format decision takes 9 cycles and the estimate port 4.

Floorplan
---------

Utilization is the area of standard cells (taps included, fill and decap excluded) and macros over the core
area, measured on the routed design. The target is 56%, on a core whose height is 1.5 times its width, because
the 84 um tall estimate macros then fit in two tiers. The outline is derived in the flow notes from the first
full synthesis and is fixed from RTL freeze on.

::

             north: AXI4-Lite, clk, rst_n, aclken, scan
       +--------------------------------------------+
       | ctrl      fmt_detect |  MY R0 | MY R0   NE  |
       | tone SRAM (MY)       |  estimate tier      |
       |                      +---------------------+
     w | stf_acorr            |  ltf_est engines,   |  e
     e | lag SRAM (MY)        |  estimate port,     |  a  est_*, evt_*
     s | ltf_xcorr slices     |  event queue        |  s
     t | chain 0, chain 1     +---------------------+  t
       | smp_front            |  MY R0 | MY R0   SE  |
       |                      |  estimate tier      |
       +--------------------------------------------+
             south: no pins

- Estimate macros stand in two tiers of four at the north-east and south-east corners, as MY, R0, MY, R0 from
  west to east, so that each pair faces a shared pin channel that opens on the middle band. The south tier is
  flush with its corner; the north tier is flush with the east edge and stands eight rows (2.16 um) below the
  north edge, so that a strip of rows above it holds the buffers of its clock pins, which sit at the north
  end of its pin columns (design review, row V13). The band
  holds the smoothing engines, the estimate mux and the event queue, and the estimate and event pins sit on the
  east edge within it.
- The two 128x64 macros stand flush with the west edge as MY, pins towards the core: the tone store beside the
  format detector (north) and the lag line beside the STF autocorrelator (south).
- The delay-line, lane and first tree registers of ``ltf_xcorr`` are placed by the slice script in bit-ordered
  columns, one row group per lane, following the fold, and fixed before global placement. A channel of free
  rows beside each column group takes the lane muxes and the tree.
- Power: M1 and M2 rails, M5 vertical and M6 horizontal straps, M8 and M9 straps, with the block's VDD and VSS
  pins on M9. M7 carries signals only. Straps cross the macros on M5 to reach their M4 rails. IR drop is judged
  with feed points on the M9 straps every 50 um for each rail.
- Clock: one root at the north edge, the ``aclk`` gate beside it, the SRAM clock pins on the register tree.
- Routing: signals on M2 to M7, pins on M4 (east and west) and M5 (north).

Budgets
-------

=========================================  ==============================  =================================
item                                       budget                          where it is measured
=========================================  ==============================  =================================
core clock                                 893 ps at SS with 5% OCV        sign-off timing
setup and hold uncertainty                 27 ps and 8 ps                  constraints
SRAM to capture register                   218 ps access, +10% derate      sign-off timing
samples in                                 360 ps                          port budgets
tones in and out                           400 ps                          port budgets
estimate port in and out                   445 ps                          port budgets
events out                                 400 ps                          port budgets
AXI4-Lite in and out                       890 ps of ``aclk``              port budgets
cycles per sample                          7                               bench ``cycles_per_sample``
format decision                            9 of 10 cycles                  bench ``format_latency_cycles``
smoothed estimates                         about 4,200 of 9,000 cycles     bench ``estimate_latency_cycles``
SLVT share                                 at most 25% of cells            own check
clock skew                                 at most 100 ps at SS            own check
clock insertion delay                      at most 500 ps at SS            own check
static IR drop                             3% per rail                     sign-off
=========================================  ==============================  =================================

The skew budget is the spread of register clock arrivals within one clock, about a ninth of the period. Beyond it,
hold repair on the short paths between early and late branches grows fast. The insertion budget keeps the
uncommon part of the tree, on which the 5% derate acts, to about 25 ps.
