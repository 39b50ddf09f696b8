Run 25: clock pin slew, traced and tried
========================================

Run 24 failed sign-off's clock check on slew at TT (45 of 14,246 clock pins over 60 ps, the worst
77.1 ps at ``u_core_reset_adc_sync.stage1``). This record is the trace and two back-end trials on
the project's own build folder, each from the placement step onward (``make finish flow-timing``,
then ``make own-checks``), before the sign-off run of run 26.

Trace
-----

The clock slew report (``flow/clock_slew_report.tcl``, later ``make clock-slew``) on run 24's
final DEF with sign-off's TT parasitics, func mode, as the layout tool reads it::

    clock slew func.sdc corner TT, 14853 clock pins read
    worst register       77.2 ps at u_core_reset_adc_sync.stage1$_DFF_P_/CLK
    worst macro          42.2 ps at u_buffer.u_banks.u_bank_c1_b2.u_macro/clk
    worst gate           69.4 ps at u_buffer.u_banks.u_read_gate.u_icg/CLK
    worst tree_buffer   142.5 ps at pilot_stack_clock_buffer2784/A
    over 60 ps: 9 register pins up to 77.2 ps on adc_gate0_clock2687, driven by adc_gate0_clock_buffer2687/Y (BUFx24_ASAP7_75t_L)
    over 60 ps: 36 register pins up to 69.2 ps on _015433_, driven by u_pilot.u_drift_multiply.u_second_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)

Its 9 and 36 pins over 60 ps are sign-off's 45, and its worst register pin is 0.1 ps over
sign-off's 77.091 ps; the same script run in OpenROAD read 77.091 ps. Clock gate pins are not held
by sign-off: run 19, which passed at 57.9 ps, read 74.5 ps at the estimator's gate.

1. ``adc_gate0_clock``, carrier 0's write-side ``clk_adc`` leaf, spans x 4.8 to 113.9 um. Its far
   pin is ``u_core_reset_adc_sync.stage1`` at (113.9, 2.2) um, near ``rst_core_n`` on the bottom
   edge; its second stage is at (12.0, 93.7) um in the input strip. The tree stage hangs a
   ``clk_adc`` register of no carrier on the nearest row's buffer. In run 19 the same first
   stage was at (35.3, 18.4) um. Of the eight synchronizers, three had stages far apart:
   ``u_core_reset_adc_sync`` 193.4 um, ``u_core_reset_sync`` 91.1 um, ``u_adc_reset_core_sync``
   38.1 um; the other five were within 4.5 um.
2. ``u_pilot.u_drift_multiply.u_second_gate`` drives its 36 flops directly. It was ICGx8DC from
   the tree stage through routing (databases 1_cts to 3_route read), and the ECO stage's tail
   trim took it to ICGx3 to delay its flops toward the flop mean; in run 19 the gate drove one
   tree buffer.

Trial A: every synchronizer moved
---------------------------------

The placement step set each of the eight first stages on its second stage before legalization.
The floorplan check passed (stages at most 1.4 um apart), and 38 cells moved against run 24's
placement. The tree builder then built a different ``clk_core`` tree (``Created 342 clock
buffers`` against 383, ``Leaf buffers 319`` against 335), and the ECO stage retapped 18 gates
where run 24's retapped 6. The clocks came out about 17 ps later and the own clock check failed::

    CHECK insertion_window  FAIL  12308 sinks, early 268.2 ps (u_buffer.u_banks.u_bank_c1_b3.u_macro), late 360.5 ps (u_input.gen_carrier[3].u_fifo.word_data[4]$_DFF_P_), 1314 outside 200 to 350
    CHECK east_port_window  FAIL  98 registers, nominal 325.1 to 329.6 ps (late up to 346.1, early from 296.1 with derates)
    CHECK unscheduled_skew  pass  76.2 ps with derates (24.9 nominal) over 12190 flops, limit 80
    CHECK skew_schedule     FAIL  1431 of 14343 sinks outside their window, flop mean 328.8 ps nominal

