Quesnel-AFC design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases
through it. A second reading of the plan and the requirements later added the cases S1 to S4,
and the bounds on the rate word's swing added R1. The release 2.1 ECO added X1 to X9, the clock
ratios of release 2.2 K1 to K3, its layout runs V18 and V19, and the plan of the 1.2 GHz speed
grade G1 to G10.
Every finding below was fixed in the plan, and the specification (Quesnel-AFC plan) carries the
fix. The last column names the test or run that covers it. Bench runs are those of the top-level
testbench, named by their ``+test`` value, and model tests are those under ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A drift sum taken in pilot index order pairs pilot 63 (+504) with pilot 64 (-512). That
       pair turns by -127 times the true angle, so at 10 ppm the sum reads -4.0e-6 rad instead of
       +5.65e-4 rad and the rate loop locks near 30 ppm off.
     - serious
     - Sum over pilots adjacent in frequency. Leave out the pair (63, 64) and add (0, 127) after
       the last pilot.
     - model test of the drift sum; bench runs ``drift_pos`` and ``drift_neg``
   * - O2
     - A phase step applied from the CPE is measured again by the next differential CPE, so with
       gains 0.25 and 0.1 one pole lies at 1.033 and a 10 mrad error grows to 23 mrad in 48
       symbols.
     - serious
     - No phase step. The CPE is a frequency error and only moves the increment. The plan gives
       the poles for the default gains.
     - model pole and step-response tests; bench runs ``offset_pos`` and ``offset_neg``
   * - O3
     - A prefix product x[n] conj(x[n+1024]) has the opposite sign to the pilot product, so one
       path of the loop is positive feedback.
     - serious
     - Both products are the later sample times the conjugate of the earlier, and the pending
       increment takes minus the gain-scaled sum.
     - model sign test; bench runs ``offset_pos`` and ``offset_neg``
   * - O4
     - With about eight words in flight between the read and the port, a skid buffer of four
       words stretches a burst to 1,152 cycles and symbols drop.
     - serious
     - Skid buffer of 16 words with credits counted from the read.
     - bench runs ``workload`` (frame_cycles) and ``backpressure``
   * - O5
     - A pending increment loaded at the next burst start lets a fast FFT land the pilot
       correction on burst k+1, so the loop delay follows the FFT's latency.
     - minor
     - Every correction of symbol k waits until burst k+1 has started and applies from k+2.
     - bench assertion in ``offset_pos`` (short round trip) and ``offset_neg`` (3,000 cycles)
   * - O6
     - Windows that lie wholly inside the prefix give every offset the full correlation when the
       mark is within N/2 of the true start, so the reported timing offset is noise.
     - serious
     - Full 128-sample windows, with N/4 words read before the mark and after the last word and
       not sent, and offsets whose window reaches unreceived samples left out.
     - model test of the timing peak at N = 8 and 16; bench run ``timing``
   * - L1
     - A read raised in the first cycle after a short ``rst_reg_n`` sees the old acknowledge and
       returns stale data, and ``rst_core_n`` in the acknowledge phase makes the core repeat a
       write.
     - serious
     - Each side starts a phase only when the other side's level reads low, ``reg_ack`` falls
       only after ``reg_req``, the bus side raises again only an unacknowledged access, and the
       minimum reset length covers the round trip.
     - bench run ``reset_phases``
   * - L2
     - Flops behind a closed clock gate see no edge during a synchronous reset and keep old
       values.
     - serious
     - Every clock gate opens while its domain is in reset.
     - bench run ``reset_idle`` from three random starts in ``make bench-random-resets``, then
       every register read; four-state simulation
   * - L3
     - Bins of symbols sent before ``rst_core_n`` keep arriving and prime the pilot store, and a
       fill-only flag set on a drop lands on the wrong symbol.
     - serious
     - Bins are discarded for 4,096 cycles after the reset, pilots are taken only from bin 0 of
       a carrier with a burst outstanding, and the flag travels in a queue of sent bursts.
     - bench run ``reset_traffic`` (core reset while the FFT model still returns bins)
   * - L4
     - ``rst_core_n`` clears ``rate_word`` without a strobe, and in shift the scan data toggles
       ``rate_strobe``, ``fft_valid`` and ``reg_ack``.
     - serious
     - One ``rate_strobe`` with the reset word after ``rst_core_n`` ends, and the three outputs
       held low in test mode.
     - bench run ``reset_traffic``; scan shift simulation
   * - L5
     - Ten words discarded after a late mark shift the next symbol's phase, which the CPE reads
       as an error.
     - serious
     - Any framing break or drop makes the carrier's next symbol fill-only.
     - bench run ``errors``
   * - L6
     - ``rst_adc_n`` alone lets the write pointer jump several Gray bits at once.
     - minor
     - The synchronized ``rst_adc_n`` clears the read pointers and their synchronizers, and the
       write side leaves reset last.
     - bench run ``reset_phases`` (adc reset in each cycle of a FIFO transfer)
   * - B1
     - The prefix offsets move the cell count by only about 7% over their range, and at 16
       offsets the peak search can miss burst k+1.
     - serious
     - The first synthesis sets the count, and prefix corrections apply from k+2.
     - first-synthesis record in ``runs/``; bench assertion as O5
   * - B2
     - A macro clock offset of 40 to 60 ps with 80 ps of skew leaves no room in the 200 to 350 ps
       window once OCV is counted.
     - serious
     - 50 ps skew target, macros 30 to 40 ps early, flop mean near 290 ps, east port registers on
       a balanced branch.
     - clock-tree run 04 in ``runs/`` and the own clock checks (``make own-checks``) with the skew schedule
   * - B3
     - A burst length figure of 576 is met by construction and misses gaps between bursts that
       drop symbols after about ten symbol periods.
     - serious
     - frame_cycles over four queued bursts at most 2,373, beside burst_cycles at most 576, with
       no drop in the sustained workload.
     - bench run ``workload``
   * - B4
     - Cycle budgets taken at 2,400 cycles per symbol instead of 2,397.7 at the fastest
       ``clk_adc``.
     - minor
     - Budgets at 4.1626 ns and N = 16, FFT deadline 3,000 cycles.
     - as O5
   * - B5
     - Channels of 10 um contradict the rule that gaps beside macros are zero or at least 14 um.
     - minor
     - 14 um channels.
     - floorplan check in CI; the early tap check
   * - S1
     - A gap in ``adc_valid`` never reached the core. A gap of 276 words that ends mid-symbol
       joined two halves into one symbol, and a gap of exactly one symbol that ended on a mark
       left the next symbol measured with a phase 1,152 increments short.
     - serious
     - Each FIFO entry carries a gap bit, set on the first valid word after an invalid cycle. It
       is a break: the partial symbol is dropped and the next symbol is fill-only.
     - bench run ``errors``
   * - S2
     - The CPE wraps at 0.444 subcarrier spacing while the prefix estimate wraps at 0.5. From a
       residual of 0.48 spacing with a pilot gain twice the prefix gain the increment moves the
       wrong way, and the loop settles at 0.926 spacing.
     - serious
     - The pilot correction of symbol k applies only when the prefix estimates of symbols k and
       k-1 were both found within 0.4 spacing.
     - model test of the wrap; bench run ``offset_pos``
   * - S3
     - ``rst_core_n`` during the acknowledge phase cleared the held read data just before the
       bus side captured it, so the master took zeros as a valid read.
     - serious
     - The held address, write data and read data have no reset and change only when a new
       access starts.
     - bench run ``reset_phases``
   * - S4
     - After a reset the pilot stores hold stale or random words, and the first measured symbol
       was multiplied by them. The smoothed correlation kept most of the random value for many
       symbols.
     - serious
     - The first symbol after ``rst_core_n`` is fill-only, and the first measured symbol writes
       S = c without using the stored value.
     - model test of the primed rule; bench run ``reset_traffic``
   * - R1
     - With the settled gate at eight bursts and a rate gain of 32, ``rate_word`` went 47 ppm
       beyond its span in acquisition in the model and 34 ppm in bench run ``offset_neg``,
       against the bound of 10 ppm. A carrier that has just passed the gate still holds a third of
       the interference from its starting offset, and the rate loop overshoots by 35%.
     - serious
     - Settled gate of 15 bursts and a default rate gain of 16 (GAINS resets to 0x03102040).
     - ``FIGURE rate_*`` checks in bench runs ``offset_pos``, ``offset_neg``, ``drift_pos`` and
       ``drift_neg``; model test of the rate bounds

Hold-buffer and clock-tree recovery
-----------------------------------

The changes of release 1.1 to the plan (the ``clk_adc`` capture branch and the shift-mode clock
delays, the scan order after the clock tree, and the single hold repair with its trim) were
reviewed once more, against the requirements and the plan alone, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The repair pads ends to 5 ps on extracted wires, and its own buffers are routed after it.
       The trim puts back only what it removed. An SRAM input end at 5.0 ps that the routing
       moves by 5 ps sits at 0 ps in the flow, and at -2.1 ps at sign-off with the gap seen in
       run 15.
     - serious
     - After the trim the ECO checks every scene on extracted wires, repairs again any end under
       the margin, and fails if one still misses (plan, section Hold buffers).
     - ECO hold check; sign-off ``slack`` in run 17
   * - H2
     - The FIFO entry registers sit 57 ps after the capture registers at FF. Clock-to-output and
       the inverter give 60 ps, which does not cover 8 ps of uncertainty, the margin and the
       on-chip variation on both branches, so the plan's "little padding" is wrong.
     - minor
     - The plan states the padding (one or two buffers on each capture register's output, 236
       in run 17) and why the entry branch keeps its leaf level (slew at SS).
     - hold-buffer breakdown in run 17
   * - H3
     - The shift-mode delay lines ``clk_adc`` up by the mean of all its flops, but the write
       side, which launches the Gray pointers into ``clk_core``, lies about 49 ps ahead of that
       mean, so those crossings still need padding.
     - minor
     - Release 1.1: none, the plan states the residue. Release 2.0: the delay of each domain is
       chosen by the worst hold of its crossing paths in both directions (row V12).
     - hold-buffer breakdown in run 17 and run 24 (crossings)
   * - H4
     - The ``clk_adc`` tree holds a deliberate offset of about 97 ps nominal at SS between the
       capture registers and the FIFO entries, and the skew schedule lists only ``clk_core``
       sinks.
     - minor
     - None in this release. The insertion window, the 80 ps of unscheduled skew and the schedule
       are those of ``clk_core``, whose insertion the requirements tie to the FFT block. Release
       2.0 lists every ``clk_adc`` and ``clk_reg`` sink with its offset and bound (row V13). The
       offset is about 67 ps nominal, not 97.
     - own clock check, run 24
   * - H5
     - The plan's example of over-repair added up wrongly (ten buffers at 17 ps leave 94 ps, not
       62 ps), and it said that SS sets the ``adc_`` padding, where FF needs slightly more
       buffers.
     - minor
     - Example and text corrected: seven BUFx4 and three BUFx2, 138 ps at FF, and FF sets the
       padding.
     - plan, sections The ``clk_adc`` capture branch and Repair and margin

