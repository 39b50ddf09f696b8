# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 at
1.0 GHz with 16 `fakeram_256x64` symbol buffer banks and 4 `fakeram7_128x64` pilot stores.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 2.2 database of run 31, from `make picture PICTURE_DEF=build/backend/final/quesnel_afc.def`.

## Release 2.2

Release 2.2 is a new base layout of release 2.1's function (CONTROL resets to 0x0, ID reads
0x0AFC0003), laid out at 1.0 GHz as release 2.0 was, spares and revision field included. The bench
now takes every clock's period from a plusarg and passes at `clk_core` 1.0 and 0.833 ns and with
`clk_adc` at both ends of its steering range, which found one design fault: a bin 0 that cut a
symbol short lost the next symbol's measurement too (fixed in the RTL, design review K1). The plan
has a new section, Speed grade at 1.2 GHz, written from the netlist placed at 833 ps and read by a
fresh reviewer (rows G1 to G10). Nothing is changed for speed in this release.

**Release 2.2 is signed off.** Run 31 (`make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit f454aec, empty build folder, 89 minutes) ended **SIGNOFF PASS quesnel_afc: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record) with every own check passing ("make
signoff: sign-off and own checks passed"), and the flow's final timing equal to sign-off's in all
twelve figures. Release 2.2 is commit f454aec; the commits after it bring only documents, run
records, the picture and `runs/signoff.csv`, which run 31 wrote. The figures below are run 31's
(record: Run 31, release 2.2 sign-off from a clean build; the trials before it are Run 30).

| Target | Required | Run 31 (release 2.2) | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +22.7 ps at SS, +237.6 at TT, +300.1 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +17.9, +14.5, +6.0 ps | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +17.9, +14.5, +6.0 ps | met, margin held |
| own timing against sign-off, 12 figures | within 2 ps | equal to 0.1 ps | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 245.3 to 332.8 ps | met |
| insertion at east port registers | 280 to 320 ps | 304.3 to 310.0 ps nominal, spread 5.8 | met (nominal) |
| unscheduled skew | 80 ps (plan aims at 50) | 68.8 ps with derates (16.7 nominal) | met; aim met nominally, missed with derates |
| worst clock pin slew at the registers | 60 ps at TT (sign-off) | 55.6 ps | met at TT |
| hold buffers | under 10% of cell area (aim 4%) | 1,993, 188.5 um2, 1.76% | met, aim met |
| SLVT cells | at most 28% | 0% | met |
| static IR drop per rail | 2% | 0.60% (4.23 mV) | met (estimate) |
| power in the workload run |  | 100.11 mW | estimate |
| outline | die at most 43,700 um2 | 208.44 x 209.52 um (43,672 um2), core 55.8% used | met |
| cells |  | 61,258 after synthesis, 67,371 final (10,689 um2), 1,102 spares (1.36%) |  |
| synchronizer pairs | stages abutting | all eight within 1.1 um | met |
| throughput | burst 576, frame 2,373 cycles | 576, 2,310 | met |
| pilot loop latency | 30 cycles | 27 | met |
| testbench at clk_core 1.0 ns | 12 runs pass | 12 runs pass (sign-off's bench) | met |
| testbench at clk_core 0.833 ns and at the clk_adc steering ends | 12 runs pass at each | all five settings of `make bench-periods` pass | met |
| coverage, mutants | 90%, 26/30 and 14/20 | 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 107 | met |
| equivalence, crossings, DRC, LVS | pass | pass (DRC 0 beyond a stock block's) | met |
| CONTROL reset, ID | 0x0 and 0x0AFC0003 | 0x0, 0x0AFC0003 (bench) | met |
| next revision in metal alone | metal only, proved | bit 0 moved: proved at 0x02, refuted at 0x03 | met |

Closed in this release:

- Release 2.1's function is in the source; its ECO stage, patches and sign-off configuration have
  left main and stay at b9aa0e7.
- The bench takes the periods of `clk_core`, `clk_adc` and `clk_reg` from plusargs, and every
  check that needed two clocks locked derives one period from the other (plan, section Release
  2.2). `make bench-periods` runs the twelve runs at `clk_core` 0.833 ns and with `clk_adc` at
  4.1626 and 4.1707 ns at both `clk_core` periods; CI runs the 0.833 ns setting. The errors run
  fails on the pilot correlator fault at both periods (checked on the RTL before the fix).
- The specification states the clock ranges that the design serves and gives the register port's
  and resets' timing in cycles of the clocks that set it (K2, K3).
- All eight single-bit synchronizer pairs abut, the two `clk_core` reset synchronizers included:
  the tree stage sets their first stages once the tree stands (V16 closed), and
  `make floorplan-check-final` holds every pair to 5 um on the final database.
- The tree's port buffer beside the pin and the east leaves evened out on the routed wires keep
  the east port registers inside their window on the new tree (V18); a spare group left in
  whitespace is moved onto free sites (V19).
- The constraints set each clock's period once and derive every bound that depends on it; the
  speed grade's constraints (`constraints/func_1g2.sdc`) take `clk_core` at 833 ps.

Open:

- The 1.2 GHz speed grade: 434 ends fail at 833 ps on the placement (worst -116.0 ps, run 29).
  Its plan (SLVT on the failing cones, a register on the pilot store's read data, a clock-path
  slew limit of 170 ps with the slew report as a failing check) is not built yet, and there is no
  sign-off configuration for `quesnel_afc_1g2.limits.toml`.
- The bench's timing run draws its stimulus from one random stream that the other drivers share,
  so its data change with the clock ratio. At `clk_core` 1.0 ns it fails on 5 of 30 seeds (the
  weak carrier's reference peak lands on a neighbour), and with `clk_reg` at 4.37 ns and `clk_adc`
  at 4.1707 ns it fails on seed 1; `make bench-periods` keeps `clk_reg` at 4.0 ns. Per-carrier
  generators would fix it but change the default runs' data.
- The 32 Gray pointer synchronizer pairs of the input FIFOs are neither set together nor held by
  the floorplan check (one lay 5.4 um apart in run 26).
- A CONTROL write in flight across `rst_core_n` is performed after the reset (X1); no bench run
  sends one.
- Clock slew that sign-off does not hold (V11): the SDC of this release sets no clock-path limit,
  and the SRAM group buffers' inputs read up to 163.9 ps at SS in run 26.
- Mutant survivors 20, 23 and 92 (5 and 107 are proved equal), the Liberty views' missing CRPR
  credit, the SRAM estimates (typical views only), V2, V4 and the absent antenna rules of ASAP7
  (V15) stay open as in release 2.0.

## Rebuilding a release

Each release rebuilds from its commit with `make signoff` from an empty build folder:

| Release | Commit | Signed off by | `make signoff` builds |
|---|---|---|---|
| 2.2 | f454aec | run 31 | release 2.2 |
| 2.1 | b9aa0e7 | run 28 | release 2.0, then the release 2.1 ECO on it |
| 2.0 | 6841006 | run 26 | release 2.0 |
| 1.2 | 0f08044 | run 19, built from c29daf0 | release 1.1, then the release 1.2 ECO on it |
| 1.1 | 4cc547f | run 17, built from 53bd3c9 | release 1.1 |
| 1.0 | fbe897a | run 14, built from 8e04f7b | release 1.0 |

The README sections of releases 1.0 to 2.1 are kept as they were written in the
[Quesnel-AFC release history](doc/history.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the top-level testbench and the macro model that the kit lacks |
| `model/` | the bit-exact reference model, its tests, the loop analysis and the rate word bounds |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), and the 1.2 GHz speed grade's (`func_1g2.sdc`) |
| `flow/` | floorplan, scan, spare cells, power grid, placement, clock tree, routing, ECO, hold fix, finishing, views, the timing as sign-off reads it, the revision flip and the speed grade study, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits, the sign-off configuration and the own target checks |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, register file unit test, revision flip, views readback, mutant proofs, the bench at other clock periods) |
| `doc/` | the plan (specification), the interface note, the integration notes, the design review and the release history |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` installs what it needs and calls it), in two lanes side by side: sign-off's lock, design, bench, coverage and mutant checks in one; in the other the testbench from random start states, the pilot loop probe and the register file unit test with its bad copies, the reference model's tests, synthesis and the flow through placement (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan, spare-cell, revision-pair, synchronizer and scan check, and sign-off's bench with `clk_core` at 0.833 ns |
| `make place` | synthesis and the layout through placement, spare cells included |
| `make finish` | the back end to the final database and GDS, with the hold fix on sign-off's reading |
| `make flow-timing` | the final DEF extracted and timed as sign-off reads it, one scene a session; fails on negative setup or hold under 5 ps |
| `make clock-slew` | a report, not a check: the worst clock slew at register, macro and gate clock pins and at tree buffer inputs in every scene, on the final DEF, with the nets whose register pins read over a threshold |
| `make views`, `make views-check` | the hand-off views, and their readback against flat timing |
| `make revision-flip` | a metal-only change of revision bit 0 rehearsed on the final database, with its comparison and equivalence |
| `make bench-periods` | sign-off's twelve bench runs at `clk_core` 0.833 ns and with `clk_adc` at both steering ends at both `clk_core` periods, each judged by sign-off's bench check (`make bench-core-0833` runs the first) |
| `make floorplan-check-final` | the floorplan check on the final database, where every synchronizer pair is held to 5 um |
| `make speed-place`, `make speed-paths` | the netlist placed with `clk_core` at 833 ps, and its failing ends sorted into classes, with SLVT swapped in memory at given margins (`SPEED_PATHS_DB` may name a final DEF) |
| `make signoff` | the whole flow from a clean checkout to GDS, sign-off beside every own check (clock and cell targets with the skew schedule, spares and hold-buffer breakdown, four-state reset, scan shift, views, random-start resets, pilot loop probe, register file unit test, mutant proofs, revision flip, the bench at other clock periods, the final floorplan check), then the flow's final timing against sign-off's in every scene, failing beyond 2 ps |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
