Quesnel-AFC plan
================

Quesnel-AFC is the Doppler tracker of the LEO user-terminal modem. It takes four downlink carriers
from the RF front end, regroups each into OFDM symbols of 1,152 samples (1,024 plus 128 of cyclic
prefix), rotates each symbol by its carrier's frequency correction and streams it to the FFT
block. It measures the remaining error twice, from the cyclic prefix of each burst and from the
pilots that the FFT returns, and closes one frequency loop per carrier and one sampling-rate loop
for the clock synthesizer. The block is one flat level, ``quesnel_afc``, built in ASAP7 at
1.0 GHz with 16 ``fakeram_256x64`` and 4 ``fakeram7_128x64`` macros.

``PREFIX_OFFSETS`` (N) must be a multiple of 4 from 4 to 16, because the burst reads N/4 whole
words before and after each symbol. This build uses N = 4 (see Size).

This note is the specification. The ports, registers and what is seen at them are in the
Quesnel-AFC interface note, the review findings in the Quesnel-AFC design review note, and the
reference model under ``model/`` is bit-exact to the datapath described here.

Data flow
---------

.. code-block:: text

   adc_ --> input stage --> symbol buffers --> derotator --+--> FFT port --> fft_
            (clk_adc to     (16 x 256x64,      (2 lanes)   |
             clk_core)       burst scheduler)              +--> prefix correlator --+
                                                                                    |
   bin_ --> pilot correlator (4 x 128x64) ----------------------------------------> estimator
                                                                                    |
   reg_ <--> register bridge and file <------------------------------------------- +--> rate_

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - input stage
     - ``afc_input``
     - ``clk_adc``, ``clk_core``
     - capture registers, one 8-entry asynchronous FIFO per carrier
   * - symbol buffers
     - ``afc_buffer``
     - ``clk_core``
     - framing, write staging, 16 banks, burst scheduler, 16:1 read mux
   * - derotator
     - ``afc_derotator``
     - ``clk_core``
     - four phase accumulators, two lanes of sine table and complex rotation
   * - FFT port
     - ``afc_fft_port``
     - ``clk_core``
     - 16-word skid buffer, credits, east port registers
   * - prefix correlator
     - ``afc_prefix``
     - ``clk_core``
     - prefix store, lag-1,024 products, one accumulator set per offset, peak search
   * - pilot correlator
     - ``afc_pilot``
     - ``clk_core``
     - pilot selection, read-modify-write of four pilot stores, CPE and drift sums
   * - estimator
     - ``afc_estimator``
     - ``clk_core``
     - request queue, pipelined CORDIC, per-carrier loop filters, rate loop
   * - registers
     - ``afc_regs``
     - ``clk_reg``, ``clk_core``
     - four-phase bridge, register file

Wrappers hold every kit cell that the RTL names: ``afc_sram_256x64``, ``afc_sram_128x64``,
``afc_clock_gate`` (ICG), ``afc_clock_mux``, ``afc_sync`` (two flops) and ``afc_reset_sync``.

Throughput
----------

The design serves ``clk_core`` from 0.833 to 1.0 ns, ``clk_adc`` at 4.1667 ns steered by up to
977 ppm either way (4.1626 to 4.1707 ns) and ``clk_reg`` at 4.0 ns or longer, at any ratio. The
front end delivers 480 Msps per carrier, two samples in each ``clk_adc`` cycle, so a carrier
completes a symbol every 576 ``clk_adc`` cycles. At ``clk_core`` 1.0 ns that is 2,400 cycles at the nominal
4.1667 ns and 2,397.7 cycles at the shortest period of 4.1626 ns (the 977 ppm steering range), and
at 0.833 ns it is 2,878 cycles or more, so the slowest ``clk_core`` sets the bounds below. The
derotator and the FFT port move two samples a cycle, so four bursts of 576 words fit one symbol
period when each gap between them is at most

    g <= (2,397.7 / 4) - 576 = 23 cycles.

A gap holds the N/2 words read before and after each symbol for the prefix correlator (N is
``PREFIX_OFFSETS``) plus the scheduler's turnaround. The sustained workload checks two figures:
``FIGURE burst_cycles`` (longest burst at the port, at most 576) and ``FIGURE frame_cycles``
(four queued bursts from the first sent word to the last, at most 2,304 + 3 x 23 = 2,373).

Symbol buffers
--------------

Each carrier owns four banks, 1,024 words of two samples, used as one circular buffer. Word
address a lies in bank a mod 4 at row a/4, with bits [63:48] written as zero. A mark starts a
symbol, which is complete after 576 words. The framing rules are:

- An early mark drops the partial symbol and starts a new one.
- Words after the 576th with no new mark are discarded as symbol data, and counted once per run.
  They are still written, because they may serve as the words after the symbol for the prefix
  correlator.
- Each FIFO entry carries a gap bit, set on the first valid word after a cycle with
  ``adc_valid`` low and on the first word after the write side leaves reset. A gap drops any
  partial symbol.
- When an arriving word would overwrite a word of a complete symbol that has not been read,
  including the N/4 words before its mark, the arriving symbol is dropped whole.
- Any break (early mark, excess words, gap) or drop makes the carrier's next symbol fill-only.
  The first symbol of each carrier after ``rst_core_n`` is fill-only as well.

A burst reads one word per cycle in address order, so it visits each bank once every four
cycles. A write of the same carrier waits while its bank is read, which is at most one cycle, so
two staging entries per carrier are enough. The scheduler starts complete symbols oldest first,
one burst at a time, back to back where they queue.

A burst reads words -N/4 to 575+N/4 relative to its mark. Words 0 to 575 are sent. The others only
feed the prefix correlator, and each is marked present only if it belongs to the same unbroken
stream as the symbol and, for the words after it, has arrived by the time it is read.

Worst-case fill at N = 16 and the fastest ``clk_adc``: a symbol can wait for three other bursts,
3 x (576 + 8) = 1,752 cycles, while 421 words of its successor arrive. With its N/4 earlier words a
carrier then holds at most 576 + 421 + 4 = 1,001 of its 1,024 words, so no symbol is dropped in
steady traffic.

Burst path
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - address and chip enable registered to the one bank being read
   * - B1
     - macro access (218 ps typical) and the 16:1 read mux into the read register
   * - D1 to D5
     - lane phases, sine table, complex products, sum, rounding and saturation to 12 bits
   * - O
     - skid buffer and east port registers

B1 is the long path of the block. The read mux is two levels of 4:1, and nothing else shares that
cycle. A read of a word to be sent is issued only while the FFT port holds a credit for it. The
port has 16 credits, one per skid buffer entry, which covers the words between B0 and the port
plus the cycle of the registered ``fft_ready``, so a burst lasts exactly 576 cycles while
``fft_ready`` is high.

Derotator
---------

Each carrier keeps a 32-bit phase for its next mark and loads its pending increment at the start
of each burst, so one symbol is rotated with one increment. The burst starts at the phase of the
mark less N/2 increments. Lane 0 uses the phase, lane 1 the phase plus the increment, and the
phase then advances by twice the increment. The phase at word 576 becomes the phase for the next
mark, since the samples are contiguous. The rotation and its rounding are given exactly in the
interface note (section Samples to the FFT). The sine table is generated by ``model/sine_table.py``
into ``rtl/afc_sine_table.sv``.

Prefix correlator
-----------------

The correlator works on the derotated samples, so it measures the residual offset. Offset d, from
-N/2 to N/2-1, correlates the full window of samples n = d to d+127 with the samples 1,024 later::

    p[n] = x[n+1024] conj(x[n]),  e[n] = |x[n]|^2 + |x[n+1024]|^2

    C_d = sum of p[n],  E_d = sum of e[n]  over n = d .. d+127

Only the offset that matches the true symbol start sees the whole prefix, so the metric has a
single peak. The first 64+N/2 words of a burst enter a shift register, which is clock-gated until
word 512-N/4 and then shifts again, when its oldest word lines up with the word 1,024 samples later.
Two products and two energies are formed per cycle, and every offset adds none, one or both of
them in one cycle. An offset whose windows reach a word that is not present is left out.

After the burst one shared, pipelined squarer steps through the offsets. With
a = C_d.re >> 6, b = C_d.im >> 6 (arithmetic shifts) and h = E_d >> 8, offset d qualifies when it
is valid and a^2 + b^2 >= h^2, which is a normalized correlation of at least one half. The peak
is the qualifying offset with the largest a^2 + b^2 - 4 h^2, the lowest d on a tie. Since
``|C_d| <= E_d / 2``, this score is ``(|C| - E/2)(|C| + E/2)`` in scaled units and is largest where the
correlation is closest to its bound. A plain largest ``|C|^2`` picks the neighbour of the true offset
in about half of the bursts, because an unmatched sample of high energy raises ``|C|`` as much as a
matched one. With the score above the model finds the injected offset in every noise-free and
every 30 dB trial at N = 8 and 16, and within one sample in 98% of the trials at 15 dB. The search
takes 3N+9 cycles and the sums are next written by the following burst's word 512-N/4, so one set
of sums serves. The peak offset and C at the peak go to the estimator.

Pilot correlator
----------------

Pilots are the bins whose index is a multiple of 8, 128 per symbol, always the even bin of a pair,
so at most one arrives every four cycles while a symbol runs (a bin 0 that cuts a symbol can come
sooner). Each carrier's 128x64 store holds, at row q, the
previous symbol's pilot P' and a smoothed correlation S' (16-bit I and Q each). For each pilot:

    c = P conj(P'),  c16 = saturate16(c >> 15)

    S = S' + ((c16 - S') >> k)   (k = smoothing shift, 3 by default)

and {P, S} is written back. The sums are

    CPE = sum of c16 over the 128 pilots

    drift = sum over q = 1..127, q != 64, of (S_q conj(S_q-1) + 2^14) >> 15, plus the same term of S_0 and S_127

so that only pilots adjacent in frequency are paired (pilots 63 and 64 lie at +504 and -512). The
drift terms are rounded, because 128 truncated terms would bias the sum by about 1 ppm.
A carrier's first measured symbol after a fill-only one writes S = c16 without using S'. A
fill-only symbol writes its pilots with S = 0 and gives no measurement.

A symbol is processed only from bin 0, and only for a carrier with a burst outstanding. A queue
of sent bursts per carrier carries each symbol's fill-only flag, and the last pilot of a symbol
(bin 1,016) pops its entry. A symbol whose bin 0 was not seen pops its entry at its bin 1,016
without a measurement, and a bin 0 that arrives inside a symbol ends that symbol unmeasured and,
if the carrier has another burst outstanding, starts the next symbol. A symbol cut by another
carrier's bins stays active until its carrier's next bin 0, which the FFT always sends next, and
that bin 0 ends it in the same way. The
first symbol processed after ``rst_core_n``, and the one after a symbol cut before its bin 1,016,
is handled as fill-only even if its burst was measured, so that a store that was never written
or was written in part never enters a measurement. A symbol that reached its bin 1,016 leaves its
store valid. From release 3.1 its result is unmeasured when a bin 0 starts a symbol in the three
cycles after that last pilot, since the new symbol's first pilot reaches the CPE sum before the
result is loaded; the interface notes (section Bins back, Cut symbols) give every outcome. A burst pushed into a full queue is lost.
Bins in the 4,096 cycles after ``rst_core_n`` ends start no symbol (interface notes, section Cut
symbols, outcome 6). The window is longer than the FFT's longest round trip of 3,000 cycles,
because bins of symbols sent before the reset are still on their way.

Estimator and loops
-------------------

One pipelined CORDIC in vectoring mode serves every request, one per cycle, pilot requests first.
Its angle is a signed 16-bit value in which 2^15 stands for pi. Both products are a later sample
times the conjugate of an earlier one, so a positive residual offset gives a positive angle in
both. The angles convert to increment units (2^-32 cycle per sample) as follows.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Phase spans
     - Scale to increment units
   * - prefix angle
     - 1,024 samples
     - 2^32 / (2 pi 1024) per rad, that is angle x 64
   * - CPE angle
     - 1,152 samples
     - 2^32 / (2 pi 1152) per rad, that is angle x 57 (56.9 exactly)
   * - drift angle
     - 9 x 2 pi x (relative rate error)
     - 2^33 / (2 pi 9) per rad, that is angle x 14,564

Each carrier's loop filter subtracts the gain-scaled sum from its pending increment:

    increment -= (prefix_gain x 64 x prefix_angle + pilot_gain x 57 x cpe_angle) >> 8

The CPE is a phase change between symbols, so it is a frequency error and only moves the
increment. No phase step is applied, because the next CPE would measure that step again and the
loop would ring. The prefix estimate is unambiguous to half a subcarrier spacing but the CPE wraps
at 0.444 spacing, so the pilot term of symbol k is used only when the prefix estimates of symbols
k and k-1 were both found with ``|angle| < 26,214``, just under 0.4 spacing.

Every correction from symbol k, prefix or pilot, is held until the carrier's burst k+1 has loaded
its increment, and applies from burst k+2. A correction made after burst k+2 has started applies
from burst k+3. The loop delay is therefore two symbols while ``fft_ready`` stays high and the FFT
keeps its bound (section Pilot loop latency).

Each carrier keeps a held sum and a released sum for each loop. A loop's CONTROL bit gates every
stage of its corrections, from the arctangent's result through the scaling pipeline to the
subtraction from the pending increment, and a cleared bit empties the loop's sums. The rate loop's
updates are gated by CONTROL[2] in the same way. A loop switched off therefore changes nothing from
the next edge on, while the other loops go on (interface notes, section Where requests meet). The
estimator's clock gate opens for one cycle on every change of CONTROL, so that the sums empty even
while the estimator is idle and cannot come back when the bit is set again.

The rate loop adds each measured drift angle into ``rate_word``:

    rate_word += (rate_gain x 14,564 x drift_angle) >> 10

which with four carriers equals the mean drift of the carriers scaled by the rate gain in each
symbol period. The loop poles for the default gains are derived in the model notes (Loop analysis)
and listed here.

.. list-table::
   :header-rows: 1

   * - Loop
     - Characteristic polynomial
     - Poles at the default gains
   * - frequency, per carrier (prefix gain g_p = 64/256, pilot gain g_c = 32/256)
     - z^3 - z^2 + (g_p + 0.555 g_c) z + 0.445 g_c
     - 0.561 +/- 0.377j and -0.122 (largest magnitude 0.676, time constant 2.6 symbols)
   * - rate (rate gain 16/256, smoothing shift 3, four carriers, two symbols of delay)
     - see the model notes (Loop analysis)
     - 0.938 +/- 0.063j (magnitude 0.940, time constant 16 symbol periods, damping ratio 0.68)

The CPE term splits between two symbols (0.445 and 0.555), because a pilot's phase is taken at the
middle of the FFT window, 639.5 samples after the mark. The frequency loop stays stable up to a
pilot gain of 168 at the default prefix gain, and up to a prefix gain of 222 at the default pilot
gain. A step settles in about ten symbols.

During frequency acquisition, interference between subcarriers turns the drift angle at random,
and the smoothed correlations carry that error with a time constant of eight symbols. The rate
loop therefore takes a carrier's drift angle only after 15 prefix estimates in a row found with
``|angle| < 3,277``, just under 0.05 subcarrier spacing, the most that the estimator's 4-bit count
holds. By then the correlations keep (7/8)^15, about 13%, of the error from the starting offset.
The count takes every prefix estimate of the carrier made before the drift angle is computed. An
estimate not found or not under 3,277 restarts it, and ``rst_core_n`` clears it. A burst with no
qualifying offset gives no prefix correction and counts as not found for both gates. A step of the
drift overshoots by 8% at the default rate gain of 16 and settles within 1% in about 65 symbol
periods. While only one carrier has passed its gate, the loop runs at a quarter of that gain, with
a pole at 0.982. The rate loop's resolution is one angle unit, which is 1.7 ppm of drift, so it
settles within about 1 ppm.

The arctangent is a CORDIC in vectoring mode: both inputs are shifted left by their common
redundant sign bits and cut to 17 bits, the left half plane is folded by negating both and
starting the angle at pi, and 16 iterations run on 18-bit x and y with a 19-bit angle, two per
pipeline stage. The result is rounded to the 16-bit angle, and a zero sum gives angle 0. It lies
within 2.1 units of the ideal angle over 200,000 random inputs of the model. The prefix and pilot
terms are applied as separate corrections, each scaled and shifted on its own, as the interface
note gives.

Rate word swing
~~~~~~~~~~~~~~~

The clock synthesizer follows every step of ``rate_word``, so we bound the step of one update and
the excursion from the settled value. The settled value is the rate word that cancels the sampling
error exactly, that is -e x 2^33 for a ``clk_adc`` that runs fast by e. One LSB is 2^-33 of the
sample rate, 1.164e-4 ppm, so 8,590 LSB make one ppm.

- Acquisition covers every update from the end of ``rst_core_n`` up to the drift angles of burst
  63 of each carrier, and tracking every update from burst 64 on. From 0.45 spacing a carrier
  passes the settled gate near burst 20, and burst 64 comes nearly three rate loop time constants
  later.
- The step is the change of ``rate_word`` at one ``rate_strobe``.
- In acquisition the word has to cross from its reset value to the settled value, so the excursion
  counts only how far it goes beyond that span. In tracking it is the distance from the settled
  value.

We set the bounds from what the receiver can tolerate, not from the loop as built, so that a loop
that swings too far fails them. Each is floored to whole LSBs.

- Tracking excursion, 10 ppm. A residual sampling offset e moves subcarrier k by k e of the
  subcarrier spacing, which leaks about (pi k e)^2 / 3 of its power into the other subcarriers.
  At the band edge (k = 512) this stays below -40 dB for e up to 10.8 ppm, and at 10 ppm it is
  -40.6 dB.
- Acquisition excursion beyond the span, 10 ppm. That is 25% of the largest drift the loop
  cancels (40 ppm), the overshoot of a second-order loop with a damping ratio of 0.4 on a step of
  the full range. A word that goes no further than this never asks the synthesizer for more than
  the tracking limit beyond where it has to go.