Release 1.2 ECO
---------------

The ERRORS c clear of release 1.2 and the plan of its ECO (plan, sections Release 1.2 ECO and
Timing of the ECO, and the interface notes) were reviewed against the requirements, the plan and
the interface notes alone, with no code or results.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - If the bridge's access strobe were a level held over the core side of the handshake, each
       clear would last several cycles and swallow events that the interface counts.
     - serious
     - None needed: the strobe is high for exactly one ``clk_core`` cycle per access. The plan
       and the interface notes now say so and give the clear's cycle.
     - bench run ``registers`` (clears swept across framing events, one boundary per event kind);
       sign-off ``equiv`` and ``rtl`` of the ECO netlist
   * - E2
     - If the count flops sat behind the register file's clock gate with an enable that a write
       to a read-only register does not open, a clear on an idle carrier would never be taken.
     - serious
     - None needed: the gate's enable includes every access. The plan says so.
     - bench run ``errors`` (clears on idle carriers, saturated counts among them); sign-off
       ``gatesim`` on the ECO netlist
   * - E3
     - The decode reads registers that cross from ``clk_reg``, so the new paths might be new
       crossings with no bound.
     - moderate
     - None needed: the decode reads the bridge's core copies, which are ``clk_core`` registers.
       The plan says so.
     - sign-off ``crossings`` and ``slack`` of the ECO
   * - E4
     - The patch's hold is read in the layout tool, which the plan found to read apart from
       sign-off, and gated registers may drop out of shift-mode timing.
     - moderate
     - The ECO's own timing (OpenROAD, one scene a session, gate views without when conditions)
       reports the 128 patched ends in every scene.
     - ECO timing report in run 19
   * - E5
     - Rerouting and new loads could move existing ends with only 3.3 ps of hold, and a failing
       start end could only fail the stage.
     - moderate
     - Only the 341 touched nets are routed again and no neighbour moves. The stage fails on any
       negative slack, and the record compares every scene before and after.
     - ECO stage check; sign-off ``slack`` of both configurations in run 19
   * - E6
     - The targets did not catch a resized start cell or a rerouted clock net, and the allowances
       rested on no run.
     - moderate
     - Goal ``cells_resized`` 0 added. The stage compares every net's wire with its start and
       fails on a moved clock net (it did, on a clock leaf, before the wires were held). The
       targets now rest on the measured 167 cells and 341 nets.
     - sign-off ``frozen`` and ``goals`` of the ECO; ECO stage log
   * - E7
     - The ECO starts from the database that make rebuilds, which might differ from the one
       signed off.
     - moderate
     - make signoff signs off the rebuilt release 1.1 database in the same run, and its record
       check holds its figures to those of run 17.
     - sign-off of ``quesnel_afc`` in run 19
   * - E8
     - An ERRORS write that meets a reset has no stated outcome.
     - moderate
     - The interface notes state it: the write is performed exactly once, either before the
       synchronized reset acts (``reg_ack`` can then rise in the first 24 ``clk_core`` cycles of
       the reset) or after the reset ends.
     - release 2.0: bench run ``reset_phases``, 16 writes met by ``rst_core_n`` in mid-transfer.
       It cannot see the clear itself, since the write lands before any event after the reset.
   * - E9
     - The same-cycle outcome cannot be placed from the ports, and "returns the cleared value"
       ignores events after the clear.
     - moderate
     - The bench places each write's landing through ``rate_strobe`` and sweeps clears across
       events, 0.16 ns a trial, until every kind of clear has met each kind of event. The
       interface notes read "0 plus the events counted since". The sweep cannot tell "clear
       wins" from "event wins and the count restarts at 1", which look alike from outside, so
       release 2.0 adds a unit test of the register file that puts both in one cycle.
     - bench run ``registers``; model tests of the ERRORS register; ``regs-file-unit``, which
       fails on the event-first and restart-at-1 copies (``regs-file-unit-bad``)
   * - E10
     - ID stays 0x0AFC0001, so firmware cannot tell release 1.2 from 1.1.
     - moderate
     - Release 1.2: none. Release 2.0: ID reads 0x0AFC0002, its low byte from the revision field.
     - bench run ``registers``
   * - E11
     - The comparison of the ECO's timing with sign-off's comes close to a copy of a sign-off
       check, and its 2 ps bound lies under the 2.1 ps once accepted.
     - moderate
     - Kept: it judges the ECO stage's own reading, which must lie within 2 ps of sign-off's,
       and changes no verdict of sign-off.
     - ECO timing correlation in run 19
   * - E12
     - The project's own checks were not planned on the ECO database.
     - moderate
     - make signoff runs every own check on both databases.
     - own checks of both databases in run 19
   * - E13
     - No test list: a byte-to-count swap or a one-bit decode error could pass tests that write
       0xFF in every byte.
     - moderate
     - The bench clears each field alone with the four counts distinct, all four together, a
       write of 0, and writes to SYMBOLS 0, 0x114, 0x190 and 0x910. Release 2.0 adds walking-one
       writes over all 32 bits of ERRORS c for every carrier.
     - bench runs ``errors`` and ``registers``
   * - E14
     - Misaligned addresses are undefined, and the query could find registers that synthesis
       removed.
     - minor
     - The interface notes say only word-aligned addresses are mapped. The stage fails unless it
       finds exactly one register for each of its 174 names.
     - ECO stage
   * - E15
     - The causes of the 11 ps hold gap are not accounted one by one.
     - minor
     - The plan gives the reading with each cause undone alone.
     - plan, section Timing of the ECO
   * - E16
     - The new cells' Vt, the database that the timing reads, the unpatched function with the
       clear held off, and events lost between a read and a clear are not stated.
     - minor
     - RVT is stated, the ECO timing reads the final database, and the interface notes warn of
       events lost between a read and a clear. The unpatched function is not proved apart.
     - plan; interface notes

Reset tests
-----------

The requirements ask for each reset alone in traffic, an access in the first cycle after each
reset ends, every reset at its minimum length of 128 ns alone and together from a random start
state, and a reset in each cycle of a transfer between clocks. The table maps each rule to the
bench runs that show it.

Sign-off takes at most twelve bench runs, so the three runs added for these rules go on after an
existing run in the same simulation, once all three resets have cleared the block: ``reset_traffic``
continues with ``reset_entry``, ``reset_phases`` with ``reset_crossings``, and ``reset_idle`` starts
with ``reset_alone``, which needs the start state. Each of them also runs alone under its own name.
The sign-off bench starts every flop at zero, so ``make bench-random-resets`` runs ``reset_idle``,
``reset_traffic`` and ``reset_phases`` in the simulator with every flop and memory word of the
block at random, from three starts.

.. list-table::
   :header-rows: 1
   :widths: 20 24 40 16

   * - Rule
     - Runs
     - What is checked
     - Result
   * - ``rst_core_n`` alone in traffic
     - ``reset_traffic`` (late in a burst, bins still returning), ``reset_crossings`` (eight
       resets in traffic)
     - ``fft_valid``, ``rate_strobe`` and ``reg_ack`` low in the reset, one ``rate_strobe`` with
       ``rate_word`` 0 after it, every later symbol sent with exact samples, counters from zero,
       PILOT and INCREMENT still 0 after 3,500 cycles
     - pass
   * - ``rst_adc_n`` alone in traffic
     - ``reset_traffic``, ``reset_phases``, ``reset_crossings``, ``reset_entry``
     - partial symbols dropped and counted as gaps, complete symbols still sent, the next one
       fill-only (PILOT unchanged), CONTROL and INCREMENT kept
     - pass
   * - ``rst_reg_n`` alone in traffic
     - ``reset_traffic`` (between accesses), ``reset_phases`` (in a write), ``reset_crossings``
       (in a read)
     - ``reg_ack`` low in the reset and never high without a request, the access completes or is
       raised again, a read returns its own register
     - pass
   * - sample word in the first cycle after ``rst_adc_n``
     - ``reset_entry``
     - a mark that is the first word sampled after the reset is discarded, its symbol is never
       sent and the next one is sent as fill-only
     - pass
   * - traffic and a register access in the first cycle after ``rst_core_n``
     - ``reset_entry``, ``reset_alone``, ``reset_traffic``
     - a mark in the first ``clk_adc`` cycle is discarded, and a read of CONTROL raised as the
       reset ends returns 0x7
     - pass
   * - register access in the first cycle after ``rst_reg_n``
     - ``reset_entry``, ``reset_phases``, ``reset_crossings``, ``reset_traffic``
     - a read of GAINS raised as the reset ends returns GAINS, never the read word held from the
       access before
     - pass
   * - all three together at 128 ns from a random start
     - ``reset_traffic`` and ``reset_phases`` in ``make bench-random-resets``, and the power-on
       reset of every sign-off run from zero
     - every check of the runs, which begin with this reset
     - pass
   * - ``rst_reg_n`` alone at 128 ns from a random start
     - ``reset_alone`` (first in ``reset_idle``), three random starts
     - ``reg_ack`` low after the reset while the core is still in its start state
     - pass
   * - ``rst_core_n`` alone at 128 ns from a random start
     - ``reset_alone``, three random starts
     - one ``rate_strobe`` with 0, a read raised as the reset ends returns 0x7, every register
       at its reset value, then symbols sent exactly through an input side that only
       ``rst_core_n`` has cleared
     - pass
   * - ``rst_adc_n`` alone at 128 ns from a random start
     - ``reset_alone``, ``reset_idle`` (alone at 128 ns, not from a random start)
     - only after ``rst_core_n``, because the core behind the input side is in its start state
       until then and ``rst_core_n`` clears the input side as well
     - miss: not seen at the ports
   * - ``rst_adc_n`` in each cycle of a FIFO transfer
     - ``reset_phases`` (releases at eight phases against ``clk_core``), ``reset_crossings``
       (starts half a core cycle apart over one ``clk_adc`` cycle), both at eight FIFO positions
     - exact samples, complete symbols sent, partial symbols dropped, gap counts
     - pass
   * - ``rst_core_n`` in each cycle of a FIFO transfer
     - ``reset_crossings`` (as for ``rst_adc_n``)
     - as above, with the buffers and counters cleared
     - pass
   * - ``rst_core_n`` in each cycle of a register transfer
     - ``reset_phases`` (48 core cycles of a read), ``reset_crossings`` (48 of a write)
     - one acknowledge per access, a read returns ID, GAINS holds the written word or its reset
       value
     - pass
   * - ``rst_reg_n`` in each cycle of a register transfer
     - ``reset_phases`` (16 ``clk_reg`` cycles of a write), ``reset_crossings`` (16 of a read)
     - a finished read returns ID, and the read raised as the reset ends returns GAINS
     - pass

