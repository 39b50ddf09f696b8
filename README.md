# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 at
1.0 GHz with 16 `fakeram_256x64` symbol buffer banks and 4 `fakeram7_128x64` pilot stores.

<img src="doc/layout.png" width="320" alt="routed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed design of run 14, from `make picture`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from run 14 in `runs/`: `make signoff`
from an empty build folder on commit 8e04f7b. The commits after 8e04f7b change only documents,
the run records, the emptied `signoff/pending` and `runs/signoff.csv`, which that run wrote, so
the release builds the same results. The sign-off command ended
**SIGNOFF PASS quesnel_afc: 28 passed** in the functional and shift modes at the SS, TT and FF corners, and every own
check of `make signoff` passed. `signoff/pending` lists nothing.

| Target | Required | Measured (run 14) | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +37.1 ps at SS, +250.9 ps at TT, +300.5 ps at FF | met |
| hold at SS, TT and FF, both modes | >= 0 ps | +25.0, +20.4, +12.7 ps | met |
| uncertainties | 30 / 100 / 100 / 300 ps setup, 8 ps hold | in the SDC, checked by sign-off | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 244.4 to 335.6 ps (early and late with derates) | met |
| insertion at east port registers | 280 to 320 ps | 301.3 to 306.4 ps nominal, spread 5.1 ps | met (read on nominal arrivals, see below) |
| unscheduled skew | 80 ps | 78.6 ps with derates (25.6 nominal) | met |
| macros clocked early (plan) | 30 to 40 ps | 32.2 to 37.8 ps | met |
| hold buffers | under 10% of cell area | 6.55% (8,630 buffers, 727.0 um2) | met |
| SLVT cells | at most 28% | 0% | met |
| static IR drop per rail | 2% | 0.61% (4.3 mV) | met (SRAM power as specified, typical-only SRAM views: estimate) |
| signals | M1 to M7 | M2 to M7 | met |
| outline | up to 1.3:1, 54% starting utilization, die at most 43,700 um2 | die 208.44 x 209.52 um (43,672 um2), core 1.005:1, 56.8% final | met |
| throughput | burst_cycles <= 576, frame_cycles <= 2,373 | 576, 2,310 | met |
| pilot loop latency | 30 cycles | 27 cycles (probe in every burst of every bench run) | met |
| rate word swing (plan) | step 4 ppm, excursion 10 ppm in acquisition, 10 ppm in tracking | acquisition: step 0.66 ppm, excursion 5.27 ppm; tracking: step 0.05 ppm, excursion 2.27 ppm (testbench) | met |
| cells | about 50,000 planned | 61,008 synthesized at N = 4 (planned size corrected, run 01) | corrected |
| routing and DRC | no marker | 0 router, 0 deck markers beyond a stock block's | met |
| testbench, coverage, mutants | bench passes, 90% lines and branches, 26/30 and 14/20 | 12 runs pass, 99.8% and 99.9%, 27/30 and 18/20 | met |
| equivalence, crossings, LVS | pass | pass | met |

The east port window is read on nominal arrivals at SS. With the 5% derates the registers' early
arrivals reach down to 271.7 ps and their late ones up to 321.7 ps. The plan (section Clocks)
derives why nominal is the right reading: the FFT block sees the same on-die variation, and the
port budgets already charge it. Read on derated arrivals, no tree of this depth could meet the
window, since one pin's early and late arrivals lie 15% apart.

Closed in this release:

- The SRAM clock leads are sized on extracted wires in the ECO and read again after rerouting,
  and the east port branch is centred on the flop mean.
- The rate loop waits for 15 settled prefix estimates instead of 8 and its gain resets to 16
  instead of 32 (the one RTL change since freeze, review row R1), which brings the rate word's
  acquisition excursion from 47 ppm to 6.6 ppm in the model.
- The testbench times the pilot loop in every burst, checks the rate word's step and excursion,
  and covers each reset alone, together, at its minimum length, from random start states, in each
  cycle of the FIFO and bridge transfers and with an access in the first cycle after it.
- Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode), the skew
  schedule and the hold-buffer breakdown are built by make; the integration notes are in
  `doc/integration.rst`.

Open:

- Mutant survivors 20, 23 and 92 have neither a killing test nor a proof of equality at the ports
  (reasons in the design review, section Surviving mutants). 5 and 107 are proved equal by SBY.
- The unscheduled skew has 1.4 ps of margin. It is set by one two-flop leaf 11 ps early and the
  register file's gated branch 14.6 ps late (run 14 record).
- The Liberty models cannot credit the clock path shared with the reference register, so outputs
  read 8 to 32 ps worse than flat timing, and the reset ports read better (integration notes).
- All timing and power that touch an SRAM are estimates, because the SRAMs have typical views only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the top-level testbench and the macro model that the kit lacks |
| `model/` | the bit-exact reference model, its tests, the loop analysis and the rate word bounds |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, finishing and views, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits, the sign-off configuration and the own target checks |
| `tests/` | the project's own checks (four-state reset, scan shift, random-start resets, pilot loop probe, views readback, mutant proofs) |
| `doc/` | the plan (specification), the interface note, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: sign-off's lock, design, bench, coverage and mutant checks, the testbench from random start states and the pilot loop probe, the reference model's tests, synthesis and the flow through placement (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the floorplan and scan check |
| `make place` | synthesis and the layout through placement |
| `make finish` | the back end to the final database and GDS |
| `make views`, `make views-check` | the hand-off views, and their readback against flat timing |
| `make signoff` | the whole flow from a clean checkout to GDS, the full sign-off run, then every own check: clock and cell targets with the skew schedule and hold-buffer breakdown, four-state reset, scan shift, views, random-start resets, pilot loop probe and mutant proofs |

`build/` holds every result and is never committed; make rebuilds it from the committed files. A
stage runs again only when the content of its inputs changes. The tool versions and which tool
runs each step are in `tools/README.rst`.
