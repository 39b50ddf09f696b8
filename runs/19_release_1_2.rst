Run 19: release 1.2 sign-off, the ERRORS c clear as an ECO
=========================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on commit c29daf0, with ``build/`` emptied first:
synthesis and the frozen flow to the release 1.1 database, then the ECO (synthesis of the patched
RTL copy, the patch stage, the flow's finishing stage and the ECO's own timing), both sign-off
runs side by side, and every own check on both databases. It took 81 minutes. The two sign-off
runs ended::

    SIGNOFF PASS quesnel_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quesnel_afc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with "sign-off and own checks passed". ``record`` is not applicable in
a run that records; the release 1.1 rows of ``runs/signoff.csv`` came out unchanged, and the
rows of ``quesnel_afc_eco`` are new. Run 18 covers the trials in scratch folders that led here.

What changed
------------

A write to ERRORS c now clears each of carrier c's counts whose byte is not zero (interface
notes, section Register port). The committed RTL, bench, model, constraints and flow scripts are
those of release 1.1. The change is three patches in ``eco/``, applied to copies in
``build/eco/src``, and a gate-level stage on the release 1.1 database (plan, section Release 1.2
ECO). The stage found the 128 count flops and 46 bridge registers by name, added the cells below
in sites freed of fill, and routed only the nets it touched::

    eco: 167 cells and 167 nets added, 128 register inputs patched
    eco: 7925 nets near the patch held, 99814 of their shapes block placement
    eco: 341 nets routed again, 167 of them new
    eco: 0 other nets moved by the router
    eco: repair added 0 cells

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Function
   * - AND2x2
     - 128
     - next state of each count bit
   * - NAND2x1
     - 20
     - keep signal of each count (16), nonzero byte (4)
   * - AND4x1
     - 10
     - address zeros (2), inverted data bits of each half byte (8)
   * - AND3x1
     - 5
     - write of any ERRORS c (1), carrier c (4)
   * - INVx1
     - 3
     - write strobe, address bits 5 and 6
   * - OR4x1
     - 1
     - valid, write, address bits 8 and 4

The sign-off ``frozen`` check against the release 1.1 DEF passed on ports, pins, pin order,
outline, placement and clock tree, with ``cells_added`` 167, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 341, each within its goal. The new
cells are placed in base-layer sites, so this is not a metal-only change.

Timing before and after
-----------------------

The release 1.1 column is the sign-off of the rebuilt database in this run, equal to run 17. The
ECO stage column is the ECO's own timing (OpenROAD, one scene a session), which make signoff
compares with sign-off's and holds to 2 ps.

.. list-table::
   :header-rows: 1

   * - Scene
     - Release 1.1, setup / hold (ps)
     - ECO, sign-off
     - ECO, ECO stage
     - Worst end of the ECO (setup, hold)
   * - func SS
     - +47.3 / +3.3
     - +47.3 / +3.3
     - +47.3 / +3.3
     - ``u_pilot.pilot_drift_imag[23]``, ``bin_data[13]`` into ``u_pilot.port_bin[13]``
   * - func TT
     - +234.0 / +5.1
     - +233.0 / +5.6
     - +233.0 / +5.6
     - ``rate_word[4]``, ``u_pilot.port_bin[13]``
   * - func FF
     - +286.2 / +7.7
     - +286.0 / +7.7
     - +286.0 / +7.7
     - ``rate_word[4]``, pilot store c2 ``wd_in[22]``
   * - shift SS
     - +7,096.3 / +8.0
     - +7,096.4 / +8.1
     - +7,096.4 / +8.1
     - ``u_input.capture_mark[2]``, ``u_pilot.port_bin[13]``
   * - shift TT
     - +7,295.5 / +7.7
     - +7,296.0 / +8.1
     - +7,296.0 / +8.1
     - ``u_input.capture_mark[2]``, ``u_pilot.port_bin[13]``
   * - shift FF
     - +7,399.1 / +7.7
     - +7,399.7 / +7.7
     - +7,399.7 / +7.7
     - ``u_input.capture_mark[2]``, pilot store c2 ``wd_in[22]``

All twelve figures of the ECO stage equal sign-off's to 0.1 ps. On the release 1.1 database the
flow's own last check had read SS hold as 14.6 ps against sign-off's 3.3 ps (run 17). The causes
and the reading of each are in the plan, section Timing of the ECO.