Bins in the first cycle after ``rst_core_n`` are not tested on their own. No burst is outstanding
then and the first symbol is fill-only, so a set taken by mistake would leave nothing at the
ports. The discard window behind them is tested in ``reset_traffic``. The input resets are placed
where no mark is near, so a fault that replays old FIFO words without a mark after ``rst_adc_n``
is dropped by the gap bit and also leaves nothing at the ports.

Surviving mutants
-----------------

Sign-off's mutant check left seven survivors. We answered each with a bench check, a proof that
the mutant is equal at the ports, or a reason why neither applies. Both bench checks are in the
``timing`` run. The proofs are in ``make mutant-proofs``, which runs SymbiYosys with Z3
k-induction (PDR for the staging proof) and fails unless every proof ends in PASS. Each proof
starts from all registers at zero, takes clock gates as register enables and SRAM read data as
free inputs, and lets the mutant share every register that the mutated signal cannot reach, so it
covers every input sequence, ``scan_en`` and ``test_mode`` included. ``make mutant-proofs-bad``
runs the same sum proof with sign-off mutant 9 (caught by ``timing``) in place of the survivor,
and it does not pass (UNKNOWN, sby exit 4, script exit 1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 54

   * - Mutant
     - Change
     - Outcome
     - Evidence
   * - 5
     - ``take_both`` of one offset keeps no reset (``afc_prefix.sv``:255)
     - proved equal
     - ``prefix_sums`` (one task per offset) and ``prefix_search``: PASS, exit 0. The sums differ
       only from a reset to the next burst's clear, and the search reads none of them in between.
   * - 20
     - FIFO 1's output register clocked by the inverted core clock (``afc_clock_gate.sv``:9)
     - miss
     - The register takes the same word half a cycle early, and the buffer takes it only with
       ``word_valid``. It shows only when FIFO 1 delivers in consecutive core cycles, which needs
       ``clk_adc`` under two core periods or test mode on ``scan_clk``, where the interface
       defines no transfer. A cycle-based equivalence proof does not hold for a falling-edge
       register, and the half-cycle path is a timing question.
   * - 23
     - chip enable of bank c1 b1 ignores ``test_mode`` (``afc_sram_256x64.sv``:15)
     - miss
     - It differs only at the bank's pins while ``test_mode`` is 1. The flops hold scan data
       after a shift, so no port can be judged before the resets that end it, and after them the
       design never shows a stale word (sign-off's gate-level runs, which start the memories at
       random and at all ones, pass). No bench check can see the bank's content across a shift.
   * - 92
     - ``write_grant`` stuck at 0 in the hold term of ``next_valid`` (``afc_buffer_carrier.sv``:267)
     - miss
     - It changes the second staging entry, which is never filled at the specified clocks:
       ``staging`` PASS with words at least four core cycles apart and a write waiting at most two
       cycles, and the same proof fails at step 5 with words two cycles apart. Only ``clk_adc``
       under about 2 ns or test mode reaches it.
   * - 96
     - ``burst_post_live`` stuck at 1 (``afc_buffer_scheduler.sv``:126)
     - killed
     - ``timing``: carrier 3's burst waits at the port while its next symbol completes with no
       word after it. Mutant: ``carrier 3 burst 11: PREFIX 00014c9b, reference peak at offset 1``.
   * - 103
     - constant 1 becomes 0 in ``post_written + 3'd1`` (``afc_buffer_carrier.sv``:282)
     - killed
     - ``timing``: carrier 0 now starts at offset +1, which needs the word after the symbol.
       Mutant: ``carrier 0 burst 0: PREFIX 0001b3ec, reference peak at offset 1``.
   * - 107
     - drift sum's clock gate does not open in reset (``afc_pilot.sv``:647)
     - proved equal
     - ``pilot_drift`` and ``estimator_drift``: PASS, exit 0. The sums differ only until the first
       pilot after the reset clears them, before any measured result leaves. An unmeasured drift
       angle may differ, and neither the loops nor the register file take it.

With the two checks the mutant scores are 27 of 30 and 18 of 20 (16 of 20 before), from
``signoff run signoff/quesnel_afc.toml --only mutants -j 4`` at commit bfdaab1 (489 s). Sign-off
still lists 5, 20, 23, 92 and 107 as survivors, because its own proofs stop after about a minute.

Release 2.0
-----------

The plan's changes for release 2.0 (revision field, spare cells, timing as sign-off reads it and
the clock trees) were reviewed against the requirements, the plan, the interface notes and the
flow scripts as drafted, before the work. Rows that stay open are listed as such in the
Quesnel-AFC release history, section Release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - dont_touch keeps the 16 tie cells but not their nets, so synthesis could fold each bit into
       the ID read logic as a constant, and no metal change could then flip it. Equivalence
       compares constants and would pass either way.
     - critical
     - The synthesized netlist was read: each selected cell drives the read logic (bit 1's TIEHI
       drives an AO332 input), and the other drives nothing. The layout holds the used net
       dont_touch.
     - ``revision-flip`` in make signoff: bit 0 flipped on the final database proves equal to
       the RTL at 0x03 and is refuted at ``reg_rdata[0]`` against 0x02
   * - V2
     - The layers that a flip touches are not controlled. A pair far from its reader gives a long
       new route, and other nets can take the tracks over the unused pin.
     - serious
     - Pairs abut in one row next to their reader (at most 20 um, 6.4 um in the trial). No
       routing blockage is put over the pairs, so the new route may still climb to M6.
     - floorplan check (distance, abutment); ``revision-flip`` lists the layers of the new wire
       and fails if any cell or other net differs
   * - V3
     - Not every spare flop pin is stated. SE tied low breaks the chains, and CLK left open leaves
       the flop out of the tree and unconstrained.
     - serious
     - CLK joins the ``clk_core`` mux output and SE ``scan_en`` when the spare is created, D is
       tied, SI and QN are stitched. Spare flops have no reset.
     - ``scan-shift`` with the chain lengths of the stitch; floorplan check (ties, clock);
       equivalence and ``four-state`` with no new exemption
   * - V4
     - 156 spare flops enter the ``clk_core`` flop mean and the reference register pick. A spare
       chosen as a reference pin would move every port budget when a later change loads its
       leaf.
     - moderate
     - The spares count in the means and lie in the skew schedule with every ``clk_core`` flop.
       Whether a spare is a reference pin is not checked.
     - own clock check (window, schedule); open for the reference pin
   * - V5
     - The count and the masters are left open (two AOI sizes, XOR or mux), so no check can
       compare them.
     - moderate
     - One master per kind and 86 groups in a table by unit (plan, section Spare cells).
     - floorplan check: groups per unit within one of the share, every kind present
   * - V6
     - Places drawn after global placement must be reproducible, and fixed spares in the densest
       areas push critical cells aside.
     - moderate
     - The places are computed without random numbers from the placed cells, on free sites clear
       of taps, fixed cells and macro halos, then fixed. Channels are not kept clear.
     - the spare places of the trial and of run 24 compared (run 24 record)
   * - V7
     - Repair and trim in the ECO stage still read the layout tool's extraction, so the hold-fix
       stage must put back what they miss, one buffer an end a round.
     - serious
     - Not changed: the ECO stage keeps its own reading, and the hold-fix stage on sign-off's
       reading mends the ends it leaves. The number of ends and rounds is recorded.
     - run 24 record (hold-fix rounds and ends); open for the release 2.0 flow. Closed for the
       release 2.1 ECO stage, whose timing reads the layout as sign-off does (run 28)
   * - V8
     - The hold fix names only data pins. An output port end stops it, and its incremental route
       holds no neighbour.
     - moderate
     - Any instance input pin takes the buffer. An output port end is reported and left, and the
       stage fails if it stays short. Neighbours may move, and the final timing reads them again.
     - flow's final timing in make signoff
   * - V9
     - The 2 ps comparison sets sign-off against a copy of its own method, so it cannot show the
       gap of the layout tool's own reading.
     - moderate
     - make signoff prints the layout tool's last reading of the ECO stage beside the flow's and
       sign-off's, for information. It does not fail on it.
     - make signoff's timing table
   * - V10
     - The BUFx2 middle buffer is what put the east branch on the flop mean. Without it the branch
       may sit early, at a cost to the ``fft_`` output hold.
     - serious
     - A second feed buffer gives the delay, the middle buffer starts at BUFx4, and the feeds and
       middle are sized together toward the flop mean.
     - own clock check (east window and spread); sign-off port hold
   * - V11
     - The slew target only reports. Sign-off bounds 60 ps at TT at register clock pins only, and
       the SDC sets no clock slew limit.
     - moderate
     - The worst clock pin slew is read per mode and corner (plan, section Clock pin slew). No SDC
       limit is added, since SS reads about 81 ps at the flops and macros.
     - open
   * - V12
     - A mean over all ``clk_adc`` flops is dominated by the 1,600 entry registers, and one delay
       moves the two directions of a crossing against each other.
     - moderate
     - The chain length is the one that gives the crossing paths the best worst hold in both
       directions at both shift corners.
     - crossing hold buffers by direction (plan, section Shift mode clocks)
   * - V13
     - The plan bounds few ``clk_adc`` and ``clk_reg`` sinks, so their schedule cannot fail.
     - moderate
     - Numeric bounds for every kind (plan, section Skew schedule of ``clk_adc`` and
       ``clk_reg``).
     - own clock check, seen to fail with the capture bound tightened (run 24 record)
   * - V14
     - The notes gave ID as a reset value and no revision numbering, and the plan gave no reason
       for cells that serve no function.
     - moderate
     - ID is a constant with its revision byte and numbering (interface notes, section Register
       port). The plan gives the reason, count and area of the spares, and the figures give them
       apart.
     - ``registers`` bench run; cell check
   * - V15
     - ASAP7's LEF states no antenna rules, so a long reconnection to a spare goes unchecked, and
       the input strip groups can make no hold padding of their own beyond one buffer.
     - minor
     - Stated. The strip groups keep their combinational spares.
     - open
   * - V16
     - Found by run 24's sign-off, not by the review: a synchronizer's first stage can be placed
       far from its second (193 um for ``u_core_reset_adc_sync``), and the ``clk_adc`` tree stage
       hangs a register of no carrier on its nearest row's buffer, so one leaf crossed the die
       and its pins read 77.1 ps of clock slew at TT against sign-off's 60.
     - serious
     - The placement step sets each first stage outside ``clk_core`` on its second stage (plan,
       section Synchronizer placement). The two ``clk_core`` pairs stay 38 and 88 um apart, since
       moving them changed the tree builder's tree (run 25, trial A).
     - floorplan check ``synchronizers``, seen to fail on run 24's placement; sign-off clock
       slew in run 26. From release 2.2 the tree stage sets the ``clk_core`` first stages on
       their second stages once the tree stands, and ``make floorplan-check-final`` holds all
       eight pairs on the final database (seen to fail on run 29's baseline at 23.6 um)
   * - V17
     - Found by run 24's sign-off: the ECO stage's tail trim sizes clock gates and leaf buffers
       for arrival alone, and took the pilot drift multiplier's second gate from ICGx8DC to ICGx3
       over 36 flops (up to 69.2 ps at TT).
     - serious
     - A size is taken only if the pins below keep their slew within 75 ps at SS, or within
       their slew before (plan, section Clock pin slew).
     - worst register clock pin slew printed by the ECO stage; ``make clock-slew``; sign-off
       clock slew in run 26
   * - V18
     - Found by run 29 on the resynthesized release 2.2 netlist: the ECO stage aimed the east
       port branch at the flop mean, which the new tree put at 323.2 ps nominal, so the branch
       sat at 320.4 to 324.8 ps against the 280 to 320 ps window, and the latest flop read
       349.7 ps against 350. The tree builder had left its buffer on the ``clk_core`` port net
       27 um from the pin.
     - serious
     - The port buffer is set on the free site nearest the pin after the tree is built, which
       put the flop mean at 308.0 ps nominal and the latest flop at 332.8 ps (run 31). The east branch
       still aims at the flop mean (plan, section Release 2.2).
     - own clock check ``east_port_window`` and ``insertion_window`` on the final database
   * - V19
     - Found by run 29: the final placement left derotator spare group 10 in whitespace, with
       none of its unit's cells within 10 um, and the floorplan check failed
       (``spare_places``). Moving the group with a legalization shifted nearby clock sinks, and
       the tree builder then built a tree 40 ps later.
     - serious
     - The placement step moves a spare group whose unit holds less than half the area around
       it to the nearest place where it holds half, onto free sites, moving no other cell
       (plan, section Release 2.2).
     - floorplan check ``spare_places``, seen to fail on run 29's first placement

Release 2.1 ECO
---------------

The plan of the release 2.1 ECO (plan, section Release 2.1 ECO) was read against the requirements
and the plan by a reviewer who had no part in it, with the interface notes, the register file's
RTL and the RTL patch as the only other sources. The next-state function in every combination of
reset, write and ``test_mode``, the register file's clock gate in reset, resets of the other
domains, the net count and the revision bits were worked through and found sound. The faults:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A CONTROL write of 0x7 still in flight when ``rst_core_n`` is asserted is performed after
       the reset, so the loops come on with the reset gains although firmware wrote nothing after
       the reset.
     - moderate
     - Stated in the plan and the interface notes: firmware rewrites GAINS and RATE ahead of
       CONTROL after a core reset and leaves no CONTROL write in flight across it. The bridge is
       not changed in a metal-only release.
     - ``reset_phases`` (a write met by ``rst_core_n`` at each offset is performed exactly once)
   * - X2
     - The interface notes still gave CONTROL's reset as 0x7 and ID's revision as 0x02, so a
       bench written from them would fail release 2.1.
     - moderate
     - The register and reset tables give both values with the release that has them.
     - release 2.1 bench (``registers``, ``reset_traffic``, ``reset_idle``)
   * - X3
     - With the loops off after reset, bench runs that exercise the loops would pass without a
       loop acting, and coverage and mutant kills in the estimator would drop unseen.
     - moderate
     - The release 2.1 bench enables the loops by a CONTROL write after each reset wherever they
       are exercised, and checks that they stay off until then.
     - release 2.1 sign-off coverage and mutants against release 2.0's
   * - X4
     - make signoff rebuilds release 2.0, and a rebuild that drifted from the signed-off
       database would take the ECO unseen, since the frozen check starts from the rebuild.
     - moderate
     - The ECO stage compares the rebuilt final DEF with run 26's by MD5 and fails on a
       difference. The stage finds every object by query, not by generated names.
     - ECO stage in make signoff, seen to fail on a changed fingerprint
   * - X5
     - A repair with a spare buffer adds a net, so the goal of 13 rerouted nets would fail it.
     - minor
     - Stated: the goal rises by one a buffer and one a further tie net, with its reason.
     - none needed while no repair is made (runs 27 and 28)
   * - X6
     - The tie nets lose nine inputs, not eight.
     - minor
     - Corrected (six and three).
     - ECO stage log
   * - X7
     - Hold can shrink on the reset's path, which now reaches D through the NOR2 alone, and the
       reset net's other loads lose setup slack to its longer wire; the plan gave neither.
     - minor
     - The ECO stage reports the three D inputs and every path through the reset net in all six
       scenes and fails below 0 ps setup or 5 ps hold.
     - ECO stage timing in make signoff
   * - X8
     - Only nets within 5 um of a touched pin were held, while the reset net is routed again
       along its whole length, so the router could push aside a net beside its old wire.
     - minor
     - Nets within 5 um of each touched net's old wire are held as well. The stage fails if any
       other net's wire changed.
     - ECO stage; sign-off's ``nets_rerouted``
   * - X9
     - Nothing handles an antenna violation in metal alone, and the spares hold no diode.
     - minor
     - Stated. ASAP7's LEF gives no antenna rules (V15), and a change that needed a diode could
       not be made from the spares.
     - open, as V15

Clock ratios (release 2.2)
--------------------------

Until release 2.2 every bench run used one set of periods (``clk_core`` 1.0 ns, ``clk_adc``
4.16 ns, ``clk_reg`` 4.0 ns), so no run could show a fault that needs another ratio. The bench now
takes each period from a plusarg, and ``make bench-periods`` runs the twelve runs at ``clk_core``
0.833 ns and with ``clk_adc`` at both ends of its steering range. Every failure was traced to its
cause. Those that were bench assumptions are listed in the run record (run 29); the faults of the
design and of the specification are these:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Run ``errors`` at ``clk_core`` 0.833 ns: carrier 1 burst 9 gave no measurement. A bin 0
       that cuts a symbol short ended that symbol but did not start its own, because a symbol
       started only on a carrier with none active, so the next symbol's pilots were dropped too
       and one cut cost two measurements instead of one. The fault is the same at 1.0 ns, where
       the bench stopped its PILOT reads before that burst's bins returned.
     - serious
     - The cutting bin 0 starts the carrier's next symbol, as fill-only, when its burst is
       queued (plan, section Pilot correlator).
     - bench run ``errors`` at 1.0 and 0.833 ns, with the PILOT reads kept until the cut
       symbol's successor is read (fails on the RTL before the fix at both periods);
       ``make bench-periods``; CI ``bench_core_0833``
   * - K2
     - The interface notes gave the register port's reset behaviour in nanoseconds (``reg_ack``
       within 24 ``clk_core`` cycles, about 11 ns, and about 15 ns after the reset), which holds
       only with ``clk_reg`` at four ``clk_core`` cycles. With ``clk_reg`` at 7.1 ns the bench saw
       ``reg_ack`` 37 ``clk_core`` cycles into a core reset.
     - minor
     - Stated in cycles of both clocks: up to 3 ``clk_core`` plus 2 ``clk_reg`` cycles into the
       reset, and 6 ``clk_core`` plus 2 to 3 ``clk_reg`` cycles after it (interface notes,
       section Register port). The bench derives its bound, 4 + floor(4 Tr / Tc) cycles.
     - bench run ``reset_phases`` at ``clk_reg`` 4.0 and 7.1 ns
   * - K3
     - The minimum reset of 128 ns covers one round trip of the bridge's handshake (4 Tr + 4 Tc)
       only while ``clk_reg`` is no slower than 30 ns, and the specification set no slowest
       ``clk_reg``.
     - minor
     - The plan (section Resets) and the interface notes state the bound and, for a slower
       ``clk_reg``, a reset of at least four ``clk_reg`` cycles and 8 ns.
     - stated; no bench run uses a ``clk_reg`` slower than 7.1 ns


