# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 with 16 `fakeram_256x64` symbol buffer banks
and 4 `fakeram7_128x64` pilot stores. One layout serves two speed grades, `clk_core` at 1.2 GHz
(0.833 ns) and at 1.0 GHz.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 3.1 database of run 35, from `make picture PICTURE_DEF=build/eco/backend/final/quesnel_afc.def`.

## Release 3.1

Release 3.1 is a metal-only ECO on the signed-off release 3.0 layout. It mends the pilot
correlator's result when a bin 0 starts a symbol one to three cycles after another symbol's last
pilot: that result is now unmeasured instead of measured with a wrong CPE sum, and one cycle after
the last pilot the next symbol's drift sum now clears (design review R1). The interface notes
(section Bins back, Cut symbols) settle every order of bins the FFT may send, with bounds under
which release 3.0's handling of a symbol cut by another carrier is already defined (R7). ID reads
0x0AFC0004. Nine spare cells and three revision pairs build the change, 23 nets are routed again,
no cell is added, removed, moved or resized, and no wire changes from V5 up (plan, section Release
3.1 ECO). The RTL, bench, model and test changes are patches in `eco/` that make applies to a copy,
so the committed sources still rebuild release 3.0.

**Release 3.1 is signed off at both grades, and release 3.0 with it.** Run 35 (`make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 7872a0a, empty build folder, 204 minutes) rebuilt
release 3.0 to the byte (its final DEF's MD5 equals run 33's), made the ECO on it and ended
**SIGNOFF PASS quesnel_afc_1g2_eco: 29 passed** and **SIGNOFF PASS quesnel_afc_eco: 29 passed**
(not applicable: antenna, rebuilt, levels, faults, record), beside **SIGNOFF PASS quesnel_afc_1g2:
28 passed** and **SIGNOFF PASS quesnel_afc: 28 passed** for release 3.0. The flow's final timing
equals sign-off's to 0.1 ps in all twelve figures of each of the four. Every own check passed on
both databases but one: the ECO netlist is proved equal to the patched RTL and refuted against
release 3.0's RTL, but against release 3.0's RTL with only the revision raised to 0x04 the
equivalence check gave no answer within its 20 minutes (exit 2), so that refutation fails and
`make signoff` ended "make signoff: FAILED" on it alone (see Open). Release 3.1 is commit 7872a0a;
the commits after it bring only documents, run records, the picture, `runs/signoff.csv`, which run
35 wrote, and the pending list's row key. The figures below are run 35's (record: Run 35, release
3.1 signed off at both grades; the trials before it are Run 34).

| Target | Required | 1.2 GHz (`quesnel_afc_1g2_eco`) | 1.0 GHz (`quesnel_afc_eco`) | State |
|---|---|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, 5% OCV | 1.2 GHz and 1.0 GHz | setup +19.6 ps at SS, +129.8 at TT, +156.7 at FF | setup +186.6 ps at SS, +280.8 at TT, +323.7 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +17.7, +11.0, +5.6 ps | the same | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +13.9, +6.5, +5.6 ps | the same | met, margin held |
| own timing against sign-off, 12 figures a grade | within 2 ps | equal to 0.1 ps | equal to 0.1 ps | met |
| the changed ends at 833 ps | setup and hold met | setup 181.6 ps and up at SS, hold 56.0 ps and up at FF |  | met |
| metal only on the release 3.0 layout | cells added, removed, moved, resized 0; base layers, clock tree, pins frozen | 0, 0, 0, 0; 23 nets rerouted (goal 23); no wire from V5 up changed | the same | met |
| equivalence of the ECO netlist | equal to the patched RTL, refuted against release 3.0's | equal to the patched RTL (exit 0, 27 s); refuted against release 3.0 (exit 1); against release 3.0 with revision 0x04 alone no answer in 20 minutes (exit 2) |  | met; the last refutation open |
| `clk_core` insertion, east port window, flop mean, skew, schedule | as release 3.0 | 231.8 to 320.9 ps; 282.8 to 288.0 ps, spread 5.2; 290.3 ps; 70.5 ps; 0 of 14,539 outside, macros lead by 32.3 to 37.1 ps | one database | met, as release 3.0 |
| clock tree pin slew, both modes | 170 ps (own check) | 127.7 ps at SS (pilot stores' group buffer input) |  | met |
| SLVT cells, hold buffers | 28%; under 10% | 383 of 68,968 (0.56%); 1,749 (1.52%) |  | met |
| synchronizer pairs, spares | all 40 within 5 um; only the listed spares in use | all 40 within 1.4 um; 9 listed spares in use |  | met |
| static IR drop per rail | 2% | 0.83% (5.82 mV) | 0.69% (4.86 mV) | met (estimate) |
| power in the workload run | against the plan's 113.3 to 114.1 mW | 113.02 mW | 100.33 mW | estimate |
| testbench, twelve runs | pass at each period and at the `clk_adc` steering ends | sign-off's bench 18 of 18; `make bench-periods` on the patched copy all five settings | sign-off's bench 18 of 18 | met |
| coverage, mutants | 90%, 26/30 and 14/20 | 99.8% and 99.9%, 27/30 and 18/20, survivors 5, 20, 23, 92, 106 | the same | met |
| the held register's branches | covered | covered by the cut sequence in `backpressure` |  | met |
| pilot correlator against the port model | every result equal | `make eco-pilot-cuts`: 29 directed and 24 random cases pass; the 13 that R1 decides fail on release 3.0 |  | met |
| pilot loop latency | 30 cycles | 28 | 28 | met |
| CONTROL reset, ID | 0x0 and 0x0AFC0004 | 0x0, 0x0AFC0004 (bench) | the same | met |
| next revision in metal alone | metal only, proved | bit 0 moved: proved at 0x05, refuted at 0x04 |  | met |
| accumulator rule (plan, G5) | 40 ps on the placement with SLVT at a 30 ps margin | as release 3.0: 36.5 ps; 92.4 ps on the routed database |  | missed, pending |

Closed in this release:

- R1: the measured flag of a symbol whose CPE sum a pilot reaches one to three cycles after its
  last pilot is cleared, and the drift sum clears when the next symbol's bin 0 follows at once
  (unit bench cases `late-start-1` to `-3`, same and other carrier; the bench's cut sequence).
- R7 by the notes' bounds: the FFT streams each symbol from its bin 0 and drops no bins, so a cut
  symbol's carrier always brings a bin 0 next, which releases it unmeasured as release 3.0 already
  does. The bench's FFT model checks the bounds on every symbol, and the port model refuses traffic
  outside them. A defined result for any order was built and proved equal to its RTL, but could
  not be built in metal (run 34: -522 ps at SS, or unroutable).
- R2's bound is stated in the plan and at the held register; R4 (the plan's section Pilot
  correlator) and R5 (a unit bench of the pilot correlator with an ideal store, directed and random,
  a reset while the held register is full) are done, and the held register's branches are covered.
- Three reviews read the decision and the patch (design review rows S1 to S9, T1 to T7, U1 to U4).
- CI adds the release 3.1 model tests and unit bench, and sign-off's lock, design and bench under
  both ECO configurations, in a third lane (11 steps in 14.8 minutes in a rehearsal with an empty
  HOME, commit 520e6fe).

Open:

- The refutation of the ECO netlist against release 3.0's RTL with only the revision raised
  (which would show by proof that more than ID changed) gave no answer within the equivalence
  check's 20 minutes (exit 2, run 35); the difference needs a pilot one to three cycles after a
  last pilot, deep in the sequence. It is a listed miss of `make eco-equivalence`. The change of
  function is shown by the unit bench instead (the 13 cases that R1 decides fail on release 3.0's
  RTL and pass on the patched one) and by the bench's cut sequence, which fails on release 3.0.
- R3 and R6 stay: the held register is kept, since outcome 4 keeps the ended symbol's store valid,
  and its gate's enable is release 3.0's.
- A result released one cycle after a measured result costs that result's drift angle in the
  estimator (design review S4); after the discard window only a bin 0 that releases a cut symbol
  without starting another, in the cycle after a last pilot, does that. A second pilot slot is a
  base-layer change.
- When the discard window ends between a burst-less bin 0 and its bin 1,016, that bin releases a
  burst pushed meanwhile (U3, as release 3.0); the notes state it.
- As in release 3.0: the accumulator placement rule (pending row `accumulator_rule`), the east port
  registers 2.8 ps above their floor, the bench's shared random stream in the timing run, X1,
  mutant survivors 20, 23 and 92, CRPR in the Liberty views, the SRAM estimates, V2, V4 and V15.

## Rebuilding a release

Each release rebuilds from its commit with `make signoff` from an empty build folder:

| Release | Commit | Signed off by | `make signoff` builds |
|---|---|---|---|
| 3.1 | 7872a0a | run 35 | release 3.0, then the release 3.1 ECO on it, each signed off at both grades |
| 3.0 | 966658a | run 33 | release 3.0, signed off at both grades |
| 2.2 | f454aec | run 31 | release 2.2 |
| 2.1 | b9aa0e7 | run 28 | release 2.0, then the release 2.1 ECO on it |
| 2.0 | 6841006 | run 26 | release 2.0 |
| 1.2 | 0f08044 | run 19, built from c29daf0 | release 1.1, then the release 1.2 ECO on it |
| 1.1 | 4cc547f | run 17, built from 53bd3c9 | release 1.1 |
| 1.0 | fbe897a | run 14, built from 8e04f7b | release 1.0 |

The README sections of releases 1.0 to 3.0 are kept as they were written in the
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
| `signoff/` | the locked limits of both grades, the sign-off configurations of release 3.0 and of the release 3.1 ECO at both grades, the pending list and the own target checks |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, register file unit test, the pilot correlator's unit bench, revision flip, views readback, mutant proofs, the bench at other clock periods, the bad inputs of the clock slew and SLVT share checks) |
| `eco/` | release 3.1: the patches to the RTL, bench, model and tests that make applies to a copy, the ECO stage on the release 3.0 database with its spare list and the MD5 of the database it expects, and its make rules |
| `doc/` | the plan (specification), the interface note, the integration notes, the design review and the release history |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` installs what it needs and calls it), in three lanes side by side: sign-off's lock, design, bench, coverage and mutant checks under `quesnel_afc_1g2` in one; in the second the testbench from random start states, the pilot loop probe at both periods and the register file unit test with its bad copies, the reference model's tests and the check of `design_1g2.json`, synthesis and the flow through placement at 833 ps (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF under `quesnel_afc_1g2`, the floorplan, spare-cell, revision-pair, synchronizer (all 40 pairs) and scan check, then sign-off's lock, design and bench of release 3.1 under `quesnel_afc_1g2_eco`; in the third release 3.1's model tests and the pilot correlator's unit bench, sign-off's lock, design and bench under `quesnel_afc_eco`, and under `quesnel_afc` |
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
| `make eco-src`, `make eco-timing`, `make eco-own-checks`, `make eco-equivalence`, `make eco-pilot-cuts` | release 3.1: the patched copy of the sources, the ECO on the release 3.0 database to its final views and timing at both periods, every own check on it, the equivalence of its netlist with the patched RTL (and its refutation against release 3.0's), and the pilot correlator's unit bench on the patched RTL and on release 3.0's |
| `make signoff` | the whole flow from a clean checkout to GDS and the release 3.1 ECO on it; release 3.0 signed off at both grades (`quesnel_afc_1g2` and `quesnel_afc`) beside every own check (clock and cell targets with the skew schedule, the SLVT share, spares and hold-buffer breakdown, clock slew, four-state reset, scan shift, views at both periods, random-start resets, pilot loop probe, register file unit test, mutant proofs, revision flip, the bench at other clock periods, the final floorplan check), then the ECO at both grades (`quesnel_afc_1g2_eco` and `quesnel_afc_eco`) beside the same checks on its database and patched sources, the pilot correlator's unit bench and the ECO's equivalence, and last the flow's final timing against each of the four sign-offs in every scene, failing beyond 2 ps |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