Its worst register clock pin slew at TT was 49.1 ps (read in OpenROAD).

Trial B: first stages outside clk_core moved (commit 6841006)
-------------------------------------------------------------

The placement step legalizes, then sets each first stage outside ``clk_core`` on its second stage
and legalizes again. Five first stages moved, 16 cells in all against run 24's placement, none a
``clk_core`` sink; the tree builder built the same tree as in run 24 (383 buffers, 335 leaf
buffers). The ECO stage takes a clock size only if the pins below keep their slew within 75 ps
at SS or within their slew before; it ended with
``eco: worst register clock pin slew 68.5 ps in the slow scenes, at u_derotator.stage_flags[5][9]$_DFF_P_/CLK``.

The hold-fix stage mended six ends at FF in round 0 (4.4 ps, SRAM data inputs of the pilot
stores); routing their buffers left two ends at -1.2 ps, which round 1 mended, and round 2 found
none (6.0 ps). The flow's final timing::

    scene func SS setup 40.3 hold 19.5
    scene func TT setup 237.3 hold 13.7
    scene func FF setup 310.6 hold 6.0
    scene shift SS setup 7144.4 hold 15.6
    scene shift TT setup 7323.7 hold 10.2
    scene shift FF setup 7423.0 hold 6.0

Own checks::

    CHECK insertion_window  pass  12308 sinks, early 250.7 ps (u_buffer.u_banks.u_bank_c1_b1.u_macro), late 336.1 ps (u_buffer.u_banks.gen_data[3].held_data[18]$_DFF_P_), 0 outside 200 to 350
    CHECK east_port_window  pass  98 registers, nominal 308.6 to 313.2 ps (late up to 328.9, early from 280.1 with derates)
    CHECK east_port_spread  pass  spread 4.7 ps
    CHECK unscheduled_skew  pass  66.0 ps with derates (14.3 nominal) over 12190 flops, limit 80
    CHECK macro_lead        pass  macros clocked 33.6 to 38.8 ps before their flops
    CHECK skew_schedule     pass  0 of 14343 sinks outside their window, flop mean 312.8 ps nominal
    CHECK hold_buffer_area  pass  2060 hold buffers, 192.7 of 10693.9 um2, 1.80% of standard-cell area, limit under 10%
    CHECK utilization       pass  55.8% of the core (67412 cells, 10694 um2, macros 12680 um2), 55.5% without the spares, 54 to 70%
    CHECK synchronizers     pass  5 pairs outside clk_core, stages at most 0.8 um apart, limit 5 um; clk_core pairs not held: u_adc_reset_core_sync 37.9 um, u_core_reset_sync 88.2 um, u_regs.u_bridge.u_request_sync 0.9 um

The clock slew report on the final DEF with the flow's extraction (``make clock-slew``), func
mode; shift mode reads the same::

    clock slew func.sdc corner TT, 14854 clock pins read
    worst register       47.3 ps at u_derotator.stage_flags[5][9]$_DFF_P_/CLK
    worst macro          47.9 ps at u_buffer.u_banks.u_bank_c2_b2.u_macro/clk
    worst gate           72.5 ps at u_buffer.u_banks.u_read_gate.u_icg/CLK
    worst tree_buffer   156.6 ps at pilot_stack_clock_buffer2784/A

Between the stages of the synchronizers, at SS in func mode (OpenROAD on the final DEF and the
flow's extraction): ``u_core_reset_sync`` 716.1 ps of slack, ``u_adc_reset_core_sync`` 764.9 ps,
``u_regs.u_bridge.u_request_sync`` (abutting stages) 782.1 ps; the path of the first runs through
a BUFx2 and an inverter that the placement step's repair added on its 88 um.

The floorplan check was also run on run 24's placed database (``CHECK_DB``) and failed as it
should::

    CHECK synchronizers  FAIL  u_core_reset_adc_sync stages 193.2 um apart