Speed grade at 1.2 GHz
----------------------

The plan section Speed grade at 1.2 GHz was read against the requirements, both sets of locked
limits, the rest of the plan, the interface notes, the constraints and the RTL by a reviewer who
had no part in it. It worked the port budgets, the pilot loop count with the proposed register,
the store's read-modify-write order, throughput and buffer fill at 0.833 ns, the synchronizer,
SLVT and power arithmetic, and found those sound. The faults, and what the section now says:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The speed grade claimed to keep the function but named no bench run at 0.833 ns. At that
       clock ratio ``reset_traffic`` failed ("the last burst did not finish") for seeds 1 and 2,
       and one RTL fault had already been found there (commit 8faaf61).
     - critical
     - Section Dependencies names this release's bench at 0.833 ns as the function's proof
       (``make bench-periods``, CI's ``bench_core_0833``). The speed grade's RTL changes go in
       only with every one of those runs passing, ``reset_traffic`` included.
     - ``make bench-periods`` (all five settings); CI's ``bench_core_0833``.
       Run 33: sign-off's bench under ``quesnel_afc_1g2`` (18 of 18) and all five settings of
       ``make bench-periods`` passed on the release 3.0 RTL. CI now runs the bench under
       ``quesnel_afc_1g2`` in place of ``bench_core_0833``.
   * - G2
     - The plan abutted the ``clk_core`` synchronizer pairs, which in run 25 (trial A) gave a tree
       about 17 ps later that missed the insertion window (360.5 ps) and the east window (325.1 to
       329.6 ps). Nothing pulled the tree back, and the plan's own decision was reversed without a
       reason.
     - serious
     - Way (b): all 40 pairs abut, and the tree's flop mean is held to at most 295 ps nominal at SS,
       17.8 ps below release 2.0's 312.8 ps, so the east branch lies at 290 to 305 ps. Way (a)
       would need the ASAP7 flop's resolution constant, which no view gives. The floorplan check
       holds all 40 pairs to 5 um. This release's abutment result is given beside it.
     - own clock check (flop mean, insertion and east windows) on a speed grade trial with the pairs
       moved; floorplan check on all 40 pairs.
       Run 33: all 40 pairs within 1.4 um, flop mean 290.3 ps nominal, insertion 231.8 to 320.9 ps,
       east port registers 282.8 to 288.0 ps.
   * - G3
     - The clock-path limit of 170 ps stood in no constraint file, nothing built the tree to it,
       and OpenSTA checks such a limit only on ideal clocks. Run 26 keeps 6.1 ps at the pilot
       stack's group buffer, and run 17 read 176.7 ps on a shift-mode tree buffer at SS.
     - serious
     - ``constraints/func_1g2.sdc`` holds ``set_max_transition -clock_path 170`` on the three
       functional clocks. The tree builder gets a 150 ps slew bound and the SRAM trunk one repeater
       a group buffer wire, and the ECO stage keeps tree pins within 170 ps. The clock slew report
       becomes a check that fails ``make signoff`` in both modes at SS, TT and FF. ``scan_clk``
       gets no SDC line, since the shift constraints are read only on the built tree, and the
       check reads shift mode.
     - ``make clock-slew`` as a failing part of ``make signoff`` on the speed grade's final DEF,
       both modes, three corners, at most 170 ps.
       Run 33: every tree pin within 170 ps in all six scenes, worst 127.7 ps at SS (the pilot
       stores' group buffer input), and the check failed on a weakened tree buffer. The tree
       builder kept its 60 ps bound and the SRAM trunk needed no repeaters, since its SLVT buffers
       kept the group buffer inputs under 130 ps.
   * - G4
     - The inside times of the port paths were ideal-clock figures. A built tree sets a late clock
       against an early one, about 29 ps, and the ``rate_`` registers' offset costs 1.05 ps for
       each ps, so a register 22 ps later than in run 26 makes the ``rate_`` slack negative.
     - serious
     - Inside times with derates: 313 ps for ``fft_``, 223.5 ps for ``rate_`` and 283 ps less setup
       for ``bin_`` and ``fft_ready``, at a flop mean of 295 ps and the east branch 10 ps behind.
       Repair holds the ``rate_`` outputs to 30 ps of setup slack at SS, since scheduling their
       registers early would take time from the paths that load them (22.2 ps on the placement). The own clock check lists their
       offsets.
     - sign-off port budget and slack items under the speed grade's configuration; own clock check
       listing the ``rate_`` registers' offsets.
       Run 33: the ``rate_`` outputs read 82.3 ps of setup slack at SS on the final database;
       sign-off's port items passed under both configurations.
   * - G5
     - The correlation and phase accumulators must stay one-cycle, and run 26 read them at 3.1 and
       8.6 ps after SLVT, with no remedy left. The two readings also seemed to disagree on what
       SLVT gains (114 against 42 ps).
     - serious
     - A swap at margin 0 leaves passing ends untouched, and run 26's 3.1 ps is such an end. The
       worst failing end gains 139.6 and 151.8 ps in the two readings, and at a margin of 30 ps run
       26 reads 105.8 and 116.1 ps. Each class must reach 40 ps on the placement reading with SLVT,
       and otherwise takes a carry-select adder in the RTL. Skew may serve the input paths, within
       the window and listed, but never the self-loop.
     - ``make speed-paths`` class table on the speed grade's placed and final databases,
       accumulators at least 40 ps on the placement; sign-off slack; own clock check for any offset.
       Run 32 and run 33: the correlation accumulators read 36.5 ps on the placement at a 30 ps
       margin, short of the 40 ps rule, and 92.4 ps on the routed database; the carry-select adder
       is not built and the miss stands in ``signoff/pending``. The phase accumulators read 88.8
       and 89.8 ps. Run 38's placement (release 4.0): 30.0 ps at margin 30. A carry-select adder
       written in the RTL read 3.4 ps without SLVT (synthesis builds each half to the time it
       sees), so release 4.1 instead binds the sums 70 ps under the period in synthesis: 58.2 ps
       on run 39's placement with no SLVT, and the pending row is removed (plan, section Release
       4.1).
   * - G6
     - Several tables (run 26 at 833 ps, SLVT margins 30 and 60, hold with SLVT, synchronizer
       delays, the slew-limit placement, the ``write_sdc`` comparison) came from scripts outside
       the project, and no run recorded the study.
     - serious
     - ``make speed-paths`` takes ``SPEED_PATHS_DB`` (placed database or final DEF),
       ``SPEED_PATHS_TIMING`` and ``SPEED_SLVT_MARGINS``, and on a final DEF also reads the
       synchronizer pairs and the hold in both modes at SS and FF. Every table of the section was
       remade with it. The study is run 29, and the slew-limit trial and the ``write_sdc``
       comparison are marked as one-off.
     - run 29; a rerun of ``make speed-paths`` reproduces each table.
       Runs 32 and 33: ``make speed-paths`` remade the class tables on the new netlist's placement
       (run 32, trial 5) and on run 33's final DEF (plan, section Release 3.0).
   * - G7
     - The readings came from release 2.1's netlist and release 2.0's DEF, before the pilot
       correlator fix (8faaf61), which lies on the ``write_pending`` and store-input paths that
       read -8.1 and -2.4 ps.
     - minor
     - The baseline is commit 401dad4. The netlist was synthesized again and placed at 833 ps, and
       those ends read 53.7 ps (``write_pending``) and 63.4 ps (store address) on the placement.
     - ``make speed-paths`` on a netlist of the current RTL (run 29).
       Run 33: the other ``u_pilot`` ends, the store inputs among them, read 92.5 ps on the final
       database.
   * - G8
     - With the pilot store read register, the end-of-symbol delay line (``END_DELAY`` 7), which
       branches off at the port stage, loads the output registers in cycle 8 while the wrap term
       S_0 conj(S_127) arrives in cycle 9, so ``pilot_drift`` loses one of its 128 terms.
     - minor
     - ``END_DELAY`` goes from 7 to 8 with the register, which puts ``pilot_valid`` at cycle 10
       and the loop at 28 cycles.
     - bench runs at 1.0 and 0.833 ns, bit-exact against the model; ``make bench-pilot-loop`` at
       both periods prints ``FIGURE pilot_loop_cycles`` 28 (29 with the gain split).
       Run 33: ``make bench-pilot-loop`` printed 28 cycles at both periods, and the bench passed at
       both.
   * - G9
     - Hold with SLVT was read in func mode only, though sign-off times shift mode too, and four of
       the eleven short ends were scan inputs.
     - minor
     - Run 26 read with the SLVT cone in both modes at FF and SS. Shift mode adds no short end
       (the same 11 ends at FF, 22.6 ps short, and 6.3 ps at SS in both modes), so about ten
       buffers are added.
     - run 29's hold table; own hold buffer check on the speed grade's final database.
       Run 33: hold +5.6 ps at FF in both modes on the flow's timing, 1,749 hold buffers (1.52% of
       the cell area). The data paths hold no SLVT, so the short ends that the table foresaw did
       not arise.
   * - G10
     - The power estimate scaled the specification's SRAM figure of 28.00 mW by 1.2, while the
       speed grade's locked limits keep ``macro_mw`` at 1.5 and 1.0 mW, so sign-off reads about
       113 to 114 mW and not 119 to 120 mW. The leakage row read 2.66 for 2.64 mW.
     - minor
     - The specification's 28.00 mW stays as the limits fix it, giving 113.3 to 114.1 mW and 0.67%
       of IR drop. The macros' physical 1.2 times (118.9 to 119.7 mW, 0.71%) is a separate
       estimate, and leakage reads 2.64 mW.
     - sign-off ``power`` and ``ir`` items under the speed grade's configuration, against the
       estimate.
       Run 33: sign-off read 113.02 mW and 0.83% (5.82 mV) of IR drop under
       ``quesnel_afc_1g2``, against the estimate of 113.3 to 114.1 mW and 0.67%.

