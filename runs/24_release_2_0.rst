Run 24: release 2.0 sign-off
============================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 08de456, whose
``build/`` starts empty: synthesis, the flow to GDS with the spare step and the hold fix, the flow's final timing,
the sign-off run beside every own check, and the comparison of the flow's figures with
sign-off's. It took 96 minutes. Sign-off ended::

    SIGNOFF FAIL quesnel_afc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks  14 of 16 items passed
        fail slew/func/TT: 77.091 ps (at most 60), u_core_reset_adc_sync.stage1$_DFF_P_/CLK; 45 of 14246 pins over
        fail slew/shift/TT: 77.091 ps (at most 60), u_core_reset_adc_sync.stage1$_DFF_P_/CLK; 45 of 14246 pins over

and ``make signoff`` ended with "make signoff: FAILED". Runs 21 to 23 are the earlier attempts, below.

Runs 21 to 23
-------------

Run 21 (commit b475653) failed the own clock check. The spare flops hung on the ``clk_core``
root while the tree was built, in 78 pairs all over the die, and the tree came out about 17 ps
later than on the release 1.1 placement::

    CHECK insertion_window  FAIL  12308 sinks, early 263.1 ps, late 357.7 ps (u_fft_port.fft_data[31]), 1194 outside 200 to 350
    CHECK east_port_window  FAIL  98 registers, nominal 330.0 to 340.7 ps
    CHECK east_port_spread  FAIL  spread 10.7 ps

Its sign-off run did not start, because a dry run of ``make signoff`` earlier (``make -n`` runs
recipe lines that call make) had started a sign-off run whose files were left in the output
folder. The clock-tree stage now takes the spare flops off the root while the tree builder runs
and hangs each on the leaf of its nearest ungated ``clk_core`` flop. Run 22 (commit 5a00898) met
every clock and cell target and was stopped when ``regs-file-unit-bad`` failed: patch refuses to
write through a symbolic link, and ``build/`` is one here. The check now writes to the real path
of its folder (commit 5382426). Run 23 on that commit passed every clock, cell, view, bench,
scan and four-state check, and failed ``mutant-proofs``: the estimator drift proof reads the
register file, which now instantiates the revision field, and its elaboration stopped on the
unknown module (``PROOF estimator_drift ERROR (sby exit 16, 0 s)``). The proof now reads the
revision field and models of the two tie cells, and passed in 442 s on its own. Runs 22, 23 and
24 gave the same layout.

Timing
------

The flow's hold-fix stage found no end under 5.5 ps in any scene, so it added nothing (0 rounds).
The flow's final timing, OpenROAD one scene a session, against sign-off's (``make signoff``
prints this table and fails beyond 2 ps):

::

    scene      kind         flow   sign-off   diff  layout tool  worst end (flow)
    func SS    setup        40.8       40.8   +0.0         38.3  u_pilot.u_pilot_multiply.imag_real_high[21]$_DFF_P_/D
    func SS    hold         26.3       26.3   -0.0         29.0  u_pilot.port_bin[2]$_DFF_P_/D
    func TT    setup       239.4      239.4   +0.0               u_pilot.u_pilot_multiply.imag_real_high[21]$_DFF_P_/D
    func TT    hold         17.1       17.1   -0.0               u_pilot.port_bin[2]$_DFF_P_/D
    func FF    setup       307.2      307.2   -0.0        292.9  rate_word[6]
    func FF    hold          5.5        5.5   -0.0          8.6  u_buffer.u_banks.u_bank_c1_b0.u_macro/wd_in[16]
    shift SS   setup      7112.3     7112.3   +0.0       7117.8  u_input.capture_mark[2]$_DFF_P_/D
    shift SS   hold         21.6       21.6   +0.0         18.5  u_pilot.port_bin[2]$_DFF_P_/D
    shift TT   setup      7306.5     7306.5   -0.0               u_regs.u_bridge.held_wdata[11]$_DFFE_PP_/D
    shift TT   hold         14.7       14.7   -0.0               u_pilot.port_bin[2]$_DFF_P_/D
    shift FF   setup      7408.9     7408.9   -0.0       7406.5  u_regs.u_bridge.held_wdata[11]$_DFFE_PP_/D
    shift FF   hold          5.5        5.5   -0.0          8.6  u_buffer.u_banks.u_bank_c1_b0.u_macro/wd_in[16]
    timing correlation: passed, tolerance 2.0 ps


The layout tool's own last reading in the ECO stage is shown for comparison only. It still reads
func SS hold 29.0 ps where sign-off reads 26.3 ps.

Clocks
------

