Run 27: release 2.1 ECO trials
==============================

Trial 27a ran the release 2.1 ECO stage, its finishing stage and its timing on run 26's final
database (``make eco-timing`` in a copy of the working tree, with run 26's build folder), and then
sign-off's logic, timing, layout and deck checks on the result (``signoff run
signoff/quesnel_afc_eco.toml --only ...``) before the bench patches existed. It was repeated after
each fix below, and the figures are those of the last repetition, which used the committed stage.

The stage
---------

The queries found each ``loop_enable`` D input on an AO221x1 whose C term is ``net3626``, the core
reset high in reset, at the end of a 52-net chain of buffers and inverters from the two AND2 gates
that read ``u_core_reset_sync``'s second stage. The stage's log::

    eco: release 2.0 final DEF matches run 26 (MD5 df111c5ff7da4126714f476f4d5014dd)
    eco: reset net net3626, 17 pins, driven by rebuffer3634
    eco: u_regs.u_file.loop_enable\[0\]$_DFFE_PP_ takes spare_regs_03_inv_1, 9.67 um from the register
    eco: u_regs.u_file.loop_enable\[2\]$_DFFE_PP_ takes spare_estimator_04_nor2_0, 16.55 um from the register
    eco: 13 nets touched: _018259_, _043482_, _043483_, _043484_, eco_loop_enable_0_next, ...
    eco: 3813 nets near the touched nets held
    eco: net3626: M2 19.71, M3 33.88, M4 35.68, VIA12 x20, VIA23 x38, VIA34 x25; total 89.27 um
    eco: 13 nets routed again, no cell moved, added or resized, no other wire changed

The stage took 12 s and the finishing stage 53 s. The floorplan check on the ECO's database
passed with the list of used spares, failed without it (``spare_ties``: the six spares' pins off
their tie nets), and failed with ``FLOORPLAN_FAULT=group_moved`` (``spare_places``, 23 problems)
and ``group_removed`` (``spare_groups``, ``scan_chains``). The stage failed as it should with a
wrong MD5 in ``eco/release_2_0_def.md5``.

Timing
------

The ECO's final DEF read as sign-off reads it, against run 26:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, run 26 (ps)
     - Setup, 27a (ps)
     - Hold, run 26 (ps)
     - Hold, 27a (ps)
   * - func SS
     - 40.3
     - 40.3
     - 19.5
     - 18.5
   * - func TT
     - 237.3
     - 237.3
     - 13.7
     - 13.6
   * - func FF
     - 310.6
     - 310.6
     - 6.0
     - 6.0
   * - shift SS
     - 7144.4
     - 7144.4
     - 15.6
     - 15.6
   * - shift TT
     - 7323.7
     - 7323.3
     - 10.2
     - 9.9
   * - shift FF
     - 7423.0
     - 7423.0
     - 6.0
     - 6.0

The worst hold ends (``u_pilot.port_bin[17]`` and the pilot store inputs) are far from the change
and moved by up to 1 ps, since the port budgets' reference register is picked from the mean
arrival as the SDC is read. The changed ends: D inputs 325.4 to 338.9 ps of setup at SS (409.3 to
410.0 in run 26) and 84.0 to 92.0 ps of hold at FF (60.2 to 60.5); paths through ``net3626`` 211.1
ps of setup at SS (234.6) and 126.9 ps of hold at FF (115.7). In shift mode ``test_mode`` holds
the reset net constant, so no path runs through it.

Sign-off's checks other than the bench's passed: frozen (13 items), equiv, rtl, structure,
crossings, placement, macros, grid, lvs, parasitics, electrical, corners, slack. The goals read 0
cells added, removed, moved and resized and 13 nets rerouted. Power and IR failed, as expected,
since the release 2.0 bench's workload found the loops off after reset.

Faults found and fixed
----------------------

- The first configuration listed the layers that the change may use under ``[frozen] layers``, and
  sign-off failed 11 items (M1 to M6, V1 to V5). The list names the layers that must not change,
  so it now holds M7 to M9 and V6 to V9, and frozen passed.
- The equivalence checker, with release 2.0's synthesis as its hints, gave no answer on the ECO's
  netlist against the patched RTL (budget used up at 1,002 s, "no relation between the registers
  was found"). With the patched RTL's synthesis as hints it proved them equal in 26 s. The
  refutation against the release 2.0 RTL found ``reg_rdata[0]`` in 6 minutes.
- The changed-end report crashed OpenROAD (signal 11) when it read a path's slack after the next
  path search, which frees it. Each slack is now read at once.
- The first held region came from the touched pins alone. It now covers each touched net's old
  wire as well, which held one more net and changed the route of ``eco_loop_enable_2_next`` from
  16.0 to 17.8 um.

Not run in these trials: the bench, gate simulation, coverage and mutants of release 2.1, and the
own checks that need the bench patches.