- Step in acquisition, 4 ppm, a tenth of the drift range, so that the word crosses the full range
  in no fewer than ten updates and the synthesizer follows a ramp, not a jump.
- Step in tracking, 1 ppm, a tenth of the tracking band by the same rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Gate 8, gain 32, worst in the model
     - Gate 15, gain 16, worst in the model
     - Margin at gate 15, gain 16
   * - step in acquisition
     - 34,359 LSB (4 ppm)
     - 76,461 LSB (8.90 ppm)
     - 10,468 LSB (1.22 ppm)
     - 2.78 ppm
   * - excursion in acquisition
     - 85,899 LSB (10 ppm)
     - 404,192 LSB (47.05 ppm)
     - 56,967 LSB (6.63 ppm)
     - 3.37 ppm
   * - step in tracking
     - 8,589 LSB (1 ppm)
     - 4,097 LSB (0.48 ppm)
     - 1,820 LSB (0.21 ppm)
     - 0.79 ppm
   * - excursion in tracking
     - 85,899 LSB (10 ppm)
     - 57,684 LSB (6.72 ppm)
     - 37,499 LSB (4.37 ppm)
     - 5.63 ppm

The bounds hold for carrier offsets up to 0.45 subcarrier spacing of either sign and drifts up to
40 ppm of either sign. We ran the model over offsets of 0.05, 0.15, 0.3 and 0.45 on all four
carriers, the testbench's 0.05, 0.13, 0.27 and 0.45, each of either sign, 0.45 of alternating sign
and two random sets per seed, with drifts of 0, 20 and 40 ppm of either sign, without noise and at
15 dB, for seeds 1 to 6 and loop delays of two, three and four symbols. That is 2,340 cases of 100
symbols. The worst case of every figure has a loop delay of four symbols. The table comes from
``python3 rate_bounds.py --jobs 4`` in ``model/`` (about six minutes), and the earlier design from
the same command with ``--settled-bursts 8 --rate-gain 32``. It exits with 1 when a case exceeds a
bound. The model's unit tests rerun the worst case of each figure and check that the earlier
design exceeds the acquisition excursion bound.

With the gate at eight bursts and a rate gain of 32 both acquisition figures failed. A carrier
that had just passed the gate still held about a third ((7/8)^8) of the interference from the
offset it started at in its smoothed pilot correlations, so one of its first drift angles could
reach 168 units and move ``rate_word`` by 8.9 ppm in one update. The loop then overshot by about
35% (damping ratio 0.45), and the word went 47.05 ppm beyond its span. We lengthened the gate to
15 bursts, where 13% of the interference is left, and halved the default rate gain to 16, which
raises the damping ratio to 0.68 and cuts the overshoot to 8%. The tracking figures fell as well.

The testbench measures the four figures (``FIGURE rate_step_acquisition_lsb``,
``rate_excursion_acquisition_lsb``, ``rate_step_tracking_lsb`` and ``rate_excursion_tracking_lsb``)
over the first 80 symbols of the runs ``offset_pos``, ``offset_neg``, ``drift_pos`` and
``drift_neg``, and fails above the bounds. From release 2.2 only the two drift runs print them,
because sign-off keeps the first run that prints a figure, and the offset runs inject no drift
(their tracking figures read 0 at ``clk_core`` 0.833 ns). The table lists the largest figures over the four
runs of ``signoff run signoff/quesnel_afc.toml --only design,bench``. The earlier design ran
through the same testbench with its own gate length and GAINS reset value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate 8, gain 32
     - Gate 15, gain 16
   * - step in acquisition
     - 56,890 LSB (6.62 ppm, ``offset_neg``)
     - 5,690 LSB (0.66 ppm, ``drift_pos``)
   * - excursion in acquisition
     - 294,000 LSB (34.23 ppm, ``offset_neg``)
     - 45,237 LSB (5.27 ppm, ``drift_neg``)
   * - step in tracking
     - 1,365 LSB (0.16 ppm, ``drift_neg``)
     - 456 LSB (0.05 ppm, ``drift_neg``)
   * - excursion in tracking
     - 32,671 LSB (3.80 ppm, ``offset_neg``)
     - 19,473 LSB (2.27 ppm, ``drift_neg``)

With the earlier design the testbench failed the acquisition excursion in all four runs and the
acquisition step in ``offset_neg``. All the bounds lie well inside the steering range of plus or
minus 977 ppm, and no tighter limit of the synthesizer is specified.

Clocks
------

``clk_core`` enters at the south edge and drives one tree through its clock mux. Its insertion
delay must lie between 200 and 350 ps at every flop and macro and between 280 and 320 ps at the
east port registers, to match the FFT block, with 80 ps of unscheduled skew. We read the window at
SS with OCV, so the latest late arrival is at most 350 ps and the earliest early arrival at least
200 ps. The tree aims at 50 ps of unscheduled skew around a flop mean near 290 ps. The schedule
clocks the 20 macros 30 to 40 ps before their flops, which shortens B1 and eases their 58 ps of
input hold at FF, and gives the east port registers a balanced branch at 300 ps with at most 10 ps
of spread. ``clk_adc`` has a small tree over the input stage, kept short because its budget counts
from the pin, and ``clk_reg`` a small tree over the bridge. The window and the unscheduled skew
belong to ``clk_core`` alone, and the other two trees are held to the bounds of section Skew
schedule of ``clk_adc`` and ``clk_reg``.

The clock gates are not held to the 200 to 350 ps window, because the requirement names flops
and macros and a gate's clock pin lies inside the tree, ahead of its flops. Each of the 45 gates of
``clk_core`` is held instead to the window of the flops that it drives. In run 11, 8 gates would
miss 200 to 350 ps themselves (the earliest at 140.5 ps early), while every flop behind them lies
inside. The own clock check lists every sink of the three clocks (flop, clock gate, macro and east
port register of ``clk_core``, and the kinds below for ``clk_adc`` and ``clk_reg``) with its
nominal, early and late arrival at SS, its offset, its window or bound and the result, and sums
them up by kind.

The east port window is read on nominal arrivals at SS, with the derates set to one. The FFT block
sits on the same die, so at a corner both trees move together, and the 5% derates stand for local
variation, which the FFT's flops see as much as ours. The port paths depend on the difference
between our launch or capture clock and the FFT's. The constraints clock the FFT's flops at our
reference pin, the register nearest the mean arrival of ``clk_core``, with the same derates, so
each port check already sets a late clock on one side against an early one on the other, and the
local variation is paid there. The window states where our nominal tree must lie to match the
FFT's nominal insertion. Read on our early and late arrivals against the FFT's nominal figure, it
would count that variation a second time and charge it to our side alone. The 200 to 350 ps window
is a plain range at every sink, so it takes the earliest early and the latest late arrival.

Read on derated arrivals, the east window cannot be met by a tree of this depth. At the east port
registers the early arrival is 0.897 of the nominal one and the late arrival 1.050 of it, because
the early analysis also takes the lower of the extracted loads (with the derates at one, 272.3
against 289.5 ps at ``fft_data[0]``). An early arrival of at least 280 ps then needs 312 ps
nominal, and a late one of at most 320 ps allows 305 ps. One pin spreads over 15% of its arrival,
more than the window's 40 ps at any insertion above 261 ps. In run 11 one register spans 262.9 to
306.9 ps, and the registers together 258.7 to 306.9 ps.

In run 11 the east branch sat 11.4 to 14.2 ps below the flop mean of 303.7 ps, at 289.5 to
292.2 ps nominal. The port paths did not need it there.

.. list-table::
   :header-rows: 1

   * - Port paths (run 11)
     - Setup slack at SS
     - Hold slack at FF
   * - ``fft_`` outputs, 450 ps output delay
     - 192.4 ps
     - 36.4 ps
   * - ``bin_`` inputs, 500 ps input delay
     - 208.7 ps
     - 37.7 ps
   * - ``fft_ready``, 500 ps input delay
     - 219.1 ps
     - 39.9 ps

A branch 1 ps later at SS gives the outputs about 0.5 ps more hold at FF and the inputs about 0.6
ps less, and the reverse in setup at SS. Centred on the flop mean, every port path keeps at least
30 ps of hold at FF and 175 ps of setup at SS.

Release 2.0 rebuilt the branch and the shift-mode clocks. The figures marked run 20 (trial) come
from a trial of those changes on the release 1.1 placement, read by the own checks and by
sign-off's slack and electrical checks, and the release 2.0 figures are in runs/ and in the
Quesnel-AFC release history, section Release 2.0.

The branch runs from a trunk buffer at the root through two feed buffers, placed a third and two
thirds of the way to the east registers, to a middle buffer and seven leaf buffers of 14 registers
each. With a single feed buffer, as in run 17, the branch reached the flop mean only when the ECO
shrank the middle buffer to BUFx2. Its edge then reached 128 ps at the leaf inputs at SS (86 ps at
TT), and the slow stage set the port registers' clock late against the short ``bin_`` input paths,
which held the worst hold of the block at 3.3 ps at SS. The second feed buffer now gives that delay
with sharp edges. The ECO sizes both feeds and the middle buffer together toward the flop mean on
extracted wires, the middle buffer from BUFx4 and each feed, which drives one pin, from BUFx3, and
then tries each drive and its RVT twin on each of the three in turn. A choice with an edge over 55
ps anywhere in the branch at SS pays for the excess. The leaves stay at BUFx4 or more, because a
BUFx3 leaf left 77 ps at its registers at SS.

