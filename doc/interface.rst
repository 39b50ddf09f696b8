Quesnel-AFC interface
=====================

Quesnel-AFC sits between the RF front end and the FFT block of the user-terminal modem. It takes
four downlink carriers in on its west edge, sends each OFDM symbol to the FFT on its east edge,
takes the FFT's bins back on the same edge, and offers a register port and the sampling-rate word
for the clock synthesizer on its north edge. This note gives what is seen at the ports and
registers, with enough detail to verify the block from outside. The plan (Quesnel-AFC plan) gives
the inside.

Ports
-----

Every port is timed against the clock in the table. Budgets count from the mean clock arrival at
the port registers, except on ``adc_``, where the clock is forwarded with the samples and the
budget counts from the ``clk_adc`` pin. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Budget (max, min 0)
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     -
     - south
     -
   * - ``clk_adc``, ``rst_adc_n``
     - in
     - 1 each
     -
     - west
     -
   * - ``adc_data``
     - in
     - 192
     - ``clk_adc``
     - west
     - input 1.9 ns from the pin
   * - ``adc_valid``, ``adc_mark``
     - in
     - 4 each
     - ``clk_adc``
     - west
     - input 1.9 ns from the pin
   * - ``fft_data``
     - out
     - 48
     - ``clk_core``
     - east
     - output 450 ps
   * - ``fft_carrier``, ``fft_start``, ``fft_valid``
     - out
     - 2, 1, 1
     - ``clk_core``
     - east
     - output 450 ps
   * - ``fft_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - input 500 ps
   * - ``bin_data``
     - in
     - 64
     - ``clk_core``
     - east
     - input 500 ps
   * - ``bin_index``, ``bin_carrier``, ``bin_valid``
     - in
     - 10, 2, 1
     - ``clk_core``
     - east
     - input 500 ps
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1 each
     -
     - north
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``clk_reg``
     - north
     - input 1.6 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - north
     - output 1.6 ns
   * - ``rate_word``, ``rate_strobe``
     - out
     - 24, 1
     - ``clk_core``
     - north
     - output 550 ps
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - ``scan_clk``
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - south
     -

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 0.833 to 1.0 ns
     - SoC PLL
   * - ``clk_adc``
     - 4.1667 ns nominal, steered by up to 977 ppm either way (4.1626 to 4.1707 ns)
     - forwarded by the front end with the samples, steered by ``rate_word``
   * - ``clk_reg``
     - 4.0 ns or longer
     - control interconnect
   * - ``scan_clk``
     - 10 ns
     - tester, shift only

The three functional clocks are asynchronous to each other, and the block behaves as this document
says at any phase and any ratio of periods within these ranges. Timing at the ports is given in
cycles of the clock that sets it. From release 3.0 one layout serves both grades: it is built with
``clk_core`` at 0.833 ns and signed off at 0.833 and at 1.0 ns. The constraints take
``clk_adc`` at 4.16 ns, a little shorter than the steering range allows. In the functional mode
``test_mode`` and ``scan_en`` are 0. In shift both are 1, ``scan_clk`` clocks every register, and
``fft_valid``, ``rate_strobe`` and ``reg_ack`` are held low so that shifting never looks like a
transfer.

Resets
------

