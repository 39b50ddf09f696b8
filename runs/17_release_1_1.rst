Run 17: release 1.1 sign-off from a clean build
===============================================

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` on commit 53bd3c9, with ``build/`` emptied first:
synthesis, the layout to GDS, the whole sign-off run, then every own check. The flow took about
six minutes and the sign-off command about an hour. Runs 15 and 16 were trial builds of the same
flow in a scratch folder (``runs.csv``). The sign-off command ended::

    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with "sign-off and own checks passed".

What changed
------------

Release 1.0 met every target but held 8,630 hold buffers (6.55% of standard-cell area) and kept
1.4 ps of margin on the unscheduled skew. The causes were read from its hold-buffer breakdown and
its skew schedule, and each was fixed where it arose, with the RTL, the testbench, the port
budgets and the limits unchanged.

- ``adc_`` capture. The budget counts from the ``clk_adc`` pin, and the capture registers saw
  166 ps of insertion at FF behind a stock tree whose mux sat 90 um from the pin. The pin now
  enters midway up the west edge, the mux and each capture register are fixed beside their pins,
  and ``clk_adc`` gets a tree of its own: a capture branch of two levels and an entry branch
  through the FIFO gates (plan, section The ``clk_adc`` capture branch).
- Shift mode. ``scan_clk`` into the ``clk_reg`` mux is delayed by four BUFx2 to the ``clk_core``
  mean, so the crossings, which only shift mode times for hold, lost their padding.
- Scan order. A new stage after the clock tree stitches the chains again leaf by leaf, from the
  latest leaf to the earliest, with the chains, domains and lengths kept.
- Over-repair. Hold is no longer repaired on placement estimates or global routes. The ECO
  repairs it once on extracted wires after the clock buffers have their final sizes, aiming 2 ps
  above a 5 ps margin, then removes every buffer that all four scenes can do without, judged on
  rerouted wires, and checks every scene once more.
- Skew. Late gated branches (the register file's among them) move up to the tree net and tap size
  that bring their flops to the mean, and the tail trims take leaves 8 and then 6 ps off the mean,
  gates and their feeding buffers included.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 17 (release 1.1)
   * - setup slack, func, SS / TT / FF
     - +37.1 / +250.9 / +300.5 ps
     - +47.3 / +234.0 / +286.2 ps
   * - hold slack, func, SS / TT / FF
     - +25.0 / +20.4 / +12.7 ps
     - +3.3 / +5.1 / +7.7 ps
   * - hold slack, shift, SS / TT / FF
     - +25.0 / +20.4 / +12.7 ps
     - +8.0 / +7.7 / +7.7 ps
   * - setup slack, shift, SS
     - +6,520 ps
     - +7,096 ps
   * - insertion at flops and macros, early to late
     - 244.4 to 335.6 ps
     - 245.7 to 338.4 ps
   * - east port registers, nominal
     - 301.3 to 306.4 ps, spread 5.1 ps
     - 306.5 to 311.7 ps, spread 5.2 ps
   * - SRAM lead on their flops
     - 32.2 to 37.8 ps
     - 32.9 to 37.8 ps
   * - unscheduled skew, with derates (nominal)
     - 78.6 ps (25.6)
     - 72.2 ps (18.3)
   * - clock pin slew at TT (sign-off, limit 60 ps)
     - not recorded
     - 57.9 ps
   * - ``clk_adc`` capture registers, FF
     - about 166 ps
     - 67 to 71 ps
   * - cells placed, standard-cell area, utilization
     - 73,033, 11,105.6 um2, 56.8%
     - 66,269, 10,529.5 um2, 55.4%
   * - hold buffers
     - 8,630, 727.0 um2, 6.55%
     - 1,862, 177.9 um2, 1.69%
   * - power in the workload run, cells, clock network (SRAM part an estimate)
     - 100.4 mW, 15.8 mW, 3.5 mW
     - 99.9 mW, 15.4 mW, 3.6 mW
   * - static IR drop
     - 0.61% (4.3 mV)
     - 0.78% (5.5 mV)
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - 99.8%, 99.9%, 27/30, 18/20
     - unchanged
   * - pilot loop, largest latency
     - 27 cycles
     - 27 cycles

Hold buffers by cause, each charged to the worst hold path through it
(``build/backend/checks/hold_buffers_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Run 14: buffers, um2, share
     - Run 17: buffers, um2, share
   * - SRAM inputs
     - 1,393, 113.7, 1.02%
     - 247, 20.0, 0.19%
   * - scan links
     - 2,334, 182.7, 1.65%
     - 15, 1.4, 0.01%
   * - crossings and resets
     - 825, 68.7, 0.62%
     - 48, 4.7, 0.04%
   * - rest (``adc_`` inputs 3,539 and 1,129)
     - 4,078, 361.8, 3.26%
     - 1,552, 151.8, 1.44%
   * - total
     - 8,630, 727.0, 6.55%
     - 1,862, 177.9, 1.69%

The ``adc_`` inputs take 5.6 buffers each (17.7 in run 14). The plan estimated 1,970 buffers saved
by the scan order; the scan links lost 2,319. Of the 3,960 buffers that the single repair inserted,
the trim removed 2,098 (162.3 um2) and put back 288 on ends that rerouting left short::

    hold trim: 3960 hold buffers, 2386 chosen, 2098 removed (162.25 um2), 288 put back, 17.8 s

Worst paths
-----------

``python3 flow/worst_paths.py`` read the sign-off reports. The worst setup path at SS (+47.3 ps)
runs from ``u_pilot.drift_imag[0]`` into the pilot drift sum, and the next from the pilot stores'
read data into the pilot multiplier. The worst hold end is a ``bin_`` input at SS (+3.3 ps): the
east port branch centres itself on the flop mean with a BUFx2 as its middle buffer, whose slow edge
(127 ps at SS) puts the port registers' clock late against the input's short path. At FF the worst
end is an SRAM write-data pin (+7.7 ps) whose hold buffers the trim removed.

Open and unchecked
------------------

- The unscheduled skew misses its aim of 70 ps at 72.2 ps. The three attempts and the limit are in
  the Quesnel-AFC release history, section Release 1.1. One further attempt, moving gated branches
  up the tree in every ECO round, put gates on the clock mux's own net and was dropped (154.6 ps in
  a trial).
- The clock pin slew at TT reads 57.9 ps against 60 ps, the east port branch's middle buffer
  being the slowest.
- Review findings H3 and H4 are not fixed.
- Sign-off read the worst hold 2 ps below the flow's at FF (flow 9.7 ps, sign-off 7.7 ps), but at
  SS it read 3.3 ps on a ``bin_`` input where the flow's worst end at SS read 14.6 ps. The port
  budget counts from the register nearest the mean clock arrival, which each session picks for
  itself, and that may account for part of it. This was not analysed further, and the margin
  derivation rests on these few readings.