.. list-table::
   :header-rows: 1

   * - East port branch
     - Run 17
     - Run 20 (trial)
   * - middle and feed buffers
     - BUFx2, BUFx12
     - BUFx8, BUFx6f (RVT), BUFx4 (RVT)
   * - registers, nominal at SS
     - 306.5 to 311.7 ps
     - 309.4 to 317.3 ps
   * - spread
     - 5.2 ps
     - 8.0 ps
   * - worst edge in the branch at SS, TT, FF (sign-off's extraction)
     - 127.9, 86.0, 64.0 ps (leaf inputs)
     - 52.2, 39.1, 33.2 ps
   * - worst edge at the port registers at SS
     - 76.6 ps
     - 41.9 ps
   * - worst hold of the functional mode at SS (sign-off)
     - 3.3 ps (a ``bin_`` input)
     - 24.3 ps

The spread grew because the leaves lost the BUFx2 and BUFx3 sizes that evened them out. It stays
within the 10 ps bound.

Clock pin slew
~~~~~~~~~~~~~~

The SDC sets no slew limit, so Liberty's 320 ps applies to every pin, and sign-off holds the clock
pins of the flops to 60 ps at TT. We read the worst clock pin slew in every mode and
corner on sign-off's extraction, at the clock pins of flops and macros and at the inputs of the
tree's buffers and gates.

The two readings are the same in both modes but for the ``scan_clk`` wire in shift mode.

.. list-table::
   :header-rows: 1

   * - Worst clock pin slew
     - SS
     - TT
     - FF
   * - flops and macros, run 17
     - 81.9 ps
     - 57.9 ps
     - 47.6 ps
   * - flops and macros, run 20 (trial)
     - 81.3 ps
     - 56.0 ps
     - 46.9 ps
   * - clock gates on the root net, run 17 and run 20 (trial)
     - 86.8 and 87.0 ps
     - 74.5 and 74.9 ps
     - 69.9 and 70.4 ps
   * - tree buffers, run 17
     - 141.0 ps (shift: 176.7 ps)
     - 132.9 ps
     - 131.0 ps
   * - tree buffers, run 20 (trial)
     - 137.4 ps
     - 129.3 ps
     - 126.8 ps

At SS the flops and macros read about 81 ps, behind the gate of the pilot drift sums and behind
the SRAM buffers, and at every corner the worst pins of the tree are the inputs of the SRAM group
buffers, which the SRAM trunk buffer drives across the die. Neither is part of this change. Only
TT is held to 60 ps.

The first release 2.0 build (run 24) failed sign-off's limit: 45 register clock pins read over
60 ps at TT, the worst 77.1 ps. The clock slew report (``make clock-slew``, a report for tracing
and not a check) put them on two nets:

- the write-side leaf of carrier 0 in ``clk_adc`` (9 pins over 60 ps, up to 77.1 ps), because the
  first stage of ``u_core_reset_adc_sync`` sat 193 um from its second stage, at the bottom edge
  near ``rst_core_n``, and the tree stage hangs a register of no carrier on the nearest row's
  buffer, whose wire then crossed the die (section Synchronizer placement);
- the 36 flops behind the pilot drift multiplier's second gate (up to 69.2 ps), which the ECO
  stage's tail trim had sized from ICGx8DC down to ICGx3 to delay them toward the flop mean,
  judging arrival alone.

The ECO stage now takes a size only if the clock pins below it keep their slew within 75 ps in
the slow scenes, or within their slew before where that was already over it. On run 24's
database the ECO stage's slow scenes read 82.3 ps on the long ``clk_adc`` wire and 100.1 ps behind
the ICGx3, against 77.1 and 69.2 ps at TT. So 75 ps there keeps a group that its driver bounds
near 50 ps at TT, but not one that a long wire bounds; such a wire is for the placement to avoid
(section Synchronizer placement). A group that stays early gets a delay buffer of its own, as
before. The ECO log ends with the worst register clock pin slew in the slow scenes.

.. list-table::
   :header-rows: 1

   * - Worst clock slew, func mode (clock slew report on the final DEF with sign-off's parasitics of each corner)
     - SS
     - TT
     - FF
   * - register clock pins, run 24
     - 99.0 ps
     - 77.2 ps (45 pins over 60)
     - 74.4 ps
   * - register clock pins, run 26
     - 67.6 ps
     - 47.3 ps
     - 40.5 ps
   * - macro clock pins, run 24 and run 26
     - 63.5 and 76.0 ps
     - 42.2 and 47.9 ps
     - 30.8 and 33.3 ps
   * - clock gate clock pins, run 24 and run 26
     - 85.5 and 88.8 ps
     - 69.4 and 72.5 ps
     - 63.0 and 66.1 ps
   * - tree buffer inputs, run 24 and run 26
     - 150.2 and 163.9 ps
     - 142.5 and 156.6 ps
     - 140.3 and 155.1 ps

Shift mode reads the same at every class in both runs. Sign-off's clock slew item counts 14,246
clock pins, as many as the scan flops; it read 77.091 ps (45 pins over 60) and 47.397 ps, and the
report reads 77.2 ps with 45 register pins over 60, and 47.3 ps. The worst tree buffer input is still the
pilot stack group buffer's, which the SRAM trunk drives across the die; it rose by 14 ps from run
24, and the worst macro pin at SS by 12 ps, neither traced. Sign-off holds neither the macros'
nor the gates' clock pins nor the tree's buffers, and they stay open with row V11.

Skew schedule of ``clk_adc`` and ``clk_reg``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two trees have no insertion window of their own. Each ``clk_adc`` sink is placed against the
mean nominal arrival of the capture registers at SS, since their budget counts from the pin, and
each ``clk_reg`` sink against the mean of the ``clk_reg`` flops, from which its port budgets count.
The bounds follow from how each branch is built:

.. list-table::
   :header-rows: 1

   * - Kind
     - Sinks
     - Bound (nominal at SS)
     - Reason
   * - ``adc_capture``
     - 200 capture registers
     - at most 160 ps
     - the capture branch's target of two buffer levels below the mux
   * - ``adc_write_side``
     - 75 write pointers, Gray pointers, synchronizers and reset synchronizers
     - capture mean -35 to +35 ps
     - they hang on the row buffers of the second root buffer, at the capture registers' depth,
       so they lie within one buffer level (about 35 ps at SS)
   * - ``adc_entry``
     - 1,600 FIFO entry registers
     - capture mean +35 to +105 ps
     - one entry gate and one leaf deeper than the capture registers, one to three buffer levels
   * - ``adc_gate``
     - 32 FIFO entry gates
     - the bounds of the entries that it drives
     - as for the gates of ``clk_core``
   * - ``reg_flop``
     - 83 bridge and reset registers
     - ``clk_reg`` flop mean -40 to +40 ps
     - the tree builder holds the tree to 40 ps of skew, so no sink lies further from the mean

``clk_reg`` has no clock gate. In run 20 (trial) the capture registers lie at 144.4 to 153.7 ps,
the write side 3.9 to 14.6 ps after the capture mean, the entries 61.3 to 73.3 ps after it and
the ``clk_reg`` flops within 0.9 ps of their mean, so the lag of the entries is about 67 ps
nominal at SS.

The ``clk_adc`` capture branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``adc_`` budget counts from the ``clk_adc`` pin with a minimum input delay of 0, so the
capture registers have a hold check against their own clock insertion. With d the earliest data
arrival at a capture register's D pin and L its latest clock arrival, hold needs

    d + padding >= L + t_hold + 8 ps (uncertainty) + margin

Without padding, d is the port's driver and the input buffer, about 24 ps at FF and 50 ps at SS.
L holds the driver of the ``clk_adc`` port (9 ps at FF, 21 ps at SS) and the clock mux (23 and
57 ps), which are fixed, and the tree below the mux. Every picosecond of that tree is padding on
each of the 200 inputs. The clock path is nearly all cells and the data path mostly wire, so the
shortfall is larger at SS (123 ps on ``adc_data[5]`` in run 15, against 76 ps at FF), but a hold
buffer is slower there in the same ratio (about 30 ps against 17 ps for BUFx4), and FF needs
slightly more buffers. The FF insertion is therefore the figure that sets the padding.

We therefore build the shortest tree that keeps the clock edges within the slew limit:

- ``clk_adc`` enters midway up the west edge, between the pins of carriers 1 and 2, and the
  clock mux stands at the pin. Each capture register is fixed beside its own pin before
  placement, so each carrier's 50 capture registers form a column level with its bank row.
- A root buffer at the mux drives one buffer per carrier's column, and that buffer drives the
  column's registers. The branch holds no other load.
- A second root buffer at the mux drives one buffer per carrier for the eight FIFO entry gates and
  the write-side registers. Each gate drives two leaf buffers, one for each half of its entry.
- The tree builder does not touch ``clk_adc``. Its sinks are taken off the mux before the tree
  builder runs and hung on this tree afterwards, and every cell of it is sized, leaves first, for
  the earliest clock within 55 ps of slew at SS.

The target is therefore two buffer levels below the mux, at most 160 ps nominal at SS and 80 ps at
FF on the capture registers, against 285 ps and 166 ps in run 14. The own clock check holds every
capture register to the 160 ps at SS (144.4 to 153.7 ps in run 20, trial). With a buffer level at
about 35 ps at SS, a single level for 200 registers over 150 um would miss the slew limit, and a
third level would add its delay to every input. Setup at SS keeps about 2 ns: the data arrives
1,900 ps after the pin edge plus the input path and its padding (about 200 ps), and is captured at
4,160 ps plus the early insertion, less 100 ps of uncertainty and the setup time.

The entry registers sit one gate and one leaf deeper than the capture registers, about 57 ps
later at FF. The capture register's clock-to-output and the inverter on its output (about 60 ps
at FF) cover most of that lag, but not the 8 ps of uncertainty, the 5 ps margin and the on-chip
variation on the two branches, so each capture register takes one or two buffers on its output
ahead of its eight-way fanout (236 in run 17, 19.5 um2). A shallower entry branch, with each gate
driving its 50 registers itself, would break the slew limit at SS.

Shift mode clocks
~~~~~~~~~~~~~~~~~

In shift mode ``scan_clk`` reaches all three domains through their clock muxes, and every path
between domains, which the functional mode leaves to its maximum-delay bound, is timed for hold.
The ``scan_clk`` port and the ``clk_core`` mux stand on the south edge, the ``clk_adc`` mux midway
up the west edge and the ``clk_reg`` mux on the north edge. The clock-tree stage puts a buffer at
the port, one at each mux and a BUFx8 repeater at least every 40 um between them (11 in all). With
the port buffer alone driving the whole wire, as in release 1.1, the edges at the ``clk_adc`` and
``clk_reg`` mux buffers were about 170 ps at SS, and the flow's extraction read the ``clk_reg``
branch 12 ps earlier than sign-off did, more than the hold margin covers.

Each of ``clk_adc`` and ``clk_reg`` is lined up with ``clk_core`` by its crossing registers. The
ECO, once every ``clk_core`` clock buffer has its size and before hold is repaired, tries chains
of 0, 1, 2 and more BUFx2 cells ahead of the ``scan_clk`` input of the domain's mux and keeps the
length that gives the paths between that domain and ``clk_core``, both ways and at both shift
corners, the largest worst hold slack on extracted wires. A mean over all of a domain's flops
would mislead for ``clk_adc``, whose 1,600 entry registers sit about 65 ps behind the write side
that launches the Gray pointers and captures the read pointers. The functional clocks do not pass
through these cells.

Release 1.1 set the chain in the post-CTS stage on placement estimates, which misread the
``scan_clk`` wire by some 30 ps. ``clk_reg`` took four buffers and its crossing registers lay 70 ps
after their ``clk_core`` partners at SS and 20 ps at FF, while the ``clk_adc`` write side lay 18 to
20 ps before its partners at FF. The crossings held 40 hold buffers (33 on the read data and the
acknowledge into ``clk_reg``), and the reset inputs 8 more. With the repeaters and the chain set in
the ECO, ``clk_adc`` takes two buffers and ``clk_reg`` two, and the crossings hold 6 buffers and
the reset inputs 10. One BUFx2 moves a domain by about 25 ps at SS and 10 ps at FF, so the best
length still leaves the worst crossing a few picoseconds short of the repair margin (6.6 ps for
``clk_adc`` and 8.3 ps for ``clk_reg`` before repair).

.. list-table::
   :header-rows: 1

   * - Late arrival in shift mode (sign-off)
     - Run 17, SS
     - Run 17, FF
     - Run 20 (trial), SS
     - Run 20 (trial), FF
   * - ``clk_core`` flop mean
     - 361.8 ps
     - 213.2 ps
     - 417.8 ps
     - 245.7 ps
   * - ``clk_adc`` Gray write pointers, against their synchronizers
     - 365.6, 362.2 ps
     - 196.1, 214.2 ps
     - 410.0, 418.0 ps
     - 231.8, 246.3 ps
   * - ``clk_adc`` read pointer synchronizers, against the Gray read pointers
     - 364.3, 362.4 ps
     - 194.7, 214.4 ps
     - 408.7, 418.2 ps
     - 230.3, 246.5 ps
   * - ``clk_reg`` read data holders, against the register file's read data
     - 431.1, 359.4 ps
     - 232.4, 212.8 ps
     - 415.2, 415.1 ps
     - 239.3, 245.0 ps
   * - ``clk_reg`` request fields, against the core's access fields
     - 431.0, 362.6 ps
     - 232.3, 216.1 ps
     - 415.3, 418.8 ps
     - 239.2, 248.9 ps

The repeaters put the whole of shift mode about 56 ps later at SS, which the 10 ns scan period
absorbs.

Crossings are the FIFO pointers (Gray code, two-flop synchronizers, data qualified by the
pointer), the four-phase request and acknowledge levels with their held data, and the resets.
Each is bounded by a maximum delay of one ``clk_core`` period with its hold check removed. From
release 4.0 the held request fields into the core's copy of them are bounded by half a period
(section Release 4.0).

Resets
------

Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Each reset
pin is synchronized by two flops into its own domain and into every domain that shares state with
it, and every clock gate opens while its domain is in reset, so the reset reaches the flops behind
it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_core_n``
     - Clears all ``clk_core`` state and the register file, and holds the FIFO write sides in
       reset through its copy in ``clk_adc``. ``fft_valid`` and ``rate_strobe`` stay low, and the
       core side of the bridge takes no access. An access that the core performed at least one
       cycle before the reset acts is kept through the reset until the bus side's request reads
       low, and the request synchronizer is not reset, so the access is not taken again. The
       acknowledge level that the bus side reads is low during the reset, and a kept access is
       acknowledged after it. In the first cycle after it ends, ``rate_strobe`` presents the reset
       ``rate_word`` once, so the synthesizer follows the cleared loop.
   * - ``rst_adc_n``
     - Clears the capture registers and the FIFO write sides. Its copy in ``clk_core`` clears the
       read pointers and their synchronizers. The write side leaves reset last, after the read
       side's state has crossed back, so no pointer can jump. The buffers drop each partial
       symbol through the gap bit, while complete symbols still burst.
   * - ``rst_reg_n``
     - Clears the bus side of the bridge. A core access already started completes. The held
       address, write data and read data have no reset and change only when a new access starts,
       so neither side's reset can corrupt them.

Each side of the handshake starts a phase only when the other side's synchronized level reads
low, ``reg_ack`` falls only after ``reg_req``, and after ``rst_core_n`` the core takes a request
only if it had not kept it through the reset. During ``rst_core_n`` a kept access can only
clear, so at power-up, with ``rst_reg_n`` holding the request low, the reset clears it.

The minimum length of every reset is 128 ns. A reset must pass two synchronizer flops in the
slowest clock it reaches (2 x 4.16 ns), hold the synchronized level for at least one edge of
every clock behind it, and, for ``rst_reg_n`` and ``rst_core_n``, outlast one round trip of the
handshake levels through both pairs of synchronizers (four ``clk_reg`` and four ``clk_core``
edges, 4 Tr + 4 Tc, about 21 ns at the nominal periods). With margin for the clock muxes and for a
reset that starts just after an edge, 128 ns covers every case while ``clk_reg`` is no slower than
30 ns (4 x 30 + 4 x 1.0 = 124 ns). A slower ``clk_reg`` needs at least four of its cycles and 8 ns,
which the interface notes state.

Synchronizer placement
~~~~~~~~~~~~~~~~~~~~~~

Global placement pulls a synchronizer's first stage toward the input it samples. In run 24
``u_core_reset_adc_sync``'s first stage sat 193 um from its second, ``u_core_reset_sync``'s 88 um
and ``u_adc_reset_core_sync``'s 38 um. The wire between the stages takes resolution time, and the
first of them also drew a ``clk_adc`` leaf across the die (section Clock pin slew).

The placement step therefore sets every first stage outside ``clk_core`` on its second stage
after legalization and legalizes once more, which puts it on the nearest free site and moves only
a few cells around it. The ``clk_core`` first stages are set on their second stages by the tree
stage instead, once the tree stands, and each is hung on its second stage's leaf. The tree builder
must see them where global placement put them, because its upper levels change with any move of
its sinks.

We traced this in run 30 (trial B) on the resynthesized design before the pilot correlator fix,
whose global placement left ``u_adc_reset_core_sync``
22.5 um apart, ``u_core_reset_sync`` 6.2 um and ``u_regs.u_bridge.u_request_sync`` 2.3 um. Trial A
set the three first stages on their second stages in the placement step, which moved those three
sinks and four cells that are no clock sinks. The tree builder then built 460 buffers instead of
490, in 6 to 7 levels instead of 7 to 9, with another top. Its port buffer stood 25 um from the
pin, the clock mux stayed RVT, and the root buffer drove nine branches over 137 by 124 um instead
of two. At SS the root buffer's output came 42.7 ps later and the shallower levels below won back
28 ps, so every branch lay about 13 ps later and 10,652 sinks passed 350 ps. The moved stages
themselves lay at or below the flop mean. Moving any one of the three pairs alone gave yet other trees, of 469 to
479 buffers, whose latency at the tree stage ranged from 275 to 303 ps up to 327 to 361 ps,
against 291 to 317 ps unmoved. No place for the first stages therefore keeps the tree, while
leaving the tree builder's input alone does. With the move in the tree stage (trial B) the placed
database is identical to the baseline's and the tree builder builds the same tree.

.. list-table::
   :header-rows: 1

   * - Resynthesized design
     - Baseline (no move)
     - Trial A (moved before the tree)
     - Trial B (moved in the tree stage)
   * - tree builder's buffers, levels
     - 490, 7 to 9
     - 460, 6 to 7
     - 490, 7 to 9
   * - insertion at SS, earliest early and latest late
     - 260.5 and 349.7 ps
     - 272.1 and 370.4 ps (10,652 sinks past 350)
     - 259.0 and 346.6 ps
   * - flop mean, nominal at SS
     - 323.2 ps
     - 336.6 ps
     - 322.6 ps
   * - east port registers, nominal at SS
     - 320.4 to 324.8 ps
     - 336.1 to 346.5 ps
     - 322.0 to 326.2 ps
   * - unscheduled skew with derates
     - 71.8 ps
     - 83.2 ps
     - 68.8 ps
   * - worst setup at SS, worst hold at FF (func)
     - 35.7 and 6.6 ps
     - 40.5 and 7.2 ps
     - 41.3 and 6.1 ps
   * - ``clk_core`` pairs apart in the final layout
     - 23.6, 6.5 and 2.3 um
     - 1.4 um at most
     - 0.8 um at most
   * - resolution time at SS (``u_adc_reset_core_sync``, ``u_core_reset_sync``, ``u_request_sync``)
     - 795.0, 806.2 and 814.1 ps
     - 823.8, 825.2 and 795.4 ps
     - 818.6, 821.1 and 815.1 ps

The resolution time is the setup slack between the stages, read with OpenROAD on the final DEF
and the flow's extraction. In trial B both stages of each pair hang on one leaf, so the whole
clock path is common to them, and period less clock-to-output, setup and the path between the
stages is 846 to 852 ps. The east port window is missed with and without the move, since the ECO
aims the east branch at the flop mean, which lies above 320 ps in this tree. That was traced to
the tree's port buffer, which the tree builder had left 27 um from the pin (section Release 2.2).
The figures come from the baseline and the two moves, built one after the other in one clone.

The floorplan check reads all eight pairs and holds each to 5 um. On a placed database the
``clk_core`` second stages still hang on the clock mux, so those pairs are only listed with their
distance, and on a database with the tree (``CHECK_DB``, with ``SPARE_LOG`` for a routed one) all
eight are held. It failed on run 24's placement (``synchronizers FAIL u_core_reset_adc_sync stages
193.2 um apart``) and on the baseline's final database (``synchronizers FAIL
u_adc_reset_core_sync stages 23.6 um apart; u_core_reset_sync stages 6.5 um apart``).

Modes and scan
--------------

In the functional mode ``test_mode`` and ``scan_en`` are 0. In shift both are 1, ``scan_clk``
clocks all three domains through the clock muxes, the synchronized resets are held inactive, the
macros' chip enables are held low, and ``fft_valid``, ``rate_strobe`` and ``reg_ack`` are held low.
Scan flops are swapped in after the floorplan and stitched by location after global placement
into eight chains. No chain crosses a clock domain, so none needs a lockup latch, and none ends on
a synchronizer's first stage. Once the clock tree stands, the chains are stitched again leaf by
leaf (see section Hold buffers), with the same chains, domains and lengths. Clock gates (ICG, test enable on ``scan_en``) cover the prefix
store, the offset accumulators, the derotator's per-carrier state, the pilot pipeline, the
estimator state, the register file and each FIFO entry.

Floorplan
---------

.. code-block:: text

                    north: clk_reg, rst_reg_n, reg_, rate_
         +-------+-----------------------------+-----------------+------+
         |       |  register bridge and file    |    estimator    |pilot |
         | input +----+----+----+--+----+----+----+   prefix       |RAMs  |  east: bin_
         | stage | b0 | ch | b1 |  | b2 | ch | b3 |   correlator   |(R0)  |
         | clk_  |  carrier 3 row               |                 +------+
         | adc   |  carrier 2 row               |   derotator     |      |
         | FIFOs |  carrier 1 row               |   FFT port      |      |  east: fft_
         |       |  carrier 0 row               |                 |      |
         +-------+-----------------------------+-----------------+------+
                    south: clk_core, rst_core_n, scan_clk, test_mode, scan_

- The 16 buffers form a 4 by 4 array flush with the south core edge, one row per carrier and one
  column per bank. Banks 0 (MY) and 1 (R0) face channel A and banks 2 (MY) and 3 (R0) face channel
  B, each channel 14 um wide and holding its banks' address, write data and first read-mux level.
  The last mux level and the read register sit at the array's east edge, midway up.
- The input stage fills a 15 um strip along the west edge, and carrier c's ``adc_`` pins stand
  level with row c.
- The four pilot RAMs stack in the north-east corner, flush with the east edge, pins facing west
  to the pilot correlator. ``bin_`` pins sit on the east edge below them and ``fft_`` pins in the
  south-east, each beside its port registers.
- ``clk_core``, ``rst_core_n`` and the scan ports enter on the south edge east of the array. Gaps
  beside macros are either zero or at least 14 um, so every row gets taps.

Size
----

The plan counted about 40,400 cells by hand at N = 8 and set the block at about 50,000. The first
synthesis (run 01 in ``runs/``) gave 64,429 cells at N = 8 and 60,928 at N = 4, so each offset
costs about 880 cells and no setting reaches 50,000. We build N = 4, the nearest, and the planned
size is corrected to about 61,000 cells. The growth comes from the derotator's four sine tables,
the 16-word skid buffer, the prefix store and the wider peak search, with ASAP7's small
arithmetic cells throughout. No logic was added or removed to move the count.

The outline follows from the placed cell area at 54% starting utilization, counting each flop at
the size of its scan twin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after the scan swap (run 03)
     - 10,192 um2
   * - macros (16 x 702.2 + 4 x 361.2)
     - 12,680 um2
   * - core
     - 204.12 x 205.2 um (aspect 1.005:1)
   * - die, with 2.16 um for the pins
     - 208.44 x 209.52 um

The core is nearly square because the 4 by 4 bank array (four rows of 42 um and four columns of
16.7 um with two 14 um channels) and the input strip fix its south half, and the logic east of
the array fills the rest.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, a macro grid from the macros' M4 pins, and supply
pins on its top layer. The macros draw 28 mW (1.5 mW per 256x64 and 1.0 mW per 128x64) and the
logic an estimated 30 mW, so each rail carries about 85 mA at 0.7 V and may drop 14 mV (2%).
Signals stay on M1 to M7.

Timing budgets
--------------

- B1 at SS: 240 ps of access (218 ps with the 10% derate of a typical-only view), about 80 ps of
  mux, 60 ps of wire, 20 ps of setup, 30 ps of uncertainty and 5% derate, about 440 ps, less the
  macros' early clock.
- Hold buffers stay under 10% of cell area, and we aim at 4%. About 1,200 macro inputs need 58 ps
  of hold at FF, the early macro clock covers about half, and two BUFx2 an input for the rest come
  to about 180 um2. The ``adc_`` inputs, scan links and shift-mode crossings need more, see
  section Hold buffers.
- SLVT is at most 28% of cells. Synthesis maps to LVT and RVT, and only timing repair may use
  SLVT.

Hold buffers
------------

Hold buffers are the instances that hold repair names ``hold*``, counted against the standard
cells without fill and taps. Each is charged to the worst hold path through it over both modes at
SS and FF. Release 1.0 (run 14) held 8,630 of them, 727.0 um2 or 6.55%, where the budget in section
Timing budgets expected about 180 um2 at the SRAM inputs. The causes, and what we changed for
each, are below.

.. list-table::
   :header-rows: 1

   * - Cause (run 14)
     - Buffers
     - Area (um2)
     - Change
   * - ``adc_`` inputs
     - 3,539
     - 319.3
     - capture branch of two levels (section The ``clk_adc`` capture branch)
   * - scan links
     - 2,334
     - 182.7
     - chains stitched again leaf by leaf after the tree
   * - SRAM inputs
     - 1,393
     - 113.7
     - none, beyond the single repair and the trim
   * - crossings and resets (shift mode)
     - 825
     - 68.7
     - ``scan_clk`` repeated to every mux and delayed into ``clk_adc`` and ``clk_reg`` by their
       crossing registers (section Shift mode clocks)
   * - other register paths and ports
     - 539
     - 42.5
     - none, beyond the single repair and the trim

Scan order
~~~~~~~~~~

