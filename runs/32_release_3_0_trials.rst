Run 32: release 3.0 layout trials at 833 ps
===========================================

Run 32 took the block through the whole flow with ``clk_core`` at 833 ps, synthesis included,
first on release 2.2's RTL and then with the pilot store read register. Every trial ran from its
placement to the flow's final timing and the own clock and cell checks, at 4 threads a stage.
Trials 1 to 4 ran with uncommitted flow changes above commit 840dce5 and share one placement of
release 2.2's RTL. Trials 5 to 7 share one placement of the new RTL (commit 10f60a4), and trial
7's flow is that of commit 6293602. None was a release run.

What every trial had
--------------------

- The functional constraints of the speed grade (``constraints/func_1g2.sdc``) from synthesis on.
- The SLVT views in the flow, with SLVT barred from placement, the tree and hold repair. The
  post-tree repair sizes in LVT and RVT first (``repair_timing -skip_vt_swap``) and lifts the bar
  for a second pass, and the ECO's setup repair lifts it too. Synthesis keeps to LVT and RVT.
- The ``rate_`` outputs repaired against a budget 30 ps short of their own.
- The Gray pointer pairs set together like the other synchronizers: the 16 ``clk_adc`` pairs at
  placement, the 16 ``clk_core`` pairs once the tree stands.
- SLVT fill cells and the SLVT layouts in the GDS merge. The first run stopped at the final stage
  with DPL-0050 (no fill for the SLVT implant).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS (ps)
     - Worst hold (ps)
     - Flop mean (ps nominal)
     - Skew with derates (ps)
     - SLVT share
     - Failing own clock checks
   * - 1
     - release 2.2's tree builder settings (LVT buffers)
     - +29.4
     - +5.5
     - 304.1
     - 89.3
     - 14.9%
     - flop mean, skew, macro lead (40.6 ps), one sink of the schedule
   * - 2
     - the tree builder's buffers SLVT
     - +26.3
     - +5.6
     - 296.5
     - 78.5
     - 18.2%
     - flop mean, macro lead (8.5 ps at the pilot stores), four sinks
   * - 3
     - the SRAM trunk, group and macro buffers SLVT as well
     - +25.2
     - +6.9
     - 297.8
     - 79.3
     - 17.6%
     - flop mean
   * - 4
     - the ``clk_core`` mux set back to the RTL's AO22x2 RVT after the tree
     - +22.9
     - +6.1
     - 291.4
     - 76.5
     - 17.2%
     - none
   * - 5
     - the new RTL (pilot store read register), synthesized at 833 ps, as trial 4
     - +13.2
     - +5.9
     - 296.9
     - 70.4
     - 0.55%
     - flop mean
   * - 6
     - the ``clk_core`` mux chosen for the flop mean
     - +19.6
     - +6.4
     - 290.3
     - 70.5
     - 0.56%
     - none
   * - 7
     - trial 6's routed database, the ECO with ``test_mode``'s case analysis lifted for its slew repair
     - +19.6
     - +5.6
     - 290.3
     - 70.5
     - 0.56%
     - none

Trial 1 met setup at 833 ps on release 2.2's RTL with 14.9% of the cells on SLVT, most of them in
``u_pilot`` (34%): the repair swapped the pilot multiplier's cone, which the plan had expected no
Vt to close. Its tree was 13 ps later than release 2.2's at SS (flop mean 304.1 against 308.0 ps
on a different netlist), and the 5% derates on that insertion took the unscheduled skew to 89.3 ps.

SLVT buffers in the tree builder (trial 2) took the flop mean down by 7.6 ps and the skew under
80 ps, but the SRAM branch, still LVT, then led its flops by only 8.5 ps at the pilot stores.
With the SRAM branch on SLVT too (trial 3) every macro led its flops by 32.5 to 37.5 ps.

The remaining miss of the flop mean came from one cell. The tree builder resizes the clock muxes,
and read at SS on trial 2's final database the ``clk_core`` mux alone moves every sink::

    AO22x1 LVT (the tree builder's choice)   313.8 ps late at one flop
    AO22x1 SLVT                              301.0
    AO22x2 RVT (the RTL's cell)              308.1
    AO22x2 LVT                               291.7
    AO22x2 SLVT                              282.0

Trial 4 set the mux back to the RTL's cell and met every own clock target. In trial 5, on the new
netlist, the tree builder had chosen AO22x2 LVT, so the same rule made the tree 14 ps later and
the flop mean missed again. The tree stage now chooses the mux among four cells for a flop mean of
289 ps on the final database. It reads the tree on placement estimates, which put the mean 20.2 ps
later than the final extraction (317.1 against 296.9 ps with AO22x2 RVT, same placement), so it
aims at 309 ps there. Trial 6 took AO22x1 SLVT (308.0 ps on the estimates).

The new RTL needed no SLVT in its data paths. With the pilot products behind the read register,
sizing alone brought every end within the repair margin, and the 377 SLVT cells of trial 5 are all
clock buffers. The setup margin at SS fell from about +25 to +13.2 ps, because the repair stops
once every end is 10 ps inside the period.

Sign-off's electrical check, run alone on trial 5 under the speed grade's configuration, failed
on slew at SS, in both modes::

    fail slew/func/SS: 5 pins over; worst rebuffer3706/A 0.3789 ns (at most 0.32), rebuffer3713/A 0.3767 ns (at most 0.32)

The net is a branch of the ``test_mode`` tree, driven by an INVx1 over 20 fF of wire. Both modes
hold ``test_mode`` constant, so the flow's timer gave the net no slew at all and no repair saw it.
The ECO already lifted ``scan_en``'s case analysis around its slew repair for the same reason; it
now lifts ``test_mode``'s too. Trial 7 ran the ECO again on trial 6's routed database, and
sign-off's electrical check passed on it (13 of 13 items), with setup +19.6 ps and hold +5.6 ps
equal to the flow's final timing. Trial 5's ``slack``, ``corners``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` checks all passed under the speed grade's configuration.

Trials 1 to 5 held the clock slew, the 40 synchronizer pairs and the hold targets. Trial 3 read
at most 132.4 ps on a clock tree pin at SS (the pilot stores' group buffer input) and 50.0 ps at
a register clock pin at TT, and all 40 pairs lay within 1.2 um. At 1.0 ns its setup at SS was
+187.4 ps.