The three resets are active low and asynchronous at the pins. Each must be held for at least
128 ns, which covers two-flop synchronizers in the slowest clock and one round trip of the
register handshake (see the plan, section Resets) for any ``clk_reg`` period up to 30 ns. With a
slower ``clk_reg``, ``rst_reg_n`` and ``rst_core_n`` must be held for at least four ``clk_reg``
cycles and 8 ns. A reset acts at the third edge of its port's clock after the pin falls, and a
transfer can complete before that. While a reset or the logic behind a port is in reset, that port
accepts no transfer: ``fft_valid``, ``rate_strobe`` and ``reg_ack`` stay low, the samples on
``adc_`` are discarded and bins on ``bin_`` are discarded. After ``rst_adc_n`` or ``rst_core_n``
rises, ``adc_`` discards the words of the first five ``clk_adc`` edges, or six where the pin rises
close to an edge.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect seen at the ports
   * - ``rst_core_n``
     - Clears the register file, every loop and the symbol buffers. From release 2.1 CONTROL
       clears to 0x0, so every loop stays off until firmware writes CONTROL, and firmware can set
       GAINS and RATE first. A CONTROL write still in flight when the reset is asserted is
       performed either before the reset, which clears it, or after the reset (section Register
       port), so firmware must not leave one in flight across a core reset. Before release 2.1
       CONTROL clears to 0x7 and the loops act from the first symbol on the reset gains. Holds the input FIFOs' write sides in reset, so samples
       arriving meanwhile are lost. ``fft_valid`` and ``rate_strobe`` stay low. In the first
       ``clk_core`` cycle after the reset ends, ``rate_strobe`` is high once with ``rate_word`` = 0.
       Bins in the 4,096 cycles after the reset ends start no symbol (section Cut symbols,
       outcome 6). The first symbol of every carrier after the reset is fill-only.
   * - ``rst_adc_n``
     - Clears the capture registers and the FIFOs. Partial symbols are dropped and counted as
       gaps, symbols already complete are still sent, and the next symbol of each carrier is
       fill-only. Registers and loops keep their state.
   * - ``rst_reg_n``
     - Clears the bus side of the register bridge. An access that the core has already started
       completes inside the core. ``reg_ack`` is low until a new request is raised after the
       reset.

Samples in
----------

Carrier c occupies ``adc_data[48c+47:48c]`` as two samples, the earlier in the low 24 bits, each
with a 12-bit I in the low half and a 12-bit Q in the high half, in two's complement.
``adc_valid[c]`` qualifies the carrier's word in each ``clk_adc`` cycle and ``adc_mark[c]`` flags
the first word (two samples) of a symbol. A symbol is 576 words: 64 words of cyclic prefix then
512 words of useful part.

Every ``clk_adc`` cycle carries two samples of each carrier. A cycle with ``adc_valid[c]`` low is a
gap in the carrier's stream, so the next valid word starts a new stream. The block reacts to
framing faults as follows, and each is counted in the carrier's ERRORS register.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Mark before word 576 (early mark)
     - The partial symbol is dropped and a new symbol starts at the mark.
   * - Words after the 576th without a mark (late or missing mark)
     - They are discarded, and counted once per run of such words.
   * - Gap in ``adc_valid``
     - Any partial symbol is dropped. A symbol that was already complete is still sent. The gap
       is counted when a symbol or the words after one were arriving, so not before the first mark
       after a reset, a gap or a drop. Words between the gap and the next mark are written and serve
       as the words before that mark, and are not counted.
   * - An arriving word would overwrite a symbol that has not been sent
     - The arriving symbol is dropped whole, so the FFT never sees a torn symbol. Words that belong
       to no symbol are then discarded and not counted.
   * - Marks while a symbol waiting for the FFT keeps the buffer full
     - Every mark counts as a drop, since the symbol it starts cannot be stored, and the words up to
       the next mark are discarded. From the first drop until a burst frees room, nothing else is
       counted, so marks before word 576 count only as drops, and gaps and words after the 576th
       are not counted. A mark that is itself the first word inside a symbol to find the buffer
       full also counts as an early mark, or as a gap if a gap came before it.

Any of these events makes the carrier's next complete symbol fill-only: it is sent to the FFT and
its pilots are stored, but it gives no pilot measurement, because its phase no longer follows
from the symbol before it.

Samples to the FFT
------------------

Each complete symbol leaves as one burst of 576 words on ``fft_data``, in the same format as
``adc_data``, with ``fft_carrier`` giving the carrier and ``fft_start`` high on the first word.
``fft_ready`` is registered at the port before it is used, so it acts one cycle early: the block
raises ``fft_valid`` in a cycle only when ``fft_ready`` was high in the cycle before, and the FFT
must take every word presented with ``fft_valid`` high. A word is therefore transferred in every
cycle with ``fft_valid`` high, and the FFT can stop the stream by dropping ``fft_ready`` one cycle
ahead. With ``fft_ready`` high throughout, a burst takes exactly 576 cycles and the gap between queued bursts
is at most 23 cycles at any ``clk_core`` period (plan, section Throughput), so four queued bursts take at most 2,373 cycles from the first word of the
first to the last word of the fourth. Bursts never interleave. Complete symbols are sent oldest
first.