Pilot store read register and held write-back (release 3.0)
-----------------------------------------------------------

The pilot correlator's change for the speed grade (plan, section Release 3.0) goes beyond the plan
by its held write-back register. It was read against the interface notes, the plan and the RTL by a
reviewer who had no part in it, with directed simulations of the block beside release 2.2's and an
exhaustive search of short bin traffic on a cycle model of the write-back logic. Line numbers are
those of ``afc_pilot`` at commit 10f60a4, of the interface notes and of the plan at that commit.
The reviewer found the stage timing, ``END_DELAY`` 8, the clock gating of the new stages and their
reset sound: every measured result of the directed runs matched release 2.2's one cycle later, and
no stale row is written after a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The held register was added for a bin 0 that follows a symbol's last pilot at once. The
       store keeps its order there now, but the results are still wrong, in the changed block and
       the same way one cycle earlier in the committed one. The symbol ended at bin 1,016
       (``symbol_end``, line 145), so its result is measured. A bin 0 of any carrier that reaches
       the port one to three cycles after that pilot (bins 1,018 to 1,022 missing) reaches the
       correlation stage by port + 7 and restarts the shared CPE sum (lines 597 to 599) before the
       output registers load at port + 8 (lines 752 and 782). In a directed run, carrier 0's
       symbol 1 read ``pilot_cpe`` (844, -539) against (-10,558, -3,480) from an ideal store. The
       same error appeared with carrier 1's bin 0 next, and with one or two of the last three pairs
       sent. When the bin 0 comes in the very next cycle, its first smoothed pilot meets
       ``wrap_valid`` (line 645) and ``drift_first`` is masked (line 693). The next symbol's drift
       sum is then never cleared, and its measured ``pilot_drift`` also holds the previous
       symbol's sum: (263, -330) against (135, -125).
     - serious
     - Settle this traffic in the specification before the RTL. Option one is for the interface
       notes (section Bins back) to state that bins 1,018 to 1,022 always come before the next
       bin 0, which is at least three cycles. Option two is for the block to treat a bin 0 within
       three cycles after a symbol end as a cut. It then clears ``ending_measured`` for that
       symbol and ``store_valid`` for its carrier, so the result goes out unmeasured and the next
       symbol only fills the store. Either option makes the held register unnecessary (R3).
     - none. The bench cuts a symbol only after 200 pairs (``CUT_PAIRS``).
   * - R2
     - The held register can lose a write-back under traffic that the plan accepts (symbols cut
       short, carriers one after another). The shortest loss we found takes five symbol starts in
       seven cycles, three of them cut after one pair. At port cycle t a pilot of carrier 0 comes.
       Bin 0 of carrier 1 follows at t+1, of carrier 2 at t+2 and t+3, of carrier 0 at t+5 and of
       carrier 1 at t+7. Carrier 0's write-back is blocked at t+5 and moves to the held register.
       It is written at t+6, and carrier 1's write-back moves in behind it. That one is blocked at
       t+7 while carrier 2's arrives, so carrier 1's row 0 is lost (lines 558, 571 and 575 to
       578). No single entry is blocked twice, so the author's condition understates the case.
       The lost entry belongs to a symbol that another carrier already cut. Its carrier's next
       bin 0 abandons it, so the symbol after that is fill-only and rewrites every row. Store row
       0 of carrier 1 keeps the older pilot until then, and no port sees it. A write-back is
       blocked only by a read of its own carrier. While a symbol that can still complete holds
       the port, its carrier's only reads are its own pilots, four cycles apart. A symbol that has
       just completed sees only its successor's reads. Every denser run of reads is made of bin
       0s, and each of them cuts the symbol before it.
     - minor
     - The plan should state that a held write-back can be lost only for a cut symbol, and why.
       A short comment at the held register should say the same. Or drop the register (R3).
     - none in the project. In the review's run of this sequence the block lost carrier 1's row 0
       write-back, and carrier 1's next two measured results matched the ideal store.
   * - R3
     - Without the held register (the read register alone, with a blocked write-back waiting in
       the smoothed stage), the only lost write-backs that a measured symbol can read come from
       R1's traffic. The search found none within 16 cycles once bins 1,018 to 1,022 always come
       before the next bin 0. It also found none when such a bin 0 makes the store invalid, as a
       cut does. Giving the write-back priority or stalling the reads is not possible, because
       ``bin_`` has no ready and a pilot's read cannot wait.
     - minor
     - Settle R1 and remove the held register. That removes 74 flops, a clock gate, the 2:1 muxes
       on the 64-bit write data, address and carrier, and three branches that the bench never
       takes. If the register stays, simplify it as R6 says.
     - none
   * - R4
     - The notes no longer match the block. The interface notes (section Where requests meet,
       lines 390 to 392) say that the write waits one cycle and that a read of the row being
       written cannot occur, since pilots come at most one every four cycles. The plan says the
       same at line 193. Cuts put pilots in consecutive cycles, and a write-back can now wait in
       the smoothed stage or the held register. The plan (section What each class needs, lines
       2390 to 2401) describes only the read register. Its claim that a write-back never waits
       in regular traffic holds: in four full symbols no write-back waited, against 511 waiting
       cycles in the committed block.
     - minor
     - The table row, the section Pilot correlator and the section What each class needs should
       describe how write-backs wait and are ordered in the design that R1 and R3 settle on.
     - none
   * - R5
     - The held register's three branches are never taken by the bench. The differential run
       against the old block compared only ``pilot_valid``, carrier, sequence and the measured
       flag, so it could not have seen R1 (the same in both blocks) or R2 (only the store's
       contents change).
     - minor
     - Add a unit bench of the pilot correlator that holds an ideal store and compares
       ``pilot_cpe`` and ``pilot_drift`` of every measured result. It needs these directed cases:
       a bin 0 one, two and three cycles after a last pilot, the five starts of R2, and a reset
       while the held register is full.
     - none
   * - R6
     - ``held_valid``'s next state (line 571) and the held gate's enable (line 562) depend on
       ``|store_write``, and so on ``pilot_accept``, the deepest cone from the port stage. The
       enable is also checked against the gate's earlier clock. We synthesized ``afc_pilot``
       alone at 833 ps (SS, ideal clocks, no wires). ``held_valid`` had 175.9 ps of slack, the
       held gate's enable 229.5 ps and ``write_pending`` 214.4 ps (196.2 ps before). The store's
       write data fell to 346.1 ps from 550.9 ps, because ``held_valid`` now selects 73 bits.
       Address and write enable were no worse. Run 26 read this class at 3.7 ps at margin 0.
     - minor
     - The gate's enable can be ``write_pending & correlation_valid``, which takes
       ``pilot_accept`` off the gate. Loading the held register while the smoothed entry is being
       written is harmless, because ``held_valid`` stays low. ``held_valid`` implies
       ``write_pending``, since the register loads only together with a new correlation and the
       smoothed stage is not written while it is set. So ``write_request`` (line 287) is
       ``write_pending``. Read the class again on the speed grade's placement.
     - ``make speed-paths`` class table on the speed grade's placement (not run in this review)
   * - R7
     - This fault is older than the change and is the same in both blocks. Another carrier's
       bin 0 can cut a symbol, and the symbol then stays active (lines 144 and 178). If its
       carrier's next symbol arrives without its bin 0, those pilots continue the cut symbol
       (line 147), and bin 1,016 ends it as measured (lines 145 and 181 to 183). In a directed
       run, carrier 0 was cut after one pair by a full symbol of carrier 1, and carrier 0's next
       symbol then came from bin 2. The result was sequence 1, measured, with ``pilot_cpe``
       (4,198,388, 4,196,599), which is carrier 1's CPE sum plus carrier 0's pilots. The next
       result of the carrier carried the sequence of the burst before its own. The plan (section Pilot
       correlator) says that such a symbol pops its entry unmeasured.
     - serious
     - A bin of another carrier ends an active symbol unmeasured and clears its carrier's
       ``store_valid``, as a bin 0 of its own carrier does. Bins of different carriers never
       interleave within a symbol, so the cut symbol cannot continue.
     - none

