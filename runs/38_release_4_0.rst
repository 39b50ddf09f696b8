Run 38: release 4.0
===================

Run 38 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit e0c37e8, next to the
locked limits, from an empty build folder, at the machine's fixed thread counts. It built release
4.0 from synthesis to GDS (one database with ``clk_core`` at 833 ps), signed it off as
``quesnel_afc_1g2`` and ``quesnel_afc`` side by side with every own check, and set the flow's
final timing against each sign-off. It took 202 minutes; a rehearsal of CI on the same commit ran
beside it for its first 46 minutes.

::

    SIGNOFF PASS quesnel_afc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: FAILED

``make signoff`` failed on two own checks, ``views-check`` and the revision flip's proof, whose
scripts were mended afterwards and run again on run 38's database (below). No input of the layout
or of sign-off changed after e0c37e8.

What changed against run 37
---------------------------

The bridge performs a register access in the cycle in which the synchronized request level rises,
one ``clk_core`` cycle earlier than in run 37, from a copy of the held request fields that follows
them while that level is low; the acknowledge level rises in release 3.1's cycle again, and the
access is still kept through ``rst_core_n`` only from the cycle after it (commit 41f8170, design
review W11). The constraints bound the held fields' path into the copy to half a ``clk_core``
period. The four pending rows of run 37 were removed (commit e0c37e8), since the checks under them
no longer fail.

Before the run, on commit 41f8170 in the working tree: all 24 bench runs of the pilot loop probe
(12 runs at each period) and the random-start reset runs passed in the simulator, ``make
bench-extra`` passed (``loop_off`` and ``reset_write`` at both periods), ``make bench-periods``
passed at all five settings, sign-off's bench under ``quesnel_afc`` passed except for the then stale
pending row of the ``timing`` run ("nothing fails under the pending row"), and sign-off's
gate-level runs on the synthesized netlist at 1.2 GHz passed all twelve.

The layout
----------

Synthesis gave 64,411 cells (14,484 registers; sign-off counts 64,391). The final database holds
71,044 cells (1,154 spares in 90 groups), 11,234 um2 of cells, 0 router violations and 0 DRC
violations.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup at 833 ps (ps)
     - Setup at 1,000 ps (ps)
     - Hold (ps)
   * - func SS
     - +30.4
     - +197.4
     - +24.6
   * - func TT
     - +147.0
     - +291.3
     - +16.7
   * - func FF
     - +173.5
     - +340.5
     - +7.7
   * - shift SS
     - +7,103.0
     - +7,103.0
     - +16.3
   * - shift TT
     - +7,306.1
     - +7,306.1
     - +12.7
   * - shift FF
     - +7,408.8
     - +7,408.8
     - +7.7

The flow's final timing equals sign-off's in all twelve figures of each grade (largest difference
0.0 ps). Own checks on the final database: insertion 232.8 to 325.4 ps, east port registers 292.9
to 297.6 ps nominal (spread 4.7 ps), flop mean 291.4 ps, skew 72.8 ps with derates, macros clocked
34.3 to 36.1 ps before their flops, 0 of 14,747 sinks outside the schedule; clock tree pins at most
128.0 ps at SS; 252 of 71,044 cells SLVT (0.35%, limit 28%; run 37: 15.02%); 1,640 hold buffers
(1.42%); all 40 synchronizer pairs within 2.6 um. Power in the workload run 112.94 mW at 833 ps and
100.28 mW at 1.0 ns, static IR drop 0.70% (4.87 mV) and 0.59% (4.10 mV).

What passed
-----------

- Every sign-off check at both grades: lock, size, structure, design, bench (18 of 18),
  coverage (99.835% of lines, 99.934% of branches; only ``afc_buffer_carrier.sv`` lines 244 to
  247 missed), mutants (27 of 30 and 18 of 20, survivors 5, 20, 23, 92 and 106 as in release 3.1),
  gate-level runs (24 of 24, from three random starts and from all ones), crossings, LVS,
  placement, grid, equivalence, power, electrical, parasitics, slack, corners, routing, macros,
  RTL, IR, DRC, clocks, constrained, SDC, exceptions and goals.
- Every own check but the two below: four-state reset, scan shift, random-start resets, the pilot
  loop (28 cycles, bound 30), the register file unit test and its bad copies, the mutant proofs
  and their bad copy, the revision flip's layout and metal-only comparison and its refutation
  against 0x05 (1,177 s), ``make bench-periods`` at all five settings, the design description of
  the speed grade, the final floorplan check, the clock slew check and its bad copy, the SLVT
  share's bad copy, the pilot correlator's unit bench (29 directed and 24 random cases; the 13 that
  R1 decides fail on release 3.0), and the extra bench runs ``loop_off`` and ``reset_write`` at
  both periods, which fail on the RTL before the mends (4 errors "loop off before the correction
  landed", 50 errors "was performed twice").

What failed, and the runs after it
----------------------------------

- ``views-check``: all twelve readbacks of the abstract stopped on "names a missing object". The
  written constraints carry the new bound on the bridge's held fields, which names the block's
  own cells, and the abstract has none. The readback now leaves a command that names the block's
  cells out of the abstract's constraints (commit 26e49b9). ``make views-check`` on run 38's
  database then passed: port timing within 0.51 ps of flat timing at both grades.
- The revision flip's proof that the flipped netlist equals the RTL with revision 0x04 ended
  undecided at its 1,200 s budget. Its hints were the flow's synthesis stages, which carry
  revision 0x05, so the first step of the hints failed and the proof searched without them.
  Tried on run 38's database: the same job alone (undecided, 1,200 s), with a 3,600 s budget
  (undecided), with unset registers chosen after reset (undecided), with the three middle
  netlists of the stages edited to the flipped ties (the hints were not taken), and with the
  stages of a synthesis of the RTL with revision 0x04 (proved). The check now synthesizes that
  RTL for its hints (commit 39f6ffb) and is proved in 47 s including the synthesis. In the same
  repeat the refutation against 0x05 ran out of its 1,200 s budget (it had taken 1,177 s in the
  run), so it now has a budget of 3,600 s (commit b9a8611). ``make revision-flip`` with both
  changes then passed on run 38's database: proved equal to 0x04 in 47 s, and refuted against 0x05
  in 2,719 s with the difference at ``reg_rdata[0]`` in frame 36.

Neither change touches the design, the constraints, the flow or sign-off's inputs.

What went unchecked
-------------------

- The accumulator placement rule was not measured on this netlist (``make speed-paths`` was not
  run); the pending row keeps release 3.0's figure.
- Why the SLVT share fell from run 37's 15.02% to 0.35% was not analysed, as the rise in run 37
  was not.
- The half-period bound on the bridge's held fields is judged by sign-off's timing checks; no
  bench models the copy's data stability (design review W11).
