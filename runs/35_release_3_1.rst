Run 35: release 3.1 signed off at both grades
=============================================

Run 35 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7872a0a, next to the
lock, from an empty build folder, at the machine's fixed thread counts. It rebuilt release 3.0 from
the committed sources, made the release 3.1 ECO on it and signed off all four configurations. It
took 204 minutes.

What it did
-----------

- Synthesis and the flow to GDS: release 3.0's final DEF came out equal to run 33's to the byte
  (MD5 e2b0a24bd383b9aeb7198b515c870f0e), which the ECO stage checks before it starts.
- The patched copy (four patches), its synthesis, the ECO stage (5 s: nine spare cells, three
  revision pairs, 23 nets, no neighbour let go), the finishing stage and the flow's timing at both
  periods.
- Release 3.0 signed off as ``quesnel_afc_1g2`` and ``quesnel_afc`` beside every own check on its
  database, then the ECO as ``quesnel_afc_1g2_eco`` and ``quesnel_afc_eco`` beside the same checks
  on its database and patched sources, the pilot correlator's unit bench and the ECO's
  equivalence, and last the flow's final timing against each of the four.

Results
-------

- ``SIGNOFF PASS quesnel_afc_1g2_eco: 29 passed`` and ``SIGNOFF PASS quesnel_afc_eco: 29 passed``
  (not applicable: antenna, rebuilt, levels, faults, record). Frozen passed its 15 items: ports,
  pins, pin order, outline, clock tree and base layers as release 3.0's, no wire from V5 up
  changed, and the goals read cells added, removed, moved and resized 0 and nets rerouted 23.
- ``SIGNOFF PASS quesnel_afc_1g2: 28 passed`` and ``SIGNOFF PASS quesnel_afc: 28 passed`` for
  release 3.0, as in run 33.
- The flow's final timing equals sign-off's in all twelve figures of each of the four (largest
  difference 0.0 ps).
- Every own check passed on release 3.0's database, and on the ECO's: clock and cell targets as
  release 3.0 (insertion 231.8 to 320.9 ps, east port 282.8 to 288.0 ps, flop mean 290.3 ps, skew
  70.5 ps, 0 of 14,539 sinks outside the schedule, SLVT 0.56%, hold buffers 1.52%), clock slew
  within 170 ps in all six scenes (worst 127.7 ps at SS) and its bad copy failing, four-state,
  scan shift, views and their readback at both periods (0.53 ps), random-start resets, the pilot
  loop (28 cycles), the register file unit test and its bad copies, the mutant proofs, the
  revision rehearsal (bit 0 proved at 0x05, refuted at 0x04), the bench at all five period
  settings, the final floorplan check (9 listed spares in use, all 40 pairs within 1.4 um), the
  SLVT share's bad copy and the pilot correlator's unit bench (29 and 24 cases pass; the 13 that R1
  decides fail on release 3.0).
- Equivalence: the ECO netlist is equal to the patched RTL (exit 0, 27 s) and refuted against
  release 3.0's RTL (exit 1, 479 s).
- Sign-off's coverage on the patched copy: 99.833% of lines and 99.933% of branches, with only
  ``afc_buffer_carrier.sv`` lines 244 to 247 missed, so the held register's branches are covered;
  mutants 27 of 30 and 18 of 20, survivors 5, 20, 23, 92 and 106 as in release 3.0.
- Power 113.02 mW at 833 ps and 100.33 mW at 1.0 ns, IR drop 0.83% and 0.69%, as release 3.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 33 and this run)
     - Release 3.1 (this run)
   * - setup at SS, TT, FF at 833 ps
     - +19.6, +129.9, +156.6 ps
     - +19.6, +129.8, +156.7 ps
   * - setup at SS, TT, FF at 1.0 ns
     - +186.6, +280.9, +323.6 ps
     - +186.6, +280.8, +323.7 ps
   * - hold in func at SS, TT, FF
     - +19.0, +11.0, +5.6 ps
     - +17.7, +11.0, +5.6 ps
   * - hold in shift at SS, TT, FF
     - +13.8, +6.6, +5.6 ps
     - +13.9, +6.5, +5.6 ps
   * - changed ends at 833 ps (``ending_measured[5..7]``, ``drift_first``, the drift sum gate)
     - 
     - setup 181.6 ps and up at SS, hold 56.0 ps and up at FF
   * - cells, spares in use
     - 68,968, none
     - 68,968, 9
   * - nets routed again
     - 
     - 23 (goal 23), none on V5 or above
   * - ID
     - 0x0AFC0003
     - 0x0AFC0004
   * - power in the workload run, 833 ps and 1.0 ns
     - 113.02 and 100.33 mW
     - 113.02 and 100.33 mW

The 23 nets are the nine new outputs, the three old D nets of ``ending_measured[5..7]``, the
inverted outputs of ``correlation_valid``, ``term_first``, ``term_wrap`` and ``smoothed_first``,
``net1147`` (``wrap_valid`` to ``drift_first``'s gate, which lost that pin), three spare groups' tie
nets and the three revision nets. Two nets that only gained a pin (``term_first`` and
``correlation_valid``'s outputs) lost a VIA45 each, so M5 and V4 change with M2 to M4.

What failed or went unchecked
-----------------------------

- ``make signoff`` ended "make signoff: FAILED" on one own check alone: the refutation of the ECO
  netlist against release 3.0's RTL with only the revision raised to 0x04 gave no answer within the
  equivalence check's 20-minute budget (``INCONCLUSIVE``, exit 2: "no relation between the
  registers was found"). The netlists differ only after a pilot that follows a last pilot by one
  to three cycles, deep in the sequence from reset. The check stays in as a miss; the unit bench
  and the bench's cut sequence show the change of function on the RTL.
- The ECO's own checks ran on its final database and patched sources; the speed grade study
  (``make speed-paths``) was not run on it.
