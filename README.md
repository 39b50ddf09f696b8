# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 with 16 `fakeram_256x64` symbol buffer banks
and 4 `fakeram7_128x64` pilot stores. One layout serves two speed grades, `clk_core` at 1.2 GHz
(0.833 ns) and at 1.0 GHz.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 4.1 database of run 39, from `make picture PICTURE_DEF=build/backend/final/quesnel_afc.def`.

## Release 4.1

**Release 4.1 is signed off at both grades: `SIGNOFF PASS quesnel_afc_1g2` and `SIGNOFF PASS
quesnel_afc`** (run 39: `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit ba0b76b,
empty build folder, 186 minutes, every own check passed; record: Run 39, release 4.1). The release
is commit ba0b76b; the commits after it change documents and the tools notes, no input of the layout
or of sign-off. The figures below are run 39's.

Release 4.1 is a new base layout of release 4.0's RTL that meets the plan's accumulator rule
(plan, section What each class needs; design review G5), which release 4.0 missed. Synthesis
binds the correlation accumulators' sums 70 ps under the `clk_core` period, so that their adders
get a wider carry network; layout and sign-off time them at the full period. On the placement the
class reads +58.2 ps at SS at 833 ps with no SLVT, against +30.0 ps for release 4.0's netlist and
the 40 ps that the rule asks. A carry-select adder written in the RTL, the plan's earlier remedy,
read +3.4 ps in a trial, since synthesis built each half as a short full-adder chain, and was not
kept (plan, section Release 4.1). Function, registers (ID 0x0AFC0005), ports, outline, pins and
macro plan are release 4.0's.

| Target | Required | 1.2 GHz (`quesnel_afc_1g2`) | 1.0 GHz (`quesnel_afc`) | State |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | met |
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.2 GHz and 1.0 GHz | setup +29.4 ps at SS, +140.4 at TT, +167.4 at FF | setup +196.4 ps at SS, +297.2 at TT, +331.5 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +25.3, +15.1, +7.1 ps | the same | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +10.1, +10.2, +7.1 ps | the same | met, margin held |
| own timing against sign-off, 12 figures a grade | within 2 ps | equal to 0.0 ps | equal to 0.0 ps | met |
| accumulator rule (plan, G5) | 40 ps on the placement with SLVT at a 30 ps margin | +58.2 ps with no SLVT (release 4.0: +30.0) |  | met |
| `clk_core` insertion, east port window, flop mean, skew, schedule | plan, section Clocks | 235.5 to 326.8 ps; 286.8 to 292.4 ps, spread 5.6; 291.3 ps; 74.2 ps with derates (limit 80); 0 of 14,747 outside, macros lead by 30.6 to 35.9 ps | one database | met |
| clock tree pin slew, both modes | 170 ps (own check) | 125.7 ps at SS (a bank channel buffer input on the SRAM trunk) |  | met |
| SLVT cells, hold buffers | 28%; under 10% | 11,016 of 70,286 (15.67%); 1,721 (1.51%) |  | met |
| synchronizer pairs, spares | all 40 within 5 um; 1 to 2% of the cells | all 40 within 1.1 um; 1,154 in 90 groups (1.40%), none in use |  | met |
| static IR drop per rail | 2% | 0.80% (5.58 mV) | 0.67% (4.66 mV) | met (estimate) |
| power in the workload run | against release 4.0's 112.94 and 100.28 mW | 113.06 mW | 100.36 mW | estimate |
| testbench, twelve runs | pass at each period and at the `clk_adc` steering ends | sign-off's bench 18 of 18; gate-level 24 of 24 | sign-off's bench 18 of 18; gate-level 24 of 24; `make bench-periods` 5 of 5 settings | met |
| coverage, mutants | 90%, 26/30 and 14/20 | 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106 as in release 4.0 | the same | met |
| a loop switched off, a write met by `rst_core_n` | no change of INCREMENT c or `rate_word`; one performance | bench runs `loop_off` and `reset_write` pass at both periods; on the RTL before the mends they fail (4 and 50 errors) |  | met |
| pilot correlator against the port model | every result equal | 29 directed and 24 random cases pass; the 13 that R1 decides fail on release 3.0 |  | met |
| pilot loop latency | 30 cycles | 28 | 28 | met |
| CONTROL reset, ID | 0x0 and 0x0AFC0005 | 0x0, 0x0AFC0005 (bench) | the same | met |
| next revision in metal alone | metal only, proved | bit 0 flipped: one net routed again; proved at 0x04 (40 s) and refuted at 0x05 (2,771 s) |  | met |

Closed in release 4.1:

- The accumulator rule: the pending row `accumulator_rule` is removed, and `signoff/pending` is
  empty.
- The SLVT share's cause (runs 37 to 39): it follows whether the post-tree repair's first pass, in
  LVT and RVT alone, closes setup. Where it leaves ends short, the next pass, with SLVT allowed,
  sizes all cells together for slack and area, most of them on paths that met (plan, section SLVT
  share). Run 38's first pass closed setup (252 SLVT cells, 0.35%); run 37's left 2 ends short
  (10,532, 15.02%), and run 39's left 77 (11,016, 15.67%). Leakage in the workload run rose from
  2.62 to 2.67 mW.
- The documents: the prefix estimate's timing counted from the last word that a burst reads, a
  write taking effect at E+2 in the plan's list of period-dependent figures, and a CONTROL write in
  flight across `rst_core_n` performed before the reset or after it.
- CI: a rehearsal of `.ci/run` in a clean clone of commit 626b8d1 with an empty HOME passed its 9
  steps in 37 minutes (2,211 s), over the 20-minute aim: sign-off's RTL checks at 1.2 GHz (bench,
  coverage, mutants) take 2,210 s of it in their lane. It ran after run 39. The commits after
  626b8d1 change documents only.

Open:

- W5, W6 and W11, conditions of the bridge: the kept access needs `rst_reg_n` or a low request
  during the first `rst_core_n`; the request must stay low for two `clk_reg` edges between
  accesses (holds at every period pair that the notes allow); the copy of the held fields relies
  on the half-period bound, which sign-off's timing judges and no bench models.
- The bench's symbol data share one random stream with its per-cycle drivers, so its stimulus
  checks depend on the acknowledge cycle (design review W7, W9); the bench is locked.
- The flow cannot confine SLVT to the ends that the first repair pass leaves short: two trials
  that confined the second pass still moved 14,379 and 16,361 cells to another threshold voltage.
- As in release 4.0: R3 and R6, S4, U3, X1, mutant survivors, CRPR in the Liberty views, the SRAM
  estimates, V2, V4 and V15, and the inconclusive refutation of release 3.1's ECO netlist (run 35).


## Rebuilding a release

Each release rebuilds from its commit with `make signoff` from an empty build folder. On this branch
`make signoff` builds release 4.1:

| Release | Commit | Signed off by | `make signoff` builds |
|---|---|---|---|
| 4.1 | ba0b76b | run 39 | release 4.1, signed off at both grades |
| 4.0 | b9a8611 | run 38, built from e0c37e8 | release 4.0, signed off at both grades |
| 3.1 | 7872a0a | run 35 | release 3.0, then the release 3.1 ECO on it, each signed off at both grades |
| 3.0 | 966658a | run 33 | release 3.0, signed off at both grades |
| 2.2 | f454aec | run 31 | release 2.2 |
| 2.1 | b9aa0e7 | run 28 | release 2.0, then the release 2.1 ECO on it |
| 2.0 | 6841006 | run 26 | release 2.0 |
| 1.2 | 0f08044 | run 19, built from c29daf0 | release 1.1, then the release 1.2 ECO on it |
| 1.1 | 4cc547f | run 17, built from 53bd3c9 | release 1.1 |
| 1.0 | fbe897a | run 14, built from 8e04f7b | release 1.0 |

The README sections of releases 1.0 to 4.0 are kept as they were written in the
[Quesnel-AFC release history](doc/history.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `design.json`, `design_1g2.json` | the design description that sign-off reads at 1.0 GHz, and the same at `clk_core` 0.833 ns, generated from it by `make design_1g2.json` |
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the locked top-level testbench and the macro model that the kit lacks |
| `bench/` | the patch that makes the project's bench from the locked one (release 3.1's changes, ID 0x0AFC0005, the runs `loop_off` and `reset_write`); make applies it to a copy in `build/bench/` |
| `model/` | the bit-exact reference model, its tests, the loop analysis and the rate word bounds |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), and the 1.2 GHz speed grade's (`func_1g2.sdc`), which the flow takes |
| `flow/` | floorplan, scan, spare cells, power grid, placement, clock tree, routing, ECO, hold fix, finishing, views, the timing as sign-off reads it, the revision flip and the speed grade study, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits of both grades, the sign-off configurations of both grades, the pending list and the own target checks |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, register file unit test, the pilot correlator's unit bench, the extra bench runs against the RTL before the mends, revision flip, views readback, mutant proofs, the bench at other clock periods, the bad inputs of the clock slew and SLVT share checks) |
| `eco/` | release 3.1's ECO as it ran at commit 7872a0a: the patches to the RTL, bench, model and tests, the ECO stage on the release 3.0 database with its spare list and the MD5 of the database it expects, its make rules and its two sign-off configurations; no longer part of the build or CI |
| `doc/` | the plan (specification), the interface note, the integration notes, the design review and the release history |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` installs what it needs and calls it), in three lanes side by side: sign-off's lock, design, bench (the twelve runs and the extra two), coverage and mutant checks under `quesnel_afc_1g2` in one; in the second the testbench from random start states, the pilot loop probe at both periods, the extra bench runs at both periods and the register file unit test with its bad copies, then synthesis and the flow through placement at 833 ps (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF under `quesnel_afc_1g2`, and the floorplan, spare-cell, revision-pair, synchronizer (all 40 pairs) and scan check; in the third the reference model's tests with the check of `design_1g2.json`, the pilot correlator's unit bench, and sign-off's lock, design and bench under `quesnel_afc` |
| `make place` | synthesis and the layout through placement, spare cells included |
| `make finish` | the back end to the final database and GDS, with the hold fix on sign-off's reading |
| `make flow-timing`, `make flow-timing-1000` | the final DEF extracted and timed as sign-off reads it, one scene a session, at 833 and at 1,000 ps; fails on negative setup or hold under 5 ps |
| `make clock-slew`, `make clock-slew-bad` | every pin of every clock tree in both modes at SS, TT and FF on the final DEF, failing over 170 ps; and the same check on a copy with one tree buffer weakened, which must fail |
| `make views`, `make views-check` | the hand-off views with both grades' constraints, and their readback against flat timing at both periods |
| `make revision-flip` | a metal-only change of revision bit 0 rehearsed on the final database, with its comparison and equivalence |
| `make bench-periods` | sign-off's twelve bench runs at `clk_core` 0.833 ns and with `clk_adc` at both steering ends at both `clk_core` periods, each judged by sign-off's bench check (`make bench-core-0833` runs the first) |
| `make design_1g2.json`, `make design-1g2-check` | the speed grade's design description generated from `design.json`, and a check that the committed copy is current |
| `make cell-targets-bad` | the SLVT share check on a copy with more cells on their SLVT twins (20,423 of 70,286, 29.06%, in run 39), which must fail |
| `make floorplan-check-final` | the floorplan check on the final database, where every synchronizer pair is held to 5 um |
| `make speed-place`, `make speed-paths` | the netlist placed with `clk_core` at 833 ps, and its ends sorted into classes at 833 and 1,000 ps, with SLVT swapped in memory at given margins (`SPEED_PATHS_DB` may name a placed database or a final DEF) |
| `make bench-extra`, `make bench-extra-base` | the bench runs `loop_off` and `reset_write` at both `clk_core` periods; and both on the RTL before the mends (commit d203836, release 3.1's function with revision 0x05), where each must fail with its fault's message |
| `make pilot-cuts`, `make pilot-cuts-random`, `make pilot-cuts-base` | the pilot correlator's unit bench against the port model, directed and random, and on release 3.0's RTL (commit 966658a), where the cases that design review R1 decides must fail |
| `make signoff` | the whole flow from a clean checkout to GDS, the final database signed off at both grades (`quesnel_afc_1g2` and `quesnel_afc`) beside every own check (clock and cell targets with the skew schedule, the SLVT share, spares and hold-buffer breakdown, clock slew, four-state reset, scan shift, views at both periods, random-start resets, pilot loop probe, register file unit test, mutant proofs, revision flip, the bench at other clock periods, the final floorplan check, the pilot correlator's unit bench and the extra bench runs, each also against the RTL before its mend), and last the flow's final timing against each sign-off in every scene, failing beyond 2 ps. The comparisons with earlier RTL read it from the repository's history, which a shallow clone lacks |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
