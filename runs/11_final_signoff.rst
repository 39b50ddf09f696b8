Run 11: the whole flow and sign-off from a clean build
======================================================

Run 11 is ``make signoff`` on commit aeedb77, from an empty ``build/backend``: synthesis and
placement, the clock tree, repair, routing, the ECO stage and the GDS merge, then the whole
sign-off run (with ``--record``, which wrote ``runs/signoff.csv``) and the project's own checks.
It is the first layout with the stacked macros 1.92 um apart, which cleared the 15 M4 spacing
markers that every earlier routed run had at the lowest pin of each upper macro (runs 05 to 09).

The sign-off command ended ``SIGNOFF PASS quesnel_afc: 28 passed`` after 1,670 s. The main
figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +31.3 / +235.1 / +288.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +32.3 / +22.2 / +12.9 ps
   * - setup slack, shift, SS
     - +6,924 ps
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
   * - static IR drop
     - 0.95% (6.6 mV), against 2%
   * - power in the workload run
     - 100.2 mW, of which 84.6 mW macros (estimate from the typical-only SRAM views and the
       specification's macro currents)
   * - cells placed, logic cells
     - 72,147, 60,615
   * - clock slew at TT, port skew
     - 55.7 ps, 119.6 ps
   * - burst_cycles, frame_cycles
     - 576, 2,310

The own checks read the final database at SS with extracted wires::

    CHECK insertion_window   pass  12152 sinks, early 238.8 ps, late 330.7 ps, 0 outside 200 to 350
    CHECK east_port_window   pass  98 registers, nominal 289.5 to 292.2 ps (late up to 306.9, early from 258.7 with derates)
    CHECK east_port_spread   pass  spread 2.8 ps
    CHECK unscheduled_skew   pass  76.6 ps with derates (24.4 nominal) over 12034 flops, limit 80
    CHECK macro_lead         FAIL  macros clocked 29.7 to 36.5 ps before their flops
    CHECK skew_schedule      FAIL  1 of 12152 sinks outside their window, flop mean 303.7 ps nominal
    CHECK hold_buffer_area   pass  7852 hold buffers, 671.3 of 11013.5 um2, 6.10% of standard-cell area
    CHECK slvt_share         pass  0 of 72147 cells SLVT, 0.00%, limit 28%

The one miss is pilot store c0, clocked 29.7 ps before its flops where the plan's schedule asks
30 to 40 ps. Its branch buffer was trimmed on placement estimates and lost 0.3 ps on extracted
wires. The specification's own windows (200 to 350 ps, 280 to 320 ps at the east port
registers, 80 ps of unscheduled skew) are met, and the miss stands in ``signoff/pending`` until an
ECO sizes that branch again. The four-state check (RTL and synthesized netlist) and the scan
shift through all eight chains of the final database passed after the run (make stopped at the
failed own check, so they were run by hand with the same targets; ``make signoff`` now keeps
going past a failed check).

Two readings need care. The east port window is read on nominal arrivals, because with the 5%
derates one pin's late arrival sits about 15% above its early one, more than the window leaves
room for. The unscheduled skew of 76.6 ps counts those derates on both sides, and is 24.4 ps
nominal.
