Run 01: first synthesis and the choice of PREFIX_OFFSETS
=========================================================

The first synthesis of the whole RTL decides the number of prefix offsets, which the plan leaves
between 4 and 16 to bring the cell count near the planned 50,000. We synthesized the full design
at clk_core 1.0 ns with the SS libraries, LVT and RVT only, keep-registers on, and the
functional constraints (script ``tools/synth.tcl``), once at N = 8 and once at N = 4.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Registers
     - Area (um2, with macros)
     - Worst slack before repair (ps)
   * - 8
     - 64,429
     - 14,598
     - 21,781
     - -301
   * - 4
     - 60,928
     - 14,090
     - 21,296
     - -354

Each offset costs about 880 cells, against the plan's hand count of 450, and the rest of the
design is larger than counted too. The units' own trial synthesis runs gave the split below (each
unit alone, N = 8 where it applies).

.. list-table::
   :header-rows: 1

   * - Unit
     - Hand count
     - Synthesized cells
   * - input stage
     - 2,700
     - 3,971
   * - symbol buffers
     - 4,300
     - 4,384
   * - derotator
     - 5,500
     - 8,437
   * - FFT port
     - 900
     - 2,491
   * - prefix correlator
     - 12,000
     - 21,760
   * - pilot correlator
     - 5,500
     - 9,067
   * - estimator
     - 7,000
     - 8,517
   * - registers
     - 2,500
     - 3,243

The derotator's four quarter-wave sine tables, the 16-word skid buffer (the review's O4 fix), the
prefix store of 3,312 registers and the wider squarer of the new peak search account for most of
the growth. No offset setting reaches 50,000, so we take N = 4, the nearest, and correct the
planned size to about 61,000 cells (the plan, section Size). No logic was added or removed to
move the count.

The worst slack figures are the synthesis tool's own, with ideal clocks and fan-out wire loads
before any repair. Placement reads them again with real wires (runs 02 onwards).