Stitched by location, 3,969 of 12,132 ``clk_core`` links and 1,659 of 1,875 ``clk_adc`` links
joined flops on different clock leaves, and a link whose capture leaf is later than its launch
leaf needs padding in shift mode. After the clock tree the chains are stitched again. In each
domain the leaves (the nets on the flops' clock pins) are taken from the latest mean arrival to
the earliest, so a link's launch clock is never earlier than its capture clock by more than the
spread inside a leaf. Inside a leaf the flops are walked nearest first. Leaves whose means lie
within 1 ps of each other may trade places, the nearest first, because the flops of one leaf
already spread over several picoseconds; with no such tolerance the scan wire doubled (30 to
63 mm), with it the wire grows to about 36 mm. The chains keep their numbers, domains and lengths
from the first stitch, and a chain that would end on a synchronizer's first stage ends on the
nearest usable flop of its leaf instead. Placement repeaters left driving nothing are removed.

Repair and margin
~~~~~~~~~~~~~~~~~

Hold was repaired at three stages, 15 ps on placement estimates, 10 ps on global routes and 6 ps
on extracted wires, and the estimates then moved. The repair also pads an end for the corner that
binds it with the buffer delay of the other: in run 15 ``adc_data[5]``, short by 123 ps at SS and
76 ps at FF, took seven BUFx4 and three BUFx2, 138 ps at FF, and kept 62 ps at FF and 157 ps at
SS. In run 14 the median buffered path kept 43 ps of hold.

We now repair hold once, in the ECO on extracted wires, after every clock buffer has its final
size, in both modes with both corners loaded. A trim step then removes every hold buffer without
which every end keeps the margin in all four scenes and setup keeps its slack. It removes a
batch, reroutes and extracts the touched nets, and puts back the buffers of any end that falls
short, until a round needs nothing put back. Buffers in series are taken as one chain, so no
slack is spent twice, and buffers on a port's net stay, since sign-off wants a buffer at every
switching port.

The margin is 5 ps. The flow's extraction and sign-off's were seen to differ by at most 2.1 ps at
the worst hold end (run 14: 13.0 ps in the flow, 12.7 ps at sign-off; run 15: 5.5 ps and 3.4 ps),
so 5 ps leaves sign-off at least about 3 ps. The trim keeps a further 5 ps on every end it
touches, because rerouting the same net moved its hold by up to 5 ps on the long SRAM input nets.
The repair's own buffers are routed after it, which moves a few ends by up to a picosecond or two,
so the ECO checks every scene once more on extracted wires, repairs again any end under the
margin, and fails if one still misses.

The SRAM lead is left at the schedule's 30 to 40 ps. A lead near 70 ps would remove some 640
buffers that the trim now leaves at 247, but it needs a wider window than the schedule's.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Run 14
     - Run 17 (release 1.1)
   * - ``adc_`` inputs
     - 3,539
     - 1,129
   * - ``clk_adc`` capture to FIFO entries
     - 0
     - 236
   * - scan links
     - 2,334
     - 15
   * - SRAM inputs
     - 1,393
     - 247
   * - crossings and resets
     - 825
     - 48
   * - other register paths and ports
     - 539
     - 187
   * - total
     - 8,630 (727.0 um2, 6.55%)
     - 1,862 (177.9 um2, 1.69%)

The ``adc_`` inputs still take 5.6 buffers each, which the two cells ahead of the branch (the
port driver and the clock mux, about 80 ps at SS) and the two levels below it set.

Pilot loop latency
------------------

All cycle budgets are taken at the fastest ``clk_adc`` (4.1626 ns), where a carrier's symbol
period is 2,397.7 cycles, and at N = 16. With ``fft_ready`` high, burst k+2 of a carrier then
starts at least 2 x 2,397.7 - 1,752 = 3,043 cycles after burst k. Less the 30-cycle bound on the
pilot loop and the 10 cycles from B0 to ``fft_data``, the pilot correction is in time when the FFT
returns the last pilot within 3,000 cycles of the burst's first word at ``fft_data``.

The budget does not hold when ``fft_ready`` holds burst k back. After a stall of 1,800 cycles
before burst k, burst k+2 starts about 2,991 cycles after burst k, so a last pilot returned 2,999
cycles after burst k's first word gives a correction that applies only from burst k+3.

.. list-table::
   :header-rows: 1

   * - Pilot loop step, last pilot at ``bin_`` to pending increment
     - Cycles
   * - port register, pilot store read, complex multiply, CPE and drift sums
     - 9
   * - request queue and arctangent of the CPE
     - 12
   * - gain product, scaling and increment write
     - 6
   * - total, against the bound of 30
     - 27

B0 to ``fft_data`` takes 10 cycles (read register, eight derotator stages and the port register).
The prefix estimate of a burst is ready 3N+14 cycles after the last word that the burst reads
(word 575 + N/4, N/4 cycles after word 575 leaves ``fft_data``), and its correction at most 18
cycles after that, far inside the same deadline.

The cycles are counted from the one in which the last pilot (bin 1,016) is at ``bin_``, so the
port register is the first of them, to the first cycle in which the carrier's pending increment
holds the CPE correction. The testbench sees only the ports, and a read of INCREMENT through the
register port cannot place that write within a cycle, so we time it with a probe bound into the
block in the simulator's runs of every bench run (``make bench-pilot-loop``). The probe pairs each
last pilot at the port with its symbol's correction, prints the largest count of a run as
``FIGURE pilot_loop_cycles`` and fails any symbol above 30 cycles. A correction that waits for
burst k+1 is counted to the cycle in which it enters the held sum, one cycle before an increment
write, and symbols without a pilot correction (fill-only, prefix estimates out of range, loop off)
are not timed.

RTL freeze
----------

The RTL was frozen at commit 475d1f0, once the testbench passed every run, coverage reached
99.8% of lines and 99.9% of branches, and the first routed layout met setup and hold at SS and FF
in both modes. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and the outline (die 208.44 x 209.52 um at 54% starting utilization) joins the
locked limits. The floorplan keeps that core (204.12 x 205.2 um) for every later netlist.

One change has been made since, at commit 91a0cd8: the settled gate of the rate loop waits for 15
prefix estimates instead of 8, and the rate gain resets to 16 instead of 32. Its reason is review
row R1, where the rate word went up to 47 ppm beyond its span in acquisition in the model and
34 ppm in the testbench, against the bound of 10 ppm in section Rate word swing.

Release 1.2 ECO
---------------

Release 1.2 lets firmware clear a carrier's error counts by a write to ERRORS c (interface notes,
section Register port). The change came after the layout of release 1.1 was signed off, so it was
made as an ECO on that database, with the RTL, bench and model changes kept as patches applied to
copies and the release 1.1 sources left as they were. Its patches, patch stage, sign-off
configuration and make include are at commit 0f08044, from which release 1.2 is rebuilt. Release
2.0 takes the change into the source (section Release 2.0).

Release 1.1 holds no spare cells, so the patch places new cells in free sites next to the
register file and the base layers change with it. It is not a metal-only change.

The patch
~~~~~~~~~

The counts are plain flops with a synchronous reset folded into their next state, so clearing a
count is an AND of each bit's next state with its field's keep signal. The clear then wins over
an event and over the saturation hold, and reset still gives 0. The stage finds the 128 count
flops and the bridge's access registers, which drive the register file directly, by name, and
builds the decode from the registers' inverted outputs. The patch is written once, as a
gate-level script, and the patched RTL is never placed.

The bridge raises its access strobe for exactly one ``clk_core`` cycle per access, and its access
registers are ``clk_core`` registers, so each clear lasts one cycle and every new path stays inside
``clk_core``. The count flops sit behind the register file's clock gate, whose enable includes any
access, so a write opens the gate in the cycle of its clear. The new cells are RVT, which leaves
the SLVT share as it was.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Count
   * - write of any ERRORS c (address bits 11:7, 4:0, valid, write)
     - OR4x1, INVx1, 2 AND4x1, AND3x1
     - 5
   * - carrier c (address bits 6:5)
     - 2 INVx1, 4 AND3x1
     - 6
   * - nonzero byte of the written word
     - 8 AND4x1, 4 NAND2x1
     - 12
   * - keep signal of each count (carrier and byte)
     - 16 NAND2x1
     - 16
   * - next state of each count bit
     - 128 AND2x2
     - 128
   * - total
     -
     - 167

The new cells go first to the mean place of the cells they connect, fill within 4 um and three
rows of those places is removed, and the detailed placer moves only the new cells, since every
start cell is locked. Only the touched nets lose their wires: the 167 new nets, the 128 next-state
nets whose flop moved to an AND gate, and the 46 register outputs that gained a load.

In a first trial the router pushed five other nets aside to reach the new cells' pins, one of
them a clock leaf net of the register file, although those nets were marked dont_touch. Every
other net whose wire comes within 5 um of the patch (7,925 nets) is therefore held while the
router works: its wire is set aside and its shapes become special wires, which the router keeps,
and its M1 and M2 shapes block the new cells' placement, so that their pins stay reachable. The
wires are put back as they were once the route ends. The stage then compares every net's wire
with its start, and fails if a clock net has moved.

Targets
~~~~~~~

The ECO's sign-off configuration holds it to the size of the patch:

- ``cells_added`` at most 175: the 167 cells and up to 8 buffers or resized cells of repair on
  the new logic.
- ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0: no start cell goes, moves or
  changes its size. Fill is not counted.
- ``nets_rerouted`` at most 341: the touched nets and no other.

Repair and checks
~~~~~~~~~~~~~~~~~

After routing, the stage extracts the wires and times every scene. Slew, load and hold repair
then run with every start cell and net held, so they can only size or buffer the new logic, and
any cell they add is placed and routed as the patch was. The stage fails if a scene's setup or
hold slack is negative, or if the patch's own ends keep less than the flow's 5 ps hold margin.
Raising that margin to 60 ps in a trial gave 36 repair buffers on the patch and no other change,
and 1,000 ps failed the stage as it should. The flow's finishing stage then fills the sites that
the patch left free, checks routing and writes the final database, DEF, netlists and GDS.

Timing of the ECO
~~~~~~~~~~~~~~~~~

In run 17 sign-off read the worst hold at SS as +3.3 ps on ``bin_data[13]``, where the last check
of the flow's ECO stage read 14.6 ps. We timed the release 1.1 database in the layout tool with
every cause below handled, and then with each undone alone. The causes do not add up, since each
moves the pick of a reference register among near ties.

