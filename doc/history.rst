Quesnel-AFC release history
===========================

Each release of Quesnel-AFC had a section of its own in the README while it was the current
release. Those of releases 1.0 to 4.0 are kept here as they were written then, with the figures of
the runs they name, whose records stay in ``runs/``. A release rebuilds from its own commit: we
check out the commit and run ``make signoff`` from an empty build folder. At commit 7872a0a,
``make signoff`` builds release 3.0 and then the release 3.1 ECO on it. At commit b9aa0e7,
``make signoff`` builds release 2.0 and then the release 2.1 ECO on it, and at commit 0f08044 it
builds release 1.1 and then the release 1.2 ECO in the same way.

Release 4.0
-----------

This section describes commit b9a8611.

Release 4.0 is signed off at both grades: ``SIGNOFF PASS quesnel_afc_1g2`` and ``SIGNOFF PASS
quesnel_afc`` (run 38: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit e0c37e8,
empty build folder, 202 minutes; record: Run 38, release 4.0). The release is commit b9a8611; the
commits between e0c37e8 and it mend two own checks' scripts (below) and documents, and change no
input of the layout or of sign-off. Later commits change documents only.

Release 4.0 is a new base layout of release 3.1's function with two faults mended in the RTL (design
review, section Release 4.0). A loop whose CONTROL bit is cleared now changes nothing, so a
correction held or on its way when firmware clears the bit no longer lands on INCREMENT c, and
CONTROL[2] governs ``rate_word`` the same way (W1). A register write met by ``rst_core_n`` is
performed exactly once: the core keeps an access that it has performed from the cycle after it
through the reset until the bus side drops its request, and ``reg_ack`` keeps its bound during the
reset (W2 to W4). The core performs an access in the cycle in which it sees the request, so its
acknowledge rises in release 3.1's cycle (W7 to W11); the constraints bound the held request fields'
path into the core's copy to half a ``clk_core`` period. ID reads 0x0AFC0005. The interface notes
and the plan state what the design does (access latency, loop delay and its condition, when a reset
acts, the reset and discard-window rules, register fields, gate edges and the rate gate's count).

``make signoff`` in run 38 ended "FAILED" on two own checks, both since mended and passed on run
38's database: ``views-check`` read the new cell-level bound as a missing object in the abstract's
constraints (commit 26e49b9; then port timing within 0.51 ps at both grades), and the revision
flip's proof of revision 0x04 ended undecided, because its hints carried revision 0x05 (commit
39f6ffb; then proved in 47 s). Its refutation against 0x05 took 1,177 s in run 38 and ran out of the
1,200 s budget when repeated, so since commit b9a8611 it has 3,600 s; ``make revision-flip`` with
both mends then passed on run 38's database (proof 47 s, refutation 2,719 s).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.2 GHz (``quesnel_afc_1g2``)
     - 1.0 GHz (``quesnel_afc``)
     - State
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - met
   * - ``clk_core`` at SS, 0.63 V, 100 C, 5% OCV
     - 1.2 GHz and 1.0 GHz
     - setup +30.4 ps at SS, +147.0 at TT, +173.5 at FF
     - setup +197.4 ps at SS, +291.3 at TT, +340.5 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +24.6, +16.7, +7.7 ps
     - the same
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +16.3, +12.7, +7.7 ps
     - the same
     - met, margin held
   * - own timing against sign-off, 12 figures a grade
     - within 2 ps
     - equal to 0.0 ps
     - equal to 0.0 ps
     - met
   * - ``clk_core`` insertion, east port window, flop mean, skew, schedule
     - plan, section Clocks
     - 232.8 to 325.4 ps; 292.9 to 297.6 ps, spread 4.7; 291.4 ps; 72.8 ps with derates (limit 80); 0 of 14,747 outside, macros lead by 34.3 to 36.1 ps
     - one database
     - met
   * - clock tree pin slew, both modes
     - 170 ps (own check)
     - 128.0 ps at SS (pilot stores' group buffer input)
     -
     - met
   * - SLVT cells, hold buffers
     - 28%; under 10%
     - 252 of 71,044 (0.35%); 1,640 (1.42%)
     -
     - met
   * - synchronizer pairs, spares
     - all 40 within 5 um; 1 to 2% of the cells
     - all 40 within 2.6 um; 1,154 in 90 groups (1.36%), none in use
     -
     - met
   * - static IR drop per rail
     - 2%
     - 0.70% (4.87 mV)
     - 0.59% (4.10 mV)
     - met (estimate)
   * - power in the workload run
     - against release 3.1's 113.02 and 100.33 mW
     - 112.94 mW
     - 100.28 mW
     - estimate
   * - testbench, twelve runs
     - pass at each period and at the ``clk_adc`` steering ends
     - sign-off's bench 18 of 18; gate-level 24 of 24
     - sign-off's bench 18 of 18; gate-level 24 of 24; ``make bench-periods`` 5 of 5 settings
     - met
   * - coverage, mutants
     - 90%, 26/30 and 14/20
     - 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106 as in release 3.1
     - the same
     - met
   * - a loop switched off, a write met by ``rst_core_n``
     - no change of INCREMENT c or ``rate_word``; one performance
     - bench runs ``loop_off`` and ``reset_write`` pass at both periods; on the RTL before the mends they fail (4 and 50 errors)
     -
     - met
   * - pilot correlator against the port model
     - every result equal
     - 29 directed and 24 random cases pass; the 13 that R1 decides fail on release 3.0
     -
     - met
   * - pilot loop latency
     - 30 cycles
     - 28
     - 28
     - met
   * - CONTROL reset, ID
     - 0x0 and 0x0AFC0005
     - 0x0, 0x0AFC0005 (bench)
     - the same
     - met
   * - next revision in metal alone
     - metal only, proved
     - bit 0 flipped: one net routed again; proved at 0x04 (47 s) and refuted at 0x05 (2,719 s) on run 38's database after the mends (run 38 itself: undecided at 0x04, refuted in 1,177 s)
     -
     - met
   * - accumulator rule (plan, G5)
     - 40 ps on the placement with SLVT at a 30 ps margin
     - not measured on release 4.0 (release 3.0: 36.5 ps, run 32)
     -
     - missed, pending

Closed in release 4.0:

- W1 to W4 and W7 to W10: the two faults, the two reset effects of the bridge's first mend, and the
  bench's stimulus checks that its second version failed (bench runs ``loop_off`` and
  ``reset_write``, the model test of a loop switched off, the drift mutant proof on the new
  registers, ``make bench-periods``, sign-off's bench and gate-level runs). The four pending rows of
  run 37 are removed.
- CI: a rehearsal of ``.ci/run`` in a clean clone of commit e0c37e8 with an empty HOME passed its 9
  steps in 46 minutes (2,739 s), over the 20-minute aim: sign-off's RTL checks at 1.2 GHz (bench,
  coverage, mutants) take the whole time in their lane. It ran beside run 38. Of the commits after
  e0c37e8 only the equivalence script's changes reach a step of CI; its budget stays 1,200 s unless
  a caller sets it, and ``make equivalence`` passed again after the change.
- Release 3.1's patches are folded into the sources; its ECO stage, patches and sign-off
  configurations stay in ``eco/``, outside the build and CI, and run at commit 7872a0a.

Open:

- W5, W6 and W11, conditions of the bridge: the kept access needs ``rst_reg_n`` or a low request
  during the first ``rst_core_n``; the request must stay low for two ``clk_reg`` edges between
  accesses (holds at every period pair that the notes allow); the copy of the held fields relies on
  the half-period bound, which sign-off's timing judges and no bench models.
- The bench's symbol data share one random stream with its per-cycle drivers, so its stimulus checks
  depend on the acknowledge cycle (design review W7, W9); the bench is locked.
- The SLVT share was 15.02% in run 37 and is 0.35% in run 38; neither figure's cause was analysed.
- As in release 3.1: R3 and R6, S4, U3, the accumulator placement rule (pending row
  ``accumulator_rule``), X1, mutant survivors, CRPR in the Liberty views, the SRAM estimates, V2, V4
  and V15, and the inconclusive refutation of release 3.1's ECO netlist (run 35).

