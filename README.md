# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 at
1.0 GHz with 16 `fakeram_256x64` symbol buffer banks and 4 `fakeram7_128x64` pilot stores.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed release 2.1 database of run 28, from `make picture PICTURE_DEF=build/eco/backend/final/quesnel_afc.def`.

## Earlier releases

Releases 1.0 to 2.1 each had a section here while they were current. Those sections are kept as
they were written in the [Quesnel-AFC release history](doc/history.rst), one for each release. A
release rebuilds from its commit with `make signoff` from an empty build folder.

| Release | Commit | Signed off by | What changed |
|---|---|---|---|
| 2.1 | b9aa0e7 | run 28 | CONTROL resets to 0 and ID reads 0x0AFC0003, made in metal alone on the release 2.0 layout |
| 2.0 | 6841006 | run 26 | new base layout in the release 1.1 outline, with the ERRORS c clear in the source, a revision field and spare cells |
| 1.2 | 0f08044 | run 19, built from c29daf0 | ERRORS c clear, added by an ECO of 167 cells on the release 1.1 database |
| 1.1 | 4cc547f | run 17, built from 53bd3c9 | most of release 1.0's hold-buffer area taken back and a wider skew margin, with the RTL unchanged |
| 1.0 | fbe897a | run 14, built from 8e04f7b | first release |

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
