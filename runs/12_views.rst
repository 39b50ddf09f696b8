Run 12: block views and their readback
======================================

Quesnel-AFC will be placed as a hardened block, so the top needs its views: the merged GDS, an
abstract LEF, Liberty timing models and SPEF at SS, TT and FF, the netlist with and without supply
pins, and the constraints of both modes. ``make views`` writes them from the final database into
``build/backend/views/``, and ``make views-check`` reads each one back and compares the block's port
timing on the abstract with flat timing of the routed database.

This run used the final database of the back-end run of 02:18 (``quesnel_afc.odb``, md5 001d86b3),
the layout that the sign-off run of 02:19 passed (DEF sha256 74e55bb8). It was copied to
``build/views_dev/input`` because the back end was being run again meanwhile. The commands ran on
commit cd444a3, with ``flow/views.mk``, ``flow/views*.tcl`` and ``tests/views/`` uncommitted, and
with ``flow/views.mk`` given on the command line in place of the include line::

    make -f Makefile -f flow/views.mk views VIEWS_DIR=build/views_dev/views VIEWS_DB=build/views_dev/input/quesnel_afc.odb
    make -f Makefile -f flow/views.mk views-check VIEWS_DIR=build/views_dev/views VIEWS_DB=build/views_dev/input/quesnel_afc.odb

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``quesnel_afc.gds``
     - the merged GDS of the final stage, copied
   * - ``quesnel_afc.lef``
     - abstract of 208.44 x 209.52 um, 459 signal pins, VDD and VSS (M6 straps), obstructions
   * - ``quesnel_afc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model in func mode, one session a corner
   * - ``quesnel_afc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extraction with the flow's rules, 77,349 nets
   * - ``quesnel_afc.v``, ``quesnel_afc_power.v``
     - netlist without fill and taps, and with every cell and VDD and VSS
   * - ``quesnel_afc_func.sdc``, ``quesnel_afc_shift.sdc``
     - the committed constraints as written on the routed tree, port budgets against a register

Each model comes from a session with one corner's libraries, the extraction the flow uses
(``extract_parasitics -for_timing`` with ``rcx_patterns.rules``), and a run-time copy of
``func.sdc`` without its ``set_driving_cell`` line. ASAP7 has one set of extraction rules, so the
three SPEF files differ only in the rounding of about 390 values. The mode constraints are written
in one session with SS and FF loaded, after an extraction in each mode, so each ``-reference_pin``
names the register nearest the mean clock arrival on extracted wires. The netlist equals the final
stage's (same sha256).

``make views`` took 44 s from an empty folder (block 16 s, each corner 8 to 9 s, the rest GDS copy
and checksums), and 2 s when nothing had changed. A stage is redone when the checksum of one of its
inputs changes (the database, the scripts, the SDC). The target then fails if any view is missing
or empty, or if the LEF lacks VDD (USE POWER), VSS (USE GROUND) or obstructions.

Readback
--------

``tests/views/top.v`` holds the block alone with ports of the same names. The layout tool links it
from the LEF and each corner's model, and OpenSTA 3.1.0 links it from the model alone. Its
constraints are the block's ``quesnel_afc_func.sdc``, driving cells, loads and derates included.
Each budget that counts from a reference register inside the block counts from the clock edge
instead, moved by that register's arrival at the corner in flat timing (late for a launch, early
for a capture). Flat timing reads the final database at one corner a session, with the flow's
extraction and the committed ``func.sdc``, as sign-off does. ``views-check`` also reads the netlist
with each SPEF and both mode SDCs, the netlist with supplies, and the GDS in KLayout.

The abstract matched flat timing within 0.50 ps on every compared group at every corner, and
OpenSTA gave the same slacks as the layout tool to 0.01 ps. The netlist with its SPEF gave the flat
slacks to 0.01 ps. Setup and hold in ps, with the difference taken as abstract minus flat without
credit:

