Run 28: releases 2.0 and 2.1 signed off in one run
==================================================

Run 28 is ``make signoff ECO_SIGNOFF_ARGS=--record`` in a clean clone of commit b9aa0e7 next to
the locked limits, whose ``build/`` starts empty. It rebuilt release 2.0 (synthesis, the flow to
GDS, its final timing), checked the rebuilt DEF against run 26's MD5, ran the release 2.1 ECO stage
and finishing stage on it, timed the ECO's database, and then ran both sign-offs and both sets of
own checks side by side. It took 100 minutes. Memory in use, read every 100 s during the first half of the two sign-off
runs, stayed under 27 GB of the machine's 47. The two verdicts::

    SIGNOFF PASS quesnel_afc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quesnel_afc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with "make signoff: sign-off and own checks passed on both releases". The
lock check compared the project's limits with the locked ones in both runs. Release 2.0's record
check compared its figures with run 26's and passed. Release 2.1's figures were written to
``runs/signoff.csv``, replacing the rows that release 1.2's ECO had left under the same name.

Release 2.0 rebuilt
-------------------

The rebuilt final DEF matched run 26's to the byte (MD5 df111c5ff7da4126714f476f4d5014dd). The
hold fix took the same two rounds, and the flow's twelve final figures equal sign-off's and run
26's: setup +40.3, +237.3 and +310.6 ps at SS, TT and FF, hold in func +19.5, +13.7 and +6.0 ps,
in shift +15.6, +10.2 and +6.0 ps.

Release 2.1
-----------

The ECO stage took 10 s and made the change of trial 27a exactly: six spares (two inverters and
two NOR2 of ``spare_regs_03``, one of each of ``spare_estimator_04``) and the revision pair of bit
0 connected, 13 nets routed again with 3,813 neighbours held, no cell moved, added or resized and
no other wire changed. Sign-off's goals::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 13
    PASS  frozen       13 of 13 items passed
    PASS  goals        8 of 8 items passed

The ECO stage's timing against sign-off's, printed by ``make signoff``, which fails beyond 2 ps::

    scene      kind         flow   sign-off   diff
    func SS    setup        40.3       40.3   -0.0
    func SS    hold         18.5       18.5   +0.0
    func TT    setup       237.3      237.3   -0.0
    func TT    hold         13.6       13.6   -0.0
    func FF    setup       310.6      310.6   +0.0
    func FF    hold          6.0        6.0   +0.0
    shift SS   setup      7144.4     7144.4   +0.0
    shift SS   hold         15.6       15.6   +0.0
    shift TT   setup      7323.3     7323.3   -0.0
    shift TT   hold          9.9        9.9   +0.0
    shift FF   setup      7423.0     7423.0   +0.0
    shift FF   hold          6.0        6.0   +0.0

The worst ends are those of release 2.0, 0.1 to 1.0 ps lower in func SS, func TT and shift TT hold
(the port budgets' reference register is picked from the mean arrival). The changed ends, from the
same reading::

    changed end func SS loop_enable[0] setup 338.7 hold 189.5
    changed end func SS loop_enable[2] setup 325.4 hold 208.4
    changed end func SS through net3626 (20 pins) setup 211.1 hold 253.5
    changed end func FF loop_enable[0] setup 645.9 hold 84.0
    changed end func FF through net3626 (20 pins) setup 575.8 hold 126.9

Clock figures, power, IR drop, coverage and the mutant survivors are those of release 2.0:
``clock_slew_ps`` 47.397, skew 71.3 ps as sign-off reads it, IR 0.59%, power 100.18 mW, coverage
99.8% and 99.9%, mutants 27/30 and 18/20 with survivors 5, 20, 23, 92 and 107. Synthesis of the
patched RTL gave 60,941 cells (release 2.0: 61,105), since the constant reset value lets it fold
some logic; that netlist is only equivalence's reference and is never placed.

Own checks of release 2.1, all passed:

- clock targets (insertion 250.7 to 336.1 ps, east ports 308.6 to 313.2 ps nominal, skew 66.0 ps,
  0 of 14,343 sinks outside the schedule), cell targets and hold buffers (2,060, 1.80%) as in
  release 2.0;
- the floorplan check on the ECO's database with the six used spares, utilization and routing
  layers not judged on a routed database;
- the ECO's netlist proved equal to the patched RTL (24 s) and refuted against the release 2.0
  RTL (265 s) and against it with revision 0x03 alone (321 s), both at ``reg_rdata[0]``;
- four-state, scan shift, the views and their readback (0.61 ps worst port difference), the bench
  from random start states, the pilot loop latency, the register file unit test and its bad
  copies, the mutant proofs;
- the revision rehearsal on the ECO's database, bits 0 to 2 moved for revision 0x04: only those
  three nets changed, the netlist proved equal to the RTL at 0x04 and refuted at 0x03.

Not checked
-----------

- The pending CONTROL write across a core reset (review row X1) is stated, and covered only by the
  bench's GAINS writes across ``rst_core_n``, not by a CONTROL write.
- ASAP7 has no antenna rules, so the new wires were not checked for antennas (V15, X9).
- The ECO was not drawn for any database but release 2.0's; its MD5 check stops it on any other.