The samples are rotated before they are sent. For word w of a burst (w = 0 at ``fft_start``), and
with N the number of prefix offsets (4 in this build), the phase of the earlier sample is

    phase(w) = phase_mark + (2w) x inc   (modulo 2^32)

and that of the later sample is phase(w) + inc, where inc is the carrier's INCREMENT register as
loaded at the start of this burst, and phase_mark is the carrier's phase at the mark. The next
symbol's phase_mark is phase_mark + 1152 x inc. Every carrier's phase_mark is 0 after
``rst_core_n``. A sample x = I + jQ becomes

    p = phase[31:20], c = round(2047 cos(2 pi p / 4096)), s = round(2047 sin(2 pi p / 4096))

    y = x (c + j s), out = saturate to 12 bits of ((y + 1024) >> 11)

applied to the real and imaginary parts, with rounding of c and s half away from zero, an
arithmetic right shift and saturation to -2048..2047.

Bins back
---------

The FFT returns two 32-bit bins per cycle on ``bin_data`` with ``bin_valid``: bin ``bin_index`` in
the low half and bin ``bin_index`` + 1 in the high half, each with a 16-bit I in the low 16 bits
and a 16-bit Q in the high 16 bits. ``bin_index`` is always even, and a symbol's bins come in
natural order from 0 to 1,022 (index 0 to 511 are subcarriers 0 to +511, index 512 to 1,023 are
subcarriers -512 to -1). ``bin_carrier`` gives the carrier. Bins of different carriers may not
interleave within a symbol. The FFT returns a burst's bins after its last word has left
``fft_data``, and every bin of the burst, cut or not, within 3,000 cycles of its first word. It
returns bursts of one carrier in the order they were sent.

Pilots are the bins whose index is a multiple of 8, so pilot q (0 to 127) is bin 8q and always
lies in the low half. A symbol is measured only from its bin 0, and only if the carrier has a
burst outstanding. Bins of a carrier with nothing outstanding are discarded.

Cut symbols
~~~~~~~~~~~

``bin_`` has no ready and the FFT's cut points are not the block's, so the block gives a defined
result for every order of bins that these rules allow. The FFT may stop a symbol at any bin (a cut)
and go on with the next symbol of any carrier. It streams each symbol from its bin 0, in order and
without a gap in the indices, and drops no bins of its own; a cut only ends a symbol early. Bins of
two symbols never interleave, and bins may come in any cycle, with or without idle cycles between
them. A symbol therefore reaches the port without its bin 0 only where the block itself discards
bins after ``rst_core_n``: the first symbol of a carrier after the discard window may have lost its
head there. The bench's FFT model keeps to these rules and checks them on every bin it returns.

The terms:

- A symbol is *started* by its bin 0 when the carrier has a burst outstanding and the discard
  window after ``rst_core_n`` has passed. It is then *active* until its bin 1,016 (its last pilot)
  reaches the port, which *ends* it, or until it is cut.
- A symbol is *cut* by a bin 0 of its own carrier that reaches the port while it is active, or by
  any bin of another carrier that does.
- Each burst that enters its carrier's queue gives one result on the pilot outputs when it is
  released, carrying its carrier, the burst's sequence number and a measured flag, in the order in
  which the bursts of the carrier were sent.
  A result comes on ``pilot_valid`` ten cycles after the bin that releases it was on ``bin_``. Only a
  measured result carries defined ``pilot_cpe`` and ``pilot_drift`` sums, and only a measured
  result moves the loops.
- A carrier's store becomes *valid* when one of its symbols ends, and is no longer valid once one
  of its symbols is cut, or lost with a burst to release. An ended symbol's last rows are written
  after its bin 1,016, and a later symbol reads them only if no release of a cut symbol of the
  carrier came between. A started symbol is measured only if its burst was not fill-only
  and the store was valid at its bin 0.

Outcomes:

1. A symbol that ends gives a measured result unless its burst was fill-only or its store was not
   valid when it started. Its pilots and smoothed correlations are written to the store.
2. A symbol cut by a bin 0 of its own carrier is released unmeasured at that bin 0, and its
   carrier's store is no longer valid. That bin 0 starts the next symbol if another burst of the
   carrier is outstanding, and that symbol is then fill-only.
