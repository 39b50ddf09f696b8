# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 with 16 `fakeram_256x64` symbol buffer banks
and 4 `fakeram7_128x64` pilot stores. One layout serves two speed grades, `clk_core` at 1.2 GHz
(0.833 ns) and at 1.0 GHz.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 3.0 database of run 33, from `make picture PICTURE_DEF=build/backend/final/quesnel_afc.def`.

## Release 3.0

Release 3.0 is the 1.2 GHz speed grade built as the block's base layout: one RTL, one synthesis
and one layout with `clk_core` at 833 ps, signed off as `quesnel_afc_1g2` under the speed grade's
limits and as `quesnel_afc` under release 2.2's. The pilot correlator registers the pilot store's
read data ahead of its complex multiply (pilot loop 28 cycles), timing repair may take SLVT after
sizing, the clock tree is SLVT with its `clk_core` mux chosen for the flop mean, all 40
synchronizer pairs abut, and every clock tree pin is held to 170 ps by an own check (plan, section
Release 3.0). Function, registers (ID 0x0AFC0003), ports, macros, outline, pins and macro plan are
release 2.2's.

**Release 3.0 is signed off at both grades.** Run 33 (`make signoff SIGNOFF_ARGS=--record` in a
clean clone of commit 966658a, empty build folder, 91 minutes) ended **SIGNOFF PASS
quesnel_afc_1g2: 28 passed** and **SIGNOFF PASS quesnel_afc: 28 passed** (not applicable in both:
frozen, antenna, rebuilt, levels, faults, record), with every own check passing ("make signoff:
sign-off at both grades and own checks passed"), and the flow's final timing equal to sign-off's
in all twelve figures of each grade. Release 3.0 is commit 966658a; the commits after it bring
only documents, run records, the picture, `runs/signoff.csv`, which run 33 wrote, the pending
list's project row and a fix to the speed grade study's make rules. The figures below are run
33's (record: Run 33, release 3.0 signed off at both grades; the trials before it are Run 32).

| Target | Required | 1.2 GHz (`quesnel_afc_1g2`) | 1.0 GHz (`quesnel_afc`) | State |
|---|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.2 GHz and 1.0 GHz | setup +19.6 ps at SS, +129.9 at TT, +156.6 at FF | setup +186.6 ps at SS, +280.9 at TT, +323.6 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +19.0, +11.0, +5.6 ps | the same | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +13.8, +6.6, +5.6 ps | the same | met, margin held |
| own timing against sign-off, 12 figures a grade | within 2 ps | equal to 0.1 ps | equal to 0.1 ps | met |
| `clk_core` insertion at every flop and macro | 200 to 350 ps | 231.8 to 320.9 ps | one database | met |
| insertion at east port registers | 280 to 320 ps | 282.8 to 288.0 ps nominal, spread 5.2 |  | met (nominal), 2.8 ps above the floor |
| flop mean | at most 295 ps nominal at SS | 290.3 ps |  | met |
| unscheduled skew | 80 ps (plan aims at 50) | 70.5 ps with derates (23.6 nominal) |  | met; aim met nominally, missed with derates |
| skew schedule | every sink in its window | 0 of 14,539 outside; macros lead their flops by 32.3 to 37.1 ps |  | met |
| clock tree pin slew, both modes, SS, TT, FF | 170 ps (own check) | 127.7 ps at SS (pilot stores' group buffer input) |  | met |
| register clock pin slew | 60 ps at TT (sign-off) | 49.5 ps |  | met |
| SLVT cells | at most 28% (plan 24%) | 383 of 68,968 (0.56%), all in the clock tree |  | met |
| hold buffers | under 10% of cell area (aim 4%) | 1,749, 166.5 um2, 1.52% |  | met, aim met |
| static IR drop per rail | 2% | 0.83% (5.82 mV) | 0.69% (4.86 mV) | met (estimate) |
| power in the workload run | against the plan's 113.3 to 114.1 mW | 113.02 mW | 100.33 mW | estimate |
| outline | die at most 43,700 um2, at most 1.3:1 | 208.44 x 209.52 um (43,672 um2), core 56.8% used |  | met |
| cells |  | 62,865 after synthesis, 68,968 final (10,933 um2), 1,128 spares (1.36%) |  |  |
| synchronizer pairs | all 40 abutting, within 5 um | all 40 within 1.4 um |  | met |
| `rate_` outputs | 30 ps of setup slack at SS in the flow | 82.3 ps |  | met |
| throughput | burst 576, frame 2,373 cycles | 576, 2,310 | 576, 2,310 | met |
| pilot loop latency | 30 cycles (plan 28) | 28 | 28 | met |
| testbench, twelve runs | pass at each period and at the `clk_adc` steering ends | sign-off's bench 18 of 18; `make bench-periods` all five settings | sign-off's bench 18 of 18 | met |
| coverage, mutants | 90%, 26/30 and 14/20 | 99.8% and 99.7%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106 | the same | met |
| equivalence, crossings, DRC, LVS | pass | pass (DRC 0 beyond a stock block's) | pass | met |
| accumulator rule (plan, G5) | 40 ps on the placement with SLVT at a 30 ps margin | 36.5 ps (28.1 without SLVT); 92.4 ps on the routed database |  | missed, pending |
| CONTROL reset, ID | 0x0 and 0x0AFC0003 | 0x0, 0x0AFC0003 (bench) | the same | met |
| next revision in metal alone | metal only, proved | bit 0 moved: proved at 0x02, refuted at 0x03 |  | met |

Closed in this release:

- The speed grade: the database closes at 833 ps with the locked limits of both grades, from one
  `make signoff`, which runs both sign-off configurations beside the own checks and compares the
  flow's final timing with each. `signoff/quesnel_afc_1g2.toml` reads `design_1g2.json`
  (`design.json` at `clk_core` 0.833 ns, generated by `make design_1g2.json`) and
  `constraints/func_1g2.sdc`, with the `clk_core` chains' scan ports at half a period.
- The pilot store read register with `END_DELAY` 8 (G8). No other RTL change went in: on the
  routed database the accumulators, the CORDIC, the estimator and the register file meet 833 ps by
  sizing, and the data paths hold no SLVT at all (the accumulators' placement rule is missed, see
  Open).
- The clock-path slew limit: `make clock-slew` reads every clock tree pin in both modes at SS, TT
  and FF and fails `make signoff` over 170 ps; `make clock-slew-bad` shows it failing on a
  weakened tree buffer (G3, V11).
- All 40 synchronizer pairs abut, the 32 Gray pointer bits included, and the final floorplan check
  holds each to 5 um (G2).
- The SLVT share is an own check with a table by unit and cell kind, seen failing on a copy with
  34.5% SLVT (`make cell-targets-bad`).
- The flop mean is held to 295 ps, the `rate_` outputs are repaired with 30 ps in hand and their
  registers' offsets are listed (G4).
- The hand-off views carry both grades' constraints, and `make views-check` reads them back at both
  periods.
- CI runs lock, design, bench, coverage and mutants under `quesnel_afc_1g2`, lock, design and bench
  under `quesnel_afc`, the flow through placement at 833 ps, equivalence, the early run under
  `quesnel_afc_1g2` and the floorplan check on all 40 pairs (8 steps in 12.8 minutes in a
  rehearsal with an empty HOME, commit 966658a).

Open:

- A fresh review of the pilot correlator change (design review rows R1 to R7) found two faults
  that release 2.2 has as well. A bin 0 that reaches the port one to three cycles after a
  symbol's last pilot restarts the CPE sum before the symbol's measured result is loaded (R1), and
  a symbol cut by another carrier's bin 0 can be continued by its carrier's next symbol (R7). Both
  need a decision on the bin traffic in the interface notes before the RTL changes, and the locked
  bench reaches neither. The held write-back register can lose the write-back of a symbol that
  another carrier has cut (R2, seen only in the store, never at a port). Its three branches are not
  covered by the bench (R5).
- The plan asks the correlation accumulators for 40 ps of setup slack at SS on the placement with
  SLVT at a 30 ps margin before it forgoes a carry-select adder. The new netlist reads 28.1 ps with
  no swap and 36.5 ps at that margin (63.4 ps at 60 ps), so the rule is missed by 3.5 ps and the
  adder is not built; the routed database reads 92.4 ps on those paths (run 33). It stands in
  `signoff/pending` as a project row.
- The east port registers lie at 282.8 to 288.0 ps nominal, 2.8 ps inside the lower end of their
  window, because the east branch follows the flop mean (290.3 ps).
- The bench's timing run still draws its stimulus from one random stream that the other drivers
  share (5 of 30 seeds fail at 1.0 ns; seed 1 fails with `clk_reg` at 4.37 ns and `clk_adc` at
  4.1707 ns). The bench is locked in this release.
- A CONTROL write in flight across `rst_core_n` is performed after the reset (X1). Mutant
  survivors 20, 23 and 92 (5 and 106 are proved equal), the Liberty views' missing CRPR credit,
  the SRAM estimates (typical views only), V2, V4 and the absent antenna rules of ASAP7 (V15) stay
  open as in release 2.2.

## Rebuilding a release

Each release rebuilds from its commit with `make signoff` from an empty build folder:

| Release | Commit | Signed off by | `make signoff` builds |
|---|---|---|---|
| 3.0 | 966658a | run 33 | release 3.0, signed off at both grades |
| 2.2 | f454aec | run 31 | release 2.2 |
| 2.1 | b9aa0e7 | run 28 | release 2.0, then the release 2.1 ECO on it |
| 2.0 | 6841006 | run 26 | release 2.0 |
| 1.2 | 0f08044 | run 19, built from c29daf0 | release 1.1, then the release 1.2 ECO on it |
| 1.1 | 4cc547f | run 17, built from 53bd3c9 | release 1.1 |
| 1.0 | fbe897a | run 14, built from 8e04f7b | release 1.0 |

The README sections of releases 1.0 to 2.2 are kept as they were written in the
[Quesnel-AFC release history](doc/history.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `design.json`, `design_1g2.json` | the design description that sign-off reads at 1.0 GHz, and the same at `clk_core` 0.833 ns, generated from it by `make design_1g2.json` |
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the top-level testbench and the macro model that the kit lacks |
| `model/` | the bit-exact reference model, its tests, the loop analysis and the rate word bounds |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), and the 1.2 GHz speed grade's (`func_1g2.sdc`), which the flow takes |
| `flow/` | floorplan, scan, spare cells, power grid, placement, clock tree, routing, ECO, hold fix, finishing, views, the timing as sign-off reads it, the revision flip and the speed grade study, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits of both grades, their sign-off configurations, the pending list and the own target checks |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, register file unit test, revision flip, views readback, mutant proofs, the bench at other clock periods, the bad inputs of the clock slew and SLVT share checks) |
| `doc/` | the plan (specification), the interface note, the integration notes, the design review and the release history |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` installs what it needs and calls it), in two lanes side by side: sign-off's lock, design, bench, coverage and mutant checks under `quesnel_afc_1g2` in one; in the other the testbench from random start states, the pilot loop probe at both periods and the register file unit test with its bad copies, the reference model's tests and the check of `design_1g2.json`, synthesis and the flow through placement at 833 ps (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF under `quesnel_afc_1g2`, the floorplan, spare-cell, revision-pair, synchronizer (all 40 pairs) and scan check, and sign-off's lock, design and bench under `quesnel_afc` |
| `make place` | synthesis and the layout through placement, spare cells included |
| `make finish` | the back end to the final database and GDS, with the hold fix on sign-off's reading |
| `make flow-timing`, `make flow-timing-1000` | the final DEF extracted and timed as sign-off reads it, one scene a session, at 833 and at 1,000 ps; fails on negative setup or hold under 5 ps |
| `make clock-slew`, `make clock-slew-bad` | every pin of every clock tree in both modes at SS, TT and FF on the final DEF, failing over 170 ps; and the same check on a copy with one tree buffer weakened, which must fail |
| `make views`, `make views-check` | the hand-off views with both grades' constraints, and their readback against flat timing at both periods |
| `make revision-flip` | a metal-only change of revision bit 0 rehearsed on the final database, with its comparison and equivalence |
| `make bench-periods` | sign-off's twelve bench runs at `clk_core` 0.833 ns and with `clk_adc` at both steering ends at both `clk_core` periods, each judged by sign-off's bench check (`make bench-core-0833` runs the first) |
| `make design_1g2.json`, `make design-1g2-check` | the speed grade's design description generated from `design.json`, and a check that the committed copy is current |
| `make cell-targets-bad` | the SLVT share check on a copy with 34.5% of the cells on SLVT, which must fail |
| `make floorplan-check-final` | the floorplan check on the final database, where every synchronizer pair is held to 5 um |
| `make speed-place`, `make speed-paths` | the netlist placed with `clk_core` at 833 ps, and its ends sorted into classes at 833 and 1,000 ps, with SLVT swapped in memory at given margins (`SPEED_PATHS_DB` may name a placed database or a final DEF) |
| `make signoff` | the whole flow from a clean checkout to GDS, sign-off at both grades (`quesnel_afc_1g2` and `quesnel_afc`) beside every own check (clock and cell targets with the skew schedule, the SLVT share, spares and hold-buffer breakdown, clock slew, four-state reset, scan shift, views at both periods, random-start resets, pilot loop probe, register file unit test, mutant proofs, revision flip, the bench at other clock periods, the final floorplan check), then the flow's final timing against each grade's sign-off in every scene, failing beyond 2 ps |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
