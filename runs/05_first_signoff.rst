Runs 05 and 06: first routed layout and sign-off
================================================

The back end (``flow/backend.mk``) takes the placed database through the clock tree and its
repair, global and detailed routing, a scripted ECO on the routed database, fill and the GDS
merge. Run 05 was the first whole sign-off of the result, on the N = 8 placement (74,884 cells,
build/backend/final). It took 2,318 s. Setup, the power grid, placement, LVS, DRC and IR drop
passed. The back end's own failures were these:

::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst u_reg_clock_mux.u_mux/B1 0.4037 ns (at most 0.32)
                       fail port_buffers: 49 ports meet logic with no buffer or pad between: bin_valid, fft_ready, ...
    FAIL  slack        fail hold/shift/FF: -0.002705 ns (at least 0), u_input.gen_carrier[0].u_fifo.gen_entry[3].held[15]
                       to u_input.gen_carrier[0].u_fifo.word_data[15]; 6 of 30441 endpoints miss
    FAIL  routing      fail rules/Metal_Spacing/M4: 15 in routing/violations.txt: _014599_ and
                       inst:u_buffer.u_banks.u_bank_c2_b3.u_macro at 95.376 128.184 um and 12 more

- The functional constraints hold scan_clk at 0, so the tree builder left its net unbuffered from
  the south edge to all three clock muxes. The clock tree stage now puts a BUFx12 at the port and
  a BUFx4 at each mux.
- The flow had no buffer at 49 ports. The stage after the tree now runs buffer_ports before repair.
- Shift hold missed by 2.7 ps at FF, where the flow's own extraction read +0.5 ps. The ECO now
  repairs hold in each mode whose extracted hold slack is under 5 ps, with a 6 ps margin.
- The 15 M4 spacing markers lie where stacked SRAMs abut: the pin access to rd_out[0], 48 nm above
  the lower macro's edge, meets the lower macro's M4 obstruction. Rerouting those nets in the ECO
  left the same markers. This needs a gap between stacked macros in the floorplan and is open.

The other failures of run 05 belong to other stages. The bench failed its backpressure and errors
tests, which also stopped coverage, mutants and gate-level simulation. Equivalence and the RTL
check failed because the layout was placed at N = 8 while the synthesized netlist had been
rebuilt at N = 4 (480 registers of ``gen_offset[4]`` and up had no partner). Structure, crossings,
the SDC's scan_out budget and the run table are configuration items.

Run 06 repeated the timing and routing groups (``--only timing,routing``, 958 s) on the layout
rebuilt with these fixes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 05
     - Run 06
   * - setup WNS, func SS
     - +41.4 ps
     - +39.3 ps
   * - hold WNS, worst of modes and corners
     - -2.7 ps (shift FF)
     - +7.8 ps
   * - clock pin slew at TT
     - 41.0 ps
     - passed
   * - electrical items passed
     - 10 of 13
     - 13 of 13
   * - router markers
     - 15
     - 15
   * - DRC deck markers beyond stock
     - 0
     - not run
   * - global route overflow
     - 0
     - 0

Run 06 left out everything outside timing and routing, so LVS, DRC, power and IR drop were not
checked on its layout.