3. A symbol cut by bins of another carrier is released at its own carrier's next bin, which by the
   rules above is the bin 0 of its next symbol. Outcome 2 then applies: the cut symbol is released
   unmeasured at that bin 0, which starts the next symbol, fill-only, if a burst is outstanding.
4. A bin 0 that starts a symbol of any carrier one, two or three cycles after the last pilot of a
   symbol that ended (so before some of that symbol's bins 1,018 to 1,023) brings a pilot into the
   CPE sum before the ended symbol's result is loaded. The ended symbol's result is then
   unmeasured, with its sequence number as usual. Its carrier's store stays valid, and the
   carrier's next symbol is measured if its burst is, smoothed against the ended symbol's
   correlations. From the fourth cycle on, the ended symbol is measured as in
   outcome 1. A bin 0 that starts no symbol changes nothing.
5. A symbol whose bin 0 was lost is not processed. Its bin 1,016 releases unmeasured the oldest
   burst of its carrier then outstanding, if there is one, and the carrier's store is then no
   longer valid. A symbol
   whose bin 0 came while its carrier had no burst outstanding belongs to no burst, and its bin
   1,016 releases nothing, even if a burst was pushed meanwhile. Bins of a carrier with nothing
   outstanding are discarded.
6. Bins in the discard window start no symbol. A symbol whose bin 0 comes in the window while its
   carrier has a burst outstanding is handled as one whose bin 0 was lost. The first bins to reach
   the port after ``rst_core_n``, ahead of any bin 0, may continue a symbol from before the reset,
   and release nothing. Such bins all come inside the window, since the FFT returns every bin of a
   burst within 3,000 cycles of its first word. A symbol whose bin 0 came in the window with
   nothing outstanding releases nothing at its bin 1,016 while the window lasts, but if the window
   ends first, that bin releases the oldest burst outstanding then, as in outcome 5. ``rst_core_n`` also drops the
   results still on their way to ``pilot_valid``.

So after any cut, its carrier's next processed symbol is fill-only, and the one after it is
measured again. A burst pushed while its carrier has four bursts outstanding is lost, and a released
burst counts as outstanding until two cycles after the bin that releases it, so a push into a full
queue in that bin's cycle or the next is lost. A result that comes one cycle after a measured result
costs the measured result's drift angle, because the estimator holds one pilot result until its
drift request issues. After the discard window only a bin 0 that releases a cut symbol without
starting another, in the cycle after a last pilot, brings two results so close.

Outcome 4 came in release 3.1 as a change to the release 3.0 layout. In releases 2.2 and 3.0 a
bin 0 that started a symbol one to three cycles after a last pilot gave a measured result with a wrong CPE sum, and one
cycle after it also left the next symbol's drift sum uncleared (design review, section Pilot store
read register and held write-back (release 3.0), R1). Release 3.1 also states the bounds above on the FFT's
traffic, under which release 3.0's handling of a symbol cut by another carrier is the one given in
outcome 3 (the same section, R7).

Register port
-------------

The port is a four-phase handshake in ``clk_reg``. The master raises ``reg_req`` with
``reg_addr``, ``reg_write`` and ``reg_wdata`` stable. The block performs the access and raises
``reg_ack``, with ``reg_rdata`` valid on a read until ``reg_ack`` falls. The master then drops
``reg_req``, and the block drops ``reg_ack``. The master must hold the request signals stable
while ``reg_req`` is high and must not raise ``reg_req`` again before ``reg_ack`` is low.

With E the first ``clk_core`` edge that follows the ``clk_reg`` edge taking ``reg_req``, the core
performs an access at the second ``clk_core`` edge after E. A write takes effect at E+2, and a read
returns the values held just before that edge. ``rate_word`` and ``rate_strobe`` show a RATE write
from E+3. The core raises its acknowledge at E+3, and ``reg_ack`` rises two to three ``clk_reg``
cycles after that, about four ``clk_reg`` cycles after ``reg_req`` at the nominal periods. Before
release 4.0 the access came one edge later, at E+3, with the acknowledge in the same cycle.

