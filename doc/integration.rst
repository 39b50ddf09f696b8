Quesnel-AFC integration notes
=============================

Quesnel-AFC is delivered as a hardened block: GDS, an abstract LEF, Liberty timing models at SS,
TT and FF, the routed netlist with and without supply pins, SPEF at each corner, the constraints
of both modes and the ``clk_core`` skew schedule. ``make views`` writes all of them from the final
database into ``build/backend/views/``, and ``make signoff`` rebuilds them from a clean checkout.
The figures below come from run 14 (``make signoff`` from an empty build folder, record in Run
14: release 1.0 sign-off from a clean build), the release 1.0 build. Release 1.1 (run 17, record
in Run 17: release 1.1 sign-off from a clean build) moves the ``clk_adc`` pin midway up the west
edge, between the pins of carriers 1 and 2, and changes the clock tree and hold buffers inside the
block. The views of run 17 passed the same readback (0.56 ps worst difference at the ports), but
the other figures below were not taken again from it. Release 1.2 (run 19, record in Run 19:
release 1.2 sign-off, the ERRORS c clear as an ECO) adds the ERRORS c clear as an ECO on the
release 1.1 database, with 167 cells next to the register file and no change to pins, outline,
clock tree or start cells. Its views come from the ECO database into ``build/eco/backend/views/``
and passed the same readback (0.56 ps). Release 2.0 (run 26) is a new base layout in the release
1.1 outline, and its views are written into ``build/backend/views/``. Release 2.1 (run 28)
changes CONTROL's reset value and ID in metal alone on the release 2.0 database, with no change to
cells, pins, outline or clock tree, and its views come from the ECO database into
``build/eco/backend/views/``. A top built on release 2.0 takes release 2.1's GDS, netlists, SPEF
and timing models, and its LEF keeps the pins and outline of release 2.0. Release 2.2 (run 31) is
a new base layout of release 2.1's function in the same outline and pin order, with a new clock
tree, placement and routing, and its views are written into ``build/backend/views/``. A top
built on release 2.1 must take every view of release 2.2 again, its timing models included.
Releases 3.0 (run 33), 4.0 (run 38) and 4.1 (run 39) are new base layouts in the same outline and
pin order, each with views of both grades in ``build/backend/views/``, and a top takes every view
of each again; release 3.1 (run 35) is a metal-only ECO on release 3.0. The
interface note
(Quesnel-AFC interface) gives the ports, registers and protocols, and the plan (Quesnel-AFC plan)
the inside of the block.

Outline and pins
----------------

The die is 208.44 x 209.52 um (43,672 um2), with the core 2.16 um inside it on every side. Pins
sit on the die edge, on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Faces
   * - West
     - ``adc_data``, ``adc_valid``, ``adc_mark`` (each carrier level with its bank row),
       ``clk_adc``, ``rst_adc_n``
     - RF front end
   * - East
     - ``fft_`` (lower 50 um), ``bin_`` (upper part, below the pilot stores)
     - FFT block
   * - North
     - ``reg_``, ``clk_reg``, ``rst_reg_n`` over the bank array, ``rate_`` to the east of it
     - control interconnect, clock synthesizer
   * - South
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - SoC PLL, test controller

Signals are routed on M2 to M7, so M8 and M9 are free over the whole block. The top must keep its
own M1 to M7 wiring out of the block, which the abstract's obstructions cover.

Supply
------

``VDD`` and ``VSS`` are pins on M6: horizontal straps 0.288 um wide at a 5.4 um pitch across the
core width, one of each net per pitch. Below them the grid has M5 straps at the same pitch and M1
and M2 rails under the rows, and the SRAMs' M4 supply pins join the M5 straps. The top connects
with M7 straps over the M6 pins. Between M6 and M7 the vias need a cut pitch of 0.078 um or
more, or the kit's V6 spacing rule fails. The block's own static drop is 0.61% of 0.7 V per rail
(sign-off at the power workload, with 1.5 mW per 256x64 and 1.0 mW per 128x64 SRAM), which leaves
the top about 1.4% of the 2% limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at SS (nominal)
     - With 5% derates (early to late)
   * - ``clk_core``, flops
     - 12,034
     - 294.0 to 319.6 ps, mean 305.0 ps
     - 256.9 to 335.6 ps
   * - ``clk_core``, SRAMs
     - 20
     - 272.6 to 280.4 ps, 32.2 to 37.8 ps before their flops
     - 244.4 to 294.4 ps
   * - ``clk_core``, east port registers
     - 98
     - 301.3 to 306.4 ps
     - 271.7 to 321.7 ps
   * - ``clk_adc``
     - 1,875
     - 265.6 to 279.3 ps
     - 236.5 to 293.3 ps
   * - ``clk_reg``
     - 83
     - 136.9 to 138.5 ps
     - 121.8 to 145.4 ps

