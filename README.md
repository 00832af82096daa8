# Euphorbia-DDC slice

Euphorbia-DDC is the die-to-database comparator slice of a mask inspection
image computer. It resamples the captured transmitted and reflected images of
a mask to the rendered reference by the residual shift, classifies each
reference pixel by its Sobel gradient and Hessian determinant, and flags every
pixel whose difference exceeds the threshold of its class. It takes eight
pixels a cycle at 1.5 GHz (12 Gpixel/s) and is hardened as one flat ASAP7
macro, `ddc_slice`, with 16 SRAM macros, in a 5:1 strip.

![Routed slice of S4: reference line buffer (west), captured line buffer around the window store (centre), class tables (east)](doc/figures/ddc_slice_layout.png)

**Status: release 1.0, not signed off.** The whole sign-off run S4, made by
`make signoff` on an empty build folder of a clean checkout of commit
401ed5f, passes every check except the port register skew item of
`clocks`: 24 flag registers of lanes 0 and 2 are up to 35.4 ps from the mean
arrival of the port registers at SS (and one 33.4 ps at TT), against 33.3 ps. It stands in
`signoff/pending` with its figure and three attempts
(`runs/003_clock_closure.rst`). The release run on the same build (`--release`)
therefore fails on that item.

## Targets and results

Figures come from sign-off run S4 on the layout of commit 401ed5f, unless
the row names another source.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | met: setup +16.0 ps at SS, 5% OCV, 20 ps uncertainty | S4 |
| hold | SS and FF, 8 ps uncertainty | met: +11.7 ps | S4 |
| scan shift mode | 200 MHz | met, both modes in the slack check | S4 |
| scan input hold with scan_en free | FF | +14.0 ps on all 12,741 scan inputs | `make scan-hold` |
| clock slew at TT | 60 ps | 49.2 ps | S4 |
| port register skew | 5% of the period (33.3 ps) | 35.4 ps at SS, 33.4 at TT, 32.4 at FF: **open** | S4 |
| clock insertion at the port registers | | 287.8 / 216.5 / 176.0 ps at SS / TT / FF | S4 |
| throughput | 8 pixels per cycle | 8.00 | bench `workload` |
| latency L | at most 14 cycles | 12, constant in every run | bench |
| outline | 5:1 strip, 61% starting utilization | die 466.992 x 92.880 um (5.03:1), 61.0% | floorplan |
| die area | at most 43,375 um2 | 43,374 um2 | S4 goal |
| core area | | 40,974 um2 (462.672 x 88.560 um) | floorplan |
| cells | about 80,000 planned | 57,529 synthesized, 78,063 placed without fillers: the clock tree, hold and repair buffers make the difference | S4, `make vt-mix` |
| Vt mix | SLVT on at most 25% of cells | 17.0% of the final netlist | `make vt-mix` |
| signal layers | M1 to M7 | M2 to M7 | S4 routing |
| static IR drop | 2% per rail | 1.86% (13.1 mV) VDD, 1.68% (11.8 mV) VSS; SRAM views are typical only | S4 |
| power | | 136.0 mW at TT, of which SRAMs 67.7 mW (estimate) | S4 |
| SRAM power | at least 44.5 mW (model) | 67.7 mW, estimate | S4 goal |
| window store read | one cycle | +11.0 ps worst read-port slack, routed, SS | `make store-slack` |
| DRC | no class beyond a stock block's | 0 | S4 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | S4 |
| scan chains | 16, full scan | 16 chains of 796 and 797 flip-flops, all shift | `make scan-check` |
| coverage | 90% lines and branches | 100% and 100% | S4 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S4 |

## What is closed and what is open

Closed: function (bench, gate-level runs, equivalence, RTL match, coverage,
mutants), setup and hold in both modes at SS and FF, clock slew, the static
drop on both rails, DRC, LVS, routing, placement, grid, power, crossings, the
SDC checks, the outline goal and the hand-off views, which the `rebuilt`
check holds equal to the committed ones. The RTL is frozen at commit c69ee80,
and the outline is fixed as numbers in `flow/settings.tcl`.

Open: the port register skew of the flag registers of lanes 0 and 2, in
`signoff/pending`. The installed equivalence checker's proof that CI runs is
described in `runs/README.rst`. One mutant, a lost reset of the S3 slot-valid register,
changes only an undefined cycle of `m_flag_tdata` and survives
(`tb/README.rst`). The SRAM timing and power views are typical only, so
every figure that rests on them is an estimate.

## Release 1.0

Release 1.0 is the commit that carries this section, tagged `v1.0`. The
layout, its views and its figures are those of commit 401ed5f. Later
commits change documents, the picture rule, the equivalence job, a comment of
the clock tree script and a read procedure that the check scripts share, and
a rebuild from them gives the same routed DEF byte for byte. The release run on the S4 build (`signoff run --release`) gives
SIGNOFF FAIL with 29 checks passed and `clocks` failed on the port register
skew above, so the slice is not signed off. The hand-off
views are `views/ddc_slice.lef`, `views/ddc_slice_ss.lib` and
`views/ddc_slice_ff.lib` (mode `func`), and `make views` builds the GDS,
netlist, SPEF and stand-alone SDC. `doc/integration.rst` gives what the chip
top must provide. Known limits: typical-only SRAM views, the port register
skew above, and the survivor mutant.

## Using it

```
make synth | floorplan | place | cts | route | finish   # the layout flow, one database a stage
make views        # GDS, LEF, Liberty at SS and FF in mode func, netlist, SPEF, SDC
make update-views # copy the LEF and Liberty into views/
make signoff      # views, the whole sign-off, then every project check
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