.. list-table::
   :header-rows: 1

   * - Reading of func SS hold on the release 1.1 database
     - ps
   * - sign-off, run 17
     - 3.3
   * - OpenROAD, one scene a session (the ECO stage's timing below)
     - 3.3
   * - layout tool, every cause handled
     - 5.5
   * - the same with the layout tool's own extraction
     - 12.8
   * - the same with the SDC read before extraction
     - 8.3
   * - the same with two corners in one session
     - 4.0
   * - the same with the SRAM clock pins in the mean
     - 4.9
   * - the flow's finishing stage
     - 15.5
   * - the flow's ECO stage, with its pick from the first routed database
     - 14.6

The four causes lie in frozen scripts or in the layout tool itself:

- Extraction. The layout tool's own extraction gives 58.7 pF on the signal nets against 53.9 pF
  from OpenROAD's, which sign-off uses, and spreads it differently along the wires. The east
  port branch then arrives about 11 ps early at SS. Undoing this alone reads SS hold 12.8 ps.
  The via resistances are the same in both (the platform's RC script).
- Reference registers. The SDC picks each port budget's reference register when it is read. The
  ECO and finishing stages read it before extraction, with two corners loaded, and the ECO stage
  keeps the pick it made on the first routed database. The layout tool's own version of the
  pick also counts the 20 SRAM clock pins, which sign-off leaves out. Either moves the pick among
  registers whose early arrivals differ by a few picoseconds, so hold moved by up to 5 ps.
- Output budgets. The layout tool times an output against its reference register as if that
  register captured the data, with clock-path credit. Sign-off's timer takes the plain arrival,
  so the flow read TT setup 10 ps low on ``rate_word``.
- Clock gates in shift mode. With the gates' test enable held high, OpenSTA passes no edge
  through the gate views' arcs under their when conditions, and the gated registers drop out of
  the mean arrival and out of timing. Sign-off reads the views without those conditions.

None of these was changed in the frozen scripts. The ECO stage instead reads its final database
the way sign-off does: OpenROAD extracts the DEF with the platform's via resistances, and times
each scene in a session of one corner, with the parasitics read before the SDC and the
sequential views copied without the gates' when conditions. On the release 1.1 database this
reads all twelve worst setup and hold figures equal to sign-off's to 0.1 ps. make signoff prints
the ECO stage's figures beside the ECO sign-off's and fails above 2 ps. The 5 ps hold margin of
the flow's own repair rests on a difference of at most 2.1 ps between the flow's reading and
sign-off's (section Hold buffers). Run 17 showed 11 ps at SS for the reasons above, which is why
sign-off kept only 3.3 ps. The frozen flow keeps the margin. The ECO stage's repair of its own logic
runs in the layout tool, but the patch's ends keep at least 54 ps of hold there, far more than
these differences.

Release 2.0
-----------

Release 2.0 is a new base layout of the block in the same outline. Its RTL takes release 1.2's
ERRORS clear as base behaviour and gives ID a revision field, and its layout holds spare cells, so
that later changes can be made in metal alone. The flow's last hold repair and its final timing
read the layout as sign-off does, and the clock trees close three findings of release 1.1. Every
RTL change after the freeze needs a reason: here they are the release 1.2 change and design review
row E10.

Revision field
~~~~~~~~~~~~~~

ID reads 0x0AFC0002. Its low byte is the revision, taken from eight bits in the register file
(``u_regs.u_file.u_revision``), and each bit is driven by one cell of a pair, a TIEHIx1 and a
TIELOx1, whose other cell drives nothing. Synthesis and the layout hold all 16 cells as
dont_touch, so neither removes the unloaded cell, and equivalence proves the eight bits as the
constants of the RTL, which instantiates the same cells.

The spare step after the first global placement puts each pair abutting in one row, at the free
sites nearest the cell that reads the bit, fixed and dont_touch, with the net of the used cell
dont_touch as well, so no repair buffers it or moves the cells apart. A later revision moves a
bit's net from one cell's output pin to its partner's. Both pins are on M1, so such a change
rewrites M1, V1 and the bit's wiring on M2 and above, and no base layer. The floorplan check asks
for exactly 16 such cells at the right masters, each pair abutting, fixed and dont_touch, with its
reader no more than 20 um away.

make signoff rehearses such a change on the final database (``revision-flip``): bit 0 is moved to
the other cell of its pair and only its net is routed again. The flipped DEF must match the final
one in every component and every other net, and its netlist must prove equal to the RTL with
revision 0x03 and be refuted against 0x02 at ``reg_rdata[0]``.

Spare cells
~~~~~~~~~~~

Release 2.0 must take a fix in metal alone, so the layout carries groups of spare cells spread
over every unit in proportion to its logic. Each group is a small cluster that a metal-only change
can build a few gates and a register from:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - AOI
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - OAI
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - XOR
     - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1

The kit has no two-input mux in the cells that we use, so the XOR stands in for it. XOR2x2 is
smaller than XOR2x1 in this kit (0.594 against 0.648 um wide). A group is 13 cells and 1.735 um2.
The groups in the input strip hold no flops, so they are 11 cells and 1.006 um2 (see below).

Every cell is named ``spare_<unit>_<group>_<kind>_<n>``, with the unit without its ``u_`` and
the group numbered from 00 within its unit (``spare_pilot_03_nand2_1``), so
``get_cells spare_*`` finds them all and ``spare_pilot_03_*`` one group.

Count
^^^^^

We aim at 1.5% of the standard-cell area, the middle of the usual 1 to 2%. At global placement
the cells cover 9,960 um2, so 0.015 x 9,960 / 1.735 gives 86 groups. Each unit gets its share of
the 86 by cell area, with the largest remainders rounded up:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Share
     - Groups
   * - ``u_prefix``
     - 3,241.7
     - 32.5%
     - 28
   * - ``u_pilot``
     - 1,364.0
     - 13.7%
     - 12
   * - ``u_estimator``
     - 1,307.0
     - 13.1%
     - 11
   * - ``u_derotator``
     - 1,296.0
     - 13.0%
     - 11
   * - ``u_input``
     - 951.9
     - 9.6%
     - 8
   * - ``u_buffer``
     - 771.9
     - 7.7%
     - 7
   * - ``u_fft_port``
     - 535.2
     - 5.4%
     - 5
   * - ``u_regs``
     - 492.4
     - 4.9%
     - 4

That makes 1,102 cells (156 of them flops) and 143.4 um2, which is 1.44% of the cells at global
placement and 1.41% of those at placement. Synthesis keeps the unit in the names of registers,
clock gates, macros and kept cells only, so every other cell is given to the unit whose named
cells it feeds, found by a search backwards from them, and a cell that feeds none joins the unit
that drives it. The two clock muxes and the reset synchronizers fall to a neighbour this way,
which moves no share by more than a few cells.

Places
^^^^^^

The spares are placed after global placement, so that each unit's cells already show where the
unit lies. Its region is where it holds at least half of the cell area within 10 um each way.
Its area there is cut into as many parts as it has groups, and each group stands at the centre of
the unit's cells in the 10 um square nearest the middle of its part, one group to a square. The
cells of a group take the free sites nearest that point, none on a tap, a fixed cell or a macro
halo. They are then fixed (FIRM in the database, FIXED in the DEF), so the placement that follows
works around them and no later repair or legalization moves them. Spares of other units never
enter the input strip, and those of ``u_input`` stay inside it.

Placement is repeated from scratch after the scan stitch, so the units settle a little
differently around the fixed groups. At placement the least share of a group's unit around it
was 40%. The floorplan check asks for 25%.

Ties, dont_touch and flops
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each group's TIELO drives every input of the group, the flops' D pins included, and nothing
else. Its net is dont_touch, because repair would otherwise split it for its fanout of 23 pins
(RSZ-9918 reports the 86 tie outputs that it left so). The outputs drive nothing. All
combinational spares and the tie cells are dont_touch.

The spare flops are not dont_touch, so that the clock-tree stage can take them off and hang them
on leaves, and they are clocked and scanned like every other ``clk_core`` flop:

- When they are created their CLK pin joins the ``clk_core`` root at the output of the clock mux.
  The clock-tree stage takes them off while the tree builder runs and then hangs each on the leaf
  of the nearest ungated ``clk_core`` flop. Left on the root, the 78 far-flung pairs drew the tree
  out and made every flop about 17 ps later (run 21), past the 350 ps window. The own clock check
  reads them with every other ``clk_core`` sink.
- SE joins ``scan_en``. The stitch after global placement puts them in the ``clk_core`` chains,
  and the restitch after the tree takes them leaf by leaf (section Scan order). The five
  ``clk_core`` chains hold 12,288 flops, 156 more than before.

A metal-only change that uses a spare flop moves its D pin from the tie net to the new logic and
takes QN to its new loads. QN keeps driving the next flop's SI, and CLK and SE stay as they are, so
the chains, their lengths and the clock tree are unchanged. QN is the inverted state, as on every
scan flop of the kit.

The input strip is clocked by ``clk_adc`` through the hand-built two-level tree (section The
``clk_adc`` capture branch). A spare flop there would either need a leaf of that tree, which the
tree step does not build for it, or hang a ``clk_core`` leaf among the capture registers. The
strip's eight groups therefore hold only combinational spares. A register needed in the input
stage can use a flop of a ``u_buffer`` group next to the strip.

Figures and checks
^^^^^^^^^^^^^^^^^^

Utilization and cell counts include the spares and give them apart:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Spares
     - Utilization
     - Without spares
   * - placed
     - 64,352 (10,289 um2)
     - 1,102 (143.4 um2, 1.41%)
     - 54.8%
     - 54.5%
   * - final (run 24)
     - 67,386 (10,693 um2)
     - 1,102 (143.4 um2, 1.36%)
     - 55.8%
     - 55.5%
   * - final (run 26)
     - 67,412 (10,694 um2)
     - 1,102 (143.4 um2, 1.36%)
     - 55.8%
     - 55.5%

The own cell check on the final database gives these figures, and passes when every group is
whole, at its masters and fixed, and the spares lie within 1 to 2% of the other cells. No spare or
revision cell moves, changes master or loses dont_touch from placement to the final database.

The floorplan check counts the groups of each unit and checks, on the placed database:

- each unit's count is within one group of its share of the cell area, the groups are numbered
  without gaps, and the spares are 1 to 2% of the other cells;
- every group has an inverter, NAND2, NOR2, AOI, OAI, XOR or XNOR, buffer and tie, and a scan
  flop outside the input strip and none inside it;
- every input other than a flop's CLK, SE and SI is on its group's tie net, the outputs drive
  nothing but a flop's next SI or ``scan_out``, all but the flops are dont_touch, and the flops
  are clocked by ``clk_core``;
- every spare is fixed on a row site with the row's orientation and overlaps no cell, each group
  fits in 10 by 10 um on the right side of the strip's edge, and its unit holds at least 25% of
  the cell area within 10 um each way of its centre.

To show that the check catches a bad database, ``FLOORPLAN_FAULT`` spoils the placed database in
memory before the checks run, and the check must then fail:

.. list-table::
   :header-rows: 1

   * - ``FLOORPLAN_FAULT=``
     - Change
     - Result
   * - ``group_moved``
     - ``spare_regs_00_*`` 40 um east
     - ``spare_places`` FAIL, 23 problems (overlaps, region)
   * - ``group_removed``
     - ``spare_fft_port_00_*`` deleted
     - ``spare_groups`` FAIL (group 00 missing), ``scan_chains`` FAIL
   * - ``pair_split``
     - ``gen_bit[3].u_tie_low`` 5 sites east
     - ``revision_pairs`` FAIL (bit 3 does not abut)

For example ``FLOORPLAN_FAULT=pair_split make floorplan_check``. The database on disk is never
changed.

Timing as sign-off reads it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the flow's ECO stage repaired hold with a 5 ps margin on its own reading, and
sign-off then read 3.3 ps at SS (section Timing of the ECO). The four causes lie in the layout
tool's extraction and timer, so the release 1.2 ECO timed its database in OpenROAD instead, one
scene a session, and that reading equalled sign-off's in all twelve figures.

Release 2.0 adds a hold-fix stage after the ECO stage. It writes the routed database as DEF,
extracts it in OpenROAD with the platform's via resistances, and times each of the six scenes in
a session of its own, with the parasitics read before the SDC and the clock gates' views without
their when conditions. Every end whose hold is under 5.5 ps in any scene takes a BUFx2 on its
data pin, unless its setup slack is under 40 ps, and only the new buffers are legalized and their
nets routed. The stage then times the layout again, for at most three rounds, and fails if an end
is still short. The half picosecond above the 5 ps margin covers the 0.1 ps between this reading
and sign-off's and the change that fill makes. On the release 1.1 routed database the stage
buffered four ``bin_`` inputs of the pilot port in one round and raised func SS hold from 3.3 to
6.2 ps. On the release 2.0 database (run 24) the ECO stage's own repair already left every end at
5.5 ps or more on this reading, so the stage added nothing. In run 26 it found six SRAM data
inputs of the pilot stores at 4.4 ps at FF; routing their buffers spoiled two ends (-1.2 ps), which
the second round mended, and the third reading found none under the margin (6.0 ps).

The flow's final figures are the same timing of the final DEF, which fails on negative setup or on
hold under 5 ps in any scene. make signoff prints them beside sign-off's and fails if any of the
twelve differs by more than 2 ps.

Release 2.1 ECO
---------------

This section describes release 2.1 as built at commit b9aa0e7, where its ECO stage, patches and
sign-off configuration are. From release 2.2 its function is in the source.

Release 2.1 changes two register values on the signed-off release 2.0 layout. CONTROL resets to
0x0 instead of 0x7, so that no loop acts on the reset gains before firmware has written GAINS and
RATE, and a reset of ``rst_core_n`` alone leaves every loop off until firmware enables it again.
ID reads 0x0AFC0003. Both are made in metal on the release 2.0 routed database, from its spare
cells and a revision pair. No cell is added, removed, moved or resized, and the base layers stay
as they are. The RTL, bench, model and unit-test changes are patches in ``eco/`` that make
applies to copies, so the committed sources still rebuild release 2.0.

The figures in this section come from the ECO stage's queries on the release 2.0 final database
of run 26, and from trial 27a, which ran the stage on that database. Run 28, which rebuilt release
2.0 from a clean checkout and made the ECO on it, gave the same figures.

The ECO is drawn for that database and no other. make signoff rebuilds release 2.0 from its
commit, and the ECO stage first compares the rebuilt final DEF with run 26's by its MD5, kept in
``eco/release_2_0_def.md5``, and fails on any difference. Two builds of the release 2.0 commit
(trial B of run 25 and run 26) wrote the same DEF to the byte. The stage finds the registers,
gates, reset net and spares by query, so the net names in the tables below are only read, never
used by a script.

A CONTROL write that is raised before ``rst_core_n`` is asserted and not yet taken by the core is
performed after the reset ends (interface notes, section Register port). The loops then come on
with the reset gains unless firmware wrote GAINS and RATE first. Firmware that resets the core
must therefore rewrite GAINS and RATE ahead of CONTROL, and must not leave a CONTROL write in
flight across the reset. The bridge is not changed in this release.

Next state in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``loop_enable`` bit is an SDFHx1 scan flop. Synthesis gave each D input an AO221x1, which
computes A1 A2 + B1 B2 + C:

.. list-table::
   :header-rows: 1

   * - Register
     - D net
     - Gate
     - A1
     - A2
     - B1
     - B2
     - C
   * - ``loop_enable[0]``
     - ``_043482_``
     - ``_093051_``
     - ``_043481_``
     - ``_019116_``
     - ``_017026_``
     - ``_043480_``
     - ``net3626``
   * - ``loop_enable[1]``
     - ``_043483_``
     - ``_093052_``
     - ``_043481_``
     - ``_019117_``
     - ``_017027_``
     - ``_043480_``
     - ``net3626``
   * - ``loop_enable[2]``
     - ``_043484_``
     - ``_093053_``
     - ``_043481_``
     - ``_017540_``
     - ``_017028_``
     - ``_043480_``
     - ``net3626``

A1 is low on a CONTROL write or in reset, A2 is the register's own value, B1 the written bit, and
B2 is high on a CONTROL write or in reset. C is the core reset, high in reset. ``net3626`` is the
last net of a chain of inverters that starts at the two AND2 gates of ``u_core_reset_sync``'s
second stage and the inverted ``test_mode``, and it drives 16 pins. With C high, D is 1, which is
the reset value 0x7.

New logic
~~~~~~~~~

The new reset value needs D AND NOT C at each register. We write it as NOR2(C, NOT D): an
inverter on the old next state and a NOR2 of its output with ``net3626``, two cells a register
and six in all. Out of reset the NOR2 gives the old next state, and in reset it gives 0. The
AO221 gates are not touched. Rewiring their B2 and C pins would need only two shared cells, but
it changes six pins of existing gates, and the two-cell form keeps the whole change in spares.

Each register takes the nearest free inverter and NOR2 of any spare group, measured between cell
centres, in bit order. A spare is free while every input is on its group's tie net.

.. list-table::
   :header-rows: 1

   * - Register
     - Inverter
     - Distance (um)
     - NOR2
     - Distance (um)
   * - ``loop_enable[0]``
     - ``spare_regs_03_inv_1``
     - 9.67
     - ``spare_regs_03_nor2_1``
     - 8.67
   * - ``loop_enable[1]``
     - ``spare_regs_03_inv_0``
     - 11.39
     - ``spare_regs_03_nor2_0``
     - 11.47
   * - ``loop_enable[2]``
     - ``spare_estimator_04_inv_1``
     - 14.90
     - ``spare_estimator_04_nor2_0``
     - 16.55

Group ``spare_regs_03`` holds two inverters and two NOR2 and serves bits 0 and 1. The other register file
groups lie 27 to 39 um away, so bit 2 takes the estimator's group ``spare_estimator_04``, which
lies between. The list is kept in ``eco/control_reset_spares.txt``, and the ECO stage fails if
its choice differs from it.

ID's revision byte goes from 0x02 to 0x03, so only bit 0 changes. Its net ``_018259_`` moves from
``gen_bit[0].u_tie_low`` to the abutting ``gen_bit[0].u_tie_high`` (section Revision field).

Nets and layers
~~~~~~~~~~~~~~~

The change touches 13 nets, and only these are routed again:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Change
   * - ``_043482_``, ``_043483_``, ``_043484_``
     - 3
     - old next state, now to an inverter instead of the register
   * - ``eco_loop_enable_<bit>_next_n``
     - 3
     - new, inverter to NOR2
   * - ``eco_loop_enable_<bit>_next``
     - 3
     - new, NOR2 to the register's D
   * - ``net3626``
     - 1
     - the reset, three NOR2 inputs more
   * - ``spare_regs_03_low``, ``spare_estimator_04_low``
     - 2
     - tie nets, nine inputs fewer (six and three)
   * - ``_018259_``
     - 1
     - revision bit 0, to the other cell of its pair

The pins of every cell are on M1. ``net3626`` gains loads, so its whole wire is routed again, and
its release 2.0 wire runs up to M6 (11.95 um on M6, six V5 cuts). The change may therefore use M1
to M6 and V1 to V5. M7 to M9, V6 to V9 and every base layer stay as they are. In trial 27a the
new wiring used M2 to M5, and ``net3626`` grew from 56.7 to 89.3 um.

The router moves wires of other nets aside where a new one needs room, even when those nets are
dont_touch (section Release 1.2 ECO). Every other net whose wire comes within 5 um of a touched
pin or of a touched net's old wire is therefore held as a special net while the 13 are routed, and
put back as it was afterwards. In trial 27a that held 3,813 nets.

ASAP7's LEF gives no antenna rules, and sign-off's antenna check has nothing to judge (design
review row V15). A change that needed a diode could not be made from the spares, which hold none. The stage then compares every cell's master, place and
orientation and every other net's wire with the start, and fails on any difference.

Timing
~~~~~~

The new cells lengthen every path into the three D inputs but one: the reset now reaches D
through the NOR2 alone instead of through the AO221, so that path may get shorter. The reset net's
extra load and wire also reach its other 14 pins. The ECO stage's timing reads the ECO's final DEF as sign-off does (section Timing as
sign-off reads it): OpenROAD extracts it and times each scene in a session of its own. It fails on
negative setup, or on hold under 5 ps, in any scene. This closes design review row V7 for this
stage. It also reports, in every scene, the worst setup and hold at the three D inputs and on
every path through the reset net, and fails on the same bounds. In trial 27a:

.. list-table::
   :header-rows: 1

   * - Reading
     - func SS setup (ps)
     - func FF hold (ps)
   * - D inputs, release 2.0 (run 26)
     - 409.3 to 410.0
     - 60.2 to 60.5
   * - D inputs, trial 27a
     - 325.4 to 338.9
     - 84.0 to 92.0
   * - through the reset net, release 2.0 (run 26)
     - 234.6
     - 115.7
   * - through the reset net, trial 27a
     - 211.1
     - 126.9

No repair is planned. Should an end fall short, a repair may use only spares (a BUFx2 of a
nearby group), routed as above. Each such buffer splits a net, so the goal on rerouted nets would
then rise by one a buffer, and by one for each further group whose tie net loses an input, with
the reason written beside the goal.

If the spares cannot carry the change, because a group near the register file lacks the cells or
the router cannot reach them inside the held wiring, release 2.1 is not made by adding cells. The
plan then states what the next base lacks, which here would be a second register file group
within 10 um of the control registers, and the change waits for that base.

Function
~~~~~~~~

The RTL patch changes the reset value of ``loop_enable`` to 3'b000 and the revision to 0x03. The
bench patch expects CONTROL 0 and ID 0x0AFC0003, and enables the loops by a CONTROL write after
each reset in every run that exercises them. The write goes out as traffic starts, so the
recorded rate figures stay those of release 2.0. New checks cover the change:

- an access in the first cycle after ``rst_core_n`` ends reads CONTROL 0 (``reset_traffic``,
  ``reset_idle``);
- after a reset of ``rst_core_n`` alone in mid-traffic, CONTROL reads 0, and over 18 bursts a
  carrier with 30 ppm of drift sees no INCREMENT and no ``rate_word`` change, until CONTROL is
  written and the loops act as the model expects (``reset_traffic``, and ``reset_loops`` within
  ``reset_idle``);
- a reset of ``rst_adc_n`` or ``rst_reg_n`` alone leaves a nonzero CONTROL as firmware wrote it
  (``reset_idle``).

The model starts with the loops off and turns them on by a CONTROL write, and the register file
unit test expects CONTROL 0 and ID 0x0AFC0003. The patched bench was seen to fail on the release
2.0 RTL at each new check.

Checks
~~~~~~

- The floorplan check runs on the ECO's final database with the list of used spares. Their
  inputs and outputs are exempt from the tie and load rules, and every other rule still holds, so
  a moved or removed group fails as on release 2.0.
- Sign-off's configuration ``quesnel_afc_eco`` includes the same locked limits. Its ``[frozen]``
  table starts at the release 2.0 final DEF and keeps ports, pins, pin order, outline, base layers
  and the clock tree, and M7 to M9 and V6 to V9 as its unchanged layers. Its goals are 0 cells added, removed, moved or
  resized, and at most 13 nets rerouted.
- Sign-off proves the ECO's netlist equal to the patched RTL and to the patched RTL's synthesis.
  An own check proves it equal to the patched RTL by the equivalence checker, and shows it refuted
  against the release 2.0 RTL at the ``loop_enable`` registers and ``reg_rdata[0]``.
- make signoff builds both releases and runs sign-off and every own check on both databases. It
  prints the ECO stage's timing beside the ECO sign-off's in every scene and fails beyond 2 ps.
- The revision rehearsal runs on the ECO's database too, with bits 0 to 2 moved as revision 0x04
  would need.

Release 2.2
-----------

Release 2.2 is a new base layout with release 2.1's function in the source: CONTROL resets to
0x0 and ID reads 0x0AFC0003. It is laid out at ``clk_core`` 1.0 ns as release 2.0 was, with the
spare cells and the revision field (revision 0x03). The release 2.1 ECO stage and its patches are
no longer needed and stay at commit b9aa0e7. Nothing in this release is changed for speed.

Clock ratios
~~~~~~~~~~~~

The bench takes the periods of all three functional clocks from plusargs (``+period_ns``,
``+adc_period_ns``, ``+reg_period_ns``), with the specification's as defaults, and runs the twelve
sign-off runs again at ``clk_core`` 0.833 ns and with ``clk_adc`` at both ends of its steering
range (``make bench-periods``; CI runs the 0.833 ns setting). The first runs at 0.833 ns failed in
``registers``, ``errors`` and ``reset_traffic``, and the rate tracking figures read 0:

.. list-table::
   :header-rows: 1

   * - Run
     - Cause
     - Assumed one ratio
   * - ``errors``
     - A bin 0 that cut a symbol short did not start the next symbol, so a cut cost two
       measurements (design review K1). At 1.0 ns the bench stopped reading PILOT before that
       burst's bins returned.
     - the design (the fault is the same at any ratio) and the bench's read window
   * - ``registers``
     - Write landing times and the clear sweep were timed from the request in ns, which is fixed
       only with ``clk_reg`` locked to ``clk_core``. They are timed from the first ``clk_core``
       edge that can take the request, and the sweep's trains are placed against chosen
       ``clk_reg`` edges.
     - the bench
   * - ``reset_traffic``
     - The carriers' marks were 144 words apart, which at 0.833 ns leaves no burst whose word 530
       is clear of marks at the reset's edges, so the run drifted to its last burst.
     - the bench
   * - rate figures
     - Sign-off keeps the first run that prints a figure, ``offset_pos``, which injects no drift.
     - the bench
   * - ``reset_phases`` (``clk_reg`` 7.1 ns)
     - The bound of 24 ``clk_core`` cycles for ``reg_ack`` during a core reset assumed ``clk_reg``
       at four ``clk_core`` cycles (design review K2).
     - the bench and the interface notes
   * - ``backpressure`` (0.833 ns, ``clk_adc`` 4.1626 ns, simulator only)
     - The first bins fell within the bench's band of doubt at the end of the 4,096-cycle
       discard window.
     - the bench

The tolerances and spacings that depend on a period are derived from the periods as simulated
(Tc, Ta and Tr for ``clk_core``, ``clk_adc`` and ``clk_reg``):

- A register write takes effect at a fixed edge, E+2, where E is the first ``clk_core`` edge
  following the ``clk_reg`` edge that samples ``reg_req`` (interface notes, section Register
  port). The clear sweep times each event from E, so an event is counted after the clear exactly
  when its offset reaches the clear's threshold T, and the lost and counted events must leave an
  interval low < T <= high. An event surely met the clear when its offset lies in [high - Tc,
  low].
- ``reg_ack`` may be seen high during a core reset for at most 4 + floor(4 Tr / Tc) ``clk_core``
  cycles: the core clears its level at the third core edge, the bus side may have sampled it just
  before and raises ``reg_ack`` two ``clk_reg`` edges later, and it falls two ``clk_reg`` cycles
  after the master drops ``reg_req``. Core resets are swept across a transfer in steps of Tc over
  max(48, ceil(12 Tr / Tc)) cycles.
- In ``reset_traffic`` the core reset starts at word W = 530 of a burst of carrier 3, which starts
  L = 27 cycles after the symbol's last word, and carrier 0's mark must fall D = 10 words into the
  reset. The marks are S = floor((576 - D - (W + L) Tc / Ta) / 3) words apart: 144 at 1.0 ns and
  151 at 0.833 ns. Register accesses are held from word W - ceil(10 Tr / Tc).
- A bin 0 returned within 8 cycles of the end of the 4,096-cycle discard window is in doubt. The
  first bins return about (first mark + 576) Ta / Tc + 576 / r + 16 cycles after the release (r
  the share of cycles with ``fft_ready`` high), so the FFT model holds such a bin until the band
  has passed, at most 15 cycles.
- In ``errors`` the returns take 512 / 0.75 cycles each, four a symbol, against a symbol period of
  576 Ta / Tc cycles, so at 1.0 ns they fall about 335 cycles a symbol behind. PILOT is read until
  the burst after the cut one has been read.

The simulator rounds each half period to 1 ps, so 0.833 ns runs at 0.834 ns and 4.1707 ns at
4.170 ns, where ``clk_adc`` is locked 5:1 to ``clk_core``. The reference model steps one symbol at a
time and has no clock period.

Layout
~~~~~~

The flow is release 2.0's, with these changes:

- The ``clk_core`` synchronizers' first stages are set on their second stages once the tree
  stands, on the same leaf (section Synchronizer placement), so all eight pairs abut.
- A spare group that the final placement leaves without its unit's cells around it is moved to
  the nearest place where its unit holds half the area, onto free sites. Derotator group 10 had
  been left in whitespace with none of its unit within 10 um. A first version legalized the moved
  groups, which shifted a few clock sinks, and the tree builder then built a tree 40 ps later.
- The tree builder moves the clock mux to the middle of its sinks and buffers the wire from the
  pin, and it left that buffer 27 um along the south edge. The buffer is now set on the free site
  nearest the pin, which took 28.8 ps off the tree stage's late arrival at the east port branch
  (378.6 to 349.8 ps).
- The ECO stage still aims the east port branch at the flop mean. With the port buffer far from
  the pin, the resynthesized design's tree put the flop mean at 323.2 ps nominal and the branch
  at 320.4 to 324.8 ps, outside its window. A trial that held the aim to 290 to 310 ps read those
  figures on the ECO stage's own extraction, whose late arrivals lie about 100 ps above the own
  check's nominal ones and do not scale with them (408 ps against 323.2 and against 308.0 ps in
  two trees), and it put the branch at 265.1 to 278.8 ps, so it was dropped.
- Every figure of the constraints that depends on a period comes from one variable per clock.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz speed grade keeps the function, registers, ports, macros, outline and targets of
release 2.2 and runs ``clk_core`` at 0.833 ns. Its baseline is the RTL of commit 401dad4, which
holds release 2.1's function and the pilot correlator fix of commit 8faaf61 (a bin 0 that cuts a
symbol short also starts the carrier's next symbol). Every crossing and asynchronous input is
bounded at one ``clk_core`` period, 0.833 ns, as the speed grade's locked limits state. The port
budgets of the interface notes stay as they are in picoseconds, so at the shorter period they leave
less time inside the block. ``clk_adc``, ``clk_reg`` and ``scan_clk`` keep their periods.

This section plans the speed grade from measured paths. It was written before any RTL or layout
change for it, and every timing figure below is an estimate, because it rests on placement or on
the release 2.0 layout timed at the new period, and the SRAMs have typical views only. Release 3.0
built the speed grade, and section Release 3.0 gives where the result departs from this plan.

Dependencies
~~~~~~~~~~~~

Two results of this release come before any RTL or layout change of the speed grade.

- Function at 0.833 ns. One RTL serves both grades, and this release's bench at ``clk_core``
  0.833 ns is the proof that the function holds at the new clock ratio. ``make bench-periods``
  runs every bench run at ``clk_core`` 0.833 ns and with ``clk_adc`` at both steering ends, each
  as a sign-off bench run, and CI runs the 0.833 ns setting on every submission
  (``bench_core_0833``). An RTL fault at this ratio has been found once already (commit 8faaf61),
  so the speed grade's RTL changes (the pilot store read register and any split below) go in only
  with all of these runs passing on them, ``reset_traffic`` included.
- Synchronizer placement. The speed grade abuts all 40 synchronizer pairs, the ``clk_core`` pairs
  included, and gives its tree an insertion target that keeps the windows (section Synchronizers
  below). This release lays out the ``clk_core`` reset synchronizers abutting if its tree stays
  inside its windows, and the speed grade starts from that placement.

Release 2.2 sets the ``clk_core`` first stages on their second stages once the tree stands
(section Synchronizer placement), so all eight single-bit pairs abut while the tree builder still
sees global placement's sinks. With the port buffer set beside the pin (section Release 2.2), its
tree put the flop mean at 308.0 ps nominal at SS and the latest flop at 332.9 ps (run 30, trial
E), inside the 200 to 350 ps window. The speed grade starts from that flow; the 32 Gray pointer
pairs are not moved yet.

Readings
~~~~~~~~

Two readings are used throughout, and ``make speed-paths`` rebuilds every table below from them.
It times a database at SS at 833 ps, at 1,000 ps, and at 833 ps with SLVT swapped in memory on
every LVT or RVT cell with an output below each margin of ``SPEED_SLVT_MARGINS``, and sorts every
end within 700 ps of failing into a class by its start and end. ``SPEED_PATHS_DB`` names the
database.

- The speed grade placement: the netlist of commit 401dad4 synthesized at 1.0 GHz (``make
  synth``), placed again with the speed grade's constraints (``make speed-place``) and timed with
  ideal clocks, 5% derates, 10% on the SRAMs, 30 ps of uncertainty and the placement's wire
  estimates, by ``make -j 2 speed-paths SPEED_SLVT_MARGINS="0 30 60"``.
- Run 26 at 833 ps: the release 2.0 final DEF of run 26 (which run 28 rebuilt to the byte at
  commit b9aa0e7), with the flow's extraction and its built tree (propagated clocks), timed against
  the speed grade's constraints by ``make -j 2 speed-paths
  SPEED_PATHS_DB=build/backend/final/quesnel_afc.def SPEED_SLVT_MARGINS="0 30"``.
  ``SPEED_PATHS_TIMING`` names the folder of the flow's final timing on that DEF (``make
  flow-timing``), which holds the extraction and the clock gates' views. On a final DEF the target
  also reads the synchronizer pairs and the hold in both modes at SS and FF. Its logic was
  repaired for 1.0 GHz, so it shows what the present tree and wiring cost at the new period.

