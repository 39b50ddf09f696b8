# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 at
1.0 GHz with 16 `fakeram_256x64` symbol buffer banks and 4 `fakeram7_128x64` pilot stores.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 2.1 database of run 28, from `make picture PICTURE_DEF=build/eco/backend/final/quesnel_afc.def`.

## Release 2.1

Release 2.1 is a metal-only ECO on the release 2.0 layout. CONTROL resets to 0x0 instead of 0x7,
so that no loop acts on the reset gains before firmware has written GAINS and RATE, and a reset of
`rst_core_n` alone leaves every loop off until firmware enables it again. ID reads 0x0AFC0003. Each
`loop_enable` register's old next state is ANDed with the core reset's inactive level by a spare
inverter and a spare NOR2, and revision bit 0 moves to the other cell of its tie pair. No cell is
added, removed, moved or resized, and the base layers, M7 to M9 and V6 to V9 stay as they are
(Quesnel-AFC plan, section Release 2.1 ECO). The RTL, bench, model and unit-test changes are
patches in `eco/` that make applies to copies, so `rtl/`, `constraints/` and `flow/` still
rebuild release 2.0.

**Releases 2.1 and 2.0 are signed off.** Run 28 (`make signoff ECO_SIGNOFF_ARGS=--record` in a
clean clone of commit b9aa0e7, empty build folder, 100 minutes) rebuilt release 2.0, byte for byte
the DEF of run 26, made the ECO on it, and ended **SIGNOFF PASS quesnel_afc: 29 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults) and **SIGNOFF PASS quesnel_afc_eco: 29
passed** (not applicable: antenna, rebuilt, levels, faults, record), with every own check of both
releases passing ("make signoff: sign-off and own checks passed on both releases"). The lock check
compared the limits with the locked copy in both. Release 2.1 is commit b9aa0e7; later commits
bring only the documents, the run records, the picture, `runs/signoff.csv`, which run 28 wrote,
and a variable's name in a test makefile. The figures below are run 28's; `runs/` holds its record (Run 28: releases 2.0 and 2.1
signed off in one run) and that of the trials before it (Run 27: release 2.1 ECO trials).

