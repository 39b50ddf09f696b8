Run 30: release 2.2 layout trials
=================================

Run 30 took the release 2.2 source (release 2.1's function, the pilot correlator fix, the new
bench) through the release 2.0 flow and the flow changes that its failures called for. Every
trial ran from synthesis to the own checks at 4 threads a stage. None was a release run.

Trial A, release 2.0's flow
---------------------------

``make signoff`` on the release 2.1 patches applied to main. The resynthesized netlist (60,961
cells) gave the tree builder another tree: 344 buffers against run 26's 383, with the flop mean
at 323.2 ps nominal at SS against 312.8. The ECO stage aims the east port branch at the flop
mean, so the branch left its window::

    CHECK insertion_window  pass  12308 sinks, early 260.5 ps, late 349.7 ps, 0 outside 200 to 350
    CHECK east_port_window  FAIL  98 registers, nominal 320.4 to 324.8 ps
    CHECK skew_schedule     FAIL  98 of 14343 sinks outside their window, flop mean 323.2 ps nominal

Sign-off's ``rtl`` check failed as well (61 registers differ), but only because the pilot
correlator fix was committed while the run was going and a sub-make resynthesized the RTL under
it. Final runs are made in clean clones for that reason. Setup was +35.7 ps at SS and hold
+6.6 ps at FF.

Trial B, clk_core synchronizers
-------------------------------

Setting the three ``clk_core`` first stages on their second stages before the tree gave a tree
13 ps later (460 buffers against 490, late 370.4 ps, 10,652 sinks past 350 ps). Setting them once
the tree stands kept the tree (plan, section Synchronizer placement, with the table of the
baseline and both trials).

Trial C, sink clustering
------------------------

The tree builder with sink clustering at 40 sinks read 345.8 ps at the east branch at the tree
stage (378.6 without it), but 425 ps of flop mean at the ECO stage against 408, so the routed
tree was later. Clustering at 30 sinks read 396.2 ps and at 40 with a 40 um diameter 370.9 ps.
It was dropped.

Trial D, spare groups in whitespace
-----------------------------------

The floorplan check failed on the new placement::

    CHECK spare_places  FAIL  1 problems: u_derotator group 10 at (115.2, 157.1) is outside its region, 0% of the cells around it

The final global placement had left a whitespace of about 60 by 15 um in the middle of the die
around that group. Moving the three groups whose unit held less than half the area around them,
with a legalization, passed the check, but the legalization shifted clock sinks, and the tree
builder built another tree (394 buffers) whose flop mean read 475.6 ps at the ECO stage. Putting
the moved cells on free sites, with no other cell moved, gave back the tree of trial A.

Trial E, port buffer and east aim
---------------------------------

The tree builder had left its buffer on the ``clk_core`` port net at (141.0, 2.2) um, 27 um along
the south edge from the pin at 114.3 um. Set on the free site nearest the pin, it took the tree
stage's late arrival at the east branch from 378.6 to 349.8 ps. The trial also held the east
branch's aim to 290 to 310 ps nominal, scaled by the 5% derate onto the ECO stage's arrivals. The
ECO stage's own extraction reads the flop mean about 100 ps above the own check's nominal figure,
and not in proportion (408.0 ps against 323.2 in trial A, 408.3 against 308.0 here), so the branch
was pulled to 265.1 to 278.8 ps and the hold was dropped::

    CHECK insertion_window  pass  12308 sinks, early 238.0 ps, late 332.9 ps, 0 outside 200 to 350
    CHECK east_port_window  FAIL  98 registers, nominal 265.1 to 278.8 ps

Trial F, aim at the flop mean
-----------------------------

With the aim at the flop mean again the branch lay in its window, but the port_index leaf, which
the tree stage had given a delay buffer, ended 13.6 ps behind the port_bin leaves::

    CHECK east_port_window  pass  98 registers, nominal 304.0 to 317.6 ps
    CHECK east_port_spread  FAIL  spread 13.6 ps
    CHECK skew_schedule     pass  0 of 14343 sinks outside their window, flop mean 308.0 ps nominal

The ECO stage evens the east leaves out before its last reroutes. It now checks the spread again
on the routed wires in each of its closing rounds and sizes each leaf, and the delay buffer ahead
of it, toward the branch's mean while the spread exceeds 6 ps.

Trial G, east leaves on the routed wires
----------------------------------------

The ECO stage's closing rounds read the east spread at 14.3, 7.2, 6.2, 7.4 and 6.7 ps on its own
extraction, and the own checks passed::

    CHECK insertion_window  pass  12308 sinks, early 245.3 ps, late 332.8 ps, 0 outside 200 to 350
    CHECK east_port_window  pass  98 registers, nominal 304.3 to 310.0 ps (late up to 325.5, early from 275.0 with derates)
    CHECK east_port_spread  pass  spread 5.8 ps
    CHECK unscheduled_skew  pass  68.8 ps with derates (16.7 nominal) over 12190 flops, limit 80
    CHECK skew_schedule     pass  0 of 14343 sinks outside their window, flop mean 308.0 ps nominal
    CHECK synchronizers     pass  8 pairs held, stages at most 1.1 um apart, limit 5 um

Setup at SS read +22.7 ps (run 26: +40.3) and hold at FF +6.0 ps, with 1,993 hold buffers (1.76%
of the cell area). Run 31 is this flow from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flop mean (nominal, SS)
     - Latest flop
     - East registers
     - East spread
     - Result
   * - A, release 2.0's flow
     - 323.2 ps
     - 349.7 ps
     - 320.4 to 324.8 ps
     - 4.5 ps
     - east window missed
   * - E, port buffer, aim held
     - 308.0 ps
     - 332.9 ps
     - 265.1 to 278.8 ps
     - 13.7 ps
     - east window and spread missed
   * - F, aim at the flop mean
     - 308.0 ps
     - 333.4 ps
     - 304.0 to 317.6 ps
     - 13.6 ps
     - spread missed
   * - G, leaves on routed wires
     - 308.0 ps
     - 332.8 ps
     - 304.3 to 310.0 ps
     - 5.8 ps
     - every own clock check passed