Both readings are recorded as run 29.

Constraints
~~~~~~~~~~~

The functional constraints take each clock's period from one variable set next to its
``create_clock``, and derive every figure that depends on a period from it. The speed grade's
constraints (``constraints/func_1g2.sdc``) set ``clk_core``'s period to 833 ps, read the
functional ones and add the clock-path slew limit, so the flow and sign-off can take the speed
grade without an edit and without a new synthesis. When the periods became variables (commit
d70ae01) we compared, once, the constraints before and after at the default periods: ``write_sdc``
gave the same file, and the worst setup and hold were the same on the placed database and on run
26's final DEF in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Speed grade
     - Rule
   * - ``clk_core`` period
     - 1,000 ps
     - 833 ps
     - the speed grade
   * - crossing and reset input bounds (set_max_delay)
     - 1,000 ps
     - 833 ps
     - one ``clk_core`` period
   * - ``scan_in`` and ``scan_out`` of chains 0 to 4 in func
     - 500 ps
     - 416.5 ps
     - half a ``clk_core`` period
   * - scan ports of chains 5 to 7 in func
     - 2,080 and 2,000 ps
     - 2,080 and 2,000 ps
     - half a ``clk_adc`` or ``clk_reg`` period
   * - ``fft_`` outputs, ``fft_ready`` and ``bin_`` inputs, ``rate_`` outputs
     - 450, 500, 500, 550 ps
     - 450, 500, 500, 550 ps
     - absolute, interface notes
   * - ``reg_`` ports, ``adc_`` inputs
     - 1,600 and 1,900 ps
     - 1,600 and 1,900 ps
     - absolute, interface notes
   * - setup uncertainty, hold uncertainty, derates
     - 30 and 100 ps, 8 ps, 5% and 10%
     - unchanged
     - locked limits
   * - clock-path slew (``set_max_transition -clock_path`` on the three functional clocks)
     - none
     - 170 ps
     - section Clock pin slew below

The scan ports of the ``clk_core`` chains get 416.5 ps, below the 0.5 ns that the sign-off
configuration of release 2.0 asks of them in func. The speed grade's configuration must lower that
entry to 0.4165 ns, since the ports are idle in this mode and their budget is half a period by
design.

With ideal clocks the absolute budgets leave 353 ps inside the block for the ``fft_`` outputs, 253
ps for the ``rate_`` outputs and 303 ps less setup for the ``bin_`` inputs and ``fft_ready``,
counted from the mean clock arrival. On the built tree each port check sets a late clock on one side
against an early one on the other (section Clocks), so the derates take about 10% of the clock's
arrival from those figures, and every picosecond that an output's launch register lies behind the
reference pin costs 1.05 ps. We take the speed grade's flop mean at 295 ps and the east branch up to
10 ps behind it (section Synchronizers below). Before common-path credit the inside times are:

.. list-table::
   :header-rows: 1

   * - Port paths
     - Ideal clocks
     - Built tree (SS, derates)
     - Block register
   * - ``fft_`` outputs
     - 353 ps
     - 313 ps (353 - (1.05 x 305 - 0.95 x 295))
     - launch on the east branch, 305 ps
   * - ``rate_`` outputs
     - 253 ps
     - 223.5 ps (253 - 0.10 x 295)
     - launch at the flop mean, 295 ps
   * - ``bin_`` inputs and ``fft_ready``
     - 303 ps less setup
     - 283 ps less setup (303 - (1.05 x 295 - 0.95 x 305))
     - capture on the east branch, 305 ps

