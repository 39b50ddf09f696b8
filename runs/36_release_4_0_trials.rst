Run 36: release 4.0 layout trials and the bridge's second mend
==============================================================

Run 36 took the mended RTL through synthesis and the flow to GDS twice in the working tree, at the
machine's fixed thread counts, to judge the new base layout before the release run. Neither was a
release run; the sign-off runs of a clean clone of the first RTL were stopped when the second mend
came.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Cells after synthesis (registers)
     - Setup at SS, TT, FF, 833 ps (ps)
     - Hold in func, then shift, SS, TT, FF (ps)
     - Setup at SS, 1.0 ns (ps)
   * - A
     - commit d3859b1: the loops' mend and the bridge's first mend (acknowledge level kept through
       ``rst_core_n``)
     - 63,929 (14,483)
     - +14.0, +139.3, +169.5
     - 28.9, 18.2, 5.8, then 8.5, 16.4, 5.8
     - +181.0
   * - B
     - commit b7ec8a9: the bridge's second mend (access kept from the cycle after it, level hidden
       during the reset)
     - 63,928 (14,485)
     - +16.9, +145.4, +171.5
     - 24.3, 14.6, 6.5, then 11.1, 11.4, 6.5
     - +183.9

Both routed with 0 violations, and the hold fix needed no round in either. Release 3.0 had 62,865
cells after synthesis (run 33); the loops' separate held and released sums add most of the
difference. The worst setup end at SS is in the pilot drift multiply in both trials, as in
release 3.0, and no path through the estimator's new sums or the bridge is near it.

The bridge's second mend
------------------------

The bench run ``reset_write`` sweeps a RATE write against a 128 ns ``rst_core_n`` at seven
``clk_reg`` periods from 4 to 30 ns, 1,040 trials. On trial A's RTL it found no double write, but
two other misses (design review W3 and W4):

::

    clk_reg 4.000 ns, rst_core_n 3.673 ns after reg_req: a write of 00100d to RATE was acknowledged
    but never performed, rate_strobe carried 000000
    reg_ack high while rst_core_n is asserted

The first came in 9 to 11 trials at every period: the reset acted in the cycle after the core
performed the write, so the estimator was reset before ``rate_strobe`` could show the word, yet
the kept level acknowledged it. The second came in 24 trials from 7.07 ns up: with the level kept,
the bus side could first see it late in the reset, and ``reg_ack`` rose 28.2 ns after the fall at
10.003 ns, beyond the notes' three ``clk_core`` plus two ``clk_reg`` cycles. Trial B keeps the
access from the cycle after it and hides the level from the bus side during the reset. On it every
one of the 1,040 trials gives one performance, before or after the reset, and ``reg_ack`` rises
once, within the bound or after the reset.

.. list-table::
   :header-rows: 1

   * - ``reset_write`` on
     - Performed twice
     - Acknowledged, never seen
     - ``reg_ack`` in the reset beyond the bound
   * - release 3.1's RTL (commit d203836)
     - from 7.07 ns up (50 errors in the simulator)
     - 9 to 10 at 4.0 ns
     - not counted
   * - trial A
     - 0
     - 9 to 11 at every period
     - 24 from 7.07 ns up
   * - trial B
     - 0
     - 0
     - 0

What was not run
----------------

Trial A's sign-off runs were stopped after lock, size, structure, design, LVS, crossings,
placement, grid, equivalence, parasitics, electrical, slack and corners had passed, and its own
checks after the four-state, scan shift, random-start, register file, revision flip and two bench
period settings had passed. Trial B was judged from the flow's own timing only.