The review found these parts sound:

- Every stage behind the read data takes its inputs from the read register (lines 375 to 384,
  395 to 400, 418, 427 and 432 to 439). The lookup stage now feeds only that register and the
  carrier mux (line 358). With ``END_DELAY`` 8 (line 38) the output registers load at port + 8
  (line 752). In that cycle ``term_real`` holds the wrap term S_0 conj(S_127), since
  ``wrap_valid`` is set at +6, ``drift_valid`` at +7 and ``term_valid`` at +8. ``drift_real``
  then holds the other 127 terms, and ``pilot_valid`` comes in cycle 10. Every measured result of
  the directed runs matched the committed block one cycle later in all fields. In regular traffic
  every result also matched the ideal store, wrap term included.
- ``u_read_gate`` opens on ``lookup_valid | !rst_n`` (line 362), the cycle after a read
  (lines 221 and 292). The product stage and the first multiplier stage open on ``read_valid``
  (lines 395 and 418). Both gates take ``scan_en`` as test enable, and ``read_valid`` resets
  (lines 367 to 373).
- ``read_valid`` and ``held_valid`` reset (lines 369 and 569). The data registers have no reset,
  but their gates open in reset, as elsewhere in the block. The only store write during a reset
  comes in its first cycle, from flops that have not yet reset, and it carries a valid entry.
  ``write_pending`` and ``held_valid`` are then low until pilots come again after the discard
  window, and the first symbol after the reset is fill-only. A directed reset that started as the
  held register loaded showed one write, in the first reset cycle with ``held_valid`` high, and
  none after it.

