Run 04: clock tree and skew schedule
====================================

The clock tree stage (``flow/cts.tcl``) builds the trees from the placed database with LVT
buffers (BUFx4 to BUFx24, a BUFx16f root), clock wires estimated on M5, a skew bound of 40 ps, a
slew aim of 60 ps, half of the levels under the tree builder's non-default rule and no copies of
clock gates. The 20 SRAM clock pins are taken off before the tree is built, because the tree
builder otherwise gives them a macro tree of their own. Arrivals are read at SS with the SDC's
derates, on placement estimates in the stage and on extracted wires in the project's check
(``signoff/checks/clock_targets.tcl``), which also writes the schedule of every sink.

The first SRAM branch tapped tree nets near each SRAM through one buffer each. The tree's levels
are about 45 ps apart, so no tap came near the aim, and a tap on a leaf net slowed its flops too.

::

    CHECK macro_lead   FAIL  macros clocked 10.8 to 30.4 ps before their flops

The branch now starts beside the root buffer, so that its wire hardly loads the register tree: a
trunk buffer, one buffer for the two banks that face each channel in a row and one for the pilot
stack, and one for each SRAM. Buffer sizes are trimmed against 35 ps before the mean late arrival
of the flops that each SRAM exchanges data with. One buffer for a whole bank row left the banks on
its far channel 14 ps later than the near ones. The SRAM buffers stay at BUFx4 or larger, since
smaller ones let the edge at the SRAM clock pin reach 108 ps.

On the N = 4 placement the tree alone left the east port registers 17 ps apart. They now leave
their leaves for a branch of their own from the root: three trunk buffers, then one leaf buffer
for each of seven equal runs of registers in place order, sized onto the flop mean. A leaf still
3 ps early at BUFx2 gets a BUFx2 ahead of it.

Placement estimates and extraction disagree by up to 5 ps on these branches, so the ECO sizes
their buffers again on extracted wires. It also sizes tree leaves whose flops sit more than 12 ps
off the flop mean, and puts a buffer behind a clock gate whose flops are that early. On the first
N = 4 placement that took the unscheduled skew from 87 to 78 ps. On the final placement no leaf
was that far off.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Target
     - Leaf taps (N = 8)
     - Row branches (N = 8)
     - Final (N = 4)
   * - macro lead on their flops
     - 30 to 40 ps
     - 10.8 to 30.4 ps
     - 31.3 to 35.6 ps
     - 27.4 to 36.9 ps
   * - flop and macro arrivals (early, late)
     - 200 to 350 ps
     - 247.9, 329.2 ps
     - 244.4, 331.8 ps
     - 244.5, 332.7 ps
   * - east port registers, nominal
     - 280 to 320 ps
     - 286.7 to 292.5 ps
     - 296.7 to 302.8 ps
     - 291.8 to 296.6 ps
   * - east port spread
     - at most 10 ps
     - 5.8 ps
     - 6.1 ps
     - 4.7 ps
   * - unscheduled skew with derates
     - 80 ps (aim 50)
     - 79.6 ps
     - 75.2 ps
     - 70.3 ps
   * - flop mean, nominal
     - near 290 ps
     - 295.9 ps
     - 304.5 ps
     - 306.6 ps

In the final layout the four pilot stores lead their flops by 27.4 to 28.2 ps, short of the 30 ps
floor, and that item of the schedule stays open. The 16 banks lead by 30 to 37 ps.

The east port window is read on nominal arrivals. The SDC's 5% derates, with the slower edges
they cause, put the late arrival of one clock pin about 15% above its early one (340 against
294 ps at a bin port register), while the window 280 to 320 ps allows 14%. Read on late and early
arrivals alike it cannot be met by any tree, so we report both readings: late up to 311.4 ps and
early from 261.3 ps in the final layout.

The unscheduled skew is the latest late arrival less the earliest early one over all flops
outside the east branch, 21.3 ps of it nominal. The flop mean lies 17 ps above the aim of 290 ps.
Tree settings tried with larger leaf clusters, a slew aim of 70 ps, BUFx24 roots or a wider buffer
distance made the tree deeper and later (up to 387 ps late), and none was kept.
