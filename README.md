# Euphorbia-DDC slice

Euphorbia-DDC is the die-to-database comparator slice of a mask inspection
image computer. It resamples the captured transmitted and reflected images of
a mask to the rendered reference by the residual shift, classifies each
reference pixel by its Sobel gradient and Hessian determinant, and flags every
pixel whose difference exceeds the threshold of its class. It takes eight
pixels a cycle at 1.5 GHz (12 Gpixel/s) and is hardened as one flat ASAP7
macro, `ddc_slice`, with 16 SRAM macros, in a 5:1 strip.

![Routed slice of release 2.0 (run 88), which release 2.1 keeps with its wiring changed in metal only: reference line buffer (west), captured line buffer around the window store (centre), class tables (east), flag pins under the compare stages on the south edge; the yellow frames are the 56 spare cell groups, and the shaded band over the west macros is the region of the reference row registers](doc/figures/ddc_slice_layout.png)

**Status: release 2.1, not signed off; release 1.4 stays the signed-off
release.** Release 2.1 is the layout of release 2.0 with the row restart
change made in metal only (`doc/specification.rst`, Row restart change).
`make signoff SIGNOFF_ARGS=--record` at commit 66ae934 rebuilt run 88's
layout of release 2.0 and signed off both layouts. S16, the sign-off of
release 2.1 (`ddc_slice_eco`), ended SIGNOFF OPEN: every check passed but
two, and both stand in `signoff/pending`. The goals hold setup at
+17.2 ps against +15 and hold at +13.5 ps against +10, but not the
power outside the macros (67.8 mW against 61.6). The equivalence check
leaves 78 chained spare flip-flops undecided, a 'tool:' row; the project's
proof of the changed netlist against the patched RTL passes, and
`scripts/equiv_undecided.py` fails on any other undecided register. S15,
the sign-off of release 2.0 in the same run, ended SIGNOFF OPEN with S14's
figures. Every project check passes on both layouts.
`runs/009_row_restart.rst` records the runs. The `--release` run was not
made, since items are open. CI (`.ci/run`, which calls `make ci`) passed
from clean clones of commit 66ae934 (2,756 s, while the sign-off ran beside
it) and of commit 0f94241 (2,373 s, alone), each with an empty build folder
and an empty `HOME`; it made the change of release 2.1 on the rebuilt
layout and ran its bench, frozen layers and equivalence. That is over the
30 minutes that CI aims at: the change's synthesis, layer comparison and
partial sign-off add about 18 minutes to release 2.0's 21. The commits
after 66ae934 change documents, run records and comments, and drop a
redundant prerequisite of `make eco-checks`; after them `make eco` gives
S16's DEF and the views rebuild byte for byte.

Releases 1.3 and 1.4 build from commit eef2357 with `make signoff`, because
this checkout no longer holds the change of release 1.4. Their layouts were
signed off at commit a3a178a (S8).

## Targets and results