The ``rate_`` outputs are the tightest. Their paths take 188.4 ps on the placement (64.6 ps of slack
against 253 ps), which leaves about 35 ps on the built tree with the registers at the mean, and run
26 at 833 ps reads 22.6 ps. A register 22 ps later than in run 26 would use up the rest. The
``rate_word`` outputs come straight from the ``rate_current`` registers, whose own input paths keep
only 22.2 ps on the placement, so scheduling those registers ahead of the reference would take the
time from the paths that load them. Repair instead holds the ``rate_`` output paths to 30 ps of
setup slack at SS (a path group margin of their own in the speed grade's repair), and the own clock
check lists the ``rate_`` registers' offsets from the reference pin.

Paths at 0.833 ns
~~~~~~~~~~~~~~~~~

On the speed grade placement 434 ends fail at 833 ps (worst -116.0 ps, total -16.7 ns), and none
fails at 1,000 ps on the same placement (worst +51.0 ps). On run 26 at 833 ps 1,095 ends fail
(worst -126.7 ps, total -55.7 ns), because repair for 1.0 GHz left many paths just above zero
there. The depth counts the cells between the launching register or macro and the capturing one,
and the split gives the worst path's launch (clock to output, or the SRAM access), its cell delay
and its wire delay, on the placement.

.. list-table::
   :header-rows: 1

   * - Class (worst end)
     - Placement, 833 ps
     - Failing ends
     - Placement, 1,000 ps
     - Run 26 at 833 ps (failing ends)
     - Depth
     - Launch, cells, wires (ps)
   * - pilot multiplier partial products (pilot store read, carrier mux, 16 by 8 products)
     - -116.0
     - 131
     - 51.0
     - -126.7 (131)
     - 14
     - 239.8, 635.9, 14.0
   * - drift multiplier partial products (operand select to the 16 by 8 products)
     - -77.7
     - 92
     - 89.3
     - -123.2 (122)
     - 26
     - 56.0, 777.1, 7.4
   * - estimator CORDIC (every stage of two iterations)
     - -66.2
     - 49
     - 100.8
     - -101.3 (195)
     - 27
     - 71.3, 751.6, 4.0
   * - estimator loops (gain product to delta, delta to ``rate_pulse``, increment apply)
     - -63.5
     - 6
     - 103.5
     - -112.8 (94)
     - 27
     - 67.1, 754.2, 3.0
   * - derotator partial products (sine and cosine magnitudes to the split products)
     - -60.3
     - 37
     - 106.7
     - -122.3 (96)
     - 23
     - 72.3, 745.7, 2.9
   * - sums of split products (second stages of the pilot, drift and derotator products)
     - -54.5
     - 14
     - 112.5
     - -98.0 (66)
     - 22
     - 68.2, 744.6, 2.5
   * - prefix correlation accumulators
     - -44.4
     - 26
     - 122.6
     - -38.8 (13)
     - 18
     - 58.8, 750.8, 8.0
   * - prefix lag partial products and squares
     - -35.3
     - 49
     - 131.7
     - -119.7 (144)
     - 22
     - 87.3, 704.8, 6.1
   * - pilot smoothing, CPE and drift sums
     - -30.6
     - 14
     - 136.4
     - -89.7 (49)
     - 23
     - 50.9, 740.3, 5.6
   * - prefix peak search
     - -8.7
     - 15
     - 158.3
     - -94.8 (126)
     - 22
     - 58.1, 718.8, 2.1
   * - B1, SRAM bank select through the read mux to the read register
     - -2.7
     - 1
     - 164.3
     - 88.1
     - 7
     - 71.4, 661.9, 31.0
   * - derotator sine tables
     - 23.7
     - 0
     - 190.7
     - -76.4 (24)
     - 12
     - 121.6, 602.8, 17.6
   * - pilot write-back request (``write_pending``) and pilot store inputs
     - 53.7 and 63.4
     - 0
     - 220.7
     - -2.4 (1)
     - 12
     - 120.5, 566.3, 18.7
   * - derotator phase accumulators
     - 62.2
     - 0
     - 229.2
     - -24.8 (5)
     - 14
     - 95.9, 597.8, 4.9
   * - register file read data and counters
     - 74.7
     - 0
     - 241.7
     - -30.4 (22)
     - 10
     - 90.1, 584.0, 11.7
   * - other ``u_prefix``, ``u_derotator`` and ``u_fft_port`` ends
     - 51.9 to 100.5
     - 0
     - 218.9 to 267.5
     - -41.9 to -12.2 (7)
     - 12 to 16
     -
   * - ``rate_`` outputs (253 ps inside with ideal clocks)
     - 64.6
     - 0
     - 231.6
     - 22.6
     - 4
     - 53.7, 130.0, 4.7
   * - ``fft_`` outputs (353 ps)
     - 146.9
     - 0
     - 313.9
     - 66.8
     - 2
     - 67.1, 127.9, 11.1
   * - ``bin_`` inputs and ``fft_ready`` (303 ps)
     - 143.6
     - 0
     - 310.6
     - 77.8
     - 1
     - 548.4 outside, 60.9, 7.5
   * - crossings and reset inputs (833 ps bound)
     - 471.1
     - 0
     - 638.1
     - 506.8
     - 3
     -

Nearly all of each failing path is cell delay. Wires take 2 to 14 ps on the placement's failing
paths (31 ps on B1's), so neither moving cells nor buffering wires closes the gap. The classes that
miss are the arithmetic cones between registers, 14 to 27 cells deep, which at SS take about 30 ps a
cell and so fill 760 ps at 25 cells. B1's worst path is the read mux select (``bank_select``), not
the SRAM access, and it misses by 2.7 ps on this placement only. The port paths and crossings pass
in both readings, the ``rate_`` outputs closest (section Constraints above).

The pilot correlator fix of commit 8faaf61 feeds ``symbol_start`` into ``pilot_accept``, the store
read and write requests, ``write_pending`` and the pilot store address and enable. On the current
RTL these ends read 53.7 ps (``write_pending``) and 63.4 ps (store address) on the placement, where
release 2.1's netlist read -8.1 ps on an earlier placement. Run 26 at 833 ps is release 2.0's
netlist and predates the fix.

The placement figures move with the placement and with the netlist. The same netlist placed
without the clock-path slew limit (a one-off trial of run 29) kept every failing class within 7 ps
and moved the others by up to 26 ps (the derotator sine tables). Release 2.1's netlist, placed
before the pilot correlator fix, read some classes far apart from this one, up to 87 ps (the phase
accumulators at -21.8 against +65.6 ps without the limit), since a new synthesis rebuilds the
arithmetic. We therefore read a placement to about 30 ps a class for its own netlist, read every new
netlist again, and take the ranking from both readings.

What each class needs
~~~~~~~~~~~~~~~~~~~~~

We tried SLVT on the failing cone in memory. Every LVT or RVT cell with an output below the margin
took its SLVT twin (clock gates and the tree excepted), and the ends were timed again. The table
gives each class's worst end at margin 0, and at 30 ps where it tells more.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement with SLVT, margin 0 and 30 ps
     - Run 26 at 833 ps with SLVT, margin 0 and 30 ps
     - Cells of its failing cone (placement)
     - Plan
   * - pilot multiplier partial products
     - 5.8 and 5.8
     - -4.5 and -3.5
     - 2,559
     - register split of the pilot store read data, SLVT on the rest
   * - drift multiplier partial products
     - 80.0 and 79.8
     - 37.1 and 37.5
     - 2,173
     - SLVT
   * - estimator CORDIC
     - 0.2 and 70.4
     - 10.9 and 64.7
     - 988
     - SLVT and sizing, no split (see below)
   * - estimator loops
     - 11.9 and 49.1
     - 12.0 and 73.3
     - 270
     - SLVT and sizing; a split of the gain product only if they stay short
   * - derotator partial products
     - 1.6 and 63.7
     - 36.5 and 36.1
     - 457
     - SLVT
   * - sums of split products
     - 5.6 and 31.5
     - 43.2 and 61.3
     - 259
     - SLVT and sizing
   * - prefix correlation accumulators
     - 80.2 and 99.3
     - 3.1 and 105.8
     - 440
     - SLVT and sizing, margin target below
   * - prefix lag partial products and squares
     - 0.6 and 53.0
     - 57.0 and 57.1
     - 704
     - SLVT
   * - pilot smoothing, CPE and drift sums
     - 33.0 and 68.1
     - 72.7 and 72.1
     - 316
     - SLVT
   * - prefix peak search
     - 14.5 and 32.6
     - 37.9 and 37.9
     - 67
     - SLVT, or a split in the search if sizing leaves it short
   * - B1
     - 75.0 and 75.0
     - 88.0 and 88.0
     - 7
     - SLVT on the read mux select
   * - derotator sine tables
     - 29.6 and 42.4
     - 26.7 and 92.1
     - (not failing)
     - SLVT
   * - derotator phase accumulators
     - 62.2 and 62.2
     - 8.6 and 116.1
     - (not failing)
     - SLVT and sizing, margin target below
   * - pilot write-back request and store inputs
     - 53.7 and 53.7
     - 3.7 and 114.3
     - (not failing)
     - SLVT and sizing
   * - register file and other ends
     - 51.9 to 100.5 and 51.9 to 100.5
     - 9.0 to 33.0 and 34.1 to 94.2
     - (not failing)
     - SLVT where repair picks it; the register file's read data may take a register

A swap at margin 0 touches only the cells of failing paths, so a class's worst end afterwards can
be one that passed before and kept all its cells. That is why the two readings seemed to disagree
on the correlation accumulators. Their worst failing end gains 151.8 ps on the placement (-44.4 to
+107.4 ps, ``gen_offset[0]``) and 139.6 ps on run 26 (-38.8 to +100.8 ps, ``gen_offset[3]``), so
SLVT acts alike in both. Run 26's class figure of 3.1 ps is another end (``gen_offset[2]``,
``sum_imag[29]``) that read +3.3 ps before the swap and lost 0.2 ps to a neighbour's larger
input. At a margin of 30 ps that end is swapped too and the class reads 105.8 ps. The phase
accumulators behave the same way (8.6 ps at margin 0, 116.1 ps at 30 ps). The plan column therefore
rests on the margin 30 figures.

SLVT cuts a cell's delay to 0.825 of LVT and 0.632 of RVT at SS, on the mean of eleven common
cells in the Liberty (0.876 and 0.719 at FF). Repair for 1.0 GHz already put the worst paths on
LVT, so LVT to SLVT is the step that counts, and a path of 25 cells at about 30 ps gains some 130
ps.

The pilot multiplier is the only class that SLVT cannot close. Its path starts with the pilot
store's access (239.8 ps at SS with the 10% derate), which no Vt changes, and then passes the 4:1
carrier mux and the 16 by 8 products. We register the selected read data (``stored``, of which 32
bits feed the products) and form the partial products in the next cycle, with the port's pilot
operand and its valid delayed alongside. That moves every stage behind the read data by one cycle.
The end-of-symbol delay line (``ending_*``) branches off at the port stage, not behind the read
data, so ``END_DELAY`` goes from 7 to 8 with the register. Otherwise the output registers load at
the end of cycle 8 while the wrap term S_0 conj(S_127) reaches the drift sum in cycle 9, and
``pilot_drift`` loses one of its 128 terms. With both changes ``pilot_valid`` comes in cycle 10.
The store's read-modify-write keeps its order: the write-back of pilot q falls at read + 5, between
the next reads at read + 4 and read + 8, so in regular traffic it never waits. No port sees the
change.

The correlation accumulators and the phase accumulators must stay one-cycle accumulations. Each must
reach at least 40 ps of setup slack at SS on the speed grade's placement reading, with SLVT, which
covers the 26 ps by which a second placement of the same netlist moved a class. This placement meets
it (99.3 and 62.2 ps at margin 30). Where a placement does not, synthesis builds the class's sums
for less time than the period, so that their adders get a wider carry network: from release 4.1 the
correlation accumulators' sums are bound 70 ps under the ``clk_core`` period in synthesis alone, and
layout and sign-off time them at the full period (section Release 4.1). A carry-select adder
written in the RTL does not serve: synthesis builds each written half to the time that it sees,
and in a trial both halves became short adders of full-adder cells, so the class read less without
SLVT than before. The input paths of the correlation accumulators (``take_*`` and ``addend_*`` to
the sums) can also take skew within the window, each offset listed in the skew schedule. Skew
cannot help the self-loop of a sum register, which launches and captures on the same clock, so the
synthesis bound is the remedy there.

The CORDIC cannot take a split. Its seven stages of two iterations all fail, and one iteration a
stage would add seven cycles to the pilot loop, more than the three cycles that the loop has to
spare. It takes SLVT and sizing instead. The estimator's gain product, scaling and ``rate_pulse``
paths can take one register if sizing leaves them short: the gain product lies in the pilot loop
(one cycle), and ``rate_pulse`` would move together with ``rate_word`` so that ``rate_strobe``
still presents the new word and the cycle after reset is kept. The prefix peak search can take a
register too, since it ends far inside its deadline (section Pilot loop latency) and long before
the next burst writes the sums. The register file's read data can take one if the acknowledge
level rises a cycle later with it, which the four-phase handshake allows.

Cycle budgets
~~~~~~~~~~~~~

The pilot loop takes 27 cycles against its bound of 30 (section Pilot loop latency). The pilot
store read register adds one, so the loop takes 28. A split of the gain product would make it 29.
Nothing else on the loop is split, which keeps at least one cycle in hand.

.. list-table::
   :header-rows: 1

   * - Pilot loop step, last pilot at ``bin_`` to pending increment
     - Release 2.0
     - Speed grade
   * - port register, pilot store read, read data register, complex multiply, CPE and drift sums
       (``pilot_valid``)
     - 9
     - 10 (``END_DELAY`` 8)
   * - request queue and arctangent of the CPE
     - 12
     - 12
   * - gain product, scaling and increment write
     - 6
     - 6 (7 with the optional split)
   * - total, against the bound of 30
     - 27
     - 28 (29)

The bench runs at 1.0 and 0.833 ns check the register bit-exact against the model, and ``make
bench-pilot-loop`` at both periods must print ``FIGURE pilot_loop_cycles`` 28 (29 with the gain
split).

The derotator is not split. Each stage added between B0 and ``fft_data`` would lengthen the 10
cycles that, with the 30-cycle pilot bound, leave the FFT 3,000 cycles for its round trip out of
3,043. Three stages would still fit that budget, though each would also keep one more of the FFT
port's 16 credits in flight, which the bench's burst length of 576 cycles would have to confirm.
SLVT closes the derotator with 31 ps or more in both readings at a margin of 30 ps, so we keep its
latency.

SLVT share
~~~~~~~~~~

SLVT may make up at most 28% of the cells, and release 2.0 uses none. The share depends on how
much margin the swap aims for (cells counted without fill, decap and taps):

.. list-table::
   :header-rows: 1

   * - Trial (SLVT on every LVT or RVT cell below the margin)
     - Cells to SLVT
     - Share
     - Worst setup at 833 ps
   * - speed grade placement, margin 0
     - 8,628 of 65,612
     - 13.2%
     - 0.2 ps
   * - speed grade placement, margin 30 ps
     - 13,032 of 65,612
     - 19.9%
     - 5.8 ps
   * - speed grade placement, margin 60 ps
     - 17,436 of 65,612
     - 26.6%
     - 5.8 ps
   * - run 26 at 833 ps, margin 0
     - 17,538 of 67,412
     - 26.0%
     - -4.5 ps
   * - run 26 at 833 ps, margin 30 ps
     - 21,918 of 67,412
     - 32.5%
     - -3.5 ps

The worst figure stops rising above a margin of 30 ps because it is the pilot multiplier, which
the register split removes along with most of its 2,559 cells of cone (about 4% of the cells). On
run 26 at 833 ps a swap by slack alone takes 26.0% at margin 0 and 32.5% at 30 ps, over the cap,
on logic that repair left just above zero at 1.0 GHz. Timing repair therefore sizes first and
takes SLVT only where a path misses by more than sizing recovers. We expect about 20% SLVT, as on
the placement at a margin of 30 ps, and plan for at most 24%.

What sets the share in the flow is whether the post-tree repair's first pass, in LVT and RVT
alone, closes setup. Where it does, the passes with SLVT allowed change nothing and only the clock
tree's cells are SLVT: 252 cells (0.35%) in run 38. Where it leaves ends short, the layout tool's
next repair sizes all cells together for slack and area, most of them on paths that met, and not
only the cells of the short ends: its first pass left 2 ends short for run 37's netlist (rebuilt to
the post-tree stage at commit 9d6ca35), and that repair moved 8,425 cells to another threshold
voltage (10,532 SLVT cells, 15.02%, in run 37); it left 77 short in run 39, and 16,222 moved
(11,016 SLVT cells, 15.67%). Two trials that confined the second pass to threshold swaps or to
few cells at a time still ended at 14,379 and 16,361 cells moved (the tools notes hold the log
lines). Run 37 drew 112.63 mW in the workload run at 833 ps against run 38's 112.94 mW, so the
share has not shown in the power estimate.

Clock pin slew
~~~~~~~~~~~~~~

At SS, run 26's tree holds every clock pin under 163.9 ps (15,448 clock network pins read on the
final DEF with the flow's extraction). The worst nine pins are the inputs of the SRAM group
buffers (110.5 to 163.9 ps), which the SRAM trunk drives across the die, and every other pin of
the tree lies under 101.7 ps. At the sinks the registers read up to 67.6 ps, the macros 76.3 ps
and the clock gates 88.6 ps. The worst pin, the pilot stack's group buffer input, rose 13.7 ps
from run 24 (150.2 ps) without a traced cause, so run 26 keeps only 6.1 ps of margin to 170 ps
there.

The speed grade holds every clock pin to 170 ps at SS, TT and FF in both modes. Its constraints
state the limit as ``set_max_transition -clock_path 170`` on ``clk_core``, ``clk_adc`` and
``clk_reg``. OpenSTA applies a clock-path limit only while the clocks are ideal, whose slew it
takes as zero, so the line acts on placement and checks nothing on the built tree.

- The tree is built to the limit at SS. The clock-tree stage gives the tree builder a maximum slew
  of 150 ps, and the SRAM trunk gets one repeater on each of its nine group buffer wires, which
  brings those inputs to about 110 ps, the edges of the rest of the tree. The ECO stage takes a
  clock size only if every tree pin below it stays within 170 ps at SS, as it already does for
  the register pins within 75 ps (section Clock pin slew under Clocks).
- The clock slew report becomes a check for the speed grade. ``make clock-slew``, a report for
  tracing in this release, reads every pin of the tree (buffers, gates, muxes and clock pins, the
  ``scan_clk`` repeaters and muxes included) in both modes at SS, TT and FF on the final DEF, and
  fails ``make signoff`` where one is over 170 ps. Sign-off's electrical check would not see the
  SDC's clock-path limit, so this check is where the limit is measured.

``scan_clk`` gets no limit in ``constraints/shift.sdc``. The shift constraints are read only after
the tree is built (by the post-tree repair and the ECO stage), where OpenSTA checks no clock-path
limit, so the line would change nothing in the flow. The same file also serves this release, whose
slew report is not a check. The shift-mode tree is held to 170 ps all the same, because the check
above reads shift mode at every corner (run 17 read 176.7 ps on a shift-mode tree buffer at SS).

Synchronizers
~~~~~~~~~~~~~

The resolution time of a pair is the period less the first stage's clock to output, the path
between the stages (its reset gate and any wire or buffer), the second stage's setup time and the
skew between their clocks. It is the setup slack of the path between the stages plus the setup
uncertainty (30 ps for ``clk_core``, 100 ps for ``clk_adc`` and ``clk_reg``). Only the ``clk_core``
pairs lose time at the speed grade, 167 ps each. The figures come from run 26 at 833 ps.

.. list-table::
   :header-rows: 1

   * - Pair
     - Clock
     - Distance (um)
     - Path between the stages (ps)
     - Resolution at release 2.0 (ps)
     - Resolution at 833 ps (ps)
   * - ``u_core_reset_sync``
     - ``clk_core``
     - 91.7
     - 99.5
     - 746.1
     - 579.1
   * - ``u_adc_reset_core_sync``
     - ``clk_core``
     - 36.9
     - 29.1
     - 794.9
     - 627.9
   * - ``u_regs.u_bridge.u_request_sync``
     - ``clk_core``
     - 0.9
     - 28.9
     - 812.1
     - 645.1
   * - ``u_fifo.u_write_pointer_sync``, four carriers, bits 0 to 3 (16 pairs)
     - ``clk_core``
     - 0.9 to 4.2
     - 22.3 to 23.9
     - 822.7 to 845.0
     - 655.7 to 678.0
   * - ``u_fifo.u_read_pointer_sync``, four carriers, bits 0 to 3 (16 pairs)
     - ``clk_adc``
     - 0.7 to 5.4
     - 22.1 to 23.7
     - 3,981.5 to 3,997.9
     - unchanged
   * - ``u_adc_reset_sync``, ``u_core_reset_adc_sync``, ``u_input.u_read_active_sync``
     - ``clk_adc``
     - 0.3 to 0.6
     - 15.4 to 21.8
     - 3,999.5 to 4,016.9
     - unchanged
   * - ``u_reg_reset_sync``, ``u_regs.u_bridge.u_ack_sync``
     - ``clk_reg``
     - 0.5 and 0.8
     - 18.8 and 23.4
     - 3,856.7 and 3,846.9
     - unchanged

The speed grade sets every first stage on its second, the ``clk_core`` pairs and the Gray pointer
bits included, so that all 40 pairs abut. The two reset synchronizers of ``clk_core`` then gain
what their distance takes, up to about 66 and 17 ps (579.1 and 627.9 ps today, against 645.1 ps
for the abutting request pair and up to 678.0 ps for the pointer pairs).

Of the two ways to treat the ``clk_core`` pairs, leaving them where global placement puts them and
justifying 579.1 ps by a failure rate would need the resolution constant and window of the ASAP7
flop, which no view of the kit gives. We take the other way and move the pairs, which reverses for
the speed grade the decision of section Synchronizer placement. That decision kept the pairs in
place because moving two ``clk_core`` sinks gave run 25's trial A a tree 16 ps later (flop mean
328.8 against 312.8 ps nominal), which missed the insertion window (latest late arrival 360.5 ps)
and the east port window (325.1 to 329.6 ps). The tree builder had no insertion target then. The
speed grade's tree has one: a flop mean of at most 295 ps nominal at SS, 17.8 ps below release 2.0's
312.8 ps, held by the clock-tree stage and read by the own clock check. The ECO sizes the east
branch toward the flop mean, so the branch then lies at 290 to 305 ps, inside 280 to 320 ps. The
latest late arrival stays near 318 ps on run 26's tree shape (23.3 ps above the mean) and near 327
ps on trial A's (31.7 ps), both under 350 ps. The floorplan check must hold all 40 pairs to 5 um,
the ``clk_core`` pairs and the 32 Gray pointer pairs (``stage1[n]``) included, where it now holds
the single-bit pairs outside ``clk_core`` only.

Hold
~~~~

SLVT makes the swapped cells faster at FF as well, by 12% against LVT and 28% against RVT, and
the hold paths through them lose that much of their delay. Run 26's final DEF was timed with the
17,538 cells of its failing cone on SLVT (margin 0, section SLVT share) in both modes at FF and
SS. The cells are chosen at SS in func and the same list is swapped in every scene.

.. list-table::
   :header-rows: 1

   * - Hold, run 26's final DEF
     - Release 2.0
     - With SLVT on the failing cone
   * - func, worst at FF
     - 6.0 ps
     - 0.8 ps
   * - func, ends under the 5 ps margin at FF
     - 0
     - 11 (22.6 ps short in all)
   * - func, worst at SS
     - 19.5 ps
     - 6.3 ps
   * - shift, worst at FF
     - 6.0 ps
     - 0.8 ps
   * - shift, ends under the 5 ps margin at FF
     - 0
     - 11 (22.6 ps short in all), the same ends as in func
   * - shift, worst at SS
     - 15.6 ps
     - 6.3 ps

