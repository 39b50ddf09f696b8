Runs 02 and 03: first placements
================================

The placement stage of the flow (``make place``) reads the synthesized netlist, builds the
floorplan of the plan, swaps in scan flops, places the macros and pins by query, builds the power
grid, runs a first global placement, stitches the eight scan chains by location and then places
with timing-driven global placement, design repair and detailed placement. Timing is read at SS
with the functional constraints, ideal clocks, OCV derates and the platform's wire estimates.

Run 02 at N = 8 missed clk_core by 2.8 ps, on one path from pilot store c0's read data (240 ps
of macro access with its 10% derate) through the carrier select into the first pilot multiplier
stage. Run 03 at N = 4, after the pilot and derotator changes, met it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (N = 8)
     - Run 03 (N = 4)
   * - cells after synthesis
     - 64,222
     - 61,205
   * - clk_core setup WNS
     - -2.8 ps
     - +28.4 ps
   * - clk_core hold WNS
     - 9.4 ps
     - 10.4 ps
   * - utilization
     - 54.5%
     - 54.5%
   * - core
     - 206.6 x 207.4 um
     - 204.5 x 205.2 um

The worst clk_core path of run 03 runs from the derotator's sine table register through the
cosine partial product into ``u_derotator.gen_lane[0].imag_cosine_high[18]``, 900 ps of
arrival against 929 ps required::

    122.4  122.4 ^ u_derotator.gen_lane[0].cosine_magnitude[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     42.1  900.4 ^ _107964_/Y (XNOR2x2_ASAP7_75t_L)
           928.9   data required time
            28.4   slack (MET)

The crossings under their 1.0 ns maximum delay keep 700 ps, and clk_adc and clk_reg about
1.5 ns. Clock insertion, parasitics and hold at FF are not in these figures: they come with the
clock tree and routing stages.