Figures of release 2.1 come from S16 and the project checks on its layout
(`make eco-checks`), those of release 2.0 from S15 (which equal S14's) and
the project checks on run 88, all at commit 66ae934, on OpenROAD's
extraction. Figures of release 1.4 come from S8's sign-off of
`ddc_slice_eco` and the project checks on its layout. The source column
names the run or check.

| target | specification | release 2.1 | release 2.0 | release 1.4 | source |
|---|---|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | setup +17.2 ps at SS (goal +15) | +18.8 ps | met: setup +14.9 ps at SS, 5% OCV, 20 ps uncertainty | S16, S15, S8 |
| hold | SS and FF, 8 ps uncertainty | +13.5 ps at FF (goal +10) | +13.5 ps | met: +10.0 ps | S16, S15, S8 |
| scan shift mode | 200 MHz | met, both modes in the slack check | met | met, both modes in the slack check | S16, S15, S8 |
| row restart (2.1) | a swath after a first row closed early is computed from its own rows | met: `early_first` passes | fails `early_first` (11,042 mismatches) | | bench (S16), `make check-eco-scripts` |
| class registers (1.4) | setup and hold into and out of every `class_s9` bit at least 0 | not run | not run | worst +3.6 ps setup at SS (lane 0) in the router's timing, +14.9 ps in S8's; +18.9 ps hold at FF | `make class-paths` on S8's layout |
| SRAM timing | typical-only views scaled as the kit's cells | worst SRAM path +16.2 ps hold at FF and +18.6 ps setup at SS; controls (write and chip enables) +30.6 ps setup at SS | worst +16.2 ps hold, +18.6 ps setup; controls +67.3 ps | cell delays x1.64 late, x0.67 early, setup and hold x1.64; worst SRAM path +38.7 ps setup at SS, +20.1 ps hold at FF | `make sram-paths` (2.1, 2.0, S8) |
| scan input hold with scan_en free | FF | met: +13.5 ps | met: +13.5 ps | met: +10.0 ps | `make scan-hold` |
| clock slew at TT | 60 ps | 35.2 ps at any clock pin, 22.7 ps at the SRAM pins (sign-off's clocks check: 35.1 ps) | the same | 33.5 ps at any clock pin, 23.5 ps at the SRAM pins; every pin 5 ps under the limit | `make clock-skew`, S16, S15, S8 |
| port register skew | 5% of the period (33.3 ps); margin 15 ps | 12.0 ps at SS, 10.1 at TT, 9.1 at FF, in sign-off's clocks check and in `make clock-skew` (limit 15 ps) | the same | 10.2 ps at SS, 9.5 at TT, 9.9 at FF | `make clock-skew`, S16, S15, S8 |
| clock insertion at the port registers | | mean 315.3 / 238.9 / 195.5 ps at SS / TT / FF | the same | 296.5 / 223.1 / 181.4 ps at SS / TT / FF | S16, S15, S8 |
| throughput | 8 pixels per cycle | 8.00 | 8.00 | 8.00 | bench `workload` |
| latency L | at most 14 cycles | 12 | 12 | 12, constant in every run | bench |
| outline | 5:1 strip, 61% starting utilization | the same | the same | die 466.992 x 92.880 um (5.03:1), 61.0% | floorplan |
| die area | at most 43,375 um2 | 43,374 um2 | 43,374 um2 | 43,374 um2 | S16, S15, S8 goal |
| cells | about 80,000 planned | 57,481 synthesized (patched RTL), 78,575 placed, 25 spares used | 57,527 synthesized, 78,575 placed | 84,775 placed without fillers, 896 of them spares, 13 spares used | S16, S15, S8 |
| change in metal only | no cell added, removed, resized or moved; base layers of the base | 0, 0, 0, 0; base layers, ports, pins and outline of 2.0 unchanged; 95 nets rerouted; only M2 to M7 and V1 to V6 differ in the GDS | | 0, 0, 0, 0; 53 nets rerouted; only M2 to M7 and V1 to V6 differ | S16 `frozen`, goals, `views/eco/ddc_slice_gds_layers.txt`; S8 |
| spare cells | groups by the likely changes, about 1% of the cell area | 56 groups, 25 spares used in groups 06, 18, 28 and 30; every group within 10 x 5 um, every listed register within 19.1 um of a group | 56 groups, all unused; widest 8.96 x 1.62 um, tallest 7.88 x 4.32 um, every listed register within 19.1 um | 56 groups, 116.8 um2 (0.98% of S6's cell area); every listed register within 20.8 um of a group (limit 25 um) | `make check-spares` |
| Vt mix | SLVT on at most 25% of cells | 14.7% SLVT, 27.7% LVT, 57.6% RVT | the same | 10.9% of the final netlist | `make vt-mix` |
| flag registers | one leaf cluster over their pins | every lane within its 40 um and 20 um bounds | the same | every lane within its 40 um and 20 um bounds | `make check-floorplan` (CI) |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | S16, S15, S8 routing |
| static IR drop | 2% per rail | 1.08% (7.6 mV) VDD, 1.68% (11.8 mV) VSS | the same | 1.03% (7.2 mV) VDD, 1.68% (11.8 mV) VSS; SRAM views are typical only | S16, S15, S8 |
| power | | 135.5 mW at TT, SRAMs 67.7 mW (estimate), 67.8 mW outside them (goal 61.6, open) | the same | 136.2 mW at TT, of which SRAMs 67.7 mW (estimate) | S16, S15, S8 |
| power at SS | | not run | 122.97 mW with the workload's activity, SRAMs 67.71 mW (estimate) | | `make power-ss` (2.0) |
| SRAM power | at least 44.5 mW (model) | 67.7 mW, estimate | 67.7 mW, estimate | 67.7 mW, estimate | S16, S15, S8 goal |
| window store read | one cycle | +45.0 ps at SS (goal +40) | +45.0 ps | +55.7 ps worst read-port slack, routed, SS | `make store-slack` |
| DRC | no class beyond a stock block's | 0 | 0 | 0 | S16, S15, S8 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | pass | pass | S16, S15, S8 |
| scan chains | 16, full scan | 16 chains of 803 and 804 within gated domains, 14 crossings, spare flops chained; all shift | the same | 16 chains of 796 and 797 flip-flops, all shift; the 112 spare flip-flops are on no chain | `make scan-check` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | S16, S15, S8 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | S16, S15, S8 |

## What is closed and what is open

Release 2.1 (S16, commit 66ae934): closed are the function (eleven bench
runs, `early_first` included), gate-level runs, RTL match, coverage,
mutants, the frozen base layers, ports, pins and outline of release 2.0,
the slack check in both modes at SS, TT and FF, the setup and hold goals,
the clock tree, slew and port skew, the electrical limits, the static drop,
DRC, LVS, routing, placement, grid, power, crossings, the SDC checks, the
change's own goals (no cell added, removed, resized or moved, 95
nets rerouted) and the hand-off views (`rebuilt`), and the project's scan
shift, scan input hold, Vt mix, window store read, clock skew (port
registers within 15 ps), SRAM path, spare (25 used) and equivalence checks.
Open, in `signoff/pending`: the power goal, and the equivalence item (a
'tool:' row, with `make equiv` and `scripts/equiv_undecided.py` standing
in). Release 2.0 (S15): closed and open as release 2.1 but for the change's
own items, with ten bench runs; its RTL fails `early_first`
(`make check-eco-scripts`).

Releases 1.3 and 1.4 (S8):

Closed, for both releases: every check of the sign-off command (function,
bench, gate-level runs, equivalence, RTL match, coverage, mutants, setup and
hold in both modes at SS, TT and FF, clock tree, slew and port register
skew, the static drop on both rails, DRC, LVS, routing, placement, grid,
power, crossings, the SDC checks, the goals and the hand-off views, which
the `rebuilt` check holds equal to the committed ones), the `frozen` check
of release 1.4 against the base layers of release 1.3, and every project
check (scan shift, scan input hold, four-state reset, Vt mix, window store
read, clock skew and slew, SRAM path slack, class register paths and spare
cells on both layouts; power at SS, SRAM corner factors, floorplan and scan
targets on release 1.3, whose base layers release 1.4 keeps).

Known limits: the SRAM timing and power views are typical only, so every
figure that rests on them is an estimate, and the SS power does not scale
the SRAM share. Their timing is bounded by the kit's own corner factors, and
`doc/integration.rst` gives the budget that real memory views must meet. One
derate pair serves every corner, so the SRAM arcs are pessimistic at TT and
FF on the late side (the hold requirement of 82 ps at FF is the SS value).
The window store gap, where M6 is the only layer that runs east and west
over the captured group's narrow SRAM column, routes only as release 2.0's
placement has it; no new layout of the mended RTL finished (runs 90 to 92 in
`runs/009_row_restart.rst`).
Groups 06, 28 and 30, beside the frame control and the write enables, now
hold few free gates. The change takes 1.6 ps from the worst setup path
(+17.2 ps, into a context register behind the inverter that also drives the
change's buffer of `internal_active`), and the captured write enables keep
30.6 ps of SRAM setup at SS against 67.3 ps in release 2.0. One mutant, a lost reset of the S3 slot-valid register,
changes only an undefined cycle of `m_flag_tdata` and survives
(`tb/README.rst`). The equivalence proofs of `make equiv` leave registers
free (not paired one to one), with `scan_en` held at 0 (`runs/README.rst`).

## Release 2.1

Release 2.1 is the layout of release 2.0 with one change in metal only: the
write pointers of both line buffers turn only at the first row start inside
an internal row (`eco/row_restart.patch`), so that a swath that starts after
a first row closed early inside an internal row is computed from its own
rows. The change:

- rewires 25 spare cells of groups 06, 18, 28 and 30 and 14 cells of the
  base (`eco/row_restart_connections.txt`): beside each row's write enable a
  multiplexer gives, in place of the previous pointer bit, the bit that the
  pointer takes at a row start, and the pointer registers take the new turn
  and select; the row start keeps its path;
- changes only M2 to M7 and V1 to V6 of the GDS (`views/eco/ddc_slice_gds_layers.txt`);
  the LEF, pins and scan chain order are those of release 2.0;
- adds the case `early_first`, in which first rows with an early TLAST
  follow a swath of two rows and one of three inside their internal rows
  and are followed by a new swath; release 2.0's RTL fails it with 11,042
  mismatches;
- signs off with `signoff/ddc_slice_eco.toml`, which keeps the base layers,
  ports, pins, pin order and outline of release 2.0, proves the netlist
  equal to the synthesized patched RTL, and keeps the release's margins.

This release also writes the hand-off SPEF and Liberty models from
OpenROAD's extraction, which sign-off and the project's timing checks read,
in place of the router's own; holds the port registers to the
specification's 15 ps margin in `make clock-skew`; and runs the project's
equivalence proof on each finished netlist in `make signoff`, with
`scripts/equiv_undecided.py` on the sign-off's report. The test table of
the change tools (`tests/eco_test_table.tcl`, `make eco-table`), which
leaves the function as it is, stays in the tree but no longer runs in CI,
where the change of release 2.1 replaces it; CI ran it up to commit 30baaea. Views: `views/eco/`
(Liberty at SS and FF, spare list, changed layers) with `views/ddc_slice.lef`
and `views/ddc_slice_chains.txt`.

## Release 2.0

Release 2.0 lays the slice out again; run 88 at commit da8c265 is its
layout, signed off as S14. The class order of release 1.4 is in the RTL
(commit bb3a63c), and the cases equal the patched ones byte for byte. After
the clock tree the flow stitches the 16 chains again within each gated
domain, leaf by leaf, with 14 crossings and every chain end within 120 um of
the scan ports, and puts the 112 spare flip-flops on the chains. The ECO
stage repairs setup to 20 ps and hold to 15 ps on links inside a domain and
20 ps elsewhere, with the port budgets taken again once the wires are in,
buffers output ports that share their driver's net, takes out the hold
buffers whose paths keep 30 ps without them, and gives flip-flops with
slack the RVT twin. A trim stage then swaps Vt on OpenROAD's extraction,
which equals sign-off's, where the router's extraction read the worst path
17.7 ps better: each path under 20 ps at SS and each window store read
under 45 ps gets faster twins, a leaf buffer of late port registers gets
its faster twin, and a swap that costs hold at FF steps back.
Hold buffers fell from 14,940 to 6,440 (target 7,000), and those on paths to
scan inputs from 9,445 to 453 (run 88). The power outside the macros fell only from
68.9 to 67.8 mW. Write gates for the context delay line would have cut
3.5 mW more and leaf buffers of BUFx8 1.7 mW (run 89), but no layout with
either finished detailed routing: each left its violations in the window
store's gap, on M6. Nor did any
layout whose spare groups were held compact from the spare stage on; the
ECO stage instead packs again the groups that the legalizations spread and
moves a group to each register that lies too far from every group, on the
routed layout (run 88: four groups, 40 nets routed again). `scripts/power_groups.tcl` and
`scripts/hold_buffers.tcl` measure power by group and unit and the hold
buffers by end pin. The chain order is a hand-off view
(`views/ddc_slice_chains.txt`); the LEF equals release 1.3's.
`runs/008_release_2_0.rst` has the runs, attempts and tables.

## Release 1.4

Releases 1.3 and 1.4 build from commit eef2357 with `make signoff`, because
this checkout no longer holds the change of release 1.4. Their layouts were
signed off at commit a3a178a (S8), and commit eef2357 has their final
documents.

Release 1.4 is the layout of release 1.3 with the class order change made in
metal only. It builds from commit a3a178a, signed off as S8; its views
are `views/eco/ddc_slice_ss.lib`, `views/eco/ddc_slice_ff.lib` and
`views/eco/ddc_slice_spares.txt`, with the LEF of release 1.3
(`views/ddc_slice.lef`), and `make eco-views` builds its GDS, netlist, SPEF
and SDC in `build/ddc_slice_eco/views`. Against release 1.3 it:

- classes a pixel with `det > C` as a corner whatever `mag2` is, so that the
  pixels inside a rounded mask corner take the corner thresholds instead of
  the flat ones (`doc/interface.rst`, Classification);
- makes the change on the finished database: `make eco-source` patches a
  copy of the sources with `eco/class_order.patch`, `make eco-synth`
  synthesizes it, `scripts/eco_cones.py` compares the cones of the class
  registers in both netlists, and `make eco` makes the connections of
  `eco/class_order_connections.txt` and routes only the touched nets
  (`doc/integration.rst`, Changes in metal only);
- takes 13 spares of groups 05, 13, 17, 34 and 51, moves one input of two
  released AO32 cells, and delays the clock of five class registers by a
  spare BUFx6f each; only metal 2 to 7 and their vias differ from the GDS of
  release 1.3;
- signs off with `signoff/ddc_slice_eco.toml`, which keeps the base layers,
  ports, pins, pin order and outline of release 1.3 and proves the netlist
  equal to the synthesized changed RTL, with the change's own goals.

Setup at sign-off is +14.9 ps (S7 +22.2) and hold +10.0 ps (S7 +14.3);
latency stays 12 cycles and nothing is loosened. `runs/007_class_order.rst`
records the eight attempts, the mapping, the changed paths of every lane
before and after, the DEF sums, the changed layers and S8 beside S7.

## Release 1.3

Release 1.3 builds from commit fdac2f8, signed off as S7; the commits after
it change run records and documents. Against release 1.2 it:

- adds 56 groups of spare cells after global placement (specification,
  Spare cells): two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
  XOR2, an XNOR2, a BUFx6f and two scan flip-flops each, inputs tied low,
  outputs open, flip-flops on the nearest register leaf, placed as a cover
  of the registers of the compare stages, classifiers and rounding of every
  lane, the configuration decoder, the frame control and the reset fan-out.
  `make check-spares` checks them; `views/ddc_slice_spares.txt` lists them;
  `signoff/ddc_slice_eco.toml` judges a change in metal only against the
  released base layers (`doc/integration.rst`, Changes in metal only);
- clocks each SRAM from a buffer of its own beside its pin. One SRAM pin
  read 59.1 ps of slew at TT; the largest SRAM clock pin slew is now
  23.5 ps, and the clock check fails any pin within 5 ps of the limit;
- places at a target density of 0.62 instead of 0.70. The reference row
  registers, held in the west since release 1.2, add wires across the
  captured macros, where only M6 runs east and west, and the detailed route
  had grown to 247 s (323 s in CI); it now takes 31 s;
- buffers the scan inputs that the routed repair leaves under 10 ps of hold
  and repairs hold to 20 ps in the ECO stage.

Setup at sign-off is +22.2 ps (S6 +18.5) and hold +14.3 ps (S6 +13.3);
latency stays 12 cycles and nothing is loosened. `runs/006_spare_cells.rst`
records the runs, the router's log and S7 beside S6.

## Release 1.2

Release 1.2 builds from commit b6ac948, signed off as S6. The commits after
it, up to the one tagged `v1.2`, change documents and run records, one
comment of the place stage, and five check scripts (argument handling, and
the factor script's reading of Liberty templates);
a rebuild from commit bff6fbf gives S6's routed DEF byte for byte, and the
changed checks give S6's results on it (`runs/README.rst`, which lists each
release's commit). Against release 1.1 it
times the 16 SRAMs, whose views are typical only, by the factors that the
kit's own cells show between TT and the other corners, measured on the cells
that the design uses most and those on its worst paths (`make sram-factors`):
their cell delays by 1.64 late and 0.67 early, and their setup and hold
checks by 1.64, at every corner. Timed so, the S5 layout missed setup by
50 ps on the read paths of the reference buffer, whose row registers had
settled among the lanes about 280 um from their SRAMs, and hold by 14.5 ps on the
write data at FF. The place stage now keeps the reference row registers in a
region over their SRAMs, and the routed repair works to 14 ps of setup.
Setup at sign-off is 1.4 ps thinner than S5's and hold 2.1 ps better.
`doc/integration.rst` states the SRAM timing that the slice is closed
against, with the slack left on each macro kind and pin group, as a budget
for real memory views. The LEF is unchanged, and the Liberty models carry
the new clock arrivals. `runs/005_sram_factors.rst` records the evidence on
S5, the runs and S6.

## Release 1.1

Release 1.1 is commit b8985ab, tagged `v1.1`, which carries this section. Its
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

Release 1.0 is commit f25ad1d, tagged `v1.0`, and stays buildable from it.
Its layout, views and figures are those of commit 401ed5f. Its
sign-off S4 was SIGNOFF OPEN and its release run SIGNOFF FAIL, both on the
port register skew of the flag registers of lanes 0 and 2 (35.4 ps at SS
against 33.3 ps), so it was not signed off. Release 1.1 replaces it.

## Using it

```
make synth | floorplan | place | cts | route | repair | trim | finish   # the layout flow, one database a stage
make views        # GDS, LEF, Liberty at SS and FF in mode func, netlist, SPEF, SDC
make update-views # copy the LEF, Liberty, spare list and scan chain order into views/
make check-spares # spare cell census, ties, clocks, reach and span, no spare used
make eco-source eco-synth eco   # the change of release 2.1: patched copy, its netlist, the change in metal only
make eco-views eco-checks       # its views and project checks; make eco-update-views copies them into views/eco
make power-groups # power at TT on the workload by group and by unit (POWER_STAGE= a stage before routing)
make hold-buffers # hold buffers by the pins that they lead to
make signoff      # views, the sign-off of releases 2.0 and 2.1, each with every project check (timing on OpenROAD's extraction)
make sram-factors # the SRAM corner factors from the kit's cells, against the constraints
make sram-paths   # SRAM path slack by kind and pin group, both modes, SS, TT and FF
make ci           # the test command that CI runs
```

`make ci` runs the sign-off's lock, design, bench, mutant and coverage
checks, the four-state reset check, the project's check scripts on their bad
inputs, the floorplan and scan check, the flow through detailed routing, the
spare cell check, the early sign-off on the placed design and the
equivalence proof of the routed netlist against the RTL; then the finish
stage, the change of release 2.1 in metal only, the bad inputs of the change
tools' checks, and the `design`, `bench`, `frozen` and equivalence checks of
that change. A project check that fails lets CI go on only where
`signoff/pending` lists it.

The project needs the sign-off command `signoff` and the installed synthesis,
place-and-route, simulation and equivalence tools, which `tools/README.rst`
names with their versions and the steps they run; OpenROAD (the trim stage's
extraction and the picture), KLayout, Yosys and Verilator do the rest. The ASAP7 kit is read from `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: structure, pipeline, memories, clocking, floorplan, power
- `doc/interface.rst`: ports, formats, commands, error outcomes, reset
- `doc/integration.rst`: what the chip top must provide
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: test plan; `tb/README.rst`, `model/README.rst`, `scripts/README.rst`
- `runs/README.rst`: the run table and records