Release 3.1
-----------

This section describes commit 7872a0a.

Release 3.1 is a metal-only ECO on the signed-off release 3.0 layout. It mends the pilot
correlator's result when a bin 0 starts a symbol one to three cycles after another symbol's last
pilot: that result is now unmeasured instead of measured with a wrong CPE sum, and one cycle after
the last pilot the next symbol's drift sum now clears (design review R1). The interface notes
(section Bins back, Cut symbols) settle every order of bins the FFT may send, with bounds under
which release 3.0's handling of a symbol cut by another carrier is already defined (R7). ID reads
0x0AFC0004. Nine spare cells and three revision pairs build the change, 23 nets are routed again,
no cell is added, removed, moved or resized, and no wire changes from V5 up (plan, section Release
3.1 ECO). The RTL, bench, model and test changes are patches in ``eco/`` that make applies to a copy,
so the committed sources still rebuild release 3.0.

**Release 3.1 is signed off at both grades, and release 3.0 with it.** Run 35 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 7872a0a, empty build folder, 204 minutes) rebuilt
release 3.0 to the byte (its final DEF's MD5 equals run 33's), made the ECO on it and ended
**SIGNOFF PASS quesnel_afc_1g2_eco: 29 passed** and **SIGNOFF PASS quesnel_afc_eco: 29 passed**
(not applicable: antenna, rebuilt, levels, faults, record), beside **SIGNOFF PASS quesnel_afc_1g2:
28 passed** and **SIGNOFF PASS quesnel_afc: 28 passed** for release 3.0. The flow's final timing
equals sign-off's to 0.1 ps in all twelve figures of each of the four. Every own check passed on
both databases but one: the ECO netlist is proved equal to the patched RTL and refuted against
release 3.0's RTL, but against release 3.0's RTL with only the revision raised to 0x04 the
equivalence check gave no answer within its 20 minutes (exit 2), so that refutation fails and
``make signoff`` ended "make signoff: FAILED" on it alone (see Open). Release 3.1 is commit 7872a0a;
the commits after it bring only documents, run records, the picture, ``runs/signoff.csv``, which run
35 wrote, and the pending list's row key. The figures below are run 35's (record: Run 35, release
3.1 signed off at both grades; the trials before it are Run 34).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.2 GHz (``quesnel_afc_1g2_eco``)
     - 1.0 GHz (``quesnel_afc_eco``)
     - State
   * - ``clk_core`` at SS, 0.63 V, 100 C, 5% OCV
     - 1.2 GHz and 1.0 GHz
     - setup +19.6 ps at SS, +129.8 at TT, +156.7 at FF
     - setup +186.6 ps at SS, +280.8 at TT, +323.7 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +17.7, +11.0, +5.6 ps
     - the same
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +13.9, +6.5, +5.6 ps
     - the same
     - met, margin held
   * - own timing against sign-off, 12 figures a grade
     - within 2 ps
     - equal to 0.1 ps
     - equal to 0.1 ps
     - met
   * - the changed ends at 833 ps
     - setup and hold met
     - setup 181.6 ps and up at SS, hold 56.0 ps and up at FF
     - 
     - met
   * - metal only on the release 3.0 layout
     - cells added, removed, moved, resized 0; base layers, clock tree, pins frozen
     - 0, 0, 0, 0; 23 nets rerouted (goal 23); no wire from V5 up changed
     - the same
     - met
   * - equivalence of the ECO netlist
     - equal to the patched RTL, refuted against release 3.0's
     - equal to the patched RTL (exit 0, 27 s); refuted against release 3.0 (exit 1); against release 3.0 with revision 0x04 alone no answer in 20 minutes (exit 2)
     - 
     - met; the last refutation open
   * - ``clk_core`` insertion, east port window, flop mean, skew, schedule
     - as release 3.0
     - 231.8 to 320.9 ps; 282.8 to 288.0 ps, spread 5.2; 290.3 ps; 70.5 ps; 0 of 14,539 outside, macros lead by 32.3 to 37.1 ps
     - one database
     - met, as release 3.0
   * - clock tree pin slew, both modes
     - 170 ps (own check)
     - 127.7 ps at SS (pilot stores' group buffer input)
     - 
     - met
   * - SLVT cells, hold buffers
     - 28%; under 10%
     - 383 of 68,968 (0.56%); 1,749 (1.52%)
     - 
     - met
   * - synchronizer pairs, spares
     - all 40 within 5 um; only the listed spares in use
     - all 40 within 1.4 um; 9 listed spares in use
     - 
     - met
   * - static IR drop per rail
     - 2%
     - 0.83% (5.82 mV)
     - 0.69% (4.86 mV)
     - met (estimate)
   * - power in the workload run
     - against the plan's 113.3 to 114.1 mW
     - 113.02 mW
     - 100.33 mW
     - estimate
   * - testbench, twelve runs
     - pass at each period and at the ``clk_adc`` steering ends
     - sign-off's bench 18 of 18; ``make bench-periods`` on the patched copy all five settings
     - sign-off's bench 18 of 18
     - met
   * - coverage, mutants
     - 90%, 26/30 and 14/20
     - 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106
     - the same
     - met
   * - the held register's branches
     - covered
     - covered by the cut sequence in ``backpressure``
     - 
     - met
   * - pilot correlator against the port model
     - every result equal
     - ``make eco-pilot-cuts``: 29 directed and 24 random cases pass; the 13 that R1 decides fail on release 3.0
     - 
     - met
   * - pilot loop latency
     - 30 cycles
     - 28
     - 28
     - met
   * - CONTROL reset, ID
     - 0x0 and 0x0AFC0004
     - 0x0, 0x0AFC0004 (bench)
     - the same
     - met
   * - next revision in metal alone
     - metal only, proved
     - bit 0 moved: proved at 0x05, refuted at 0x04
     - 
     - met
   * - accumulator rule (plan, G5)
     - 40 ps on the placement with SLVT at a 30 ps margin
     - as release 3.0: 36.5 ps; 92.4 ps on the routed database
     - 
     - missed, pending


Closed in this release:

- R1: the measured flag of a symbol whose CPE sum a pilot reaches one to three cycles after its
  last pilot is cleared, and the drift sum clears when the next symbol's bin 0 follows at once
  (unit bench cases ``late-start-1`` to ``-3``, same and other carrier; the bench's cut sequence).
- R7 by the notes' bounds: the FFT streams each symbol from its bin 0 and drops no bins, so a cut
  symbol's carrier always brings a bin 0 next, which releases it unmeasured as release 3.0 already
  does. The bench's FFT model checks the bounds on every symbol, and the port model refuses traffic
  outside them. A defined result for any order was built and proved equal to its RTL, but could
  not be built in metal (run 34: -522 ps at SS, or unroutable).
- R2's bound is stated in the plan and at the held register; R4 (the plan's section Pilot
  correlator) and R5 (a unit bench of the pilot correlator with an ideal store, directed and random,
  a reset while the held register is full) are done, and the held register's branches are covered.
- Three reviews read the decision and the patch (design review rows S1 to S9, T1 to T7, U1 to U4).
- CI adds the release 3.1 model tests and unit bench, and sign-off's lock, design and bench under
  both ECO configurations, in a third lane (11 steps in 14.8 minutes in a rehearsal with an empty
  HOME, commit 520e6fe).

Open:

- The refutation of the ECO netlist against release 3.0's RTL with only the revision raised
  (which would show by proof that more than ID changed) gave no answer within the equivalence
  check's 20 minutes (exit 2, run 35); the difference needs a pilot one to three cycles after a
  last pilot, deep in the sequence. It is a listed miss of ``make eco-equivalence``. The change of
  function is shown by the unit bench instead (the 13 cases that R1 decides fail on release 3.0's
  RTL and pass on the patched one) and by the bench's cut sequence, which fails on release 3.0.
- R3 and R6 stay: the held register is kept, since outcome 4 keeps the ended symbol's store valid,
  and its gate's enable is release 3.0's.
- A result released one cycle after a measured result costs that result's drift angle in the
  estimator (design review S4); after the discard window only a bin 0 that releases a cut symbol
  without starting another, in the cycle after a last pilot, does that. A second pilot slot is a
  base-layer change.
- When the discard window ends between a burst-less bin 0 and its bin 1,016, that bin releases a
  burst pushed meanwhile (U3, as release 3.0); the notes state it.
- As in release 3.0: the accumulator placement rule (pending row ``accumulator_rule``), the east port
  registers 2.8 ps above their floor, the bench's shared random stream in the timing run, X1,
  mutant survivors 20, 23 and 92, CRPR in the Liberty views, the SRAM estimates, V2, V4 and V15.

Release 3.0
-----------

This section describes commit 966658a.

Release 3.0 is the 1.2 GHz speed grade built as the block's base layout: one RTL, one synthesis
and one layout with ``clk_core`` at 833 ps, signed off as ``quesnel_afc_1g2`` under the speed grade's
limits and as ``quesnel_afc`` under release 2.2's. The pilot correlator registers the pilot store's
read data ahead of its complex multiply (pilot loop 28 cycles), timing repair may take SLVT after
sizing, the clock tree is SLVT with its ``clk_core`` mux chosen for the flop mean, all 40
synchronizer pairs abut, and every clock tree pin is held to 170 ps by an own check (plan, section
Release 3.0). Function, registers (ID 0x0AFC0003), ports, macros, outline, pins and macro plan are
release 2.2's.

**Release 3.0 is signed off at both grades.** Run 33 (``make signoff SIGNOFF_ARGS=--record`` in a
clean clone of commit 966658a, empty build folder, 91 minutes) ended **SIGNOFF PASS
quesnel_afc_1g2: 28 passed** and **SIGNOFF PASS quesnel_afc: 28 passed** (not applicable in both:
frozen, antenna, rebuilt, levels, faults, record), with every own check passing ("make signoff:
sign-off at both grades and own checks passed"), and the flow's final timing equal to sign-off's
in all twelve figures of each grade. Release 3.0 is commit 966658a; the commits after it bring
only documents, run records, the picture, ``runs/signoff.csv``, which run 33 wrote, the pending
list's project row and a fix to the speed grade study's make rules. The figures below are run
33's (record: Run 33, release 3.0 signed off at both grades; the trials before it are Run 32).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.2 GHz (``quesnel_afc_1g2``)
     - 1.0 GHz (``quesnel_afc``)
     - State
   * - ``clk_core`` at SS, 0.63 V, 100 C, 5% OCV
     - 1.2 GHz and 1.0 GHz
     - setup +19.6 ps at SS, +129.9 at TT, +156.6 at FF
     - setup +186.6 ps at SS, +280.9 at TT, +323.6 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +19.0, +11.0, +5.6 ps
     - the same
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +13.8, +6.6, +5.6 ps
     - the same
     - met, margin held
   * - own timing against sign-off, 12 figures a grade
     - within 2 ps
     - equal to 0.1 ps
     - equal to 0.1 ps
     - met
   * - ``clk_core`` insertion at every flop and macro
     - 200 to 350 ps
     - 231.8 to 320.9 ps
     - one database
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 282.8 to 288.0 ps nominal, spread 5.2
     - 
     - met (nominal), 2.8 ps above the floor
   * - flop mean
     - at most 295 ps nominal at SS
     - 290.3 ps
     - 
     - met
   * - unscheduled skew
     - 80 ps (plan aims at 50)
     - 70.5 ps with derates (23.6 nominal)
     - 
     - met; aim met nominally, missed with derates
   * - skew schedule
     - every sink in its window
     - 0 of 14,539 outside; macros lead their flops by 32.3 to 37.1 ps
     - 
     - met
   * - clock tree pin slew, both modes, SS, TT, FF
     - 170 ps (own check)
     - 127.7 ps at SS (pilot stores' group buffer input)
     - 
     - met
   * - register clock pin slew
     - 60 ps at TT (sign-off)
     - 49.5 ps
     - 
     - met
   * - SLVT cells
     - at most 28% (plan 24%)
     - 383 of 68,968 (0.56%), all in the clock tree
     - 
     - met
   * - hold buffers
     - under 10% of cell area (aim 4%)
     - 1,749, 166.5 um2, 1.52%
     - 
     - met, aim met
   * - static IR drop per rail
     - 2%
     - 0.83% (5.82 mV)
     - 0.69% (4.86 mV)
     - met (estimate)
   * - power in the workload run
     - against the plan's 113.3 to 114.1 mW
     - 113.02 mW
     - 100.33 mW
     - estimate
   * - outline
     - die at most 43,700 um2, at most 1.3:1
     - 208.44 x 209.52 um (43,672 um2), core 56.8% used
     - 
     - met
   * - cells
     - 
     - 62,865 after synthesis, 68,968 final (10,933 um2), 1,128 spares (1.36%)
     - 
     - 
   * - synchronizer pairs
     - all 40 abutting, within 5 um
     - all 40 within 1.4 um
     - 
     - met
   * - ``rate_`` outputs
     - 30 ps of setup slack at SS in the flow
     - 82.3 ps
     - 
     - met
   * - throughput
     - burst 576, frame 2,373 cycles
     - 576, 2,310
     - 576, 2,310
     - met
   * - pilot loop latency
     - 30 cycles (plan 28)
     - 28
     - 28
     - met
   * - testbench, twelve runs
     - pass at each period and at the ``clk_adc`` steering ends
     - sign-off's bench 18 of 18; ``make bench-periods`` all five settings
     - sign-off's bench 18 of 18
     - met
   * - coverage, mutants
     - 90%, 26/30 and 14/20
     - 99.8% and 99.7%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106
     - the same
     - met
   * - equivalence, crossings, DRC, LVS
     - pass
     - pass (DRC 0 beyond a stock block's)
     - pass
     - met
   * - accumulator rule (plan, G5)
     - 40 ps on the placement with SLVT at a 30 ps margin
     - 36.5 ps (28.1 without SLVT); 92.4 ps on the routed database
     - 
     - missed, pending
   * - CONTROL reset, ID
     - 0x0 and 0x0AFC0003
     - 0x0, 0x0AFC0003 (bench)
     - the same
     - met
   * - next revision in metal alone
     - metal only, proved
     - bit 0 moved: proved at 0x02, refuted at 0x03
     - 
     - met


Closed in this release:

- The speed grade: the database closes at 833 ps with the locked limits of both grades, from one
  ``make signoff``, which runs both sign-off configurations beside the own checks and compares the
  flow's final timing with each. ``signoff/quesnel_afc_1g2.toml`` reads ``design_1g2.json``
  (``design.json`` at ``clk_core`` 0.833 ns, generated by ``make design_1g2.json``) and
  ``constraints/func_1g2.sdc``, with the ``clk_core`` chains' scan ports at half a period.
- The pilot store read register with ``END_DELAY`` 8 (G8). No other RTL change went in: on the
  routed database the accumulators, the CORDIC, the estimator and the register file meet 833 ps by
  sizing, and the data paths hold no SLVT at all (the accumulators' placement rule is missed, see
  Open).
- The clock-path slew limit: ``make clock-slew`` reads every clock tree pin in both modes at SS, TT
  and FF and fails ``make signoff`` over 170 ps; ``make clock-slew-bad`` shows it failing on a
  weakened tree buffer (G3, V11).
- All 40 synchronizer pairs abut, the 32 Gray pointer bits included, and the final floorplan check
  holds each to 5 um (G2).
- The SLVT share is an own check with a table by unit and cell kind, seen failing on a copy with
  34.5% SLVT (``make cell-targets-bad``).
- The flop mean is held to 295 ps, the ``rate_`` outputs are repaired with 30 ps in hand and their
  registers' offsets are listed (G4).
- The hand-off views carry both grades' constraints, and ``make views-check`` reads them back at both
  periods.
- CI runs lock, design, bench, coverage and mutants under ``quesnel_afc_1g2``, lock, design and bench
  under ``quesnel_afc``, the flow through placement at 833 ps, equivalence, the early run under
  ``quesnel_afc_1g2`` and the floorplan check on all 40 pairs (8 steps in 12.8 minutes in a
  rehearsal with an empty HOME, commit 966658a).

Open:

- A fresh review of the pilot correlator change (design review rows R1 to R7) found two faults
  that release 2.2 has as well. A bin 0 that reaches the port one to three cycles after a
  symbol's last pilot restarts the CPE sum before the symbol's measured result is loaded (R1), and
  a symbol cut by another carrier's bin 0 can be continued by its carrier's next symbol (R7). Both
  need a decision on the bin traffic in the interface notes before the RTL changes, and the locked
  bench reaches neither. The held write-back register can lose the write-back of a symbol that
  another carrier has cut (R2, seen only in the store, never at a port). Its three branches are not
  covered by the bench (R5).
- The plan asks the correlation accumulators for 40 ps of setup slack at SS on the placement with
  SLVT at a 30 ps margin before it forgoes a carry-select adder. The new netlist reads 28.1 ps with
  no swap and 36.5 ps at that margin (63.4 ps at 60 ps), so the rule is missed by 3.5 ps and the
  adder is not built; the routed database reads 92.4 ps on those paths (run 33). It stands in
  ``signoff/pending`` as a project row.
- The east port registers lie at 282.8 to 288.0 ps nominal, 2.8 ps inside the lower end of their
  window, because the east branch follows the flop mean (290.3 ps).
- The bench's timing run still draws its stimulus from one random stream that the other drivers
  share (5 of 30 seeds fail at 1.0 ns; seed 1 fails with ``clk_reg`` at 4.37 ns and ``clk_adc`` at
  4.1707 ns). The bench is locked in this release.
- A CONTROL write in flight across ``rst_core_n`` is performed after the reset (X1). Mutant
  survivors 20, 23 and 92 (5 and 106 are proved equal), the Liberty views' missing CRPR credit,
  the SRAM estimates (typical views only), V2, V4 and the absent antenna rules of ASAP7 (V15) stay
  open as in release 2.2.


Release 2.2
-----------

This section describes commit f454aec.

Release 2.2 is a new base layout of release 2.1's function (CONTROL resets to 0x0, ID reads
0x0AFC0003), laid out at 1.0 GHz as release 2.0 was, spares and revision field included. The bench
now takes every clock's period from a plusarg and passes at ``clk_core`` 1.0 and 0.833 ns and with
``clk_adc`` at both ends of its steering range, which found one design fault: a bin 0 that cut a
symbol short lost the next symbol's measurement too (fixed in the RTL, design review K1). The plan
has a new section, Speed grade at 1.2 GHz, written from the netlist placed at 833 ps and read by a
fresh reviewer (rows G1 to G10). Nothing is changed for speed in this release.

**Release 2.2 is signed off.** Run 31 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit f454aec, empty build folder, 89 minutes) ended **SIGNOFF PASS quesnel_afc: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record) with every own check passing ("make
signoff: sign-off and own checks passed"), and the flow's final timing equal to sign-off's in all
twelve figures. Release 2.2 is commit f454aec; the commits after it bring only documents, run
records, the picture and ``runs/signoff.csv``, which run 31 wrote. The figures below are run 31's
(record: Run 31, release 2.2 sign-off from a clean build; the trials before it are Run 30).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run 31 (release 2.2)
     - State
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup +22.7 ps at SS, +237.6 at TT, +300.1 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +17.9, +14.5, +6.0 ps
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +17.9, +14.5, +6.0 ps
     - met, margin held
   * - own timing against sign-off, 12 figures
     - within 2 ps
     - equal to 0.1 ps
     - met
   * - clk_core insertion at every flop and macro
     - 200 to 350 ps
     - 245.3 to 332.8 ps
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 304.3 to 310.0 ps nominal, spread 5.8
     - met (nominal)
   * - unscheduled skew
     - 80 ps (plan aims at 50)
     - 68.8 ps with derates (16.7 nominal)
     - met; aim met nominally, missed with derates
   * - worst clock pin slew at the registers
     - 60 ps at TT (sign-off)
     - 55.6 ps
     - met at TT
   * - hold buffers
     - under 10% of cell area (aim 4%)
     - 1,993, 188.5 um2, 1.76%
     - met, aim met
   * - SLVT cells
     - at most 28%
     - 0%
     - met
   * - static IR drop per rail
     - 2%
     - 0.60% (4.23 mV)
     - met (estimate)
   * - power in the workload run
     -
     - 100.11 mW
     - estimate
   * - outline
     - die at most 43,700 um2
     - 208.44 x 209.52 um (43,672 um2), core 55.8% used
     - met
   * - cells
     -
     - 61,258 after synthesis, 67,371 final (10,689 um2), 1,102 spares (1.36%)
     -
   * - synchronizer pairs
     - stages abutting
     - all eight within 1.1 um
     - met
   * - throughput
     - burst 576, frame 2,373 cycles
     - 576, 2,310
     - met
   * - pilot loop latency
     - 30 cycles
     - 27
     - met
   * - testbench at clk_core 1.0 ns
     - 12 runs pass
     - 12 runs pass (sign-off's bench)
     - met
   * - testbench at clk_core 0.833 ns and at the clk_adc steering ends
     - 12 runs pass at each
     - all five settings of ``make bench-periods`` pass
     - met
   * - coverage, mutants
     - 90%, 26/30 and 14/20
     - 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 107
     - met
   * - equivalence, crossings, DRC, LVS
     - pass
     - pass (DRC 0 beyond a stock block's)
     - met
   * - CONTROL reset, ID
     - 0x0 and 0x0AFC0003
     - 0x0, 0x0AFC0003 (bench)
     - met
   * - next revision in metal alone
     - metal only, proved
     - bit 0 moved: proved at 0x02, refuted at 0x03
     - met


Closed in this release:

- Release 2.1's function is in the source; its ECO stage, patches and sign-off configuration have
  left main and stay at b9aa0e7.
- The bench takes the periods of ``clk_core``, ``clk_adc`` and ``clk_reg`` from plusargs, and every
  check that needed two clocks locked derives one period from the other (plan, section Release
  2.2). ``make bench-periods`` runs the twelve runs at ``clk_core`` 0.833 ns and with ``clk_adc`` at
  4.1626 and 4.1707 ns at both ``clk_core`` periods; CI runs the 0.833 ns setting. The errors run
  fails on the pilot correlator fault at both periods (checked on the RTL before the fix).
- The specification states the clock ranges that the design serves and gives the register port's
  and resets' timing in cycles of the clocks that set it (K2, K3).
- All eight single-bit synchronizer pairs abut, the two ``clk_core`` reset synchronizers included:
  the tree stage sets their first stages once the tree stands (V16 closed), and
  ``make floorplan-check-final`` holds every pair to 5 um on the final database.
- The tree's port buffer beside the pin and the east leaves evened out on the routed wires keep
  the east port registers inside their window on the new tree (V18); a spare group left in
  whitespace is moved onto free sites (V19).
- The constraints set each clock's period once and derive every bound that depends on it; the
  speed grade's constraints (``constraints/func_1g2.sdc``) take ``clk_core`` at 833 ps.

Open:

- The 1.2 GHz speed grade: 434 ends fail at 833 ps on the placement (worst -116.0 ps, run 29).
  Its plan (SLVT on the failing cones, a register on the pilot store's read data, a clock-path
  slew limit of 170 ps with the slew report as a failing check) is not built yet, and there is no
  sign-off configuration for ``quesnel_afc_1g2.limits.toml``.
- The bench's timing run draws its stimulus from one random stream that the other drivers share,
  so its data change with the clock ratio. At ``clk_core`` 1.0 ns it fails on 5 of 30 seeds (the
  weak carrier's reference peak lands on a neighbour), and with ``clk_reg`` at 4.37 ns and ``clk_adc``
  at 4.1707 ns it fails on seed 1; ``make bench-periods`` keeps ``clk_reg`` at 4.0 ns. Per-carrier
  generators would fix it but change the default runs' data.
- The 32 Gray pointer synchronizer pairs of the input FIFOs are neither set together nor held by
  the floorplan check (one lay 5.4 um apart in run 26).
- A CONTROL write in flight across ``rst_core_n`` is performed after the reset (X1); no bench run
  sends one.
- Clock slew that sign-off does not hold (V11): the SDC of this release sets no clock-path limit,
  and the SRAM group buffers' inputs read up to 163.9 ps at SS in run 26.
- Mutant survivors 20, 23 and 92 (5 and 107 are proved equal), the Liberty views' missing CRPR
  credit, the SRAM estimates (typical views only), V2, V4 and the absent antenna rules of ASAP7
  (V15) stay open as in release 2.0.

Release 2.1
-----------

This section describes commit b9aa0e7. The ``eco/`` files and ``signoff/quesnel_afc_eco.toml``
that it names are at that commit.

Release 2.1 is a metal-only ECO on the release 2.0 layout. CONTROL resets to 0x0 instead of 0x7,
so that no loop acts on the reset gains before firmware has written GAINS and RATE, and a reset of
``rst_core_n`` alone leaves every loop off until firmware enables it again. ID reads 0x0AFC0003. Each
``loop_enable`` register's old next state is ANDed with the core reset's inactive level by a spare
inverter and a spare NOR2, and revision bit 0 moves to the other cell of its tie pair. No cell is
added, removed, moved or resized, and the base layers, M7 to M9 and V6 to V9 stay as they are
(Quesnel-AFC plan, section Release 2.1 ECO). The RTL, bench, model and unit-test changes are
patches in ``eco/`` that make applies to copies, so ``rtl/``, ``constraints/`` and ``flow/`` still
rebuild release 2.0.

**Releases 2.1 and 2.0 are signed off.** Run 28 (``make signoff ECO_SIGNOFF_ARGS=--record`` in a
clean clone of commit b9aa0e7, empty build folder, 100 minutes) rebuilt release 2.0, byte for byte
the DEF of run 26, made the ECO on it, and ended **SIGNOFF PASS quesnel_afc: 29 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults) and **SIGNOFF PASS quesnel_afc_eco: 29
passed** (not applicable: antenna, rebuilt, levels, faults, record), with every own check of both
releases passing ("make signoff: sign-off and own checks passed on both releases"). The lock check
compared the limits with the locked copy in both. Release 2.1 is commit b9aa0e7; later commits
bring only the documents, the run records, the picture, ``runs/signoff.csv``, which run 28 wrote,
and a variable's name in a test makefile. The figures below are run 28's; ``runs/`` holds its record (Run 28: releases 2.0 and 2.1
signed off in one run) and that of the trials before it (Run 27: release 2.1 ECO trials).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run 26 (release 2.0)
     - Run 28 (release 2.1)
     - State
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF
     - setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +19.5, +13.7, +6.0 ps
     - +18.5, +13.6, +6.0 ps
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +15.6, +10.2, +6.0 ps
     - +15.6, +9.9, +6.0 ps
     - met, margin held
   * - own timing against sign-off, 12 figures
     - within 2 ps
     - flow's final timing equal to 0.1 ps
     - ECO stage's timing equal to 0.1 ps
     - met
   * - changed ends: three D inputs, paths through the reset net
     - setup >= 0, hold >= 5 ps in every scene
     - D inputs setup 409.3 at SS, hold 60.2 at FF; reset net 234.6 and 115.7
     - D inputs setup 325.4 at SS, hold 84.0 at FF; reset net 211.1 and 126.9
     - met
   * - CONTROL reset, ID
     - 0x0 and 0x0AFC0003 from release 2.1
     - 0x7, 0x0AFC0002
     - 0x0, 0x0AFC0003 (bench; netlist proved equal to the patched RTL, refuted against release 2.0's)
     - met
   * - cells added, removed, moved, resized
     - 0 each
     -
     - 0, 0, 0, 0
     - met
   * - nets rerouted
     - at most 13 (plan)
     -
     - 13
     - met
   * - frozen: ports, pins, pin order, outline, base layers, clock tree, M7 to M9, V6 to V9
     - unchanged
     -
     - 13 of 13 items unchanged
     - met
   * - spares used
     - from the spares alone
     -
     - 6 cells in 2 groups: 2 INVx1 and 2 NOR2x1 of ``spare_regs_03``, 1 of each of ``spare_estimator_04``
     -
   * - spares left by unit
     -
     - 1,102 in 86 groups
     - 1,096: regs 48 of 52 (group 03 has no inverter or NOR2 left), estimator 141 of 143; prefix 364, pilot 156, derotator 143, buffer 91, input 88, FFT port 65 untouched
     -
   * - clk_core insertion at every flop and macro
     - 200 to 350 ps
     - 250.7 to 336.1 ps
     - 250.7 to 336.1 ps
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 308.6 to 313.2 ps nominal, spread 4.7
     - the same
     - met (nominal)
   * - unscheduled skew
     - 80 ps (plan aims at 50)
     - 66.0 ps with derates (14.3 nominal)
     - 66.0 ps (14.3)
     - met; aim met nominally, missed with derates
   * - clk_adc and clk_reg sinks in the schedule
     - each within its bound
     - 1,958 sinks, 0 outside
     - the same
     - met
   * - worst clock pin slew at the registers
     - 60 ps at TT (sign-off)
     - 47.4 ps
     - 47.4 ps
     - met at TT
   * - hold buffers
     - under 10% of cell area, spares included (aim 4%)
     - 2,060, 192.7 um2, 1.80%
     - the same
     - met, aim met
   * - SLVT cells
     - at most 28%
     - 0%
     - 0%
     - met
   * - static IR drop per rail
     - 2%
     - 0.59% (4.10 mV)
     - 0.59% (4.10 mV)
     - met (estimate)
   * - power in the workload run
     -
     - 100.18 mW
     - 100.18 mW
     - estimate
   * - outline
     - die at most 43,700 um2
     - 208.44 x 209.52 um (43,672 um2)
     - unchanged
     - met
   * - cells
     -
     - 67,412 final, 10,693.9 um2
     - 67,412, 10,693.9 um2
     -
   * - throughput
     - burst 576, frame 2,373 cycles
     - 576, 2,310
     - 576, 2,310
     - met
   * - pilot loop latency
     - 30 cycles
     - 27
     - 27
     - met
   * - testbench, coverage, mutants
     - bench passes, 90%, 26/30 and 14/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - 12 runs of the patched bench, 99.8% and 99.9%, 27/30 and 18/20, the same survivors
     - met
   * - equivalence, crossings, DRC, LVS
     - pass
     - pass
     - pass (DRC 0 beyond a stock block's)
     - met
   * - next revision in metal alone
     - metal only, proved
     - bit 0 moved: proved at 0x03, refuted at 0x02
     - bits 0 to 2 moved for 0x04: only their nets changed, proved at 0x04, refuted at 0x03
     - met

Closed in this release:

- CONTROL resets to 0 and ID reads 0x0AFC0003, made from spares in metal alone on the signed-off
  release 2.0 database. The ECO stage finds the registers, their next-state gates, the core reset
  net, the spares (by distance) and the revision pair by query, holds every neighbouring wire
  while it routes the 13 touched nets, and fails if any other cell or wire changed or if the
  release 2.0 database is not run 26's (by MD5).
- The ECO stage's own timing reads the layout as sign-off does and equals it in all twelve
  figures, which closes review row V7 for this stage. It also reports the changed ends in every
  scene.
- The floorplan check reads the list of used spares from ``eco/`` and passes on the ECO's database;
  it fails without the list and on a moved or removed group.
- The bench, model and register file unit test expect CONTROL 0 and ID 0x0AFC0003, enable the
  loops by a CONTROL write after each reset, and check that a core reset alone leaves the loops
  off over 18 bursts until CONTROL is written. The patched bench failed on the release 2.0 RTL
  at each new check. Coverage and mutants on the patched copy found no new survivor.
- The interface notes give CONTROL's and ID's values by release, and their framing table says
  that while a held symbol keeps the buffer full every mark counts as a drop and nothing else is
  counted; the errors run checks nine such marks and failed on two RTL copies that count them
  otherwise.
- A fresh review of the plan added rows X1 to X9 to the design review.
- CI runs the release 2.1 bench on the patched copy (8 steps in 10.9 minutes in a rehearsal).

Open:

- A CONTROL write still in flight when ``rst_core_n`` is asserted is performed after the reset, as
  every write is, so the loops would then act on the reset gains. This is stated for firmware
  (review row X1) and left to the next base; no bench run sends a CONTROL write across the reset.
- Group ``spare_regs_03`` has no inverter or NOR2 left, and the register file's other groups lie 27
  to 39 um from its control registers.
- Everything open in release 2.0 below stays open, except the framing table and row V7 for the
  ECO stage.
- The sections of releases 1.0 to 2.0 gave the skew aim as 70 ps, which has no source: the plan
  aims at 50 ps. The release 2.0 table and text now say so; the older sections are left as they
  were written.

Release 2.1 rebuilds from its commit: ``git checkout b9aa0e7 && make signoff`` builds release 2.0,
the ECO on it and both sign-offs. Release 2.0 rebuilds from 6841006 as before, and also as the
first part of release 2.1's ``make signoff``.

Release 2.0
-----------

This section describes commit 6841006, and the files it names are at that commit.

The section below is as release 2.0 left it, but for the skew aim; its picture was of run 26's database.

Release 2.0 is a new base layout in the release 1.1 outline. The ERRORS c clear of release 1.2
is now part of the RTL, testbench and model, ID reads 0x0AFC0002 with its low byte from a
revision field of tie-cell pairs that a metal-only change can reconnect, and 86 groups of spare
cells stand in every unit's region (Quesnel-AFC plan, section Release 2.0). The flow's last hold
repair and its final timing read the layout as sign-off does, and the clock trees were rebuilt
where runs 17 and 19 left findings open.

**Release 2.0 is signed off.** Run 26 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6841006, empty build folder, 92 minutes) ended **SIGNOFF PASS quesnel_afc: 27 passed**
(not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), and every own check of
``make signoff`` passed ("make signoff: sign-off and own checks passed"). The flow's twelve final
timing figures equal sign-off's to 0.1 ps. Release 2.0 is commit 6841006, which run 26 built.
Later commits change no result: they add the clock slew report (``make clock-slew``), run CI in two
lanes, correct a comment in the ECO stage, and bring the documents, run records, picture and
``runs/signoff.csv`` (which run 26 wrote). The figures below are run 26's unless a column says
otherwise; ``runs/`` holds its record (Run 26: release 2.0 sign-off) and the trace and trials that
led to it (Run 25: clock pin slew, traced and tried). The first attempt, run 24 on commit
08de456, failed sign-off's clock pin slew at TT (77.1 ps at 45 pins); its causes and fixes are in
the plan, sections Clock pin slew and Synchronizer placement.
Releases 1.2, 1.1 and 1.0 stand as they were signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run 19 (release 1.2, its base database)
     - Run 26 (release 2.0)
     - State
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF
     - setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +3.3, +5.1, +7.7 ps
     - +19.5, +13.7, +6.0 ps
     - met, margin held
   * - hold in shift at SS, TT and FF
     - >= 0 ps, flow margin 5 ps
     - +8.0, +7.7, +7.7 ps
     - +15.6, +10.2, +6.0 ps
     - met, margin held
   * - flow's final timing against sign-off, 12 figures
     - within 2 ps
     - layout tool read SS hold 14.6 ps, sign-off 3.3
     - equal to 0.1 ps in all 12 (layout tool's own reading beside it: SS hold 23.1)
     - met
   * - clk_core insertion at every flop and macro
     - 200 to 350 ps
     - 245.7 to 338.4 ps
     - 250.7 to 336.1 ps
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 306.5 to 311.7 ps nominal, spread 5.2
     - 308.6 to 313.2 ps nominal, spread 4.7
     - met (nominal)
   * - unscheduled skew
     - 80 ps (plan aims at 50)
     - 72.2 ps with derates (18.3 nominal)
     - 66.0 ps with derates (14.3 nominal)
     - met; aim met nominally, missed with derates
   * - clk_adc and clk_reg sinks in the schedule
     - each within its bound
     - not listed
     - 1,958 sinks, 0 outside
     - met
   * - macros clocked early (plan)
     - 30 to 40 ps
     - 32.9 to 37.8 ps
     - 33.6 to 38.8 ps
     - met
   * - worst clock pin slew, SS, TT, FF
     - 60 ps at TT at the registers (sign-off)
     - registers and macros 81.9, 57.9, 47.6 ps
     - registers 67.6, 47.4 (sign-off), 40.5 ps; macros 76.0, 47.9, 33.3 ps (run 24: 77.1 at TT)
     - met at TT
   * - synchronizer stages apart (plan)
     - beside each other
     - not read
     - 5 pairs within 0.8 um; 2 ``clk_core`` pairs 37.9 and 88.2 um
     - open for the 2
   * - hold buffers
     - under 10% of cell area, spares included (aim 4%)
     - 1,862, 177.9 um2, 1.69%
     - 2,060, 192.7 um2, 1.80%
     - met, aim met
   * - crossing and reset-input hold buffers (shift)
     - as few as the clocks allow
     - 48
     - 16
     -
   * - SLVT cells
     - at most 28%
     - 0%
     - 0%
     - met
   * - static IR drop per rail
     - 2%
     - 0.78% (5.46 mV)
     - 0.59% (4.10 mV)
     - met (estimate)
   * - power in the workload run
     -
     - 99.93 mW
     - 100.18 mW, of which clock network 3.8 mW
     - estimate
   * - outline
     - die at most 43,700 um2
     - 208.44 x 209.52 um (43,672 um2)
     - unchanged
     - met
   * - cells at synthesis
     -
     - 61,028
     - 61,125 (14,090 registers; 61,105 as sign-off counts)
     -
   * - cells placed, spares apart
     -
     - 66,269 final
     - 64,352 placed with 1,102 spares; 67,412 final, 10,693.9 um2
     -
   * - spare cells
     - 1 to 2% of cell area, every unit
     - none
     - 86 groups, 1,102 cells, 143.4 um2, 1.36%
     - met
   * - utilization with and without spares
     -
     - 55.4%
     - 55.8% and 55.5%
     -
   * - throughput
     - burst 576, frame 2,373 cycles
     - 576, 2,310
     - 576, 2,310
     - met
   * - pilot loop latency
     - 30 cycles
     - 27
     - 27
     - met
   * - testbench, coverage, mutants
     - bench passes, 90%, 26/30 and 14/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - met
   * - equivalence, crossings, DRC, LVS
     - pass
     - pass
     - pass (DRC 0 beyond a stock block's, router 0)
     - met
   * - revision changed in metal alone
     - metal only, proved
     - no field
     - bit 0 flipped: only its M2 changes (1.620 to 1.458 um), proved at 0x03, refuted at 0x02
     - met

The slew row reads the clock slew report (``make clock-slew``) on the final DEF with sign-off's
parasitics, but for sign-off's own TT register figure, ``clock_slew_ps`` 47.397 ps, which the report
reads as 47.3. Sign-off holds only the register clock pins, and only at TT.

Closed in this release:

- ERRORS c clear in the RTL, testbench and model, with a bench run that writes ERRORS across
  ``rst_core_n`` in mid-transfer (review row E8), walking-one writes over all 32 bits for every
  carrier (E13), and a register file unit test that tells "clear wins" from "event wins and the
  count restarts at 1" and fails on both wrong copies (E9). Coverage and mutants were run again
  on the new RTL: 99.8% of lines, 99.9% of branches, 27/30 and 18/20 with the same survivors as
  release 1.1, so no new survivor.
- ID 0x0AFC0002 from a revision field of eight abutted TIEHI/TIELO pairs next to their reader
  (E10). make signoff rehearses a metal-only change of bit 0 on the final database: only that
  net's wire changes, no cell or other net moves, and the flipped netlist proves equal to the
  RTL at 0x03 and is refuted against 0x02.
- 86 spare groups (inverters, NAND2, NOR2, AOI22, OAI22, XOR2, BUFx2, scan flops, each tied by
  its TIELO) through every unit's region in proportion to its logic; the floorplan check counts
  them and fails on a moved or removed group and on a split revision pair.
- The flow's last hold repair and final timing read the layout as sign-off does, and make signoff
  sets the flow's twelve figures beside sign-off's, failing beyond 2 ps (plan, section Timing as
  sign-off reads it). The worst hold is at least 5 ps in every scene (6.0 ps at FF).
- The east port branch has two feed buffers and no BUFx2, the shift-mode delays of ``clk_adc`` and
  ``clk_reg`` follow their crossing registers (crossing and reset-input hold buffers 48 to 16, H3),
  and the skew schedule lists every ``clk_adc`` and ``clk_reg`` sink with its bound (H4).
- Clock pin slew at TT: run 24's 77.1 ps at 45 pins was traced to a ``clk_adc`` synchronizer's
  first stage placed 193 um from its second and to a clock gate that the ECO stage had sized down
  for arrival alone. The placement step now sets first stages outside ``clk_core`` beside their
  second stages, the ECO stage sizes clock cells within a slew bound, and the floorplan check
  holds those pairs within 5 um (it failed on run 24's placement). Run 26: 47.4 ps. The worst
  clock pin slew is reported for every scene by ``make clock-slew`` (review rows V16, V17).
- Unscheduled skew fell to 66.0 ps with derates (14.3 ps nominal). The plan aims at 50 ps (plan, section Clocks), which the nominal figure meets; with derates the early and late arrivals alone differ by about 55 ps at a 310 ps mean, so the aim is missed there.
- Review rows V1 to V17 of the design review cover the plan's changes and run 24's findings.

Open:

- The two ``clk_core`` reset synchronizers, ``u_core_reset_sync`` and ``u_adc_reset_core_sync``, keep
  88.2 and 37.9 um between their stages: moving them gave the tree builder a different tree that
  missed the insertion and east port windows (run 25, trial A). At SS they leave 716.1 and
  764.9 ps of resolution time against 782.1 ps for an abutting pair (review row V16).
- Clock slew that sign-off does not hold: the SDC sets no slew limit on clock paths. At SS the
  register and macro clock pins read 67.6 and 76.0 ps, the clock gate pins 88.8 ps, and the SRAM
  group buffers' inputs up to 163.9 ps, 14 ps more than in run 24, not traced (V11).
- The ECO stage's own repair still reads the layout tool's extraction (V7). The hold-fix stage
  checks every end on sign-off's reading; in run 26 it mended six SRAM inputs at FF in two rounds.
- Setup at SS fell from 47.3 to 40.3 ps, and the SRAM inputs took 509 hold buffers against 247.
- No check looks at whether a spare flop becomes a port budget's reference register (V4), and no
  routing blockage keeps the tracks over the revision pairs (V2).
- The ``reset_phases`` writes across a reset land before any event, so that run cannot see the
  clear itself. While a held symbol leaves the buffer full, the RTL counts every mark as a drop
  and no early mark, excess run or gap, which the interface notes' framing table does not state.
- Mutant survivors 20, 23 and 92 (5 and 107 are proved equal), the Liberty views' missing CRPR credit and the SRAM
  estimates stay open as in release 1.1. ASAP7's LEF has no antenna rules (V15).

Release 2.0 rebuilds from its commit: ``git checkout 6841006 && make signoff``. Release 1.2 stays
buildable from its commit: ``git checkout 0f08044 && make signoff`` rebuilds the release 1.1
database, the ECO on it and both sign-off runs (its ``eco/`` files and
``signoff/quesnel_afc_eco.toml`` are there). Release 1.1 is rebuilt the same way from 4cc547f and
release 1.0 from fbe897a.

Release 1.2
-----------

This section describes commit 0f08044, and ``signoff/quesnel_afc_eco.toml``, which it names, is at
that commit too.

The section below is as release 1.2 left it; the ``eco/`` files it names are at commit 0f08044.

Release 1.2 lets firmware clear a carrier's error counts by a write to ERRORS c: each count
whose byte in the written word is not zero is cleared, and the clear wins over an event in the
same cycle (Quesnel-AFC interface, section Register port). It is made as an ECO on the signed-off
release 1.1 database. The committed RTL, testbench, model, constraints and flow scripts are still
those of release 1.1, so make rebuilds that database. The RTL, bench and model changes are patches
in ``eco/`` that make applies to copies, and a gate-level stage (``eco/errors_clear.tcl``) adds 167
cells in free sites next to the register file and routes only the 341 nets it touches. The new
cells change the base layers, so this is not a metal-only change. The ECO has its own sign-off
configuration, ``signoff/quesnel_afc_eco.toml``, with the same locked limits, a ``[frozen]`` table
that starts at the release 1.1 DEF, and goals derived from the patch (plan, section Release 1.2
ECO).

Release 1.2 is commit 0f08044 (later commits only name it here). The figures come from run 19 in ``runs/``: ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit c29daf0. Later commits change only documents, run records, the picture
and ``runs/signoff.csv``, which that run wrote. Sign-off ended **SIGNOFF PASS quesnel_afc: 28
passed** and **SIGNOFF PASS quesnel_afc_eco: 29 passed**, and every own check passed on both
databases ("make signoff: sign-off and own checks passed"). ``signoff/pending`` lists nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run 17 (release 1.1)
     - Run 19, ECO database (release 1.2)
     - State
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF
     - setup +47.3 ps at SS, +233.0 at TT, +286.0 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps
     - +3.3, +5.1, +7.7 ps
     - +3.3, +5.6, +7.7 ps
     - met
   * - hold in shift at SS, TT and FF
     - >= 0 ps
     - +8.0, +7.7, +7.7 ps
     - +8.1, +8.1, +7.7 ps
     - met
   * - patched count inputs, worst setup and hold
     - >= 0 ps
     -
     - setup +261.9 ps at SS, hold +54.3 ps at FF
     - met
   * - ECO cells added, removed, moved, resized
     - at most 175, 0, 0, 0
     -
     - 167, 0, 0, 0
     - met
   * - ECO nets rerouted
     - at most 341
     -
     - 341
     - met
   * - ECO frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged
     -
     - unchanged
     - met
   * - ECO stage timing against sign-off, every scene
     - within 2 ps
     - flow read SS hold 14.6 ps, sign-off 3.3
     - equal to 0.1 ps in all 12 figures
     - met
   * - clk_core insertion at every flop and macro
     - 200 to 350 ps
     - 245.7 to 338.4 ps
     - 245.7 to 338.5 ps
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 306.5 to 311.7 ps nominal, spread 5.2
     - 306.5 to 311.7 ps nominal, spread 5.2
     - met (nominal)
   * - unscheduled skew
     - 80 ps (aim 70)
     - 72.2 ps with derates (18.3 nominal)
     - 72.2 ps (18.3)
     - met; aim missed
   * - hold buffers
     - under 10% of cell area (aim 4%)
     - 1,862, 177.9 um2, 1.69%
     - 1,862, 177.9 um2, 1.69%
     - met, aim met
   * - SLVT cells
     - at most 28%
     - 0%
     - 0%
     - met
   * - static IR drop per rail
     - 2%
     - 0.78% (5.46 mV)
     - 0.78% (5.46 mV)
     - met (estimate)
   * - power in the workload run
     -
     - 99.93 mW
     - 99.93 mW
     - estimate
   * - standard cells
     -
     - 66,269, 10,529.5 um2, 55.4%
     - 66,436, 10,544.1 um2, 55.4%
     -
   * - throughput, pilot loop latency
     - 576, 2,373, 30 cycles
     - 576, 2,310, 27
     - 576, 2,310, 27
     - met
   * - testbench, coverage, mutants
     - bench passes, 90%, 26/30 and 14/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - 12 runs with the ERRORS clear tests, 99.8% and 99.9%, 27/30 and 18/20
     - met
   * - equivalence, crossings, DRC, LVS
     - pass
     - pass
     - pass, the ECO netlist proved against the resynthesized patched RTL
     - met

Closed in this release:

- ERRORS c clear, with its interface text, the RTL patch, bench tests within the twelve runs
  (fields alone and together, idle and saturated counts, other carriers, writes of 0 and to the
  neighbouring registers, and clears swept across events through the write's landing), and the
  model's ERRORS register with its tests.
- The ECO stage holds every other net near the patch while the router works, so no neighbour
  moves (a first trial moved five, one of them a clock leaf).
- The flow's hold reading at SS was 11 ps above sign-off's. The causes are found and given in the
  plan (section Timing of the ECO), and the ECO's own timing reads as sign-off does.
- Review rows E1 to E16 of the design review cover the change and the ECO plan.

Open:

- The bench cannot tell "clear wins" from "event wins and the count restarts at 1" from the ports.
  The proofs of sign-off tie the netlist to the patched RTL, but no RTL test separates the two.
- No bench run writes ERRORS across a reset (review row E8), and ID still reads 0x0AFC0001 in
  release 1.2 (E10).
- The frozen flow keeps its own timing reading, which differs from sign-off's by up to 11 ps.
- The open items of release 1.1 below stand.

Release 1.1
-----------

Release 1.1 is commit 4cc547f (later commits only name it here). It takes back most of the
hold-buffer area of release 1.0 and widens the skew margin, with
the RTL, the testbench, the port budgets and the limits unchanged. Its figures come from run 17 in
``runs/``: ``make signoff`` from an empty build folder on commit 53bd3c9. The commits after 53bd3c9
change only documents, run records, the layout picture and ``runs/signoff.csv``, which that run
wrote. The sign-off command ended **SIGNOFF PASS quesnel_afc: 28 passed** in both modes at SS, TT and FF, and every own check of ``make signoff`` passed ("make signoff: sign-off and own checks passed"). ``signoff/pending`` lists nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run 14 (release 1.0)
     - Run 17 (release 1.1)
     - State
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup +37.1 ps at SS, +250.9 at TT, +300.5 at FF
     - setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF
     - met
   * - hold in func at SS, TT and FF
     - >= 0 ps
     - +25.0, +20.4, +12.7 ps
     - +3.3, +5.1, +7.7 ps
     - met
   * - hold in shift at SS, TT and FF
     - >= 0 ps
     - +25.0, +20.4, +12.7 ps
     - +8.0, +7.7, +7.7 ps
     - met
   * - uncertainties
     - 30 / 100 / 100 / 300 ps setup, 8 ps hold
     - in the SDC
     - in the SDC, checked by sign-off
     - met
   * - clk_core insertion at every flop and macro
     - 200 to 350 ps
     - 244.4 to 335.6 ps
     - 245.7 to 338.4 ps
     - met
   * - insertion at east port registers
     - 280 to 320 ps
     - 301.3 to 306.4 ps nominal, spread 5.1
     - 306.5 to 311.7 ps nominal, spread 5.2
     - met (nominal, see plan section Clocks)
   * - unscheduled skew
     - 80 ps (aim 70)
     - 78.6 ps with derates (25.6 nominal)
     - 72.2 ps with derates (18.3 nominal)
     - met; aim of 70 ps missed
   * - macros clocked early (plan)
     - 30 to 40 ps
     - 32.2 to 37.8 ps
     - 32.9 to 37.8 ps
     - met
   * - hold buffers
     - under 10% of cell area (aim 4%)
     - 8,630, 727.0 um2, 6.55%
     - 1,862, 177.9 um2, 1.69%
     - met, aim met
   * - hold buffers per adc\_ input
     - as few as the port budget allows
     - 17.7
     - 5.6
     -
   * - SLVT cells
     - at most 28%
     - 0%
     - 0%
     - met
   * - static IR drop per rail
     - 2%
     - 0.61%
     - 0.78% (5.5 mV)
     - met (SRAM power as specified: estimate)
   * - power in the workload run
     -
     - 100.4 mW, of which cells 15.8 mW, clock network 3.5 mW
     - 99.9 mW, of which cells 15.4 mW, clock network 3.6 mW
     - estimate (typical-only SRAM views)
   * - standard cells
     -
     - 73,033 placed, 11,105.6 um2, 56.8%
     - 66,269 placed, 10,529.5 um2, 55.4%
     -
   * - outline
     - up to 1.3:1, 54% starting utilization, die at most 43,700 um2
     - die 208.44 x 209.52 um (43,672 um2)
     - unchanged
     - met
   * - signals
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - met
   * - throughput
     - burst_cycles <= 576, frame_cycles <= 2,373
     - 576, 2,310
     - 576, 2,310
     - met
   * - pilot loop latency
     - 30 cycles
     - 27 cycles
     - 27 cycles
     - met
   * - routing and DRC
     - no marker
     - 0 router, 0 deck markers beyond a stock block's
     - 0 router, 0 deck markers beyond a stock block's
     - met
   * - testbench, coverage, mutants
     - bench passes, 90% lines and branches, 26/30 and 14/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - 12 runs, 99.8% and 99.9%, 27/30 and 18/20
     - met
   * - equivalence, crossings, LVS
     - pass
     - pass
     - pass
     - met

Closed in this release:

- The ``clk_adc`` capture registers stand beside their pins on a hand-built branch of two buffer
  levels below the clock mux (166 ps at FF in run 14, 67 to 71 ps in run 17), and the FIFO entries hang
  on a second branch through their gates.
- In shift mode ``scan_clk`` into the ``clk_reg`` mux is delayed to the ``clk_core`` mean, so the
  crossings lost their padding (825 buffers in run 14, 48 in run 17).
- The scan chains are stitched again after the clock tree, leaf by leaf from the latest leaf to
  the earliest (scan-link hold buffers: 2,334 in run 14, 15 in run 17; links across leaves
  4,257 to 321 in ``clk_core`` and 1,580 to 71 in ``clk_adc``).
- Hold is repaired once, on extracted wires in the ECO, and a trim step then removes every hold
  buffer that all corners and modes can do without (2,098 in run 17).
- The register file's gated branch moved up the tree (its flops 367.9 to 358.0 ps late against a
  flop mean of 356.2 ps, as the ECO reads them in shift mode).
- Review rows H1 to H5 of the design review cover the plan's changes.

Open:

- The unscheduled skew aim of 70 ps is missed at 72.2 ps. Three attempts were made: tighter
  tail trims (71.8 ps), gate and feeding-buffer sizing in the trims (72.4 ps), and moving gated
  branches up the tree (72.2 ps). What limits it is the spread between a pin's early and late
  arrivals: early arrivals are about 0.87 of nominal and late ones 1.05, about 55 ps at a 310 ps
  mean before any nominal spread, so 70 ps needs a nominal spread near 14 ps, against 18.3 ps. The
  latest flops sit behind clock gates (the derotator's mark gates, about 10 ps above the mean),
  whose own delay exceeds a buffer's.
- The hold of the ``bin_`` inputs at SS is the worst end of the design at +3.3 ps: the east port
  branch delays its middle buffer with a BUFx2 to centre the branch on the flop mean.
- Findings H3 and H4 of the design review: the shift-mode delay lines ``clk_adc`` up by its flop
  mean rather than by its crossing registers, and the skew schedule lists ``clk_core`` sinks only.
- Mutant survivors 20, 23 and 92, the Liberty views' missing CRPR credit, and the SRAM estimates
  stay open as in release 1.0.

Release 1.0
-----------

Release 1.0 is commit fbe897a (the repository holds no tag for it). Its figures come from run 14,
``make signoff`` from an empty build folder on commit 8e04f7b, and are kept in
the run record Run 14: release 1.0 sign-off from a clean build, and in the column above. It ended SIGNOFF PASS with every own check passing.