From the own clock check on the final database (nominal at SS unless stated)::

    CHECK insertion_window  pass  12308 sinks, early 252.5 ps (u_buffer.u_banks.u_bank_c1_b1.u_macro), late 336.0 ps (u_pilot.cpe_imag[16]), 0 outside 200 to 350
    CHECK east_port_window  pass  98 registers, nominal 308.1 to 312.3 ps (late up to 327.9, early from 279.8 with derates)
    CHECK east_port_spread  pass  spread 4.2 ps
    CHECK unscheduled_skew  pass  65.7 ps with derates (14.8 nominal) over 12190 flops, limit 80
    CHECK macro_lead        pass  macros clocked 32.7 to 37.2 ps before their flops
    CHECK skew_schedule     pass  0 of 14343 sinks outside their window, flop mean 312.7 ps nominal

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Nominal
     - Offset
     - Bound
   * - flop
     - 12,190
     - 305.2 to 320.0 ps
     - -7.5 to +7.3 ps
     - 200 to 350 ps early and late with derates
   * - east port register
     - 98
     - 308.1 to 312.3 ps
     - -4.6 to -0.4 ps
     - 280 to 320 ps nominal
   * - macro
     - 20
     - 276.9 to 282.8 ps
     - -35.8 to -29.9 ps
     - lead of 30 to 40 ps
   * - ``adc_capture``
     - 200
     - 146.2 to 154.6 ps
     - -4.4 to +4.0 ps
     - at most 160 ps
   * - ``adc_write_side``
     - 75
     - 156.4 to 174.6 ps
     - +5.8 to +24.0 ps
     - within 35 ps of the capture mean
   * - ``adc_entry``
     - 1,600
     - 211.6 to 225.3 ps
     - +61.0 to +74.7 ps
     - 35 to 105 ps after the capture mean
   * - ``reg_flop``
     - 83
     - 140.0 to 141.1 ps
     - -0.6 to +0.5 ps
     - within 40 ps of the ``clk_reg`` mean

The check was run once more with the capture bound tightened from 160 to 140 ps, on run 22's
final database, whose layout equals this one, and failed as it should (``skew_schedule FAIL 200 of 14343 sinks outside their window``).

The east branch now has two feed buffers and no BUFx2 (``eco: east branch BUFx3_ASAP7_75t_R
BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L, ... worst slew 43.5 ps``). In shift mode ``clk_adc`` and
``clk_reg`` each sit behind two BUFx2, chosen by the worst hold of their crossing paths.

The sign-off clock check failed on slew at TT: 45 of 14,246 clock pins over 60 ps, the worst
77.1 ps at ``u_core_reset_adc_sync.stage1``, a ``clk_adc`` register. The clock trials of run 20
were judged only by sign-off's slack and electrical checks, and the own clock check does not read
slew, so this was first seen here. It is not yet traced. The ``clk_adc`` row buffers, which carry
the write-side registers and synchronizers, and the spare groups in the input strip are the first
suspects. Release 2.0 is therefore not signed off.

Hold buffers and cells
----------------------

.. list-table::
   :header-rows: 1

   * - Hold buffers by cause
     - Run 17
     - Run 24
   * - SRAM inputs
     - 247
     - 448
   * - scan links
     - 15
     - 23
   * - crossings and reset inputs
     - 48
     - 12
   * - other (``adc_`` inputs, ``clk_adc`` capture to entries, ports, registers)
     - 1,552
     - 1,555
   * - total
     - 1,862 (177.9 um2, 1.69%)
     - 2,038 (191.6 um2, 1.79%)

Of the 12 crossing buffers, 10 sit on the reset inputs and one each on a ``clk_adc`` to
``clk_core`` and a ``clk_core`` to ``clk_adc`` crossing. The SRAM inputs took more buffers than
in run 17, with the macros clocked 32.7 to 37.2 ps ahead against 32.9 to 37.8.

Cells: 61,125 at synthesis (14,090 registers), 64,352 placed with 1,102 spares, and 67,386 in
the final database (10,692.5 um2, 55.8% of the core with the macros, 55.5% without the spares).
The spares are 86 groups, 143.4 um2, 1.36% of the other cells, and the floorplan check on the
placed database passed. Their places equal those of the spare trial in run 20 bit for bit.

Own checks
----------

Every own check passed: clock targets, cell targets, hold-buffer breakdown, four-state on the
RTL and the netlist, scan shift through all eight chains, views and their readback (worst port
difference 0.55 ps), random-start resets (9 runs), pilot loop (27 cycles, bound 30), the register
file unit test and both bad copies, the eight mutant proofs and the expected miss, and the
revision flip. The sign-off figures: setup +40.8 ps at SS, hold +5.5 ps at FF, coverage 99.8% of
lines and 99.9% of branches, mutants 27/30 and 18/20 (survivors 5, 20, 23, 92, 107), static IR
drop 0.62%, power 100.15 mW in the workload run, DRC and router markers 0. ``runs/signoff.csv``
holds the 19 figures that this run recorded.

The revision flip on the final database moved bit 0 to the TIEHI of its pair. The new wire is
1.944 um (M2 1.512, M3 0.432, two VIA12 and two VIA23) against 2.214 um before, no component and no other net changed, the flipped netlist proved equal to the RTL
at 0x03 and was refuted at ``reg_rdata[0]`` against 0x02.

What was not checked
--------------------

- The SDC sets no slew limit on clock paths, so no own check fails on clock slew. Sign-off holds
  only the flops' clock pins to 60 ps at TT.
- No spare flop is checked against the port budgets' reference register pick.
- The equivalence check of CI runs on the placed netlist. The final netlist, whose ``scan_out``
  is driven by port buffers, is proved by sign-off's own equivalence check and, for the flipped
  copy, by the revision flip after a rewrite of those lines.