Seven of the eleven short ends are write data inputs of the pilot stores, fed by the smoothed
correlations, and four are scan inputs of flops in the prefix store, the derotator (two) and the
pilot sums. Shift mode adds no short end of its own, and no end falls under the margin at SS in
either mode. Release 2.0 holds 2,060 hold buffers (192.7 um2, 1.80% of the cell area, own hold
buffer check on run 26's database). The eleven short ends need about one BUFx2 each (15 ps at FF),
so SLVT adds some ten buffers, and the hold buffers stay near 1.8% of the cell area, within the 4%
aim and far within the 10% limit. The SRAM inputs and the scan links change with SLVT, as these
ends show, though not with the period, so the own hold buffer check on the speed grade's final
database, over both modes, is what settles the count.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 2.0 signed off 100.18 mW in the workload run and 0.59% (4.10 mV) of static IR drop (run 26).
The split by kind comes from run 24's sign-off power, which read 100.15 mW on the same netlist,
within 0.03 mW of run 26. At 1.2 GHz every per-cycle term grows by 1.2. The samples arrive at the
same rate, so the datapath switches as often per second as before and only its idle cycles grow. The
cell leakage grows with the SLVT cells, which leak 10.1 times as much as LVT at TT. The SRAM power
that the specification gives (1.5 and 1.0 mW a macro) is a fixed figure of the speed grade's locked
limits, as of release 2.0's, so sign-off adds the same 28.00 mW.

.. list-table::
   :header-rows: 1

   * - Term (run 24's split)
     - 1.0 GHz (mW)
     - Scaling
     - 1.2 GHz (mW)
   * - SRAM clock pin power (20 macros)
     - 53.86
     - 1.2
     - 64.64
   * - SRAM power given by the specification (1.5 and 1.0 mW a macro)
     - 28.00
     - fixed by the limits
     - 28.00
   * - clock tree and clock gates
     - 3.61
     - 1.2
     - 4.33
   * - flops, internal power
     - 7.86
     - 1.2
     - 9.43
   * - data logic (combinational cells, flop outputs, SRAM data pins)
     - 4.22
     - 1.0 to 1.2
     - 4.22 to 5.07
   * - leakage (SRAMs 2.58, cells 0.02)
     - 2.60
     - cells 3.2 with 24% SLVT
     - 2.64
   * - total
     - 100.15
     -
     - 113.3 to 114.1

Sign-off should read 113 to 114 mW for the speed grade, 1.13 to 1.14 times release 2.0. Static IR
drop follows the current at the same supply, so it rises from 0.59% to about 0.67% (4.7 mV), within
the 2% limit. The macros themselves draw more at 1.2 GHz. If their specification figure scales by
1.2 like their clock pins, to 33.60 mW, the block draws 118.9 to 119.7 mW and the IR drop reaches
about 0.71% (4.9 mV). That figure is an estimate of the silicon and not what sign-off measures.
The SRAMs' power comes from their typical views and the specification's figures, so both remain
estimates.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz speed grade built as the block's base layout. One RTL, one synthesis
and one layout serve both grades: the database is built with ``clk_core`` at 833 ps and signed
off twice, as ``quesnel_afc_1g2`` with the speed grade's limits and as ``quesnel_afc`` with
release 2.2's. Function, registers (ID 0x0AFC0003), ports, macros, outline, pins and macro plan
are release 2.2's.

RTL
~~~

One change went in, in ``afc_pilot``. The pilot store's selected read data is registered ahead of
the complex multiply, every stage behind it moves one cycle, ``END_DELAY`` goes from 7 to 8 and
``pilot_valid`` comes in cycle 10. The pilot loop takes 28 cycles at both periods (``make
bench-pilot-loop``, bound 30).

The plan above expected the write-back of pilot q at read + 5 never to wait. It does wait when a
symbol is cut right after its last pilot (bin 1,016) and the same carrier's bin 0 follows at once:
the new symbol's first read blocks the write-back of row 127, and the next pilot then needs the
smoothed stage. A held register (``held_valid``, ``held_carrier``, ``held_row``, ``held_data``)
takes the blocked write-back in that cycle and is written ahead of the smoothed stage. It holds
one write-back. The bench never cuts a symbol that close, so the three branches that read the
held register are not covered (branch coverage 99.7%). Design review rows R1 and on give a fresh
reviewer's reading of the change.

No other split was needed. With the read register in place the correlation and phase
accumulators, the CORDIC, the estimator's gain product and the register file all met 833 ps by
sizing alone, so neither a carry-select adder (G5) nor the optional registers went in.

Flow
~~~~

- Synthesis and every layout stage take ``constraints/func_1g2.sdc``. Synthesis maps to LVT and
  RVT only.
- SLVT is barred from placement, the tree and hold repair. The post-tree repair sizes in LVT and
  RVT first and then repairs again with SLVT allowed, and the ECO's setup repair allows it too, so
  SLVT goes only where sizing leaves an end short.
- The ``rate_`` outputs are repaired against a budget 30 ps shorter than their own (G4).
- The tree builder's buffers and the SRAM branch are SLVT, and the tree stage chooses the
  ``clk_core`` mux's cell for a flop mean of about 289 ps nominal at SS (run 32). The builder's
  slew bound stays at 60 ps, far inside the 170 ps clock-path limit, and the SRAM trunk needed no
  repeaters: the worst tree pin read 132.4 ps at SS in run 32.
- All 40 synchronizer pairs abut: the first stages outside ``clk_core`` are set on their second
  stages at placement, the ``clk_core`` ones once the tree stands.
- The flow's final timing runs at both periods, and ``make signoff`` compares each with its grade's
  sign-off run.

Readings by stage
~~~~~~~~~~~~~~~~~

The netlist synthesized at 833 ps (62,865 cells by sign-off's count, 14,280 registers) fails no
end at any stage of run 33, whose database is release 3.0's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS, ``clk_core`` at 833 ps
     - Failing ends
   * - placement, ideal clocks, wire estimates
     - +0.7 ps
     - 0
   * - after the tree and its repair, wire estimates
     - +25.3 ps
     - 0
   * - routed, the ECO stage's first extraction (``rate_`` budget 30 ps short)
     - +24.4 ps
     - 0
   * - final, the flow's timing as sign-off reads it
     - +19.6 ps
     - 0

``make speed-paths`` on the new netlist's placement reads every class above zero with no swap. Its
closest classes are the pilot smoothing and drift sums (2.5 ps), the drift multiplier (12.7 ps),
the register file counters (14.4 ps) and the CORDIC (21.0 ps). The pilot multiplier, -116.0 ps on
release 2.2's netlist, reads +48.4 ps behind the read register. On the final DEF the closest class
is the drift multiplier at +19.6 ps, and every class reads 186.6 ps or more at 1,000 ps.

The accumulator rule of section What each class needs is not met. On the placement the
correlation accumulators read 28.1 ps with no swap, 36.5 ps with SLVT on every cell below a margin
of 30 ps and 63.4 ps at 60 ps, against the 40 ps that the rule asks at 30 ps. The worst end is an
input path (``take_second`` through the addend select to ``sum_real``), not the sum's own loop.
The routed database reads 92.4 ps on this class and 89.8 ps on the phase accumulators, which meet
the rule on the placement (88.8 ps). The carry-select adder that the rule calls for is not built in
this release, and the miss stands in ``signoff/pending``.

Synchronizer resolution at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 40 pairs lie within 1.4 um (own floorplan check and ``make speed-paths`` on run 33's final
DEF). The resolution time is the setup slack of the path between the stages plus the setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Clock
     - Distance (um)
     - Path between the stages (ps)
     - Resolution at 833 ps (ps)
   * - ``u_core_reset_sync``
     - ``clk_core``
     - 1.0
     - 81.2
     - 601.9
   * - ``u_adc_reset_core_sync``
     - ``clk_core``
     - 0.6
     - 21.2
     - 682.2
   * - ``u_regs.u_bridge.u_request_sync``
     - ``clk_core``
     - 0.3
     - 22.7
     - 678.1
   * - ``u_fifo.u_write_pointer_sync``, four carriers, bits 0 to 3 (16 pairs)
     - ``clk_core``
     - 0.3 to 0.5
     - 22.4 to 23.6
     - 673.6 to 679.5
   * - ``u_fifo.u_read_pointer_sync``, four carriers, bits 0 to 3 (16 pairs)
     - ``clk_adc``
     - 0.3 to 1.4
     - 21.9 to 23.5
     - 3,978.2 to 3,996.3
   * - ``u_adc_reset_sync``, ``u_core_reset_adc_sync``, ``u_input.u_read_active_sync``
     - ``clk_adc``
     - 0.3
     - 19.6 to 23.6
     - 3,981.6 to 4,003.3
   * - ``u_reg_reset_sync``, ``u_regs.u_bridge.u_ack_sync``
     - ``clk_reg``
     - 1.0 and 0.5
     - 20.7 and 22.5
     - 3,842.1 and 3,829.5

The core reset synchronizer keeps 81.2 ps between its stages although they abut. Its first stage
also feeds a scan link, so repair put a BUFx2 on its output, and an INVx1 restores the polarity of
the scan flop's QN output. It still resolves for 601.9 ps, 22.8 ps more than release 2.0's 579.1 ps
at the same period.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off read 113.02 mW in the workload run at 0.833 ns and 100.33 mW at 1.0 ns on the same
database (run 33), against the estimate of 113.3 to 114.1 mW above. The macros take 95.25 mW at
the speed grade (84.54 mW at 1.0 GHz), the clock tree 4.72 mW and the flops 9.75 mW, and leakage
stays at 2.62 mW, since only 383 clock buffers are SLVT where the estimate allowed for 24% of the
cells. Static IR drop read 0.83% (5.82 mV) at 0.833 ns against the estimated 0.67%, and 0.69% at
1.0 ns, both within the 2% limit. The SRAM figures rest on typical views and the specification's
power, so both remain estimates.

Release 3.1 ECO
---------------

Release 3.1 mends one fault of the pilot correlator on the signed-off release 3.0 layout, in metal
alone. A bin 0 that starts a symbol one to three cycles after another symbol's last pilot brings
its first pilot into the CPE sum before the ended symbol's result is loaded, so that result went
out measured with a wrong sum, and one cycle after the last pilot the next symbol's drift sum was
also never cleared (design review R1). In release 3.1 the ended symbol's result is unmeasured and
its store stays valid, and the drift sum clears. ID reads 0x0AFC0004. The interface notes (section
Bins back, Cut symbols) settle every order of bins, and under their bounds release 3.0's handling of
a symbol cut by another carrier (design review R7) is already the one they give. No cell is added,
removed, moved or resized, and the base layers stay as they are. At release 3.1 the RTL, bench,
model and test changes were patches in ``eco/`` that make applied to copies; release 4.0 holds
them in the sources, and release 3.1 rebuilds from its commit, 7872a0a.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

- ``ending_measured`` stages 5 to 7 are cleared by ``correlation_valid``. A symbol's last pilot is
  in the correlation stage four cycles after the port, and the output registers load the sum at
  ``END_DELAY`` 8, so those stages hold exactly the symbols that ended one to three cycles before a
  pilot that follows them. In the traffic that the notes allow, such a pilot is always a bin 0 that
  starts a symbol.
- ``drift_first`` takes ``smoothed_first`` without the ``wrap_valid`` mask, and the drift sum's
  gate opens on ``term_valid & (!term_wrap | term_first)``. When a bin 0 follows a last pilot at
  once, the new symbol's pilot 0 meets the wrap term: the product is the wrap term's, the output
  registers take the old sum with it, and the sum clears in the same edge.
- The held write-back register states R2's bound: a held write-back can still be lost, but only
  after a further read of the same carrier has released a cut symbol, so the store is no longer
  valid and no measured symbol reads the lost row (design review R2 and T5).

The ECO stage
~~~~~~~~~~~~~

``eco/pilot_cuts.tcl`` runs on the release 3.0 routed database before fill (``4_hold_fix``), after
make has compared the rebuilt final DEF with run 33's by its MD5 (``eco/release_3_0_def.md5``). It
finds the changed registers by name and the two gates that change by the registers they feed and
read, takes the nearest free spare of each kind for each new gate, and checks the choice against
``eco/pilot_cuts_spares.txt``, which the floorplan check reads as well.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``correlation_valid`` from its register's inverted output
     - one INVx1
   * - ``ending_measured[i]`` D = old D & !``correlation_valid``, i = 5 to 7
     - an INVx1 and a NOR2x1 each
   * - ``drift_first``: its NOR2 takes ``smoothed_first``'s inverted output on both inputs, in place
       of ``wrap_valid`` on one
     - none
   * - drift sum gate: the AO21's ``!term_wrap`` input becomes ``!term_wrap | term_first``
     - an INVx1 and a NAND2x1
   * - revision bits 0 and 1 to their low cells, bit 2 to its high cell
     - none

Nine spare cells and 23 nets change, and every other net within 5 um of them is held as a special
net while the router works and put back after it. The stage fails if the router leaves a marker,
if a cell moved or changed, or if any other wire changed; it may let go a held net that a marker
names, which it reports. The flow's finishing stage then fills the database in the same sites and
writes the final views. The new logic uses spares of ``u_estimator`` and ``u_pilot`` 2 to 21 um from
the registers. The new nets route on M2 to M4; two nets that gained a pin lost a VIA45 each, so M5 and V4 change as well.

At 833 ps the changed ends keep at least 181.6 ps of setup at SS and 56.0 ps of hold at FF (run
35), and every scene's worst slack is release 3.0's within 1.3 ps at both periods.

Two sign-off configurations, ``quesnel_afc_1g2_eco`` and ``quesnel_afc_eco``, include each grade's
locked limits and judge the ECO's database against release 3.0's final DEF: ports, pins, pin order,
outline, clock tree and base layers unchanged, no wire changed from V5 up, no cell added, removed,
moved or resized, and at most 23 nets rerouted. ``make signoff`` rebuilds release 3.0, makes the
ECO and signs off all four, with every own check on both databases and the equivalence of the
ECO's netlist with the patched RTL; it must also be refuted against release 3.0's RTL and against
that RTL with only the revision raised.

Run 34 tried two larger patches that gave R7 a defined result for every order of bins, and why
neither could be built from spares is recorded there: the cut decode at the port added over 130 ps
to paths with 97 to 129 ps of slack, and the version that left the decode alone would not route in
the control area.

Release 4.0
-----------

Release 4.0 is a new base layout, built as release 3.0 was (one database with ``clk_core`` at
833 ps, signed off at both grades), of release 3.1's function with two faults mended in the RTL
(design review, section Release 4.0). Ports, macros, outline, pins, macro plan, floorplan, scan
and clock tree plan are release 3.0's. ID reads 0x0AFC0005.

- The estimator keeps each carrier's corrections in a held and a released sum per loop. A loop's
  CONTROL bit gates every scaling stage and the subtraction into the increment, and clearing it
  empties that loop's sums, so a loop that is off changes nothing (W1). CONTROL[2] gates the rate
  update the same way. A CONTROL change opens the estimator's clock gate for one cycle.
- The bridge keeps an access that the core has performed from the cycle after it, through
  ``rst_core_n``, until the bus side drops its request; the request synchronizer is no longer
  reset by ``rst_core_n``, and the level that the bus side reads is low during it (W2 to W4).
  The core performs an access in the cycle in which the synchronized request level rises, one
  cycle earlier than release 3.1, so that its acknowledge level still rises in release 3.1's cycle
  although the access is kept only from the cycle after it. The fields come from a copy that
  follows the held ones while the synchronized level is low and holds once it is high. The bus
  side launches the fields at the edge that raises its level, so they were launched at least one
  ``clk_core`` period before the last edge at which the copy follows them, and the constraints
  bound that path to half a period (``set_max_delay`` from the held fields to the copy).

Synthesis gives 64,411 cells (14,484 registers) against release 3.0's 62,865; the per-loop sums
add most of the difference. The final database holds 71,044 cells with 1,154 spares, 252 of them
SLVT (0.35%). Figures from run 38: setup +30.4 ps at SS at 833 ps and +197.4 ps at 1,000 ps, hold
+24.6, +16.7 and +7.7 ps in func and +16.3, +12.7 and +7.7 ps in shift at SS, TT and FF; flop mean
291.4 ps, skew 72.8 ps with derates, macros leading by 34.3 to 36.1 ps. Run 37, with the access one
cycle later, had 10,532 SLVT cells (15.0%) after the flow's setup repair at 833 ps; section SLVT
share gives the cause.

Release 4.1
-----------

Release 4.1 is a new base layout of release 4.0's RTL, built as release 4.0 was, with one change
in synthesis: the correlation accumulators' sums (``u_prefix.gen_offset[*].u_sum.sum_*``, 384
registers) are bound 70 ps under the ``clk_core`` period in synthesis alone, so that the adders
behind them get a wider carry network. Layout and sign-off time them at the full period. ID reads
0x0AFC0005 as in release 4.0, since no port sees the change.

The bound meets the accumulator rule of section What each class needs, which release 4.0 missed.
``make speed-paths`` on the placement (SS, 833 ps, ideal clocks, the placement's wire estimates):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Correlation accumulators, no SLVT (ps)
     - At SLVT margin 30 ps (ps)
     - At SLVT margin 60 ps (ps)
     - Phase accumulators, no SLVT (ps)
   * - release 4.0 (run 38's placement)
     - 30.0
     - 30.0
     - 61.0
     - 95.5
   * - carry-select adder in the RTL (trial, not kept)
     - 3.4
     - 60.3
     - 139.3
     - 66.5
   * - release 4.1 (run 39's placement)
     - 58.2
     - 58.2
     - 64.5
     - 81.4

A swap at a margin touches only cells with less slack than the margin, so a class that reads
above the margin without SLVT reads the same at it; the rule asks 40 ps at margin 30. In release
4.0 the worst end is an input path, ``take_first`` through a buffer that drives 49 loads, the
addend select and a 32-bit adder of mostly full-adder cells. The carry-select trial formed each
half of the sums with a short adder of full-adder cells and read 3.4 ps without SLVT: it met the
rule at margin 30 only because its ends fell below the margin and took SLVT. Release 4.1's worst
end is ``take_both`` to ``sum_energy[30]`` at 58.2 ps, 14 cells deep against 16 in release 4.0.

Synthesis gives 64,506 cells (14,484 registers). The final database holds 70,286 cells with 1,154
spares; 11,016 cells are SLVT (15.67%; section SLVT share gives the cause). Figures from run 39:
setup +29.4 ps at SS at 833 ps and +196.4 ps at 1,000 ps, hold +25.3, +15.1 and +7.1 ps in func
and +10.1, +10.2 and +7.1 ps in shift at SS, TT and FF; flop mean 291.3 ps, skew 74.2 ps with
derates, macros leading by 30.6 to 35.9 ps; power in the workload run 113.06 mW at 833 ps and
100.36 mW at 1.0 ns.
