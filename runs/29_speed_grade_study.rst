Run 29: the 1.2 GHz speed grade read at 833 ps
==============================================

Run 29 is the reading behind the plan's section Speed grade at 1.2 GHz. It placed the netlist of
commit 401dad4, which holds the pilot correlator fix of commit 8faaf61, with ``clk_core`` at
833 ps, and timed it and run 26's final DEF against the speed grade's constraints. Nothing of it
is a release database. The constraints now hold the clock-path slew limit
(``set_max_transition -clock_path 170`` on the three functional clocks), which the placement read
without a warning.

Commands, in a clean clone of commit 401dad4 with the speed grade targets of this run::

    make synth
    make speed-place
    make -j 2 speed-paths SPEED_SLVT_MARGINS="0 30 60"
    make -j 2 speed-paths SPEED_PATHS_DB=<run 26 final DEF> SPEED_PATHS_TIMING=<its timing folder> \
      SPEED_SLVT_MARGINS="0 30" SPEED_PATHS=build/speed_1g2/paths_run26

Synthesis gave 61,278 cells (release 2.1's netlist 60,961), and the placement summary read
-116.28 ps at 833 ps. Run 26's final DEF was the copy whose MD5 is df111c5ff7da4126714f476f4d5014dd,
with the flow's extraction of that run. Its timing folder was made by the flow's scene script
(``flow/timing_scene.tcl``) in func and shift at SS and FF, two sessions at a time, which reads the
same figures as run 26's final timing (setup +40.3 ps at SS, hold +19.5, +6.0, +15.6 and +6.0 ps).
The two ``speed-paths`` calls took 15 s and 7 minutes.

Classes
-------

An excerpt of the placement's table (``build/speed_1g2/paths_placed/classes.txt``), at SS with
ideal clocks::

    speed paths: 8628 of 65612 cells to SLVT (13.2%), margin 0 ps, worst setup 0.2 ps
    speed paths: 13032 of 65612 cells to SLVT (19.9%), margin 30 ps, worst setup 5.8 ps
    speed paths: 17436 of 65612 cells to SLVT (26.6%), margin 60 ps, worst setup 5.8 ps
    class                                        833ps  fail       tns   1000ps  fail    SLVT
    pilot multiplier partial products           -116.0   131   -9351.0      51.0     0     5.8
    drift multiplier partial products            -77.7    92   -3248.6      89.3     0    80.0
    estimator CORDIC                             -66.2    49   -1050.2     100.8     0     0.2
    estimator loops                              -63.5     6    -204.5     103.5     0    11.9
    prefix correlation accumulators              -44.4    26    -479.1     122.6     0    80.2
    B1 burst read                                 -2.7     1      -2.7     164.3     0    75.0
    other, u_pilot                                53.7     0       0.0     220.7     0    53.7
    derotator phase accumulators                  62.2     0       0.0     229.2     0    62.2
    rate_ outputs                                 64.6     0       0.0     231.6     0    79.9

In all 434 ends fail at 833 ps (total -16.7 ns) and none at 1,000 ps. Run 26 at 833 ps read 1,095
failing ends (worst -126.7 ps, total -55.7 ns), as before, and gave in addition:

.. list-table::
   :header-rows: 1

   * - Run 26 at 833 ps, SLVT on the failing cone
     - Margin 0
     - Margin 30 ps
   * - cells to SLVT
     - 17,538 of 67,412 (26.0%)
     - 21,918 of 67,412 (32.5%)
   * - worst setup with SLVT (the pilot multiplier)
     - -4.5 ps
     - -3.5 ps
   * - prefix correlation accumulators, derotator phase accumulators
     - 3.1 and 8.6 ps
     - 105.8 and 116.1 ps

.. list-table::
   :header-rows: 1

   * - Hold, run 26 at 833 ps
     - Release 2.0
     - SLVT, margin 0
   * - func FF
     - 6.0 ps
     - 0.8 ps (11 ends under 5 ps, 22.6 ps short)
   * - func SS
     - 19.5 ps
     - 6.3 ps
   * - shift FF
     - 6.0 ps
     - 0.8 ps (the same 11 ends)
   * - shift SS
     - 15.6 ps
     - 6.3 ps

The accumulators' 3.1 ps at margin 0 is an end that never failed and kept its cells
(``gen_offset[2]``, +3.3 ps before the swap). The worst failing end of the class gained 139.6 ps,
and the placement's 151.8 ps. The 40 synchronizer pairs read as the plan's table gives them, with
``u_core_reset_sync`` at 91.7 um, 99.5 ps between its stages and 579.1 ps of resolution at 833 ps.

Trial without the slew limit
----------------------------

A one-off trial placed the same netlist with a copy of the speed grade's constraints that left out
the slew limit (``make speed-place`` and ``make speed-paths`` with ``SPEED_DIR`` and
``SPEED_SDC`` pointing at the copy). 459 ends failed (total -16.8 ns, worst -122.9 ps). Every
failing class stayed within 7 ps of the placement above, while the derotator sine tables moved
25.9 ps and the idle scan ports 28.1 ps. Against release 2.1's netlist, placed earlier the same way,
classes moved up to 87 ps (derotator phase accumulators -21.8 against +65.6 ps), because the new synthesis
rebuilt the arithmetic.

Not checked
-----------

- The bench at 0.833 ns was not run here. The plan names ``make bench-periods`` as the function's
  proof.
- The clock slew limit was not read on a built tree at 170 ps. Run 26's tree is release 2.0's,
  and the check that the plan asks for does not exist yet. The tree builder's slew setting and the
  SRAM trunk repeaters are untried.
- The SLVT swaps are in memory only. Neither the flow nor sign-off loads the SLVT views yet.
- The derated port inside times are computed from the derates, not read on a tree built to the
  295 ps target.
- Release 2.2's own layout was not read.