We read the diff, both versions of ``afc_pilot`` and its multiplier, queue, clock gate and store
wrapper, the simulation models of the gate and the store, and the bench's FFT model where it cuts
symbols. In the interface notes we read Ports, Resets, Bins back and Where requests meet. In the
plan we read Pilot correlator, Pilot loop latency, What each class needs and Cycle budgets, and in
the design review the rows G1 to G10 and K1. The review's bench, model and scripts were not
added to the repository.

- A simulator bench ran ``afc_pilot`` beside the committed block. It holds an ideal store driven by
  the block's own control decisions, and we ran ten directed cases.
- A cycle model of the write-back logic (lines 285 to 300, 532 to 540 and 552 to 579) searched
  all traffic exhaustively. It allowed at most two symbols of one carrier
  in a window, which follows from the 3,000-cycle round trip and the 3,043 cycles between bursts
  k and k+2. Windows went up to 24 cycles, and up to 16 with three symbols. The search was rerun
  without the held register, with the bins after the last pilot required, and with R1's cut fix.
  At 20 cycles it found 12,198 losing traces and none that a measured symbol could read.
- The sign-off bench ran in the simulator at 0.833 ns, seed 1, with the default ``clk_adc``, and all
  twelve runs printed BENCH PASS. The run ``errors`` also passed at 1.0 ns.
- We synthesized ``afc_pilot`` alone (new and committed) at 833 ps with our own small constraint
  file, and OpenSTA read the paths on both netlists.

We did not run the ends of the ``clk_adc`` range, other seeds, coverage, the mutant proofs, the
pilot loop probe, a placement or ``make speed-paths``. The search model is a hand transcription of
the RTL. It was checked against the RTL only on the R2 sequence and on three symbol starts of one
carrier in seven cycles, where the RTL also lost a held write-back (carrier 0, row 127). That
second case needs three bursts of one carrier within a few cycles, which the burst spacing rules
out, and the symbol after it was fill-only.

Release 3.0 ships the change as reviewed, and none of R1 to R7 is closed in it. For R4 the interface
notes (section Where requests meet) and the plan (section Release 3.0) now describe how a
write-back waits, while the section Pilot correlator of the plan still gives release 2.2's wording. R1 and R7 are faults
of release 2.2's block as well, found by this review, and each needs a decision on the bin traffic
in the interface notes before the RTL changes. The locked bench reaches neither case.

Release 3.1: the cut-symbol decision and the pilot correlator ECO
------------------------------------------------------------------

The decision on the bin traffic (interface notes, section Bins back, Cut symbols) and the RTL
patch were read before the ECO was built by a reviewer who had no part in them, in their first
version, which also gave R7 a defined result for every order of bins (rows S1 to S9). The revised
version was read again (rows T1 to T7). The layout trials of run 34 then showed that the R7 part
could not be built from spare cells, and release 3.1 took R1 alone, with R7 settled by bounds on
the FFT's traffic. Rows that only concern the dropped R7 logic are marked so. The reviews' benches,
models and searches were not added to the repository.

Rows R1 to R7 in release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 46 48

   * - Id
     - Fix or reason
     - Covered by
   * - R1
     - Fixed. ``ending_measured`` stages 5 to 7 clear on ``correlation_valid``, so the ended symbol's
       result is unmeasured and its store stays valid; ``drift_first`` is no longer masked and the
       drift sum's gate opens on ``term_first``, so the next symbol's drift sum clears.
     - ``make eco-pilot-cuts``: cases ``late-start-1`` to ``-4``, same and other carrier, compared
       with the port model in every field; the six with one to three cycles fail on release 3.0.
       The bench patch's cut sequence. Run 35.
   * - R2
     - The bound is stated at the register and in the plan (section Release 3.1 ECO), worded as T5
       found it: a loss needs denser reads of the same carrier, one of which releases a cut symbol,
       so no measured symbol reads a lost row.
     - The second review's search of 12,916 start orders (no measured symbol read a lost row) and
       the unit bench's ``five-starts`` case. No project test reads the store itself.
   * - R3
     - Not done. Outcome 4 keeps the ended symbol's store valid, which needs the held register (first
       review); its removal is left to a new base layout.
     - none
   * - R4
     - The plan's section Pilot correlator gives the cut rules and outcome 4, and the interface notes
       describe every outcome.
     - none (documents)
   * - R5
     - The unit bench of the pilot correlator with an ideal store (``tests/pilot_cuts``, model
       ``model/pilot_port.py`` in the patched copy) compares carrier, sequence, measured flag, CPE
       and drift of every result, with directed and random traffic and a reset while the held
       register is full. The top-level bench patch reaches the held register's branches.
     - ``make eco-pilot-cuts``; sign-off's coverage on the patched copy (run 35)
   * - R6
     - Not changed. The held gate's enable is release 3.0's; the ECO leaves the port decode alone.
     - run 35's timing (the whole design within 1.3 ps of release 3.0 in every scene)
   * - R7
     - Settled by the notes' bounds rather than the RTL. The FFT streams each symbol from its bin 0
       and drops no bins, so a symbol reaches the port without its bin 0 only where the block
       discards bins after ``rst_core_n``, when no symbol is active. A symbol cut by another carrier
       is then always followed by its carrier's bin 0, which releases it unmeasured (outcome 3),
       as release 3.0 already does. The bench's FFT model checks the bounds; the port model refuses
       traffic outside them. The defined-result RTL for any order (run 34, trials A and B) could
       not be built in metal: -522 ps at SS with the port decode changed, unroutable without.
     - the port model's refusal tests; the bench patch's FFT check; the unit bench cases
       ``cut-by-other-next-bin-0`` and ``cut-by-other-nothing-queued``