.. list-table::
   :header-rows: 1

   * - Port group
     - Corner
     - Setup, flat
     - Setup, flat without credit
     - Setup, abstract
     - Setup, difference
     - Hold, flat
     - Hold, flat without credit
     - Hold, abstract
     - Hold, difference
   * - ``adc_*`` in
     - SS
     - 1677.37
     - 1677.37
     - 1677.47
     - 0.10
     - 164.42
     - 164.42
     - 164.43
     - 0.01
   * - ``adc_*`` in
     - TT
     - 1865.04
     - 1865.04
     - 1865.09
     - 0.05
     - 99.12
     - 99.12
     - 99.07
     - -0.05
   * - ``adc_*`` in
     - FF
     - 1961.51
     - 1961.51
     - 1961.58
     - 0.07
     - 60.35
     - 60.35
     - 60.27
     - -0.08
   * - ``fft_ready``
     - SS
     - 227.88
     - 227.88
     - 227.96
     - 0.08
     - 79.75
     - 79.75
     - 79.71
     - -0.04
   * - ``fft_ready``
     - TT
     - 305.45
     - 305.45
     - 305.49
     - 0.04
     - 50.26
     - 50.26
     - 50.27
     - 0.01
   * - ``fft_ready``
     - FF
     - 346.32
     - 346.32
     - 346.33
     - 0.01
     - 37.29
     - 37.29
     - 37.23
     - -0.06
   * - ``bin_*`` in
     - SS
     - 217.44
     - 217.44
     - 217.60
     - 0.16
     - 72.46
     - 72.46
     - 72.43
     - -0.03
   * - ``bin_*`` in
     - TT
     - 294.72
     - 294.72
     - 294.77
     - 0.05
     - 46.12
     - 46.12
     - 46.13
     - 0.01
   * - ``bin_*`` in
     - FF
     - 336.56
     - 336.56
     - 336.58
     - 0.02
     - 35.09
     - 35.09
     - 35.04
     - -0.05
   * - ``reg_*`` in
     - SS
     - 1893.58
     - 1893.58
     - 1893.67
     - 0.09
     - 42.65
     - 42.65
     - 42.61
     - -0.04
   * - ``reg_*`` in
     - TT
     - 2029.17
     - 2029.17
     - 2029.22
     - 0.05
     - 22.28
     - 22.28
     - 22.28
     - 0.00
   * - ``reg_*`` in
     - FF
     - 2105.03
     - 2105.03
     - 2105.04
     - 0.01
     - 13.08
     - 13.08
     - 13.03
     - -0.05
   * - ``scan_in``
     - SS
     - 182.22
     - 182.22
     - 181.76
     - -0.46
     - 81.69
     - 81.69
     - 81.76
     - 0.07
   * - ``scan_in``
     - TT
     - 275.88
     - 275.88
     - 275.75
     - -0.13
     - 55.80
     - 55.80
     - 55.87
     - 0.07
   * - ``scan_in``
     - FF
     - 328.78
     - 328.78
     - 328.70
     - -0.08
     - 35.43
     - 35.43
     - 35.37
     - -0.06
   * - ``rst_*`` (not compared)
     - SS
     - 641.31
     - 641.31
     - 811.66
     - 170.35
     - (false path)
     - 
     - 
     - 
   * - ``rst_*`` (not compared)
     - TT
     - 766.46
     - 766.46
     - 893.98
     - 127.52
     - (false path)
     - 
     - 
     - 
   * - ``rst_*`` (not compared)
     - FF
     - 832.08
     - 832.08
     - 935.53
     - 103.45
     - (false path)
     - 
     - 
     - 
   * - ``fft_*`` out
     - SS
     - 185.94
     - 167.81
     - 167.31
     - -0.50
     - 117.23
     - 99.10
     - 98.79
     - -0.31
   * - ``fft_*`` out
     - TT
     - 301.59
     - 289.21
     - 289.19
     - -0.02
     - 68.61
     - 56.23
     - 55.85
     - -0.38
   * - ``fft_*`` out
     - FF
     - 366.67
     - 357.57
     - 357.40
     - -0.17
     - 40.35
     - 31.25
     - 31.19
     - -0.06
   * - ``rate_*`` out
     - SS
     - 108.61
     - 84.27
     - 83.94
     - -0.33
     - 106.59
     - 82.25
     - 81.77
     - -0.48
   * - ``rate_*`` out
     - TT
     - 210.59
     - 194.02
     - 194.22
     - 0.20
     - 68.74
     - 52.17
     - 51.94
     - -0.23
   * - ``rate_*`` out
     - FF
     - 269.84
     - 257.96
     - 257.74
     - -0.22
     - 47.18
     - 35.29
     - 35.11
     - -0.18
   * - ``reg_*`` out
     - SS
     - 1928.38
     - 1906.85
     - 1906.80
     - -0.05
     - 168.40
     - 151.75
     - 151.44
     - -0.31
   * - ``reg_*`` out
     - TT
     - 2052.80
     - 2041.39
     - 2041.29
     - -0.10
     - 108.47
     - 97.06
     - 96.86
     - -0.20
   * - ``reg_*`` out
     - FF
     - 2124.35
     - 2116.09
     - 2115.95
     - -0.14
     - 74.95
     - 66.70
     - 66.64
     - -0.06
   * - ``scan_out``
     - SS
     - 159.45
     - 127.68
     - 127.45
     - -0.23
     - 147.28
     - 122.93
     - 122.47
     - -0.46
   * - ``scan_out``
     - TT
     - 249.74
     - 233.17
     - 233.28
     - 0.11
     - 109.61
     - 80.47
     - 80.13
     - -0.34
   * - ``scan_out``
     - FF
     - 306.30
     - 294.41
     - 294.15
     - -0.26
     - 75.36
     - 56.66
     - 56.41
     - -0.25

