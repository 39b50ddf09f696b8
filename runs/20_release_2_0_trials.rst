Run 20: release 2.0 trials
==========================

Run 20 groups the trials in scratch folders that decided the release 2.0 changes. Each used the
committed scripts of its day plus the change under trial, with 4 threads a run. None of them is a
release figure: those come from run 26.

Hold fix on sign-off's reading
------------------------------

The hold-fix stage ran on the routed database of release 1.1 (run 19's ``4_eco.odb``) at commit
ce1a5fd. Its first timing, OpenROAD one scene a session, read the same twelve figures as run 17's
sign-off, and it found four ends under 5.5 ps, all ``bin_`` inputs of the pilot port at func SS::

    hold fix round 0: scene func SS setup 47.3 hold 3.3 ... short_ends 4
    hold fix round 0: scene func TT setup 234.0 hold 5.1 ... short_ends 2
    hold fix: 4 short ends, 4 buffers, 0 left
    hold fix round 1: scene func SS setup 47.3 hold 6.2 ... short_ends 0
    4_hold_fix: 1 rounds, 234 s

The comparison of the flow's figures with sign-off's failed as it should on a copy of the scene
figures with func SS hold raised by 3 ps (``+3.0 over tolerance``, "timing correlation: FAILED"),
and on a file with an unread line.

Gate retaps on the new netlist
------------------------------

The first back ends of the release 2.0 netlist (with and without spares) ended with the
``clk_core`` flops about 57 ps later than in release 1.1 (flop mean 384 against 327 ps nominal at
SS, latest 397 to 414 ps against the 350 ps window) and 90 to 104 ps of unscheduled skew. The ECO
stage's gate retap compared each gate's flops with a flop mean read once. Its first retap, onto
an upper clock net behind a BUFx24, delayed every sink below that net, so each later gate looked
later still against the stale mean (369 ps for the first gate, 541 ps for the register file's by
the end), and 40 of 46 gates were moved, most onto the root net. Read on the routed database
before the ECO, the gated branches lay within 13 ps of the flop mean, as in release 1.1.

The retap now reads the mean again for each gate and refuses a tap that moves the mean by more
than 1 ps. On the same routed database it moved 11 gates and refused 4, with the mean moving from
358.6 to 360.6 ps in the ECO's shift-mode reading.

Clock trees on the release 1.1 placement
----------------------------------------

The clock changes were tried on run 19's placed database (five back ends, A to E; A with the
release 1.1 scripts gave a DEF identical to run 19's). Trial E, read by the own checks and by
sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Trial E
   * - east registers, nominal at SS, and spread
     - 306.5 to 311.7 ps, 5.2 ps
     - 309.4 to 317.3 ps, 8.0 ps
   * - worst edge in the east branch, SS, TT, FF
     - 127.9, 86.0, 64.0 ps
     - 52.2, 39.1, 33.2 ps
   * - worst clock pin slew of flops and macros, SS, TT, FF
     - 81.9, 57.9, 47.6 ps
     - 81.3, 56.0, 46.9 ps
   * - worst hold at sign-off, func SS, TT, FF
     - 3.3, 5.1, 7.7 ps
     - 24.3, 18.4, 8.6 ps
   * - setup at sign-off, SS
     - 47.3 ps
     - 38.5 ps
   * - unscheduled skew
     - 72.2 ps
     - 73.8 ps
   * - crossing hold buffers (register crossings and reset inputs)
     - 40 and 8
     - 6 and 10
   * - hold buffers
     - 1,862 (1.69%)
     - 1,727 (1.57%)

Trial D, with three lead rounds, failed the SRAM lead at 29.1 ps, so the ECO now runs five.
Trial B picked BUFx3 SRAM clock buffers and read 63 ps of slew at TT on a macro pin; trial E has
none, but nothing in the flow bars it.

Spare cells
-----------

The spare step and the floorplan check ran on the release 2.0 netlist at commit a4863e2 with the
spare files added. The floorplan check passed on the placed database and failed on each of three
spoiled copies, made in memory by ``FLOORPLAN_FAULT``:

.. list-table::
   :header-rows: 1

   * - ``FLOORPLAN_FAULT=``
     - Result
   * - ``group_moved``
     - ``spare_places`` FAIL, 23 problems
   * - ``group_removed``
     - ``spare_groups`` FAIL (``u_fft_port`` lacks group 00), ``scan_chains`` FAIL
   * - ``pair_split``
     - ``revision_pairs`` FAIL (bit 3 pair does not abut)

Equivalence of the placed netlist, scan shift, four-state and the views readback passed with the
spares in. The clock check failed on that trial and on one without spares alike, for the cause
above.

Revision flip
-------------

The flip rehearsal ran on a routed database of commit b0659ab, where the pairs were not yet
placed side by side. Bit 0 moved from the TIELO to the TIEHI of its pair; the new wire ran 130.6
um from M2 to M6, since the two cells then lay 45 um apart in x and 85 um in y. No component and
no other net differed from the final DEF, the flipped netlist proved equal to the RTL at revision
0x03 (74 s) and was refuted against 0x02 at ``reg_rdata[0]`` (507 s). The comparison of the two
DEFs failed as it should on a copy with one component moved and on one with one coordinate of
another net changed.

Register file unit test and bench
---------------------------------

The unit test passed on the RTL and failed on both copies in which the event wins, with 40 FAIL
lines each. The bench failed on a copy with the clear's priority swapped (``registers``) and on
one with the clear removed (``registers`` and ``errors``), and the new walk failed on a copy whose
decode ignores bit 7 of each byte. ``reset_phases`` passed on all three copies, since its writes
land before any event after the reset.
