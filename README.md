# Euphorbia-DDC slice

Euphorbia-DDC is the die-to-database comparator slice of a mask inspection
image computer. It resamples the captured transmitted and reflected images of
a mask to the rendered reference by the residual shift, classifies each
reference pixel by its Sobel gradient and Hessian determinant, and flags every
pixel whose difference exceeds the threshold of its class. It takes eight
pixels a cycle at 1.5 GHz (12 Gpixel/s) and is hardened as one flat ASAP7
macro, `ddc_slice`, with 16 SRAM macros, in a 5:1 strip.

![Placed slice: reference line buffer (west), captured line buffer around the window store (centre), class tables (east)](doc/figures/ddc_slice_layout.png)

**Status: not signed off.** The last whole sign-off run (S3, the layout of S2
rebuilt from the committed files) leaves open only the clock slew and port
skew items of `clocks`, which stand in `signoff/pending` with their figures.

## Targets and results

Figures come from sign-off run S2 (`runs/002_dense_grid.rst`) on the layout
built from commit aa89c68, unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | met: setup +11.1 ps at SS, 5% OCV, 20 ps uncertainty | S2 |
| hold | SS and FF, 8 ps uncertainty | met: +9.1 ps | S2 |
| scan shift mode | 200 MHz | met (both modes in the slack check) | S2 |
| scan input hold with scan_en free | FF | +10.5 ps on all 12,741 scan inputs | `make scan-hold`, run 2 |
| clock slew at TT | 60 ps | 70.7 ps on 4 of 12,741 pins: **open** | S2 |
| port register skew | 5% of the period (33 ps) | 37.4 ps on 2 of 585: **open** | S2 |
| throughput | 8 pixels per cycle | 8.00 | bench `workload` |
| latency L | at most 14 cycles | 12, constant in every run | bench |
| outline | 5:1 strip, 61% starting utilization | die 466.99 x 92.88 um (5.03:1), 61.0% | run 3 |
| die area | | 43,374 um2 | S2 |
| core area | | 40,974 um2 (462.67 x 88.56 um) | S2 |
| cells | about 80,000 planned | 57,529 synthesized | S2 |
| Vt mix | SLVT on at most 25% of cells | 19.2% placed | run 2 |
| signal layers | M1 to M7 | M2 to M7 | S2 routing |
| static IR drop | 2% per rail | 1.88% (13.1 mV), estimate: SRAM views are typical only | S2 |
| SRAM power | at least 44.5 mW (model) | 67.7 mW, estimate; total 134.1 mW | S2 |
| window store read | one cycle | +34.6 ps worst read-port slack, routed | run 2 |
| DRC | no class beyond a stock block's | 0 | S2 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | S2 |
| scan chains | 16, full scan | 16 chains of 796 and 797 flip-flops, all shift | `make scan-check` |
| coverage | 90% lines and branches | 100% and 100% | S2 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S2 |

## What is closed and what is open

Closed: function (bench, gate-level runs from random and all-ones starts,
equivalence, RTL match, coverage, mutants), setup and hold in both modes at
SS and FF, static drop, DRC, LVS, routing, placement, grid, power, crossings
and the SDC checks. The RTL is frozen at commit c69ee80: later RTL changes
need a report, a review or a failing test behind them. The outline above is
fixed in the floorplan script.

Open, each in `signoff/pending` with its figure: clock slew at TT on four
leaf pins behind lane clock gates, the skew of two lane 0 output registers
against the mean port arrival. `runs/signoff.csv` holds the figures of S3. One
mutant, a lost reset of an S3 slot-valid register, cannot be seen at any
port (`tb/README.rst`). The hand-off views of `make views` are written in the
flow's mode, not in mode `func`.

## Using it

```
make synth | floorplan | place | cts | route | finish   # the layout flow, one database a stage
make views        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
make signoff      # whole sign-off, then the scan, scan-hold and four-state checks
make ci           # the test command that CI runs
```

`make ci` runs the sign-off's lock, design, bench, mutant and coverage
checks, the four-state reset check, the project's check scripts on their bad
inputs, the floorplan and scan check, the flow through detailed routing, the
early sign-off on the placed design and the equivalence proof of the routed
netlist against the RTL.

The project needs the sign-off command `signoff` and the installed synthesis,
place-and-route, simulation and equivalence tools, which `tools/README.rst`
names with their versions and the steps they run; OpenROAD, KLayout, Yosys
and Verilator do the rest. The ASAP7 kit is read from `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: structure, pipeline, memories, clocking, floorplan, power
- `doc/interface.rst`: ports, formats, commands, error outcomes, reset
- `doc/integration.rst`: what the chip top must provide
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: test plan; `tb/README.rst`, `model/README.rst`, `scripts/README.rst`
- `runs/README.rst`: the run table and records