Flat timing credits the clock path that an output's launch register shares inside the block with
the reference register (``clock reconvergence pessimism``, 8 to 32 ps here). A model has no inner
clock pins and cannot give that credit, so it is compared with flat timing run without it, and it
reads the output groups that much worse than sign-off does. The inputs get no such credit in either.

The resets are bounded by ``set_max_delay -ignore_clock_latency``. The model folds the capture
latency into its arcs, so it reads these paths 103 to 170 ps better than flat timing. They are
reported and left out of the comparison. The models also give each clock pin the least period of the
block's own paths, which matched ``report_clock_min_period`` of flat timing within 0.01 ps
(974.93, 756.45 and 643.37 ps for ``clk_core`` at SS, TT and FF). These are compared too.

Two more things matter at the top. The model's delay arcs are nominal while its setup and hold arcs
hold the derated clock tree, so the top must keep the block's 5% cell derates on the block's
instance, as the readback does. A model written without derates in its SDC had the same clock-to-
output tables. Second, a top that times the abstract against these budgets needs each reference
register's arrival at each corner. The views do not carry these, and ``views-check`` leaves them
in ``check/anchors_CORNER.tsv``.

The tolerance of ``views-check`` is 5 ps. The good views differ from flat timing by at most 0.50 ps,
and the faults below cost 13.7 ps and more, so 5 ps lies well between the two. The tightest compared
port, ``reg_*`` hold at FF, has 13.1 ps, which an error within the tolerance would not turn into a miss.

Bad inputs
----------

Each bad set was a copy of the good views with one part replaced, and ``views-check`` ran on it.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - FF model written with SS and FF loaded
     - FAIL, exit 2: the arcs were right but the three least periods came from SS (898.22, 974.93
       and 587.60 ps against 473.51, 643.37 and 331.29). With ``-corner fast`` the same six values were wrong.
   * - models written without extraction
     - FAIL, exit 2: 55 of 63 comparisons off, by 13.7 to 207 ps (``fft_*`` setup at SS)
   * - SPEF for SS cut after 77,000 nets, plain netlist as the one with supplies, a 100 um GDS
     - FAIL, exit 2: ``spef_SS`` (349 driven nets without parasitics), ``supply_pins`` for VDD and
       VSS, ``gds`` (100 x 100 um against 208.44 x 209.52)
   * - models written with the driving cell left in
     - passed: the three models were byte for byte the ones without it

``make views`` failed (exit 2) on an empty LEF and on a LEF without its VDD pin, both left newer
than their inputs so that make did not write them again.

Notes and open items
--------------------

- The layout tool's ``write_timing_model`` did not count the driving cell into the model here, so
  the check was not seen to fail on that input. The models are still written without it.
- Writing the shift SDC showed that a scene defined after an extraction has no parasitics. A first
  version picked the shift reference register on unextracted wires, and its readback read -8.1 ps
  of shift hold at SS. The mode SDCs now get an extraction in each mode.
- ``write_sdc`` names the SS library in each ``set_driving_cell``, which a session at TT or FF lacks.
  The views keep the cell name alone.
- ``write_timing_model`` warns that it leaves out exceptions with ``-to`` (the clock crossings), so
  the model may be too tight. The port comparison showed no effect.
- The resets, the reference arrivals above and the shift mode, which has no model, are left to the top.
- The GDS check reads the top cell and outline only. Sign-off was not run on the views, and they were
  not made from the back end that was running meanwhile.
