Run 33: release 3.0 signed off at both grades
=============================================

Run 33 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 966658a, next to the
locked limits, from an empty build folder. It built one database with ``clk_core`` at 833 ps, from
synthesis to GDS, ran sign-off under ``quesnel_afc_1g2`` and under ``quesnel_afc`` side by side
with every own check, and set the flow's final timing at 833 and at 1,000 ps against each grade's
sign-off. It took 91 minutes (569 minutes of CPU time).

::

    SIGNOFF PASS quesnel_afc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: sign-off at both grades and own checks passed

The database reproduced trial 7 of run 32: the flow's final timing and every own clock and cell
figure are the same.

Timing
------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup at 833 ps (ps)
     - Setup at 1,000 ps (ps)
     - Hold (ps)
   * - func SS
     - +19.6
     - +186.6
     - +19.0
   * - func TT
     - +129.9
     - +280.9
     - +11.0
   * - func FF
     - +156.6
     - +323.6
     - +5.6
   * - shift SS
     - +7,214.4
     - +7,214.4
     - +13.8
   * - shift TT
     - +7,367.3
     - +7,367.3
     - +6.6
   * - shift FF
     - +7,451.7
     - +7,451.7
     - +5.6

The flow's final timing equalled sign-off's to 0.1 ps in all twelve figures of each grade. The
worst setup end at SS is a drift multiplier partial product (``u_pilot.u_drift_multiply``); at TT
and FF it is ``rate_word[3]``. No end fails at placement (+0.7 ps with ideal clocks), after the
tree (+25.3 ps), after routing (+24.4 ps at the ECO stage's first extraction) or on the final
database, so the failing ends by class are zero at every stage. ``make speed-paths`` on the final
DEF puts the closest classes at +19.6 ps (drift multiplier), +26.0 ps (pilot multiplier) and
+29.2 ps (pilot smoothing and sums).

Clocks, cells and checks
------------------------

::

    CHECK insertion_window   pass  12502 sinks, early 231.8 ps, late 320.9 ps, 0 outside 200 to 350
    CHECK east_port_window   pass  98 registers, nominal 282.8 to 288.0 ps
    CHECK unscheduled_skew   pass  70.5 ps with derates (23.6 nominal) over 12384 flops, limit 80
    CHECK flop_mean          pass  clk_core flop mean 290.3 ps nominal at SS over 12384 flops, limit 295
    CHECK macro_lead         pass  macros clocked 32.3 to 37.1 ps before their flops
    CHECK hold_buffer_area   pass  1749 hold buffers, 166.5 of 10932.6 um2, 1.52% of standard-cell area
    CHECK slvt_share         pass  383 of 68968 cells SLVT, 0.56%, limit 28%
    CHECK synchronizers      pass  40 pairs found, 40 held, stages at most 1.4 um apart, limit 5 um
    PASS clock-slew: every clock tree pin within 170 ps in 6 scenes
    PASS clock-slew-bad: the check fails in 2 scenes and names clknet_leaf_4__015569_
    PASS cell-targets-bad: slvt_share fails on a copy with 23667 of 68968 cells on their SLVT twins, 34.32%

The worst clock tree pin read 127.7 ps at SS and 123.3 ps at TT, at the pilot stores' group
buffer input, and the worst register clock pin 49.5 ps at TT. All 383 SLVT cells are clock
buffers. The views agreed with flat timing within 0.54 ps at both periods, the bench passed at all
five settings of ``make bench-periods``, the pilot loop took 28 cycles at both periods, and the
revision flip was proved at 0x02 and refuted at 0x03.

Sign-off's other figures
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quesnel_afc_1g2``
     - ``quesnel_afc``
   * - power in the workload run
     - 113.02 mW
     - 100.33 mW
   * - static IR drop
     - 0.83% (5.82 mV)
     - 0.69% (4.86 mV)
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants killed, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - rate figures (step and excursion, acquisition and tracking, LSB)
     - 5,462, 35,803, 455, 16,244
     - 5,690, 37,169, 455, 16,472
   * - cells after synthesis, placed cells
     - 62,865, 68,968
     - 62,865, 68,968

The mutant survivors are 5, 20, 23, 92 and 106 in both runs. Number 106 is release 2.2's survivor
107 under a new number, since the draw changed with the RTL, and the ``pilot_drift`` proof that
covers it passed on the new RTL. The branch coverage fell from 99.9% because the bench never takes
the held write-back register's three branches (design review R5).

What was not run
----------------

The correlation accumulators' placement rule (plan, section What each class needs) is missed by
3.5 ps and no carry-select adder was tried (plan, section Release 3.0). Rows R1 to R7 of the design
review stay open; no bench run exercises R1, R2 or R7.
