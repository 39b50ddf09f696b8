Run 37: release 4.0 candidate, not signed off
=============================================

Run 37 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 9d6ca35, next to the
locked limits, from an empty build folder, at the machine's fixed thread counts. It built release
4.0 from synthesis to GDS (one database with ``clk_core`` at 833 ps), signed it off as
``quesnel_afc_1g2`` and ``quesnel_afc`` side by side with every own check, and set the flow's
final timing against each sign-off. It took 190 minutes. An earlier start of the same run, on
commit e3c5306 with the same design and bench, was cut off when its machine was shut down, and
left no result.

::

    SIGNOFF FAIL quesnel_afc_1g2 (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL quesnel_afc (not signed off): 25 passed; failed: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: FAILED

The layout
----------

Synthesis gave 63,928 cells (14,485 registers), as trial B of run 36, and the flow's final timing
is trial B's to the tenth of a picosecond. The final database holds 70,123 cells (1,141 spares in
89 groups), 0 router violations and 0 DRC violations.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup at 833 ps (ps)
     - Setup at 1,000 ps (ps)
     - Hold (ps)
   * - func SS
     - +16.9
     - +183.9
     - +24.3
   * - func TT
     - +145.4
     - +309.7
     - +14.6
   * - func FF
     - +171.5
     - +338.5
     - +6.5
   * - shift SS
     - +7,086.1
     - +7,086.1
     - +11.1
   * - shift TT
     - +7,295.3
     - +7,295.3
     - +11.4
   * - shift FF
     - +7,399.1
     - +7,399.1
     - +6.5

The flow's final timing equals sign-off's in all twelve figures of each grade (largest difference
0.0 ps). Own checks on the final database: insertion 229.2 to 319.5 ps, east port registers 292.5
to 298.9 ps nominal (spread 6.3 ps), flop mean 287.1 ps, skew 72.6 ps with derates, macros
clocked 33.4 to 38.4 ps before their flops, 0 of 14,746 sinks outside the schedule; clock tree pins
at most 131.5 ps at SS; 10,532 of 70,123 cells SLVT (15.02%, limit 28%) against release 3.0's 383;
1,763 hold buffers (1.58%); all 40 synchronizer pairs within 1.4 um. Power in the workload run
112.63 mW at 833 ps and 99.99 mW at 1.0 ns, static IR drop 0.99% (6.90 mV) and 0.82% (5.76 mV).

What passed
-----------

- Every sign-off check but those below, at both grades: lock, size, structure, design,
  crossings, LVS, placement, grid, equivalence, power, electrical, parasitics, slack, corners,
  routing, macros, RTL, IR, DRC, clocks, constrained, SDC, exceptions and goals, and the
  gate-level runs at 1.0 GHz (24 of 24); at 1.2 GHz also
  the bench (18 of 18), coverage (99.835% of lines, 99.934% of branches; only
  ``afc_buffer_carrier.sv`` lines 244 to 247 missed) and mutants (27 of 30 and 18 of 20,
  survivors 5, 20, 23, 92 and 106 as in release 3.1).
- Every own check but ``make bench-periods``: four-state reset, scan shift, views and their
  readback at both periods, random-start resets, the pilot loop (28 cycles, bound 30), the
  register file unit test and its bad copies, the mutant proofs and their bad copy, the revision
  flip (bit 0 proved at 0x04 in 71 s and refuted at 0x05 in 765 s, one net routed again), the
  final floorplan check, the clock slew check and its bad copy, the SLVT share's bad copy, the
  pilot correlator's unit bench (29 directed and 24 random cases; the 13 that R1 decides fail on
  release 3.0), and the extra bench runs ``loop_off`` and ``reset_write`` at both periods, which
  fail on the RTL before the mends (4 errors "loop off before the correction landed", 50 errors
  "was performed twice").

What failed
-----------

Each failure is a check that the locked bench makes on its own stimulus; in each failing run the
design's results equal the bench's reference (design review W7 to W10).

- Sign-off's bench under ``quesnel_afc``: the run ``timing`` stops on "carrier 2: the prefix peak
  fell on the injected offset in only 9 of 12 bursts" (W9). Sign-off's coverage and mutant checks
  at 1.0 GHz need that run to pass, and stopped with an error.
- Sign-off's gate-level runs under ``quesnel_afc_1g2``: ``reset_phases`` on the synthesized and on
  the final netlist, from both random start states, stops on "15 of 16 core resets met a write to
  ERRORS before its acknowledge" (W10). The other 22 gate-level items passed.
- ``make bench-periods``: at ``clk_core`` 1.0 ns with ``clk_adc`` 4.1707 ns the run ``timing``
  stops on "the reference peak at offset -2 is more than one sample from the injected 0" (W7),
  and at 0.833 ns with ``clk_adc`` 4.1626 ns the run ``reset_phases`` stops on W10's check (W8).
  The other three settings pass.

Experiments on the cause
------------------------

Both ``bench-periods`` failures were run again alone in work trees of the repository, by sign-off
restricted to lock, design and bench with one run each:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - ``timing`` at 1.0 / 4.1707 ns
     - ``reset_phases`` at 0.833 / 4.1626 ns
   * - RTL before the mends (commit d203836), this bench
     - passes
     - passes
   * - mended RTL, release 3.1's bench (the patch of commit 5c6aa8b)
     - fails as above
     - fails as above

So the mended RTL, not the new bench runs, brings the failures. The ``timing`` run with
``+verbose`` on both RTLs showed the bursts about 12 ns later on the mended RTL and every PREFIX
angle a few units different: the bench's symbol data come from the random stream that its
per-cycle drivers (idle ``adc_`` words, ``fft_ready``, stray bins, read data) also draw, so moving
the traffic changes the data. The mended bridge acknowledges one ``clk_core`` cycle later, which
moves the bench's configuration writes and the traffic behind them. In ``reset_phases`` a
diagnostic print (in a copy of the bench that was not kept) showed the sixteenth trial's reset
15.82 ns after its request, while that write was acknowledged after 14.0 ns, one ``clk_reg``
period less than the 18.0 ns of the first write that the bench measured.

After the run
-------------

The failing items stand on the pending list, so a sign-off run of the same design reads SIGNOFF
OPEN where run 37 read FAIL; a test run of the ``timing`` run alone under ``quesnel_afc`` with the
row gave ``OPEN bench``. No sign-off run with the rows was made of the whole design. The bench
and the design were not changed to pass these checks.

What went unchecked
-------------------

- The accumulator placement rule was not measured on this netlist (``make speed-paths`` was not
  run); the pending row keeps release 3.0's figure.
- Why the flow's setup repair put 10,149 more cells on SLVT than for release 3.0 was not analysed.