Addresses are byte addresses of 32-bit registers, and only word-aligned addresses are mapped.
Reads of an unmapped address return 0, and writes to it or to a read-only register are ignored. Every access is acknowledged. Read-only
state is cleared by ``rst_core_n``. Counters saturate at their all-ones value.

A write to ERRORS c clears each of carrier c's four counters whose byte in the written word is
not zero, and leaves the others, so 0x000000FF clears the early-mark count only and a write of 0
clears nothing. The other carriers' counters, SYMBOLS c and every other register are not affected.
The clear takes effect in the ``clk_core`` cycle in which the write is performed, so a read in the
first access after the write returns 0 plus the events counted since. Events counted between a
read and a later clear are lost, because the clear takes the whole count. The clear came in release
1.2 as a change to the release 1.1 layout and is part of the design from release 2.0. In releases
1.0 and 1.1, ERRORS c is read-only and a write to it is ignored, so only ``rst_core_n`` clears it.

A write still in progress when ``rst_core_n`` is asserted is performed exactly once, as for every
register. If the core performs it at or before the first ``clk_core`` edge after ``rst_core_n``
falls, it counts as performed before the reset, and the reset then clears what it wrote. ``reg_ack``
then rises up to three ``clk_core`` cycles plus two ``clk_reg`` cycles after ``rst_core_n`` falls,
or else two to three ``clk_reg`` cycles after the third ``clk_core`` edge that follows the rise of
``rst_core_n``. Otherwise the write is performed at the third ``clk_core`` edge after
``rst_core_n`` rises, ``reg_ack`` rises two to three ``clk_reg`` cycles after the fourth, and a
write to ERRORS c clears the counts taken since the reset.

ID is a constant, 0x0AFC0005 from release 4.0 (also in release 4.1), 0x0AFC0004 in release 3.1, 0x0AFC0003 in releases
2.1 to 3.0, 0x0AFC0002 in release 2.0 and 0x0AFC0001 in releases 1.0 to 1.2. Its low byte is the revision, which goes up by one with each later release
that changes what firmware sees, including one made in metal alone. Release 2.2 keeps 0x03: its
registers are release 2.1's, and its one change of function, a pilot measurement no longer lost
after a symbol cut short (plan, section Pilot correlator), needs nothing from firmware. Release 3.0
keeps it too. Release 3.1 raises it to 0x04, since its PILOT results in cut traffic (section Cut
symbols) are no longer those of release 3.0, and firmware that guards against release 3.0's can tell
the two apart. Release 4.0 raises it to 0x05. In earlier releases a correction held when its loop's
CONTROL bit was cleared still changed INCREMENT c at the carrier's next burst (and a drift angle
already taken still changed ``rate_word``), and a write that the core performed just before
``rst_core_n`` could be performed a second time after the reset, at some ratios of ``clk_reg`` to ``clk_core``. Release 4.1 keeps 0x05: it changes only how
synthesis builds the prefix correlator's sums, which no port sees.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:8] 0x0AFC00, [7:0] revision 0x05 (0x04 in release 3.1, 0x03 in releases 2.1 to 3.0,
       0x02 in release 2.0)
     - constant
   * - 0x004
     - CONTROL
     - RW
     - [0] prefix loop enable, [1] pilot loop enable, [2] rate loop enable
     - 0x0 from release 2.1, 0x7 before
   * - 0x008
     - GAINS
     - RW
     - [7:0] prefix gain, [15:8] pilot gain, [23:16] rate gain, [27:24] smoothing shift k, which
       applies from the next pilot smoothed
     - 0x03102040
   * - 0x00C
     - RATE
     - RW
     - [23:0] ``rate_word``; a write sets it and raises ``rate_strobe`` once
     - 0
   * - 0x100 + 0x20 x c
     - INCREMENT c
     - RW
     - [31:0] pending increment of carrier c, in units of 2^-32 cycle per sample
     - 0
   * - 0x104 + 0x20 x c
     - PREFIX c
     - RO
     - [15:0] last prefix angle, [16] peak found, [28:24] peak offset (signed). After a burst
       without a peak all fields read 0.
     - 0
   * - 0x108 + 0x20 x c
     - PILOT c
     - RO
     - [15:0] last CPE angle, [31:16] last drift angle
     - 0
   * - 0x10C + 0x20 x c
     - SYMBOLS c
     - RO
     - [15:0] symbols completed, [31:16] bursts started
     - 0
   * - 0x110 + 0x20 x c
     - ERRORS c
     - RO, W clears
     - [7:0] early marks, [15:8] excess-word runs, [23:16] gaps, [31:24] drops; a write clears
       each count whose byte is not zero
     - 0

