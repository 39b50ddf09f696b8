Run 26: release 2.0 sign-off
============================

Run 26 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 6841006, whose
``build/`` starts empty: synthesis, the flow to GDS with the spare step, the synchronizer
placement and the hold fix, the flow's final timing, the sign-off run beside every own check, and
the comparison of the flow's figures with sign-off's. It took 92 minutes. Its back end gave the
same databases as trial B of run 25. Sign-off ended::

    SIGNOFF PASS quesnel_afc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 3204 s

and ``make signoff`` ended with "make signoff: sign-off and own checks passed". The change from
run 24 (commit 08de456) is commit 6841006 alone: the placement step's synchronizer placement,
the ECO stage's slew bound on clock sizing, and the floorplan check's synchronizer item (plan,
sections Clock pin slew and Synchronizer placement; run 25).

Timing
------

The hold-fix stage found six ends under 5.5 ps at FF (SRAM data inputs of the pilot stores) and
took two rounds to mend them and the two ends that routing the first buffers spoiled. The flow's
final timing, OpenROAD one scene a session, against sign-off's (printed by ``make signoff``, which
fails beyond 2 ps)::

    scene      kind         flow   sign-off   diff  layout tool  worst end (flow)
    func SS    setup        40.3       40.3   -0.0         39.0  u_pilot.u_pilot_multiply.imag_real_high[21]$_DFF_P_/D
    func SS    hold         19.5       19.5   +0.0         23.1  u_pilot.port_bin[17]$_DFF_P_/D
    func TT    setup       237.3      237.3   -0.0               u_pilot.u_pilot_multiply.imag_real_high[21]$_DFF_P_/D
    func TT    hold         13.7       13.7   +0.0               u_pilot.port_bin[17]$_DFF_P_/D
    func FF    setup       310.6      310.6   +0.0        295.6  rate_word[23]
    func FF    hold          6.0        6.0   +0.0          8.1  u_pilot.u_pilot_store_c1.u_macro/wd_in[28]
    shift SS   setup      7144.4     7144.4   +0.0       7140.8  u_regs.u_bridge.held_wdata[8]$_DFFE_PP_/D
    shift SS   hold         15.6       15.6   +0.0         13.0  u_pilot.port_bin[17]$_DFF_P_/D
    shift TT   setup      7323.7     7323.7   +0.0               u_regs.u_bridge.held_wdata[7]$_DFFE_PP_/D
    shift TT   hold         10.2       10.2   -0.0               u_pilot.port_bin[17]$_DFF_P_/D
    shift FF   setup      7423.0     7423.0   +0.0       7419.7  u_regs.u_bridge.held_wdata[7]$_DFFE_PP_/D
    shift FF   hold          6.0        6.0   +0.0          8.1  u_pilot.u_pilot_store_c1.u_macro/wd_in[28]
    timing correlation: passed, tolerance 2.0 ps

The layout tool's own last reading in the ECO stage is for comparison only.

Clocks
------

Own clock check on the final database (nominal at SS unless stated)::

    CHECK insertion_window  pass  12308 sinks, early 250.7 ps (u_buffer.u_banks.u_bank_c1_b1.u_macro), late 336.1 ps (u_buffer.u_banks.gen_data[3].held_data[18]$_DFF_P_), 0 outside 200 to 350
    CHECK east_port_window  pass  98 registers, nominal 308.6 to 313.2 ps (late up to 328.9, early from 280.1 with derates)
    CHECK east_port_spread  pass  spread 4.7 ps
    CHECK unscheduled_skew  pass  66.0 ps with derates (14.3 nominal) over 12190 flops, limit 80
    CHECK macro_lead        pass  macros clocked 33.6 to 38.8 ps before their flops
    CHECK skew_schedule     pass  0 of 14343 sinks outside their window, flop mean 312.8 ps nominal

Sign-off's clock figures: ``clock_slew_ps`` 47.397 (worst register clock pin at TT,
limit 60), ``clock_skew_ns`` 0.0713, ``port_skew_ns`` 0.0569. The clock slew report on the final
DEF with sign-off's parasitics of each corner, func mode (shift reads the same)::

    corner  register  macro  clock gate  tree buffer input
    SS        67.6     76.0      88.8          163.9
    TT        47.3     47.9      72.5          156.6
    FF        40.5     33.3      66.1          155.1

Run 24 read 99.0, 77.2 and 74.4 ps at the register pins. Sign-off holds the register clock pins
at TT only; the macro and clock gate pins and the tree buffer inputs are held by no check, and the
worst tree buffer input is the pilot stack group buffer's.

Hold buffers and cells
----------------------

Hold buffers: 2,060, 192.7 um2, 1.80% of the standard-cell area (SRAM inputs 509, scan links 23,
crossings and reset inputs 16, other 1,512), against 2,038 and 448 SRAM inputs in run 24.

Cells: 61,125 at synthesis (14,090 registers; 61,105 as sign-off counts), 64,352 placed with
1,102 spares, 67,412 in the final database (10,693.9 um2, 55.8% of the core with the macros,
55.5% without the spares). The spares are 86 groups, 143.4 um2, 1.36% of the other cells; SLVT 0%.

Own checks
----------

Every own check passed: clock targets, cell targets, hold-buffer breakdown, four-state on the RTL
and the netlist, scan shift, views and their readback (worst port difference 0.61 ps), random-start
resets (9 runs), pilot loop (27 cycles, bound 30), the register file unit test and both bad copies,
the eight mutant proofs and the expected miss, and the revision flip. The flip moved bit 0 to the
TIEHI of its pair: M2 1.620 to 1.458 um, M3 0.306 um unchanged, two VIA12 and two VIA23, one net
routed again, no cell moved or added, no other wire changed; the flipped netlist proved equal to
the RTL at 0x03 (64 s) and was refuted at ``reg_rdata[0]`` against 0x02 (585 s).

Sign-off figures: setup +40.3 ps at SS; hold func +19.5, +13.7, +6.0 ps and shift +15.6, +10.2,
+6.0 ps at SS, TT and FF; coverage 99.8% of lines and 99.9% of branches; mutants 27/30 and 18/20
(survivors 5, 20, 23, 92, 107, as in release 1.1); static IR drop 0.59% (4.10 mV); power
100.18 mW in the workload run (clock network 3.76 mW); die 43,672 um2; DRC and router markers 0;
burst 576 and frame 2,310 cycles. ``runs/signoff.csv`` holds the 19 figures this run recorded.

What was not checked
--------------------

- The two ``clk_core`` reset synchronizers keep 37.9 and 88.2 um between their stages (plan,
  section Synchronizer placement); the floorplan check lists them without a limit.
- The macro and clock gate pins (76.0 and 88.8 ps at SS) and the tree buffer inputs (163.9 ps at
  SS) are held by no check; the SDC sets no clock slew limit.
- No spare flop is checked against the port budgets' reference register pick.
- CI's equivalence check runs on the placed netlist; the final netlist is proved by sign-off's own
  equivalence check and, for the flipped copy, by the revision flip.
