Run 31: release 2.2 sign-off from a clean build
===============================================

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit f454aec beside the
locked limits, with an empty build folder, at 4 threads a stage and ``-j 4`` for sign-off. It
took 89 minutes: the flow to GDS, then sign-off beside every own check, then the flow's final
timing against sign-off's. ``--record`` wrote the run's main figures into ``runs/signoff.csv``,
since the rate figures now come from the drift runs and no longer compare with run 28's.

::

    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: sign-off and own checks passed

The lock check compared both limits files with the locked copies. The flow's final timing equals
sign-off's in all twelve figures (largest difference 0.0 ps)::

    scene      kind         flow   sign-off   diff
    func SS    setup        22.7       22.7   -0.0
    func FF    hold          6.0        6.0   +0.0
    shift SS   hold         17.9       17.9   +0.0
    shift FF   hold          6.0        6.0   +0.0

Own checks on the final database, among them::

    CHECK insertion_window   pass  12308 sinks, early 245.3 ps, late 332.8 ps, 0 outside 200 to 350
    CHECK east_port_window   pass  98 registers, nominal 304.3 to 310.0 ps (late up to 325.5, early from 275.0 with derates)
    CHECK east_port_spread   pass  spread 5.8 ps
    CHECK unscheduled_skew   pass  68.8 ps with derates (16.7 nominal) over 12190 flops, limit 80
    CHECK macro_lead         pass  macros clocked 33.4 to 38.3 ps before their flops
    CHECK hold_buffer_area   pass  1993 hold buffers, 188.5 of 10689.0 um2, 1.76% of standard-cell area
    CHECK synchronizers      pass  8 pairs held, stages at most 1.1 um apart, limit 5 um
    CHECK port_timing        pass  63 comparisons at 3 corners, worst difference 0.44 ps
    PASS bench at core_0833 (clk_core 0.833 ns)
    PASS bench at core_1000_adc_fast (clk_core 1.0 ns, +adc_period_ns=4.1626)
    PASS bench at core_1000_adc_slow (clk_core 1.0 ns, +adc_period_ns=4.1707)
    PASS bench at core_0833_adc_fast (clk_core 0.833 ns, +adc_period_ns=4.1626)
    PASS bench at core_0833_adc_slow (clk_core 0.833 ns, +adc_period_ns=4.1707)

The database is run 30's trial G to the figure, as the flow repeats exactly at its thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (release 2.0)
     - Run 31 (release 2.2)
   * - setup at SS, TT, FF (func)
     - +40.3, +237.3, +310.6 ps
     - +22.7, +237.6, +300.1 ps
   * - hold at SS, TT, FF (func)
     - +19.5, +13.7, +6.0 ps
     - +17.9, +14.5, +6.0 ps
   * - hold at SS, TT, FF (shift)
     - +15.6, +10.2, +6.0 ps
     - +17.9, +14.5, +6.0 ps
   * - flop mean, latest flop (nominal, SS)
     - 312.8, 336.1 ps
     - 308.0, 332.8 ps
   * - east port registers
     - 308.6 to 313.2 ps
     - 304.3 to 310.0 ps
   * - unscheduled skew with derates
     - 66.0 ps
     - 68.8 ps
   * - worst register clock pin slew at TT (sign-off)
     - 47.4 ps
     - 55.6 ps
   * - hold buffers
     - 2,060 (1.80%)
     - 1,993 (1.76%), 454 of them at SRAM inputs
   * - cells after synthesis, final
     - 61,105, 67,412
     - 61,258, 67,371
   * - power in the workload run, IR drop
     - 100.18 mW, 0.59%
     - 100.11 mW, 0.60% (4.23 mV)
   * - coverage, mutants
     - 99.8 and 99.9%, 27/30 and 18/20
     - 99.8 and 99.9%, 27/30 and 18/20, the same survivors

Setup at SS fell by 17.6 ps. The worst path is a partial product of the drift multiplier, and the
tree is about 5 ps earlier on average than run 26's, so the figure moved with the new netlist and
tree rather than with any one change. The worst register clock pin slew at TT rose from 47.4 to
55.6 ps, still under sign-off's 60 ps; it was not traced.

Not run: the revision rehearsal moves bit 0 only; no bench run sends a CONTROL write across
``rst_core_n`` (X1); ``make clock-slew`` is a report and was not run.