The east port registers have a branch of their own, placed at the flop mean, so that the FFT
block's flops, with their 280 to 320 ps insertion, see the same clock as ours. The window is met
on nominal arrivals. The 5% derates stand for on-die variation that both blocks see, and the
block's port budgets already charge it, so the top must not add it to the window again (the
plan, section Clocks, gives the derivation). A top that balances ``clk_core`` between the two
blocks must take the insertion from the Liberty model of the corner it times, and keep the 5%
derates on the block's instance, since the models' arcs are nominal.

``clk_adc`` is forwarded with the samples, and its budget counts from the pin, so its tree is kept
short. ``clk_reg`` drives only the bus side of the register bridge. ``scan_clk`` reaches all three
trees through the clock muxes at their roots and is used in shift only. The full schedule,
one line for each ``clk_core`` sink with its nominal, early and late arrival, its offset from the
flop mean, its window and the result, is ``build/backend/checks/skew_schedule.tsv``, with the
summary beside it.

Resets
------

The three resets are active low and asynchronous at the pins, and each is synchronized inside
into every domain that it clears. Each must be held for at least 128 ns, alone or together, and
they may be asserted and released in any order. What each does alone is given in the interface
note, section Resets. After ``rst_core_n`` the block discards bins for 4,096 cycles and sends each
carrier's first symbol as fill only, and ``rate_strobe`` presents the reset ``rate_word`` once.
The reset ports are timed with a maximum delay of 1.0 ns to their first synchronizer stage.

Test
----

``test_mode`` and ``scan_en`` are 0 in the functional mode. In shift both are 1, ``scan_clk``
(100 MHz) clocks every register through the clock muxes, the synchronized resets are held
inactive, the SRAMs are disabled and ``fft_valid``, ``rate_strobe`` and ``reg_ack`` are held low.
The block has eight scan chains, each within one clock domain and with no lockup latch, so they
can be shifted together. The scan flops (ASAP7 ``SDFH``) have only an inverted output, so each
link inverts; the test pattern generator must follow the netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0 to 3
     - ``clk_core``
     - 2,427 each
   * - 4
     - ``clk_core``
     - 2,424
   * - 5
     - ``clk_adc``
     - 938
   * - 6
     - ``clk_adc``
     - 937
   * - 7
     - ``clk_reg``
     - 83

The scan shift check (``make scan-shift``) flushes a pattern through every chain of the placed
netlist. No ATPG was run, and capture mode has no constraints of its own.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/backend/views/``
     - Made at
   * - Layout
     - ``quesnel_afc.gds``
     - merged with the cell and SRAM layouts
   * - Abstract
     - ``quesnel_afc.lef``
     - pins, obstructions on M1 to M7, supply pins on M6
   * - Timing models
     - ``quesnel_afc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - func mode, one corner a session, extracted parasitics
   * - Netlist
     - ``quesnel_afc.v``, ``quesnel_afc_power.v``
     - without and with supply pins
   * - Parasitics
     - ``quesnel_afc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the flow's extraction rules
   * - Constraints
     - ``quesnel_afc_func_1g2.sdc``, ``quesnel_afc_func.sdc``, ``quesnel_afc_shift.sdc``
     - each mode at the block's ports, the functional mode at 0.833 ns (1.2 GHz grade) and at
       1.0 ns. One timing model a corner serves both grades, because the models hold no period.

The models were read back under a small top in the layout tool and in OpenSTA, and their port
slacks compared with flat timing of the routed block at each corner (``make views-check``, record
Run 12: block views and their readback). From release 3.0 the comparison runs at both clock
periods. In run 14 they agreed within 0.48 ps, with two known differences that a top must
allow for:

- The models cannot credit the clock path that an output's register shares with the reference
  register inside the block, so outputs read 8 to 32 ps worse than flat timing.
- The reset ports' maximum delay is taken from the clock pin in the models, so they read 103 to
  170 ps better than flat timing. The top should time them flat or keep the block's constraint.

There is no timing model of the shift mode: a top times shift on the netlist with its SPEF.

All timing that touches an SRAM is an estimate, because the SRAMs have typical views only. Their
delays are derated at SS and FF, as the plan states, and their power is taken from the typical
view.

Open items
----------

The open items of the block stand in the README's list of what is open, and in
``signoff/pending``.
