Run 39: release 4.1
===================

Run 39 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ba0b76b, next to the
locked limits, from an empty build folder, at the machine's fixed thread counts. It built release
4.1 from synthesis to GDS (one database with ``clk_core`` at 833 ps), signed it off as
``quesnel_afc_1g2`` and ``quesnel_afc`` side by side with every own check, and set the flow's
final timing against each sign-off. It took 186 minutes (2026-12-27, 01:33 to 04:39 UTC).

::

    SIGNOFF PASS quesnel_afc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: sign-off at both grades and own checks passed

What changed against run 38
---------------------------

The RTL, constraints and layout scripts are release 4.0's. Synthesis binds the correlation
accumulators' sums (384 registers) 70 ps under the ``clk_core`` period (commit d3bee61), so that
their adders get a wider carry network; layout and sign-off time them at the full period. The
pending row of the accumulator rule is removed (commit ba0b76b).

The accumulator rule on the placement
-------------------------------------

``make -j 3 speed-paths SPEED_SLVT_MARGINS="0 30 60"`` with ``SPEED_PATHS_DB`` naming the
placement (``flow/8_place.odb``): SS, 833 ps, ideal clocks, the placement's wire estimates. Run
39's placement was read in a working tree at commit d3bee61, whose netlist and placement have the
same MD5 as run 39's; release 4.0's was run 38's database, and the carry-select trial was a change
of ``afc_prefix_accumulator`` in the working tree (each sum as a 16-bit lower half and an upper
half formed for both carries), placed by the same flow and not committed.

::

    release 4.0 (run 38's placement)
    speed paths: 864 of 67792 cells to SLVT (1.3%), margin 30 ps, worst setup 30.0 ps in func at SS
    class                                833ps  ... depth ... launch  cells  LVT  wires ... SLVT m30  SLVT m60
    prefix correlation accumulators       30.0  ...    16 ...   62.7  661.3 100%    6.8 ...     30.0      61.0
    derotator phase accumulators          95.5  ...    16 ...   94.0  566.9  90%    4.4 ...     95.5      95.5

    carry-select adder in the RTL (trial)
    speed paths: 2025 of 68243 cells to SLVT (3.0%), margin 30 ps, worst setup 30.6 ps in func at SS
    prefix correlation accumulators        3.4  ...    18 ...   63.3  703.7 100%    3.3 ...     60.3     139.3
    derotator phase accumulators          66.5  ...    17 ...   86.9  603.0 100%    4.4 ...     66.5      66.5

    release 4.1 (run 39's placement)
    speed paths: 996 of 67906 cells to SLVT (1.5%), margin 30 ps, worst setup 32.8 ps in func at SS
    prefix correlation accumulators       58.2  ...    14 ...   58.0  622.8 100%   22.5 ...     58.2      64.5
    derotator phase accumulators          81.4  ...    17 ...   87.8  596.5 100%    4.5 ...     81.3      81.4

Release 4.0's worst end was ``take_first[2]`` through a buffer with 49 loads, the addend select
and a 32-bit adder of mostly full-adder cells to ``sum_real[30]``; release 4.1's is
``take_both[1]`` to ``sum_energy[30]`` at 58.2 ps with no SLVT, which meets the rule's 40 ps at
margin 30. In the carry-select trial each half came out as a short chain of full-adder cells and
the worst end (``addend_both_imag[17]`` to ``sum_imag[30]``) read 3.4 ps; it read 60.3 ps at margin
30 only because its ends fell below the margin and took SLVT, so the trial was not kept.

The layout
----------

Synthesis gave 64,506 cells (14,484 registers; sign-off counts 64,486), 95 more than release 4.0.
The final database holds 70,286 cells (1,154 spares in 90 groups), 10,876 um2 of cells against run
38's 11,234, 0 router violations and 0 DRC violations.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup at 833 ps (ps)
     - Setup at 1,000 ps (ps)
     - Hold (ps)
   * - func SS
     - +29.4
     - +196.4
     - +25.3
   * - func TT
     - +140.4
     - +297.2
     - +15.1
   * - func FF
     - +167.4
     - +331.5
     - +7.1
   * - shift SS
     - +7,163.5
     - +7,163.5
     - +10.1
   * - shift TT
     - +7,330.9
     - +7,330.9
     - +10.2
   * - shift FF
     - +7,426.9
     - +7,426.9
     - +7.1

The flow's final timing equals sign-off's in all twelve figures of each grade (largest difference
0.0 ps). Own checks on the final database: insertion 235.5 to 326.8 ps, east port registers 286.8
to 292.4 ps nominal (spread 5.6 ps), flop mean 291.3 ps, skew 74.2 ps with derates, macros clocked
30.6 to 35.9 ps before their flops, 0 of 14,747 sinks outside the schedule; clock tree pins at most
125.7 ps at SS; 11,016 of 70,286 cells SLVT (15.67%, limit 28%); 1,721 hold buffers (1.51%); all
40 synchronizer pairs within 1.1 um. Power in the workload run 113.06 mW at 833 ps and 100.36 mW
at 1.0 ns (leakage 2.67 mW against run 38's 2.62), static IR drop 0.80% (5.58 mV) and 0.67%
(4.66 mV).

The SLVT share
--------------

The post-tree repair's first pass, in LVT and RVT alone, left 77 ends short (-27.9 ps), and the
next pass, with SLVT allowed, resized 24,031 cells, 16,222 of them to another threshold voltage.
In run 38 the first pass closed setup and the later passes changed nothing (252 SLVT cells, the
clock tree's). Run 37's commit 9d6ca35, rebuilt to the post-tree stage in a working tree, left 2
ends short after its first pass and then moved 8,425 cells, which accounts for run 37's 10,532
SLVT cells. Two trials on run 39's netlist that confined the second pass to threshold swaps, or
to a few cells at a time, moved 14,379 and 16,361 cells. The log lines are in the tools notes.

What passed
-----------

- Every sign-off check at both grades: lock, size, structure, design, bench (18 of 18),
  coverage (99.835% of lines, 99.934% of branches; only ``afc_buffer_carrier.sv`` lines 244 to
  247 missed), mutants (27 of 30 and 18 of 20, survivors 5, 20, 23, 92 and 106 as in release 4.0),
  gate-level runs (24 of 24, from three random starts and from all ones), crossings, LVS,
  placement, grid, equivalence, power, electrical, parasitics, slack, corners, routing, macros,
  RTL, IR, DRC, clocks, constrained, SDC, exceptions and goals.
- Every own check: four-state reset, scan shift, random-start resets, the pilot loop (28 cycles,
  bound 30), the register file unit test and its bad copies, the revision flip (layout, metal-only
  comparison, proved equal to 0x04 in 40 s, refuted against 0x05 in 2,771 s with the difference
  at ``reg_rdata[0]`` in frame 36), ``make bench-periods`` at all five settings, the design
  description of the speed grade, the final floorplan check, the views readback (port timing
  within 0.48 ps at both grades), the clock slew check and its bad copy, the SLVT share's bad copy,
  the pilot correlator's unit bench (29 directed and 24 random cases; the 13 that R1 decides fail
  on release 3.0), and the extra bench runs ``loop_off`` and ``reset_write`` at both periods, which
  fail on the RTL before the mends.

What went unchecked
-------------------

- The half-period bound on the bridge's held fields is judged by sign-off's timing checks; no
  bench models the copy's data stability (design review W11).
- The SLVT share's effect on leakage was read only in the workload run's power estimate.
