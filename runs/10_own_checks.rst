Run 10: the project's own checks and their bad inputs
=====================================================

Sign-off does not trace scan chains, look for unknown outputs after reset, or hold the layout to
the floorplan of the plan, so three short checks of our own cover those. Each was run on the
design and once on a deliberately bad input, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Result on the design
     - Bad input and what it reported
   * - floorplan and scan targets (``flow/check_floorplan.tcl``)
     - ``floorplan_check`` (in CI)
     - all 17 items pass on the placed design: core 204.1 x 205.2 um (1.005:1), 54.5%
       utilization, banks MY R0 MY R0 with 14 um channels, 459 pins on their edges, 14,090 flops
       in eight chains
     - a placed database with pilot store c1 turned to MY, bank c2_b3 moved 3 um and one scan
       link opened: ``bank_array``, ``pilot_stack``, ``keep_outs`` and ``scan_chains`` FAIL
       ("725 scan flops are on no chain"), exit 1
   * - four-state reset (``tests/four_state``)
     - ``four-state``
     - RTL and synthesized netlist: 6,000 ``clk_core`` cycles after the resets with no unknown
       value on ``fft_valid``, ``fft_start``, ``fft_carrier``, ``rate_strobe`` or ``reg_ack``
     - a copy of the FFT port without the ``fft_carrier`` reset: "fft_carrier is unknown (xx) at
       128.000 ns", exit 2
   * - scan shift (``tests/scan_shift``)
     - ``scan-shift``
     - stitched netlist: 10,104 shifts through all eight chains (walking one, all ones,
       alternating), every bit out after exactly the chain's length, ``fft_valid``,
       ``rate_strobe`` and ``reg_ack`` low throughout
     - a chain length one too long (6,349 mismatches), ``scan_out[0]`` and ``scan_out[1]``
       swapped (2,245 mismatches each), ``reg_ack`` tied to ``scan_clk`` (8,676 samples not low),
       and a chain missing from the stitching report

The scan check expects a chain of odd length to return its pattern inverted, because every link
runs from the scan flop's inverted output. Both simulations run without delays, so they check
logic only: shift timing is covered by the shift mode of sign-off's timing check. Flat timing
across a hierarchy does not apply, because the block is one flat level.
