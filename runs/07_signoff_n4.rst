Runs 07 to 09: sign-off at N = 4
================================

Run 07 is the whole sign-off of the back end on the N = 4 placement, with the fixes of run 06, the
SRAM branch split by channel and the east port branch (run 04). It took 2,894 s. Timing passed in
both modes at SS, TT and FF, and so did placement, the grid, LVS, DRC, IR drop, power, clocks,
the SDC checks and equivalence with the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +36.8 ps
     - +303.1 ps
     - +32.8 ps
     - +22.1 ps
     - +12.4 ps
   * - shift
     - +6,634.8 ps
     - +7,206.8 ps
     - +32.8 ps
     - +21.3 ps
     - +8.7 ps

The back end's own failures:

::

    FAIL  electrical   fail slew/func/SS: 24 pins over; worst rebuffer298/A 0.3342 ns (at most 0.32)
    FAIL  routing      fail rules/Metal_Spacing/M4: 15 in routing/violations.txt: _014091_ and
                       inst:u_buffer.u_banks.u_bank_c2_b3.u_macro at 95.376 128.184 um and 12 more

The slew misses are on signal nets that setup repair buffered on global routes, whose routed wires
came out longer. The ECO now runs repair_design in its incremental round and writes the slew and
load violators of each mode to ``reports/eco_after_limits_MODE.rpt``. The 15 spacing markers are
the abutting SRAMs of run 05 and stay open until the floorplan leaves a gap between stacked macros.

The other failures come from synthesis or configuration: the synthesized netlist differs from the
RTL at fft_valid (rtl, and every gate-level simulation of the synthesized netlist), and structure,
crossings and the run table need entries in the configuration.

Run 08 repeated timing and routing (``--only timing,routing``) on the layout rebuilt with
repair_design in the ECO and the ECO's second sizing of the clock branches on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - setup WNS (func SS)
     - +36.8 ps
     - +35.0 ps
   * - hold WNS (shift FF)
     - +8.7 ps
     - +12.5 ps
   * - signal slew misses at SS
     - 24
     - 15, at scan enable pins
   * - router markers
     - 15
     - 15
   * - cell area
     - 11,085 um2
     - 11,033 um2
   * - hold buffers
     - 6.5% of cell area
     - 6.2% of cell area

Run 08 left out LVS, DRC, power and IR drop. Its remaining slew misses sit on the scan enable tree
(worst u_core_reset_adc_sync.stage1/SE at 382 ps), which both modes hold constant, so neither the
flow's timing nor its repair saw them. The ECO now lifts that case analysis around repair_design,
which found and buffered three such nets in the last build. Run 09, the electrical and slack
checks alone on that build (299 s), passed both: 13 of 13 electrical items, setup +35.0 ps and
hold +12.5 ps. Routing, DRC, LVS and the rest were not run again on it.