The 128 patched count inputs, from the ECO stage's timing:

.. list-table::
   :header-rows: 1

   * - Scene
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS, shift SS
     - +261.9, +9,007.8
     - +126.0
   * - func TT, shift TT
     - +488.6, +9,242.5
     - +80.4
   * - func FF, shift FF
     - +609.2, +9,368.4
     - +54.3

The patch needs no hold buffer, and the stage's repair, held to the new logic, added none.

Other figures against run 17
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.1)
     - Run 19, ECO database
   * - cells placed, standard-cell area
     - 66,269, 10,529.5 um2 (55.4%)
     - 66,436, 10,544.1 um2 (55.4%)
   * - power in the workload run (cells, clock network)
     - 99.93 mW (15.4, 3.60)
     - 99.93 mW (15.4, 3.60)
   * - static IR drop, worst rail
     - 0.780%, 5.46 mV
     - 0.780%, 5.46 mV
   * - hold buffers
     - 1,862, 177.9 um2, 1.69%
     - 1,862, 177.9 um2, 1.69%
   * - unscheduled skew, with derates (nominal)
     - 72.2 ps (18.3)
     - 72.2 ps (18.3)
   * - insertion at flops and macros, SRAM lead
     - 245.7 to 338.4 ps, 32.9 to 37.8 ps
     - 245.7 to 338.5 ps, 32.9 to 37.5 ps
   * - clock pin slew at TT
     - 57.9 ps
     - 57.9 ps
   * - signal wire
     - 369,741 um
     - 371,418 um
   * - views readback, worst port difference
     - 0.56 ps
     - 0.56 ps
   * - coverage, mutants (patched bench on patched RTL)
     - 99.8% lines, 99.9% branches, 27/30, 18/20
     - 99.8% lines, 99.9% branches, 27/30, 18/20

The ECO's mutant survivors are 5, 20 and 23 in the full draw and 92 and 107 in the control draw,
drawn from the patched RTL, and none lies in the register file. 5 and 107 have the proofs of
``make mutant-proofs``, which passed on the patched copy.

The power and IR figures rest on the SRAMs' stated power and typical-only views, so they are
estimates. The added cells switch only on register writes, which the workload run barely makes.

Checks seen to fail
-------------------

- The stage's wire comparison failed on the first ECO database: "eco: the router moved clock net
  clknet_leaf_7__015380_". The router had pushed five nets aside, dont_touch notwithstanding.
  Holding the nets near the patch as special wires, with their M1 and M2 shapes as placement
  blockages for the new cells, gave no moved net and ``nets_rerouted`` 341 (was 346).
- The patch check failed with the hold margin raised to 1,000 ps ("patch_hold slack 328.4 ps in
  slow, below 1000 ps"), after the repair had added 957 buffers, all on the new logic. At 60 ps
  the repair added 36 buffers and passed.
- The timing comparison failed on a scene file with func SS hold changed to 9.3 ps ("over
  tolerance", exit 1).
- The patched bench failed on the release 1.1 RTL (registers: "carrier 0 counts 13 gap events
  after a clear in a train of 7"; errors: "carrier 1 ERRORS reads 060001ff ... right after a
  write of 000000ff") and on a copy of the patched RTL where the event wins (registers: "carrier
  0 counts 18 gap events after a clear in a train of 7 (trial 21)"). Swapping the priority in the
  model fails three of its ten new tests.

Open and unchecked
------------------

- The bench's sweep cannot tell "clear wins" from "event wins and the count restarts at 1", which
  look alike from the ports. Sign-off's ``equiv`` and ``rtl`` prove the ECO netlist equal to the
  patched RTL, and the model states the rule, but no test of the RTL separates the two.
- No bench run writes ERRORS across a reset (review row E8), and walking-one writes over all 32
  bits were not added (E13).
- The flow's own timing still reads hold up to 11 ps away from sign-off's on the release 1.1
  layout. The frozen scripts keep that reading, and only the ECO stage reads as sign-off does.
- The open items of release 1.1 stand: skew aim 70 ps (72.2), clock pin slew 57.9 of 60 ps,
  review rows H3 and H4, and the SRAM estimates.