| Target | Required | Run 26 (release 2.0) | Run 28 (release 2.1) | State |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF | setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +19.5, +13.7, +6.0 ps | +18.5, +13.6, +6.0 ps | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +15.6, +10.2, +6.0 ps | +15.6, +9.9, +6.0 ps | met, margin held |
| own timing against sign-off, 12 figures | within 2 ps | flow's final timing equal to 0.1 ps | ECO stage's timing equal to 0.1 ps | met |
| changed ends: three D inputs, paths through the reset net | setup >= 0, hold >= 5 ps in every scene | D inputs setup 409.3 at SS, hold 60.2 at FF; reset net 234.6 and 115.7 | D inputs setup 325.4 at SS, hold 84.0 at FF; reset net 211.1 and 126.9 | met |
| CONTROL reset, ID | 0x0 and 0x0AFC0003 from release 2.1 | 0x7, 0x0AFC0002 | 0x0, 0x0AFC0003 (bench; netlist proved equal to the patched RTL, refuted against release 2.0's) | met |
| cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 | met |
| nets rerouted | at most 13 (plan) | | 13 | met |
| frozen: ports, pins, pin order, outline, base layers, clock tree, M7 to M9, V6 to V9 | unchanged | | 13 of 13 items unchanged | met |
| spares used | from the spares alone | | 6 cells in 2 groups: 2 INVx1 and 2 NOR2x1 of `spare_regs_03`, 1 of each of `spare_estimator_04` | |
| spares left by unit | | 1,102 in 86 groups | 1,096: regs 48 of 52 (group 03 has no inverter or NOR2 left), estimator 141 of 143; prefix 364, pilot 156, derotator 143, buffer 91, input 88, FFT port 65 untouched | |
| clk_core insertion at every flop and macro | 200 to 350 ps | 250.7 to 336.1 ps | 250.7 to 336.1 ps | met |
| insertion at east port registers | 280 to 320 ps | 308.6 to 313.2 ps nominal, spread 4.7 | the same | met (nominal) |
| unscheduled skew | 80 ps (plan aims at 50) | 66.0 ps with derates (14.3 nominal) | 66.0 ps (14.3) | met; aim met nominally, missed with derates |
| clk_adc and clk_reg sinks in the schedule | each within its bound | 1,958 sinks, 0 outside | the same | met |
| worst clock pin slew at the registers | 60 ps at TT (sign-off) | 47.4 ps | 47.4 ps | met at TT |
| hold buffers | under 10% of cell area, spares included (aim 4%) | 2,060, 192.7 um2, 1.80% | the same | met, aim met |
| SLVT cells | at most 28% | 0% | 0% | met |
| static IR drop per rail | 2% | 0.59% (4.10 mV) | 0.59% (4.10 mV) | met (estimate) |
| power in the workload run | | 100.18 mW | 100.18 mW | estimate |
| outline | die at most 43,700 um2 | 208.44 x 209.52 um (43,672 um2) | unchanged | met |
| cells | | 67,412 final, 10,693.9 um2 | 67,412, 10,693.9 um2 | |
| throughput | burst 576, frame 2,373 cycles | 576, 2,310 | 576, 2,310 | met |
| pilot loop latency | 30 cycles | 27 | 27 | met |
| testbench, coverage, mutants | bench passes, 90%, 26/30 and 14/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | 12 runs of the patched bench, 99.8% and 99.9%, 27/30 and 18/20, the same survivors | met |
| equivalence, crossings, DRC, LVS | pass | pass | pass (DRC 0 beyond a stock block's) | met |
| next revision in metal alone | metal only, proved | bit 0 moved: proved at 0x03, refuted at 0x02 | bits 0 to 2 moved for 0x04: only their nets changed, proved at 0x04, refuted at 0x03 | met |

Closed in this release:

- CONTROL resets to 0 and ID reads 0x0AFC0003, made from spares in metal alone on the signed-off
  release 2.0 database. The ECO stage finds the registers, their next-state gates, the core reset
  net, the spares (by distance) and the revision pair by query, holds every neighbouring wire
  while it routes the 13 touched nets, and fails if any other cell or wire changed or if the
  release 2.0 database is not run 26's (by MD5).
- The ECO stage's own timing reads the layout as sign-off does and equals it in all twelve
  figures, which closes review row V7 for this stage. It also reports the changed ends in every
  scene.
- The floorplan check reads the list of used spares from `eco/` and passes on the ECO's database;
  it fails without the list and on a moved or removed group.
- The bench, model and register file unit test expect CONTROL 0 and ID 0x0AFC0003, enable the
  loops by a CONTROL write after each reset, and check that a core reset alone leaves the loops
  off over 18 bursts until CONTROL is written. The patched bench failed on the release 2.0 RTL
  at each new check. Coverage and mutants on the patched copy found no new survivor.
- The interface notes give CONTROL's and ID's values by release, and their framing table says
  that while a held symbol keeps the buffer full every mark counts as a drop and nothing else is
  counted; the errors run checks nine such marks and failed on two RTL copies that count them
  otherwise.
- A fresh review of the plan added rows X1 to X9 to the design review.
- CI runs the release 2.1 bench on the patched copy (8 steps in 10.9 minutes in a rehearsal).

Open:

- A CONTROL write still in flight when `rst_core_n` is asserted is performed after the reset, as
  every write is, so the loops would then act on the reset gains. This is stated for firmware
  (review row X1) and left to the next base; no bench run sends a CONTROL write across the reset.
- Group `spare_regs_03` has no inverter or NOR2 left, and the register file's other groups lie 27
  to 39 um from its control registers.
- Everything open in release 2.0 below stays open, except the framing table and row V7 for the
  ECO stage.
- The sections of releases 1.0 to 2.0 gave the skew aim as 70 ps, which has no source: the plan
  aims at 50 ps. The release 2.0 table and text now say so; the older sections are left as they
  were written.

Release 2.1 rebuilds from its commit: `git checkout b9aa0e7 && make signoff` builds release 2.0,
the ECO on it and both sign-offs. Release 2.0 rebuilds from 6841006 as before, and also as the
first part of release 2.1's `make signoff`.

## Release 2.0

The section below is as release 2.0 left it, but for the skew aim; its picture was of run 26's database.

Release 2.0 is a new base layout in the release 1.1 outline. The ERRORS c clear of release 1.2
is now part of the RTL, testbench and model, ID reads 0x0AFC0002 with its low byte from a
revision field of tie-cell pairs that a metal-only change can reconnect, and 86 groups of spare
cells stand in every unit's region (Quesnel-AFC plan, section Release 2.0). The flow's last hold
repair and its final timing read the layout as sign-off does, and the clock trees were rebuilt
where runs 17 and 19 left findings open.

**Release 2.0 is signed off.** Run 26 (`make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 6841006, empty build folder, 92 minutes) ended **SIGNOFF PASS quesnel_afc: 27 passed**
(not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), and every own check of
`make signoff` passed ("make signoff: sign-off and own checks passed"). The flow's twelve final
timing figures equal sign-off's to 0.1 ps. Release 2.0 is commit 6841006, which run 26 built.
Later commits change no result: they add the clock slew report (`make clock-slew`), run CI in two
lanes, correct a comment in the ECO stage, and bring the documents, run records, picture and
`runs/signoff.csv` (which run 26 wrote). The figures below are run 26's unless a column says
otherwise; `runs/` holds its record (Run 26: release 2.0 sign-off) and the trace and trials that
led to it (Run 25: clock pin slew, traced and tried). The first attempt, run 24 on commit
08de456, failed sign-off's clock pin slew at TT (77.1 ps at 45 pins); its causes and fixes are in
the plan, sections Clock pin slew and Synchronizer placement.
Releases 1.2, 1.1 and 1.0 stand as they were signed off.

| Target | Required | Run 19 (release 1.2, its base database) | Run 26 (release 2.0) | State |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF | setup +40.3 ps at SS, +237.3 at TT, +310.6 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps, flow margin 5 ps | +3.3, +5.1, +7.7 ps | +19.5, +13.7, +6.0 ps | met, margin held |
| hold in shift at SS, TT and FF | >= 0 ps, flow margin 5 ps | +8.0, +7.7, +7.7 ps | +15.6, +10.2, +6.0 ps | met, margin held |
| flow's final timing against sign-off, 12 figures | within 2 ps | layout tool read SS hold 14.6 ps, sign-off 3.3 | equal to 0.1 ps in all 12 (layout tool's own reading beside it: SS hold 23.1) | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 245.7 to 338.4 ps | 250.7 to 336.1 ps | met |
| insertion at east port registers | 280 to 320 ps | 306.5 to 311.7 ps nominal, spread 5.2 | 308.6 to 313.2 ps nominal, spread 4.7 | met (nominal) |
| unscheduled skew | 80 ps (plan aims at 50) | 72.2 ps with derates (18.3 nominal) | 66.0 ps with derates (14.3 nominal) | met; aim met nominally, missed with derates |
| clk_adc and clk_reg sinks in the schedule | each within its bound | not listed | 1,958 sinks, 0 outside | met |
| macros clocked early (plan) | 30 to 40 ps | 32.9 to 37.8 ps | 33.6 to 38.8 ps | met |
| worst clock pin slew, SS, TT, FF | 60 ps at TT at the registers (sign-off) | registers and macros 81.9, 57.9, 47.6 ps | registers 67.6, 47.4 (sign-off), 40.5 ps; macros 76.0, 47.9, 33.3 ps (run 24: 77.1 at TT) | met at TT |
| synchronizer stages apart (plan) | beside each other | not read | 5 pairs within 0.8 um; 2 `clk_core` pairs 37.9 and 88.2 um | open for the 2 |
| hold buffers | under 10% of cell area, spares included (aim 4%) | 1,862, 177.9 um2, 1.69% | 2,060, 192.7 um2, 1.80% | met, aim met |
| crossing and reset-input hold buffers (shift) | as few as the clocks allow | 48 | 16 | |
| SLVT cells | at most 28% | 0% | 0% | met |
| static IR drop per rail | 2% | 0.78% (5.46 mV) | 0.59% (4.10 mV) | met (estimate) |
| power in the workload run | | 99.93 mW | 100.18 mW, of which clock network 3.8 mW | estimate |
| outline | die at most 43,700 um2 | 208.44 x 209.52 um (43,672 um2) | unchanged | met |
| cells at synthesis | | 61,028 | 61,125 (14,090 registers; 61,105 as sign-off counts) | |
| cells placed, spares apart | | 66,269 final | 64,352 placed with 1,102 spares; 67,412 final, 10,693.9 um2 | |
| spare cells | 1 to 2% of cell area, every unit | none | 86 groups, 1,102 cells, 143.4 um2, 1.36% | met |
| utilization with and without spares | | 55.4% | 55.8% and 55.5% | |
| throughput | burst 576, frame 2,373 cycles | 576, 2,310 | 576, 2,310 | met |
| pilot loop latency | 30 cycles | 27 | 27 | met |
| testbench, coverage, mutants | bench passes, 90%, 26/30 and 14/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | met |
| equivalence, crossings, DRC, LVS | pass | pass | pass (DRC 0 beyond a stock block's, router 0) | met |
| revision changed in metal alone | metal only, proved | no field | bit 0 flipped: only its M2 changes (1.620 to 1.458 um), proved at 0x03, refuted at 0x02 | met |

The slew row reads the clock slew report (`make clock-slew`) on the final DEF with sign-off's
parasitics, but for sign-off's own TT register figure, `clock_slew_ps` 47.397 ps, which the report
reads as 47.3. Sign-off holds only the register clock pins, and only at TT.

Closed in this release:

- ERRORS c clear in the RTL, testbench and model, with a bench run that writes ERRORS across
  `rst_core_n` in mid-transfer (review row E8), walking-one writes over all 32 bits for every
  carrier (E13), and a register file unit test that tells "clear wins" from "event wins and the
  count restarts at 1" and fails on both wrong copies (E9). Coverage and mutants were run again
  on the new RTL: 99.8% of lines, 99.9% of branches, 27/30 and 18/20 with the same survivors as
  release 1.1, so no new survivor.
- ID 0x0AFC0002 from a revision field of eight abutted TIEHI/TIELO pairs next to their reader
  (E10). make signoff rehearses a metal-only change of bit 0 on the final database: only that
  net's wire changes, no cell or other net moves, and the flipped netlist proves equal to the
  RTL at 0x03 and is refuted against 0x02.
- 86 spare groups (inverters, NAND2, NOR2, AOI22, OAI22, XOR2, BUFx2, scan flops, each tied by
  its TIELO) through every unit's region in proportion to its logic; the floorplan check counts
  them and fails on a moved or removed group and on a split revision pair.
- The flow's last hold repair and final timing read the layout as sign-off does, and make signoff
  sets the flow's twelve figures beside sign-off's, failing beyond 2 ps (plan, section Timing as
  sign-off reads it). The worst hold is at least 5 ps in every scene (6.0 ps at FF).
- The east port branch has two feed buffers and no BUFx2, the shift-mode delays of `clk_adc` and
  `clk_reg` follow their crossing registers (crossing and reset-input hold buffers 48 to 16, H3),
  and the skew schedule lists every `clk_adc` and `clk_reg` sink with its bound (H4).
- Clock pin slew at TT: run 24's 77.1 ps at 45 pins was traced to a `clk_adc` synchronizer's
  first stage placed 193 um from its second and to a clock gate that the ECO stage had sized down
  for arrival alone. The placement step now sets first stages outside `clk_core` beside their
  second stages, the ECO stage sizes clock cells within a slew bound, and the floorplan check
  holds those pairs within 5 um (it failed on run 24's placement). Run 26: 47.4 ps. The worst
  clock pin slew is reported for every scene by `make clock-slew` (review rows V16, V17).
- Unscheduled skew fell to 66.0 ps with derates (14.3 ps nominal). The plan aims at 50 ps (plan, section Clocks), which the nominal figure meets; with derates the early and late arrivals alone differ by about 55 ps at a 310 ps mean, so the aim is missed there.
- Review rows V1 to V17 of the design review cover the plan's changes and run 24's findings.

Open:

- The two `clk_core` reset synchronizers, `u_core_reset_sync` and `u_adc_reset_core_sync`, keep
  88.2 and 37.9 um between their stages: moving them gave the tree builder a different tree that
  missed the insertion and east port windows (run 25, trial A). At SS they leave 716.1 and
  764.9 ps of resolution time against 782.1 ps for an abutting pair (review row V16).
- Clock slew that sign-off does not hold: the SDC sets no slew limit on clock paths. At SS the
  register and macro clock pins read 67.6 and 76.0 ps, the clock gate pins 88.8 ps, and the SRAM
  group buffers' inputs up to 163.9 ps, 14 ps more than in run 24, not traced (V11).
- The ECO stage's own repair still reads the layout tool's extraction (V7). The hold-fix stage
  checks every end on sign-off's reading; in run 26 it mended six SRAM inputs at FF in two rounds.
- Setup at SS fell from 47.3 to 40.3 ps, and the SRAM inputs took 509 hold buffers against 247.
- No check looks at whether a spare flop becomes a port budget's reference register (V4), and no
  routing blockage keeps the tracks over the revision pairs (V2).
- The `reset_phases` writes across a reset land before any event, so that run cannot see the
  clear itself. While a held symbol leaves the buffer full, the RTL counts every mark as a drop
  and no early mark, excess run or gap, which the interface notes' framing table does not state.
- Mutant survivors 20, 23 and 92 (5 and 107 are proved equal), the Liberty views' missing CRPR credit and the SRAM
  estimates stay open as in release 1.1. ASAP7's LEF has no antenna rules (V15).

Release 2.0 rebuilds from its commit: `git checkout 6841006 && make signoff`. Release 1.2 stays
buildable from its commit: `git checkout 0f08044 && make signoff` rebuilds the release 1.1
database, the ECO on it and both sign-off runs (its `eco/` files and
`signoff/quesnel_afc_eco.toml` are there). Release 1.1 is rebuilt the same way from 4cc547f and
release 1.0 from fbe897a.

## Release 1.2

The section below is as release 1.2 left it; the `eco/` files it names are at commit 0f08044.

Release 1.2 lets firmware clear a carrier's error counts by a write to ERRORS c: each count
whose byte in the written word is not zero is cleared, and the clear wins over an event in the
same cycle (Quesnel-AFC interface, section Register port). It is made as an ECO on the signed-off
release 1.1 database. The committed RTL, testbench, model, constraints and flow scripts are still
those of release 1.1, so make rebuilds that database. The RTL, bench and model changes are patches
in `eco/` that make applies to copies, and a gate-level stage (`eco/errors_clear.tcl`) adds 167
cells in free sites next to the register file and routes only the 341 nets it touches. The new
cells change the base layers, so this is not a metal-only change. The ECO has its own sign-off
configuration, `signoff/quesnel_afc_eco.toml`, with the same locked limits, a `[frozen]` table
that starts at the release 1.1 DEF, and goals derived from the patch (plan, section Release 1.2
ECO).

Release 1.2 is commit 0f08044 (later commits only name it here). The figures come from run 19 in `runs/`: `make signoff SIGNOFF_ARGS=--record` from an empty
build folder on commit c29daf0. Later commits change only documents, run records, the picture
and `runs/signoff.csv`, which that run wrote. Sign-off ended **SIGNOFF PASS quesnel_afc: 28
passed** and **SIGNOFF PASS quesnel_afc_eco: 29 passed**, and every own check passed on both
databases ("make signoff: sign-off and own checks passed"). `signoff/pending` lists nothing.

| Target | Required | Run 17 (release 1.1) | Run 19, ECO database (release 1.2) | State |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF | setup +47.3 ps at SS, +233.0 at TT, +286.0 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps | +3.3, +5.1, +7.7 ps | +3.3, +5.6, +7.7 ps | met |
| hold in shift at SS, TT and FF | >= 0 ps | +8.0, +7.7, +7.7 ps | +8.1, +8.1, +7.7 ps | met |
| patched count inputs, worst setup and hold | >= 0 ps | | setup +261.9 ps at SS, hold +54.3 ps at FF | met |
| ECO cells added, removed, moved, resized | at most 175, 0, 0, 0 | | 167, 0, 0, 0 | met |
| ECO nets rerouted | at most 341 | | 341 | met |
| ECO frozen ports, pins, pin order, outline, placement, clock tree | unchanged | | unchanged | met |
| ECO stage timing against sign-off, every scene | within 2 ps | flow read SS hold 14.6 ps, sign-off 3.3 | equal to 0.1 ps in all 12 figures | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 245.7 to 338.4 ps | 245.7 to 338.5 ps | met |
| insertion at east port registers | 280 to 320 ps | 306.5 to 311.7 ps nominal, spread 5.2 | 306.5 to 311.7 ps nominal, spread 5.2 | met (nominal) |
| unscheduled skew | 80 ps (aim 70) | 72.2 ps with derates (18.3 nominal) | 72.2 ps (18.3) | met; aim missed |
| hold buffers | under 10% of cell area (aim 4%) | 1,862, 177.9 um2, 1.69% | 1,862, 177.9 um2, 1.69% | met, aim met |
| SLVT cells | at most 28% | 0% | 0% | met |
| static IR drop per rail | 2% | 0.78% (5.46 mV) | 0.78% (5.46 mV) | met (estimate) |
| power in the workload run | | 99.93 mW | 99.93 mW | estimate |
| standard cells | | 66,269, 10,529.5 um2, 55.4% | 66,436, 10,544.1 um2, 55.4% | |
| throughput, pilot loop latency | 576, 2,373, 30 cycles | 576, 2,310, 27 | 576, 2,310, 27 | met |
| testbench, coverage, mutants | bench passes, 90%, 26/30 and 14/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | 12 runs with the ERRORS clear tests, 99.8% and 99.9%, 27/30 and 18/20 | met |
| equivalence, crossings, DRC, LVS | pass | pass | pass, the ECO netlist proved against the resynthesized patched RTL | met |

Closed in this release:

- ERRORS c clear, with its interface text, the RTL patch, bench tests within the twelve runs
  (fields alone and together, idle and saturated counts, other carriers, writes of 0 and to the
  neighbouring registers, and clears swept across events through the write's landing), and the
  model's ERRORS register with its tests.
- The ECO stage holds every other net near the patch while the router works, so no neighbour
  moves (a first trial moved five, one of them a clock leaf).
- The flow's hold reading at SS was 11 ps above sign-off's. The causes are found and given in the
  plan (section Timing of the ECO), and the ECO's own timing reads as sign-off does.
- Review rows E1 to E16 of the design review cover the change and the ECO plan.

Open:

- The bench cannot tell "clear wins" from "event wins and the count restarts at 1" from the ports.
  The proofs of sign-off tie the netlist to the patched RTL, but no RTL test separates the two.
- No bench run writes ERRORS across a reset (review row E8), and ID still reads 0x0AFC0001 in
  release 1.2 (E10).
- The frozen flow keeps its own timing reading, which differs from sign-off's by up to 11 ps.
- The open items of release 1.1 below stand.

## Release 1.1

Release 1.1 is commit 4cc547f (later commits only name it here). It takes back most of the
hold-buffer area of release 1.0 and widens the skew margin, with
the RTL, the testbench, the port budgets and the limits unchanged. Its figures come from run 17 in
`runs/`: `make signoff` from an empty build folder on commit 53bd3c9. The commits after 53bd3c9
change only documents, run records, the layout picture and `runs/signoff.csv`, which that run
wrote. The sign-off command ended **SIGNOFF PASS quesnel_afc: 28 passed** in both modes at SS, TT and FF, and every own check of `make signoff` passed ("make signoff: sign-off and own checks passed"). `signoff/pending` lists nothing.

| Target | Required | Run 14 (release 1.0) | Run 17 (release 1.1) | State |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +37.1 ps at SS, +250.9 at TT, +300.5 at FF | setup +47.3 ps at SS, +234.0 at TT, +286.2 at FF | met |
| hold in func at SS, TT and FF | >= 0 ps | +25.0, +20.4, +12.7 ps | +3.3, +5.1, +7.7 ps | met |
| hold in shift at SS, TT and FF | >= 0 ps | +25.0, +20.4, +12.7 ps | +8.0, +7.7, +7.7 ps | met |
| uncertainties | 30 / 100 / 100 / 300 ps setup, 8 ps hold | in the SDC | in the SDC, checked by sign-off | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 244.4 to 335.6 ps | 245.7 to 338.4 ps | met |
| insertion at east port registers | 280 to 320 ps | 301.3 to 306.4 ps nominal, spread 5.1 | 306.5 to 311.7 ps nominal, spread 5.2 | met (nominal, see plan section Clocks) |
| unscheduled skew | 80 ps (aim 70) | 78.6 ps with derates (25.6 nominal) | 72.2 ps with derates (18.3 nominal) | met; aim of 70 ps missed |
| macros clocked early (plan) | 30 to 40 ps | 32.2 to 37.8 ps | 32.9 to 37.8 ps | met |
| hold buffers | under 10% of cell area (aim 4%) | 8,630, 727.0 um2, 6.55% | 1,862, 177.9 um2, 1.69% | met, aim met |
| hold buffers per adc_ input | as few as the port budget allows | 17.7 | 5.6 | |
| SLVT cells | at most 28% | 0% | 0% | met |
| static IR drop per rail | 2% | 0.61% | 0.78% (5.5 mV) | met (SRAM power as specified: estimate) |
| power in the workload run | | 100.4 mW, of which cells 15.8 mW, clock network 3.5 mW | 99.9 mW, of which cells 15.4 mW, clock network 3.6 mW | estimate (typical-only SRAM views) |
| standard cells | | 73,033 placed, 11,105.6 um2, 56.8% | 66,269 placed, 10,529.5 um2, 55.4% | |
| outline | up to 1.3:1, 54% starting utilization, die at most 43,700 um2 | die 208.44 x 209.52 um (43,672 um2) | unchanged | met |
| signals | M1 to M7 | M2 to M7 | M2 to M7 | met |
| throughput | burst_cycles <= 576, frame_cycles <= 2,373 | 576, 2,310 | 576, 2,310 | met |
| pilot loop latency | 30 cycles | 27 cycles | 27 cycles | met |
| routing and DRC | no marker | 0 router, 0 deck markers beyond a stock block's | 0 router, 0 deck markers beyond a stock block's | met |
| testbench, coverage, mutants | bench passes, 90% lines and branches, 26/30 and 14/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | 12 runs, 99.8% and 99.9%, 27/30 and 18/20 | met |
| equivalence, crossings, LVS | pass | pass | pass | met |

Closed in this release:

- The `clk_adc` capture registers stand beside their pins on a hand-built branch of two buffer
  levels below the clock mux (166 ps at FF in run 14, 67 to 71 ps in run 17), and the FIFO entries hang
  on a second branch through their gates.
- In shift mode `scan_clk` into the `clk_reg` mux is delayed to the `clk_core` mean, so the
  crossings lost their padding (825 buffers in run 14, 48 in run 17).
- The scan chains are stitched again after the clock tree, leaf by leaf from the latest leaf to
  the earliest (scan-link hold buffers: 2,334 in run 14, 15 in run 17; links across leaves
  4,257 to 321 in `clk_core` and 1,580 to 71 in `clk_adc`).
- Hold is repaired once, on extracted wires in the ECO, and a trim step then removes every hold
  buffer that all corners and modes can do without (2,098 in run 17).
- The register file's gated branch moved up the tree (its flops 367.9 to 358.0 ps late against a
  flop mean of 356.2 ps, as the ECO reads them in shift mode).
- Review rows H1 to H5 of the design review cover the plan's changes.

Open:

- The unscheduled skew aim of 70 ps is missed at 72.2 ps. Three attempts were made: tighter
  tail trims (71.8 ps), gate and feeding-buffer sizing in the trims (72.4 ps), and moving gated
  branches up the tree (72.2 ps). What limits it is the spread between a pin's early and late
  arrivals: early arrivals are about 0.87 of nominal and late ones 1.05, about 55 ps at a 310 ps
  mean before any nominal spread, so 70 ps needs a nominal spread near 14 ps, against 18.3 ps. The
  latest flops sit behind clock gates (the derotator's mark gates, about 10 ps above the mean),
  whose own delay exceeds a buffer's.
- The hold of the `bin_` inputs at SS is the worst end of the design at +3.3 ps: the east port
  branch delays its middle buffer with a BUFx2 to centre the branch on the flop mean.
- Findings H3 and H4 of the design review: the shift-mode delay lines `clk_adc` up by its flop
  mean rather than by its crossing registers, and the skew schedule lists `clk_core` sinks only.
- Mutant survivors 20, 23 and 92, the Liberty views' missing CRPR credit, and the SRAM estimates
  stay open as in release 1.0.

## Release 1.0

Release 1.0 is commit fbe897a (the repository holds no tag for it). Its figures come from run 14,
`make signoff` from an empty build folder on commit 8e04f7b, and are kept in
the run record Run 14: release 1.0 sign-off from a clean build, and in the column above. It ended SIGNOFF PASS with every own check passing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the top-level testbench and the macro model that the kit lacks |
| `model/` | the bit-exact reference model, its tests, the loop analysis and the rate word bounds |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | floorplan, scan, spare cells, power grid, placement, clock tree, routing, ECO, hold fix, finishing, views, the timing as sign-off reads it and the revision flip, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits, the sign-off configuration and the own target checks |
| `eco/` | the release 2.1 ECO: its stage, changed-end report, patches to RTL, bench, model and unit test, the list of used spares and the release 2.0 DEF's MD5 |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, register file unit test, revision flip, views readback, mutant proofs) |
| `doc/` | the plan (specification), the interface note, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` installs what it needs and calls it), in two lanes side by side: sign-off's lock, design, bench, coverage and mutant checks in one; in the other the testbench from random start states, the pilot loop probe and the register file unit test with its bad copies, the reference model's tests, synthesis and the flow through placement (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan, spare-cell, revision-pair, synchronizer and scan check, and sign-off's bench on the release 2.1 patched copy |
| `make place` | synthesis and the layout through placement, spare cells included |
| `make finish` | the back end to the final database and GDS, with the hold fix on sign-off's reading |
| `make flow-timing` | the final DEF extracted and timed as sign-off reads it, one scene a session; fails on negative setup or hold under 5 ps |
| `make clock-slew` | a report, not a check: the worst clock slew at register, macro and gate clock pins and at tree buffer inputs in every scene, on the final DEF, with the nets whose register pins read over a threshold |
| `make views`, `make views-check` | the hand-off views, and their readback against flat timing |
| `make revision-flip` | a metal-only change of revision bit 0 rehearsed on the final database, with its comparison and equivalence |
| `make eco-timing`, `make eco-own-checks`, `make eco-floorplan-check`, `make eco-equivalence` | the release 2.1 ECO on the release 2.0 database with its finishing stage and timing, and its own checks |
| `make signoff` | the whole flow from a clean checkout to GDS for release 2.0 and the release 2.1 ECO on it, both sign-off runs beside every own check of both (clock and cell targets with the skew schedule, spares and hold-buffer breakdown, four-state reset, scan shift, views, random-start resets, pilot loop probe, register file unit test, mutant proofs, revision flip; for release 2.1 also the floorplan check and the ECO's equivalence), then each release's own final timing against sign-off's in every scene, failing beyond 2 ps |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
