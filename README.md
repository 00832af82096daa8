# Euphorbia-DDC slice

Euphorbia-DDC is the die-to-database comparator slice of a mask inspection
image computer. It resamples the captured transmitted and reflected images of
a mask to the rendered reference by the residual shift, classifies each
reference pixel by its Sobel gradient and Hessian determinant, and flags every
pixel whose difference exceeds the threshold of its class. It takes eight
pixels a cycle at 1.5 GHz (12 Gpixel/s) and is hardened as one flat ASAP7
macro, `ddc_slice`, with 16 SRAM macros, in a 5:1 strip.

![Routed slice of S5: reference line buffer (west), captured line buffer around the window store (centre), class tables (east), flag pins under the compare stages on the south edge](doc/figures/ddc_slice_layout.png)

**Status: release 1.1, signed off.** The whole sign-off run S5, made by
`make signoff` on an empty build folder of a clean checkout of commit
c6eeb75, gives SIGNOFF PASS at `ddc_slice`, and every project check passes.
`signoff/pending` is empty. The `--release` run on the same build is
recorded in `runs/README.rst`.

## Targets and results

Figures come from sign-off run S5 on the layout of commit c6eeb75, unless
the row names another source. The project checks ran on the same build.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | met: setup +19.9 ps at SS, 5% OCV, 20 ps uncertainty | S5 |
| hold | SS and FF, 8 ps uncertainty | met: +11.2 ps | S5 |
| scan shift mode | 200 MHz | met, both modes in the slack check | S5 |
| scan input hold with scan_en free | FF | +17.1 ps on all 12,741 scan inputs | `make scan-hold` |
| clock slew at TT | 60 ps | 44.5 ps | S5 |
| port register skew | 5% of the period (33.3 ps) | 14.0 ps at SS, 12.4 at TT, 12.7 at FF | S5 |
| clock insertion at the port registers | | 292.8 / 219.6 / 178.4 ps at SS / TT / FF | S5 |
| throughput | 8 pixels per cycle | 8.00 | bench `workload` |
| latency L | at most 14 cycles | 12, constant in every run | bench |
| outline | 5:1 strip, 61% starting utilization | die 466.992 x 92.880 um (5.03:1), 61.0% | floorplan |
| die area | at most 43,375 um2 | 43,374 um2 | S5 goal |
| core area | | 40,974 um2 (462.672 x 88.560 um) | floorplan |
| cells | about 80,000 planned | 57,529 synthesized, 82,169 placed without fillers: the clock tree, hold and repair buffers make the difference | S5, `make vt-mix` |
| Vt mix | SLVT on at most 25% of cells | 10.0% of the final netlist | `make vt-mix` |
| flag registers | one leaf cluster over their pins | every lane within 16.8 um, centres 3.4 to 15.5 um from their pins | `make check-floorplan` |
| signal layers | M1 to M7 | M2 to M7 | S5 routing |
| static IR drop | 2% per rail | 1.02% (7.1 mV) VDD, 1.69% (11.8 mV) VSS, both at SRAM pins; SRAM views are typical only | S5 |
| power | | 134.6 mW at TT, of which SRAMs 67.7 mW (estimate) | S5 |
| power at SS | | 123.3 mW with the workload's activity, of which SRAMs 67.75 mW (estimate, typical-only views) | `make power-ss` |
| SRAM power | at least 44.5 mW (model) | 67.7 mW, estimate | S5 goal |
| window store read | one cycle | +39.9 ps worst read-port slack, routed, SS | `make store-slack` |
| DRC | no class beyond a stock block's | 0 | S5 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | S5 |
| scan chains | 16, full scan | 16 chains of 796 and 797 flip-flops, all shift | `make scan-check` |
| coverage | 90% lines and branches | 100% and 100% | S5 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S5 |

## What is closed and what is open

Closed: every check of the sign-off command (function, bench, gate-level
runs, equivalence, RTL match, coverage, mutants, setup and hold in both modes
at SS, TT and FF, clock tree, slew and port register skew, the static drop
on both rails, DRC, LVS, routing, placement, grid, power, crossings, the SDC
checks, the goals and the hand-off views, which the `rebuilt` check holds
equal to the committed ones), and every project check (scan shift, scan
input hold, four-state reset, Vt mix, window store read, clock skew, power at
SS, floorplan and scan targets). The RTL is frozen at commit c69ee80, and the
outline is fixed as numbers in `flow/settings.tcl`.

Known limits: the SRAM timing and power views are typical only, so every
figure that rests on them is an estimate, and the SS power does not scale
the SRAM share. One mutant, a lost reset of the S3 slot-valid register,
changes only an undefined cycle of `m_flag_tdata` and survives
(`tb/README.rst`). The equivalence proof that CI runs leaves registers free
(not paired one to one), with `scan_en` held at 0 (`runs/README.rst`).

## Release 1.1

Release 1.1 is the commit that carries this section, tagged `v1.1`. Its
layout, views and figures are those of commit c6eeb75, signed off as S5.
Later commits change documents, run records, the project's check scripts
and tests, and comments and variable handling in two flow scripts. A rebuild
from them gives the same routed DEF byte for byte, and the project checks
pass on it again (`runs/README.rst`). Against release
1.0 it moves the flag pins under the compare stages (274.9 to 376.2 um on the
south edge, `doc/integration.rst`), which changes the LEF and the Liberty
models, keeps each lane's flag registers in a region over its pins, fixes
the register that samples `rst_n` at its pin, feeds both ends of the short
row pieces between macro columns, and drops the flag clock gate copies. The
hand-off views are `views/ddc_slice.lef`, `views/ddc_slice_ss.lib` and
`views/ddc_slice_ff.lib` (mode `func`), and `make views` builds the GDS,
netlist, SPEF and stand-alone SDC. `doc/integration.rst` gives what the chip
top must provide.

## Release 1.0

Release 1.0 is tagged `v1.0` (commit f25ad1d) and stays buildable from its
tag. Its layout, views and figures are those of commit 401ed5f. Its
sign-off S4 was SIGNOFF OPEN and its release run SIGNOFF FAIL, both on the
port register skew of the flag registers of lanes 0 and 2 (35.4 ps at SS
against 33.3 ps), so it was not signed off. Release 1.1 replaces it.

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
inputs, the floorplan and scan check (flag register span per lane included), the flow through detailed routing, the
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
