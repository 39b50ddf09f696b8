# Quesnel-AFC

Quesnel-AFC is the four-carrier OFDM Doppler tracker of a LEO user-terminal modem. It regroups
each downlink carrier into 1,152-sample symbols, rotates each symbol by its carrier's frequency
correction on the way to the FFT block, measures the residual offset from the cyclic prefix and
from the pilots that the FFT returns, and closes one frequency loop per carrier and a
sampling-rate loop for the clock synthesizer. It is one flat block, `quesnel_afc`, in ASAP7 at
1.0 GHz with 16 `fakeram_256x64` symbol buffer banks and 4 `fakeram7_128x64` pilot stores.

<img src="doc/layout.png" width="320" alt="placed quesnel_afc: the 4x4 bank array on the south edge, the pilot stores in the north-east corner">

The picture is the routed design (run 11), from `make picture`.

## Status

The figures below come from run 11 in `runs/` (`make signoff` on commit aeedb77, RTL frozen at
475d1f0), which ended **SIGNOFF PASS** in the functional and shift modes at the SS, TT and FF
corners. The own checks meet every target of the specification and miss one aim of the plan by
0.3 ps (the macro clock lead below), which is listed in `signoff/pending`. The block is therefore
not yet released as signed off with every plan aim met.

| Target | Required | Measured (run 11) | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +31.3 ps at SS, +288.5 ps at FF | met |
| hold at SS, TT and FF, both modes | >= 0 ps | +32.3, +22.2, +12.9 ps | met |
| uncertainties | 30 / 100 / 100 / 300 ps setup, 8 ps hold | in the SDC, checked by sign-off | met |
| clk_core insertion at every flop and macro | 200 to 350 ps | 238.8 to 330.7 ps | met |
| insertion at east port registers | 280 to 320 ps | 289.5 to 292.2 ps nominal, spread 2.8 ps | met |
| unscheduled skew | 80 ps | 76.6 ps with derates (24.4 nominal) | met |
| macros clocked early (plan) | 30 to 40 ps | 29.7 to 36.5 ps | open, 0.3 ps short on pilot store c0 |
| hold buffers | under 10% of cell area | 6.10% | met |
| SLVT cells | at most 28% | 0% | met |
| static IR drop per rail | 2% | 0.95% | met (macro power as specified, SRAM views typical only: estimate) |
| signals | M1 to M7 | M2 to M7 | met |
| outline | up to 1.3:1, 54% starting utilization | 204.1 x 205.2 um core, 1.005:1, 56.6% final | met |
| throughput | burst_cycles <= 576, frame_cycles <= 2,373 | 576, 2,310 | met |
| cells | about 50,000 planned | 60,737 synthesized at N = 4 (planned size corrected, run 01) | corrected |
| routing and DRC | no marker | 0 router, 0 deck markers beyond a stock block's | met |
| testbench, coverage, mutants | bench passes, 90% lines and branches, 26/30 and 14/20 | 12 runs pass, 99.8% and 99.9%, 27/30 and 16/20 | met |
| equivalence, crossings, LVS | pass | pass | met |

Closed: the full-size RTL, reference model, testbench, constraints, layout to GDS, and sign-off.
Open: the macro clock lead of pilot store c0, the survivors listed in run 11's mutant notes
(three of them argued unobservable at the ports, not proved), and the hand-off views (LEF,
Liberty, SPEF) in the Makefile, which are not written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers hold every kit cell |
| `tb/` | the top-level testbench and the macro model that the kit lacks |
| `model/` | the bit-exact reference model, its tests and the loop analysis |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | floorplan, scan, power grid, placement and later layout stages, as OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the locked limits and the sign-off configuration |
| `tests/` | the project's own checks (four-state reset, scan shift) and their inputs |
| `doc/` | the plan (specification), the interface note and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: sign-off's lock, design and bench checks, the reference model's tests, synthesis and the flow through placement (failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the floorplan and scan check |
| `make place` | synthesis and the layout through placement |
| `make four-state`, `make scan-shift` | the own checks: no unknown control output after reset (RTL and netlist), and a shift through all eight chains |
| `make signoff` | the whole flow from a clean checkout to GDS and the full sign-off run |

`build/` holds every result and is never committed; make rebuilds it from the committed files.
The tool versions and which tool runs each step are in `tools/README.rst`.
