Run 34: release 3.1 ECO trials on the release 3.0 database
==========================================================

Run 34 tried three netlist patches for design review rows R1 and R7 on the routed release 3.0
database, each built from spare cells by the ECO stage (``eco/pilot_cuts.tcl``), proved equal to
its patched RTL and then routed. The start was the release 3.0 build of run 33, whose final DEF
MD5 (e2b0a24b...) a clean rebuild of commit 52d555c matched to the byte, in 11.7 minutes to GDS.
None was a release run, and the scripts of trials A and B are not committed; trial C's is
``eco/pilot_cuts.tcl``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Spare cells
     - Equivalence with its RTL
     - Routing
     - Setup at SS, 833 ps (ps)
   * - A
     - R1 and R7 with defined results for every order: the port decode sees ``port_zero``,
       ``port_last`` and ``port_settled`` as a cut requires, and the symbol control keeps a cut in
       the orphan flag of an active symbol
     - 61
     - equal, 25 s
     - 300 to 386 markers with held neighbours; clean on the database before fill after four
       rounds that let 303 neighbours go
     - -522.0
   * - B
     - as A, but the port decode left alone: a cut bin's pilot is taken in, and the pops, the end
       of a symbol and the symbol control take the cut
     - 77
     - equal, 25 s
     - 365 to 434 markers that no round reduced; 2,188 with no neighbour held
     - not reached
   * - C
     - R1 alone: ``ending_measured`` stages 5 to 7 cleared by a pilot in the correlation stage,
       ``drift_first`` from ``smoothed_first``, the drift sum's gate open on ``term_first``, and
       revision 0x04
     - 9
     - equal, 25 s
     - clean in one round, 23 nets, no neighbour moved
     - +19.6

Cause
-----

Trial A failed on timing. Its worst path ran from ``port_carrier`` through the cut decode (a
four-way multiplexer of ``active & orphan`` from two AOI22 and a NAND2), the four gates that mend
``port_settled`` and the existing start and ``active`` logic, and then through two more spare gates
ahead of ``active[3]``. The spare cells are x1 gates 10 to 25 um from their loads, and each added
60 to 110 ps at SS. The decode itself cannot be saved by better placement: on release 3.0 the paths
from the port decode have 97.1 ps (the held gate's enable), 128.7 ps (the store address) and
184.4 ps (the lookup gate) of slack at SS, and ``port_zero`` there leaves its AND5 about 200 ps
after the clock. A cut term from registered state needs the carrier multiplexer and two gates more,
which came to about 130 ps even with a decode of its own.

Trial B kept the decode as it was. Its ends have room on release 3.0 (queue counts 116.3 ps,
``active`` 170.1 ps, ``store_valid`` 246.2 ps, ``ending_valid[0]`` 254.5 ps at SS), but 77 cells
and their 121 nets would not route in the pilot correlator's control area. The router reported
shorts on M2 and M3 between the new nets and held ones, and later rounds that let the named
neighbours go made no progress. With nothing held it reworked far more of the area and ended with
over 2,000 markers.

The R7 order needs a symbol to reach the port without its bin 0 after its carrier's symbol was
cut. The FFT streams every symbol from its bin 0 and drops no bins, so that happens only where the
block discards bins after ``rst_core_n``, when no symbol is active. The interface notes (section
Bins back, Cut symbols) now state these bounds, and under them release 3.0's handling of a symbol
cut by another carrier is already defined: its carrier's next bin 0 releases it unmeasured. Trial
C is therefore the change, with R7 settled by the notes and the bench's FFT model checking them.
The defined-result RTL of trials A and B passed the pilot correlator's unit bench in its version
of the time; it is not committed.

What else the trials showed
---------------------------

- The stage starts from the routed database before fill (``4_hold_fix``), as the flow's own ECO
  and hold-fix stages do, and the flow's finishing stage fills the ECO's database again in the same
  sites. Trial A's first pass left 386 markers from either database; only the runs from the
  database before fill were taken to the end.
- Letting go every held net within 0.2 to 1 um of a marker released hundreds of nets at once and
  made the next pass worse each time (from 300 to over 9,000 markers); the stage lets go only the
  held nets that a marker names.
- A first netlist of trial A swapped the carrier decode's polarities. The equivalence check did not
  refute it but gave no answer within its 20 minutes (exit 2), so only an exit 0 counts.