First review (S rows)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - With the R7 logic, a cut carrier whose next bin is a bin 1,016 released only the cut burst,
       and the next burst never.
     - serious
     - Mended in the revision (the carrier stayed cut), then dropped with the R7 logic.
     - none; not in release 3.1
   * - S2
     - The notes allowed orders that the block cannot tell apart: a symbol stopped and followed by a
       late start of the same carrier, a gap inside a symbol, a symbol with neither end.
     - serious
     - The notes bound the traffic: symbols start at bin 0 and run without gaps, and a head is lost
       only to the discard window.
     - the port model's refusal tests
   * - S3
     - Bins of a carrier with nothing outstanding leave ``orphan`` set, so a later late-starting
       symbol is never released. Release 3.0 behaves the same.
     - minor
     - Outside the bounds: a late start happens only after the discard window, where no such bins
       precede it.
     - none
   * - S4
     - A measured result followed one cycle later by another result loses its drift angle in the
       estimator, whose single pilot slot is overwritten.
     - minor
     - Open. The notes state it; after the discard window only a bin 0 that releases a cut symbol
       without starting another, one cycle after a last pilot, brings two results so close. A
       second slot is a base-layer change.
     - none
   * - S5
     - Wording: store validity, "bins 1,018 to 1,022 missing", smoothing after outcome 4, when a
       result is released.
     - minor
     - Reworded in the notes.
     - none
   * - S6
     - The plan's section Pilot correlator did not carry the decision.
     - minor
     - Updated (R4).
     - none
   * - S7
     - The revision rose to 0x04 but the notes and the bench still read 0x03.
     - minor
     - 0x04 kept, with the reason in the notes (PILOT results in cut traffic differ from release
       3.0's); the bench and the register file's unit test are patched.
     - sign-off's bench on the patched copy; ``regs-file-unit``
   * - S8
     - The comment and the notes cited a section that does not exist, and the comment overstated
       what the next symbol rewrites.
     - minor
     - Cited by title; reworded (T5).
     - none
   * - S9
     - The R7 logic deepened the port's control cone (synthesis of the block alone).
     - minor
     - Confirmed on the layout (run 34, trial A, -522 ps); the R7 logic was dropped.
     - run 34

Second review (T rows)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - With the revised R7 logic, ``orphan`` could stay set after a symbol that started at bin 1,016
       ended, and a later late-starting symbol's burst was never released.
     - serious
     - Not in release 3.1 (R7 logic dropped); such traffic is outside the bounds.
     - none
   * - T2
     - The notes' bound sentence contradicted outcomes 3 and 5 and the bench patch of the time.
     - minor
     - Outcomes 3, 5 and 6 rewritten to the bounds; the bench patch follows them.
     - the bench patch's FFT check
   * - T3
     - With the revised R7 logic, another carrier's bin cleared ``orphan`` in the discard window.
     - minor
     - Not in release 3.1.
     - none
   * - T4
     - The register file's unit test and the README still gave ID 0x0AFC0003.
     - minor
     - The unit test is patched in the copy; the README gives 0x0AFC0004 for release 3.1.
     - ``regs-file-unit`` on the patched copy
   * - T5
     - 320 of 1,166 lost held write-backs in the search belonged to a symbol that ended normally;
       none was read by a measured symbol.
     - minor
     - The comment and R2's bound reworded.
     - the search (review only)
   * - T6
     - The revised R7 logic cost 40 to 57 ps at the store address, ``write_pending`` and the held
       gate in a synthesis of the block alone.
     - minor
     - Not in release 3.1.
     - run 34
   * - T7
     - Small wording mismatches: one result per burst, store validity when nothing is released.
     - minor
     - Reworded in outcome 5 and the terms.
     - none

Third review (U rows)
~~~~~~~~~~~~~~~~~~~~~

A third reviewer read the final R1 patch as a whole, with the notes and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - U1
     - The plan, the notes (Where requests meet, outcome 4, the terms) and the END OF SYMBOL comment
       still said that only a cut symbol's write-back can be lost, or that the ended symbol's
       pilots were all written.
     - minor
     - Reworded as the search found it: a loss comes only after a release of a cut symbol of the
       same carrier, so the store is no longer valid.
     - the search (review only)
   * - U2
     - The bench patch in the working tree changed only ``ID_VALUE``, and nothing checked the
       FFT's bounds.
     - minor
     - The bench patch now carries the cut sequence in the ``backpressure`` run and the FFT
       model's check of every symbol's order; it is committed with the other patches.
     - sign-off's bench on the patched copy (run 35)
   * - U3
     - When the discard window ends between a burst-less bin 0 and its bin 1,016, that bin 1,016
       releases a burst pushed meanwhile. Release 3.0 does the same.
     - minor
     - Stated in the notes (outcome 6); it needs a burst lost to a full queue just after a reset.
     - none
   * - U4
     - Wording: one result per burst, the started term, the FFT's last pilot in Bins back, the
       history sentence, the citation of review rows.
     - minor
     - Reworded.
     - none

The first review read the decision and the first RTL against the plan and ran a bench of the block
with a model of the notes, 18 directed cases, random and dense traffic, an exhaustive search of
start orders, an estimator bench, the sign-off bench's twelve runs at 1.0 ns and the four-state
check. The second review reran its searches and random runs on the revision and the sign-off bench
with the bench patch of the time. The third reran 20 directed cases of outcome 4, 1,000 random runs
in five mixes inside the bounds (31,188 measured results, 6,408 of them outcome 4 cases; release
3.0 differed in 822) and the start-order search on the final patch. None ran sign-off, the
equivalence check, the project's unit bench or layout timing.

Release 4.0: loops switched off and writes met by a core reset
--------------------------------------------------------------

Two faults of release 3.1's RTL against the interface notes were found at the ports, at both
grades' clocks (W1, W2). The bench run written for W2 then showed two effects of a core reset that
the first version of the bridge's mend left (W3, W4). W5 and W6 are conditions of the mend found by
reading it. Release 4.0 is a new base layout, so every row is mended in the RTL. W7 to W10 are
the bench's checks of its own stimulus that failed on the second version of the bridge's mend
(run 37): at two of the five clock settings of ``make bench-periods``, in sign-off's bench at
1.0 GHz and in its gate-level runs at 1.2 GHz. That version raised the acknowledge one
``clk_core`` cycle later than release 3.1. The bridge now performs the access one cycle earlier,
so the acknowledge rises in release 3.1's cycle with W3 still mended, and the four checks pass
(run 38). W11 is the condition that the earlier access brings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - A correction held when its loop's CONTROL bit is cleared still changes INCREMENT c at the
       carrier's next burst, also after firmware has written INCREMENT c, and a drift angle taken
       before CONTROL[2] is cleared still changes ``rate_word``. The loop bit was read only when
       the angle left the arctangent.
     - serious
     - Each carrier keeps a held and a released sum per loop. The loop's bit gates every scaling
       stage and the subtraction, a cleared bit empties the sums, and the estimator's clock gate
       opens for a cycle on every CONTROL change. The rate update is gated by CONTROL[2] the same
       way.
     - bench run ``loop_off`` (fails on release 3.1's RTL with "prefix loop off before the
       correction landed"); the model test ``test_loop_switched_off_drops_held_corrections``; the
       mutant proof ``estimator_drift`` with the new registers
   * - W2
     - A register write that the core performs about one ``clk_core`` cycle before
       ``rst_core_n`` is performed again after the reset when the bus side missed the core's
       acknowledge pulse, which the reset cut short (seen from ``clk_reg`` 7 ns up).
     - minor
     - The core keeps the access it has taken through the reset until the bus side drops its
       request, and the request synchronizer is no longer reset by ``rst_core_n``.
     - bench run ``reset_write`` (fails on release 3.1's RTL with "was performed twice" in 50
       trials); sign-off's crossing check
   * - W3
     - With the first mend, a reset that acts in the cycle after the core performs a RATE write
       clears the write before ``rate_strobe`` shows it, yet the write is acknowledged, so it is
       never seen at the ports (9 to 11 of the trials at each ``clk_reg`` period).
     - minor
     - The access is kept from the cycle after it. A reset that acts in that cycle has it
       performed again after the reset, which the ports see once.
     - bench run ``reset_write`` ("acknowledged but never performed")
   * - W4
     - With the first mend, the level kept through the reset reached the bus side late, and
       ``reg_ack`` rose inside the reset beyond the notes' bound (28.2 ns after ``rst_core_n`` fell
       at ``clk_reg`` 10.003 ns, against three ``clk_core`` and two ``clk_reg`` cycles, 23 ns).
     - minor
     - The level that the bus side reads is low while the core is in reset. An access kept
       through the reset is acknowledged after it, without being performed again.
     - the bench's check of ``reg_ack`` during ``rst_core_n`` in ``reset_write``
   * - W5
     - The kept access has no reset of its own. At power-up it clears during ``rst_core_n`` once
       the bus side's request reads low, so ``rst_reg_n`` (or a low request) is needed during the
       first ``rst_core_n``. From a random start with ``rst_core_n`` alone, a kept access and a
       raised request give one ``reg_ack`` without a request, as a raised request gave an access
       in release 3.1.
     - minor
     - Stated in the plan (section Resets).
     - the four-state check (all three resets together); the random-start runs, ``reset_idle``
       with each reset alone
   * - W6
     - While ``rst_core_n`` hides the level, the bus side can finish an access and start the next
       one. The core must see the request low in between, or it would take the next access for
       the kept one and acknowledge it unperformed. The request stays low for at least two
       ``clk_reg`` edges, four or more ``clk_core`` edges at the specified periods.
     - minor
     - Holds for every period pair that the interface notes allow.
     - none (reading only)
   * - W7
     - At ``clk_core`` 1.0 ns with ``clk_adc`` 4.1707 ns, the bench's run ``timing`` stops on its
       own stimulus check "the reference peak at offset -2 is more than one sample from the
       injected 0" for carrier 2's burst 3. The design's PREFIX 2 (offset -2) equals the bench's
       reference, which ranks the offsets over the words that the burst carried, so no result of
       the design is wrong: those words correlate best at offset -2. The cause is W9's: the
       bench draws each symbol's data from the random stream that its per-cycle drivers share,
       and the acknowledge that the bridge raises one ``clk_core`` cycle later than release 3.1
       (W3's mend) moved the run's traffic by about 12 ns and changed every symbol's data.
     - minor (bench)
     - Mended in the bridge (W11): the core performs the access in the cycle in which it sees
       the request, so the acknowledge rises in release 3.1's cycle and the bench's traffic is
       release 3.1's again. The check and its stimulus are the locked bench's and were not
       changed. The bench's symbol data still share one random stream with its per-cycle
       drivers, so a later change of the acknowledge cycle would move them again.
     - ``make bench-periods`` (setting ``core_1000_adc_slow``, run 38)
   * - W8
     - At ``clk_core`` 0.833 ns with ``clk_adc`` 4.1626 ns, the bench's run ``reset_phases``
       stops on "15 of 16 core resets met a write to ERRORS before its acknowledge". The bench
       places the last trial's reset 225/256 of the first write's transfer (18.0 ns) after the
       request, 15.8 ns; that trial's write took one ``clk_reg`` period less, 14.0 ns, so the
       reset came 1.8 ns after ``reg_ack`` rose. The write was performed once and acknowledged
       once, and every other check of the run passed.
     - minor (bench)
     - Mended with W7. The transfer time of a write still varies by one ``clk_reg`` period with
       the clocks' phases, which the bench's fixed fraction does not allow for; with release
       3.1's acknowledge cycle the run passes at this setting, as it did on release 3.1.
     - ``make bench-periods`` (setting ``core_0833_adc_fast``, run 38)
   * - W9
     - Sign-off's bench at 1.0 GHz: the run ``timing`` stops on "carrier 2: the prefix peak fell
       on the injected offset in only 9 of 12 bursts" (the run asks 80%). The design's PREFIX
       equals the bench's reference in all 48 bursts. Each symbol's data come from the random
       stream that the bench's per-cycle drivers (idle ``adc_`` words, ``fft_ready``, stray bins,
       read data) also draw from, so they depend on when each symbol is generated; the mended
       bridge's later acknowledge (W3) moved the traffic by about 12 ns, and carrier 2 then peaked
       off its injected offset in 3 of its 12 bursts. Release 2.2's
       section of the release history lists the same weakness (5 of 30 seeds failed at 1.0 ns).
     - minor (bench)
     - Mended with W7; the pending row is removed. Giving the signal generator a stream of its
       own would have changed the data of every run, which the locked bench's runs may not be
       changed to pass.
     - sign-off's bench, coverage and mutants under ``quesnel_afc`` (run 38)
   * - W10
     - Sign-off's gate-level runs at 1.2 GHz: ``reset_phases`` stops on W8's check ("15 of 16 core
       resets met a write to ERRORS before its acknowledge") on the synthesized and on the final
       netlist, from both of sign-off's random start states, while the same run passes on the RTL
       at 0.833 ns. The check is W8's, whose cause was traced on the RTL (one write a ``clk_reg``
       period shorter than the first one that the bench measured); on the netlists it was not
       traced. Release 3.1 passed these runs.
     - minor (bench)
     - Mended with W7; the pending row is removed. Why the netlists failed where the RTL passed
       was not traced.
     - sign-off's gate-level runs under ``quesnel_afc_1g2`` (run 38)
   * - W11
     - The core performs an access in the cycle in which the synchronized request level rises,
       from a copy of the held fields that follows them while that level is low. The copy takes
       the fields at the edge before the level is seen, one edge after the synchronizer's first
       stage took the level, so the fields must settle within a ``clk_core`` period of their
       launch less the skew between the copy and the synchronizer. Sign-off's crossing check
       does not judge data stability, and the simulator does not model it.
     - minor
     - The constraints bound the path from the held fields to the copy to half a ``clk_core``
       period (plan, section Release 4.0), which sign-off's timing checks judge.
     - sign-off's slack and exceptions checks (run 38); none in the bench