Bits not listed read 0, and writes to them are ignored. Angles are signed 16-bit values in which
2^15 stands for pi. Gains are unsigned fractions of 256. Each field of PREFIX c and PILOT c changes
when a value of its kind comes, so a read can pair fields of two results.

Sampling-rate word
------------------

``rate_word`` is a two's complement correction of the ``clk_adc`` frequency in units of 2^-33 of
the nominal sample rate, so its range is plus or minus 977 ppm, and a positive value asks for a
faster clock. ``rate_strobe`` is high for one ``clk_core`` cycle whenever ``rate_word`` changes,
and once in the first cycle after ``rst_core_n`` ends. A loop update saturates at 0x7FFFFF and
0x800000, and one that leaves ``rate_word`` unchanged raises no strobe.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
     - From release
   * - A register write to INCREMENT c and a loop update of carrier c in the same cycle
     - The write wins and the update is lost.
     - 1.0
   * - A register write to RATE and a rate loop update in the same cycle
     - The write wins and the update is lost. ``rate_strobe`` is raised once.
     - 1.0
   * - A burst loading carrier c's increment and a write to INCREMENT c in the same cycle
     - The burst loads the old value. The new value applies from the next burst.
     - 1.0
   * - A pilot store read and a write-back of the same carrier
     - The read goes first. In a symbol's regular traffic, pilots four cycles apart, no write-back
       waits (release 3.0). When symbols are cut short, reads can come in consecutive cycles, and a
       blocked write-back then waits in its stage or in a one-entry held register, which is written
       first. A write-back can still be lost when bin 0s of several carriers come in consecutive
       cycles, but only after one of them has released a cut symbol of the same carrier, so the
       store is no longer valid and its next symbol only fills it (design review, section Pilot
       store read register and held write-back (release 3.0), rows R2 and T5).
     - 1.0, the held register from 3.0
   * - A buffer write and a burst read of the same bank
     - The read goes first. The write waits in a two-entry staging queue for one cycle.
     - 1.0
   * - Prefix and pilot arctangent requests in the same cycle
     - The pilot requests go first. Every request is served, one per cycle.
     - 1.0
   * - Corrections of symbol k of a carrier, from either estimate
     - Each waits until the carrier's burst k+1 has started and applies from burst k+2. A
       correction made after burst k+2 has started applies from burst k+3, so the delay is two
       symbols only while ``fft_ready`` stays high and the FFT keeps its bound (section Bins
       back). The order within the wait is free, since both only subtract from the pending
       increment.
     - 1.0
   * - A write to ERRORS c that clears a count and an event of that count in the same cycle
     - The clear wins and the event is not counted. Events of the counts that the write leaves
       are counted as usual.
     - 1.2
   * - A write to CONTROL that clears a loop's bit, and corrections of that loop held or on their
       way
     - All of them are dropped, and setting the bit again does not bring them back. The other
       loops' corrections go on.
     - 4.0
   * - A write to INCREMENT c, and corrections of carrier c held while their loop stays on
     - The write leaves them held. They are subtracted from the written value one cycle after the
       carrier's next burst loads its increment.
     - 1.0

A correction changes INCREMENT c, and a rate update changes ``rate_word``, only if its loop's
CONTROL bit is set just before every ``clk_core`` edge from the one that writes its angle to
PREFIX c or PILOT c to the one that makes the change. With a bit clear the loop changes nothing, so
a value written to INCREMENT c while the carrier's loops are off stays until firmware writes again,
and a rate word written while the rate loop is off stays too. A correction held for a later burst
uses the gain in force when its angle left the arctangent, that is, the gain held just before the
edge that writes the angle to PREFIX c or PILOT c. A rate update takes the rate gain in the same
way, and ``rate_word`` shows it from the fourth edge after the edge that writes its drift angle to
PILOT c.
