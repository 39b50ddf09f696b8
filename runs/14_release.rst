Run 14: release 1.0 sign-off from a clean build
===============================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` on commit 8e04f7b, with ``build/`` emptied first:
synthesis, the layout to GDS, the whole sign-off run (``--record`` wrote ``runs/signoff.csv``),
then every own check. It is the first run with the rate loop fix of review row R1 (settled gate of
15 prefix estimates, rate gain 16), the core held at its freeze size, the SRAM leads aimed at
35 ps and read again after rerouting, the east port branch centred on the flop mean, and a second
round of tree-tail trimming after the SRAM rounds. The whole run took about 70 minutes on a
machine shared with other jobs.

The sign-off command ended::

    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures. Every own check passed, and
``make signoff`` ended with "sign-off and own checks passed".

Before and after
----------------

Run 11 is the last whole sign-off before this work (commit aeedb77), run 14 this one.

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Run 11
     - Run 14
   * - timing
     - setup slack, func, SS / TT / FF
     - +31.3 / +235.1 / +288.5 ps
     - +37.1 / +250.9 / +300.5 ps
   * -
     - hold slack, both modes, SS / TT / FF
     - +32.3 / +22.2 / +12.9 ps
     - +25.0 / +20.4 / +12.7 ps
   * -
     - setup slack, shift, SS
     - +6,924 ps
     - +6,520 ps
   * - clock
     - insertion at flops and macros, early to late
     - 238.8 to 330.7 ps
     - 244.4 to 335.6 ps
   * -
     - SRAM lead on their flops (plan: 30 to 40 ps)
     - 29.7 to 36.5 ps (miss)
     - 32.2 to 37.8 ps
   * -
     - east port registers, nominal
     - 289.5 to 292.2 ps, 14 ps below the flop mean
     - 301.3 to 306.4 ps, within 4 ps of the flop mean
   * -
     - unscheduled skew, with derates (nominal)
     - 76.6 ps (24.4)
     - 78.6 ps (25.6)
   * - area
     - cells synthesized, placed
     - 60,737, 72,147
     - 61,008, 73,033
   * -
     - standard-cell area, final utilization
     - 11,013.5 um2, 56.6%
     - 11,105.6 um2, 56.8%
   * -
     - die
     - 208.44 x 209.52 um, 43,672 um2
     - unchanged
   * -
     - hold buffers
     - 7,852, 671.3 um2, 6.10%
     - 8,630, 727.0 um2, 6.55%
   * - power and grid
     - power in the workload run (macros, estimate)
     - 100.2 mW (84.6 mW)
     - 100.4 mW (84.6 mW)
   * -
     - static IR drop
     - 0.95%
     - 0.61% (4.3 mV)
   * - layout
     - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - function
     - coverage, lines and branches
     - 99.8%, 99.9%
     - 99.8%, 99.9%
   * -
     - mutants, all and control
     - 27/30, 16/20
     - 27/30, 18/20
   * -
     - rate word in acquisition, largest step and excursion (testbench)
     - 6.62 ppm, 34.23 ppm (run 13)
     - 0.66 ppm, 5.27 ppm
   * -
     - rate word in tracking, largest step and excursion (testbench)
     - 0.16 ppm, 3.80 ppm (run 13)
     - 0.05 ppm, 2.27 ppm
   * -
     - pilot loop, largest latency over all bench runs
     - not measured
     - 27 cycles (bound 30)

The hold buffers grew by 778, mostly at the ``adc_`` inputs (3,406 buffers against 2,459), whose
budget counts from the ``clk_adc`` pin with a minimum of 0. The new netlist placed a little
differently, and the ECO's extra rounds repair hold in both modes after each reroute.

Own checks
----------

::

    CHECK insertion_window       pass  12152 sinks, early 244.4 ps, late 335.6 ps, 0 outside 200 to 350
    CHECK east_port_window       pass  98 registers, nominal 301.3 to 306.4 ps (late up to 321.7, early from 271.7 with derates)
    CHECK east_port_spread       pass  spread 5.1 ps
    CHECK unscheduled_skew       pass  78.6 ps with derates (25.6 nominal) over 12034 flops, limit 80
    CHECK macro_lead             pass  macros clocked 32.2 to 37.8 ps before their flops
    CHECK skew_schedule          pass  0 of 12197 sinks outside their window, flop mean 305.0 ps nominal
    CHECK hold_buffer_area       pass  8630 hold buffers, 727.0 of 11105.6 um2, 6.55% of standard-cell area, limit under 10%
    CHECK slvt_share             pass  0 of 73033 cells SLVT, 0.00%, limit 28%
    CHECK hold_buffer_causes     pass  sram_input 1393, scan_link 2334, crossing 825, rest 4078, none 0
    CHECK port_timing            pass  63 comparisons at 3 corners, worst difference 0.48 ps, tolerance 5 ps
    PASS four-state (RTL and netlist), PASS scan-shift
    PASS reset_idle, reset_traffic, reset_phases from random starts 1 to 3
    pilot loop: largest 27 cycles over all runs, bound 30
    PROOF prefix_sums (four offsets), prefix_search, pilot_drift, estimator_drift, staging PASS

The skew schedule (``build/backend/checks/skew_schedule.tsv``) by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Sinks
     - Nominal
     - Offset from the flop mean
     - Earliest early, latest late
   * - flop
     - 12,034
     - 294.0 to 319.6 ps
     - -11.0 to +14.6 ps
     - 256.9, 335.6 ps
   * - east port register
     - 98
     - 301.3 to 306.4 ps
     - -3.7 to +1.4 ps
     - 271.7, 321.7 ps
   * - SRAM
     - 20
     - 272.6 to 280.4 ps
     - -32.4 to -24.6 ps
     - 244.4, 294.4 ps
   * - clock gate
     - 45
     - 164.3 to 284.4 ps
     - -140.7 to -20.6 ps
     - 145.3, 298.6 ps

No sink misses its window.

Worst paths
-----------

``python3 flow/worst_paths.py`` read the sign-off timing reports. The five worst setup paths at
SS in func all end in the derotator's complex products or the pilot drift multiplier:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Largest delays
   * - +37.1 ps
     - ``u_derotator.gen_lane[0].sine_magnitude[7]``
     - ``u_derotator.gen_lane[0].imag_sine_high[18]``
     - QN 66.0, AO222x2 56.4, OR2x2 55.1 ps
   * - +37.1 ps
     - same
     - ``imag_sine_high[17]``
     - same
   * - +38.6 ps
     - same
     - ``imag_sine_high[16]``
     - QN 66.0, XOR2x2 59.8, AO222x2 56.4 ps
   * - +40.0 ps
     - ``u_pilot.wrap_valid``
     - ``u_pilot.u_drift_multiply.real_real_high[22]``
     - QN 67.7, AO332x1 58.1, AND4x2 53.2 ps
   * - +46.0 ps
     - ``u_pilot.wrap_valid``
     - ``real_real_high[21]``
     - FAx1 sum 69.1, QN 67.7, FAx1 carry 59.2 ps

These are partial products of the split multipliers: a sample times the high bits of the sine
magnitude in the derotator, and the high partial product of the pilot drift multiplier. They are
limited by one register's fanout into the partial product gates and a chain of small adder
cells, with no SLVT cell in use. Next we would let timing
repair take SLVT on these cones (28% allowed, 0% used), or split the sine magnitude register to
halve its fanout.

The five worst hold paths at FF, over both modes, are all scan links, which keep their hold check
at ``SI`` in the functional mode as well:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
   * - +12.7 ps
     - ``u_input.capture_data[33]``
     - ``u_input.gen_carrier[0].u_fifo.gen_entry[5].held[17]`` (SI)
   * - +12.8 ps
     - ``u_input.gen_carrier[1].u_fifo.gen_entry[6].held[10]``
     - ``u_input.gen_carrier[1].u_fifo.gen_entry[2].held[10]`` (SI)
   * - +13.0 ps
     - ``u_prefix.store[779]``
     - ``u_prefix.store[827]`` (SI)
   * - +13.1 ps
     - ``u_input.gen_carrier[1].u_fifo.gen_entry[6].held[15]``
     - ``u_input.gen_carrier[1].u_fifo.gen_entry[5].held[15]`` (SI)
   * - +13.2 ps
     - ``u_prefix.u_search.prefix_imag[23]``
     - ``u_prefix.u_search.prefix_imag[21]`` (SI)

Each is a direct QN to SI link (about 35 to 39 ps of clock-to-output) between flops on different
clock leaves, repaired to the ECO's 6 ps hold margin and read about 7 ps better at sign-off. Next
we would stitch the chains leaf by leaf after the clock tree, which the plan (section Hold
buffers) estimates would also save about 1,970 hold buffers.

Open and unchecked
------------------

- The unscheduled skew has 1.4 ps of margin to 80 ps. It is set by the register file's gated
  branch (``u_regs.u_file.rate_write_value``, 14.6 ps above the flop mean, 335.6 ps late) against
  the earliest flops at 256.9 ps early. The ECO sized the gate up without effect. Next we would
  move that gate's branch to an earlier tap of the tree.
- Mutants 20, 23 and 92 remain survivors without a proof (design review, section Surviving
  mutants). Sign-off's own short proofs do not finish on 5 and 107, which the project's SBY
  proofs settle.
- SRAM timing and power are estimates from typical-only views.
- The views were read back by the project's own check only; no top-level sign-off used them.
