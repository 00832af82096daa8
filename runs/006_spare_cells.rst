Runs 41 to 49 and sign-off S7: spare cells, SRAM clock slew and router time
============================================================================

Release 1.2 (S6) left three findings: no spare cells for a change in metal
only, one SRAM clock pin 0.9 ps under the clock slew limit at TT, and a
detailed route that had grown from 38 s (CI, release 1.1) to 323 s with no
cause given. This record takes the router first, since its cause shaped the
rest.

Router time
-----------

**The log of release 1.2.** The route stage of S6 (commit b6ac948) needed
eleven passes and 246.8 s of detailed routing on 8 threads
(``tools/logs/route_rounds.txt``):

=====  ==========  =========  =========================================
pass   violations  elapsed s  M6 share (shorts and spacing)
=====  ==========  =========  =========================================
0      12,479      5          3,048; M2 spacing 5,617 is the usual start
1      5,784       6          2,680
2      4,857       6          3,089
3      2,675       8          1,772
4      2,118       9          1,538 (73%)
5      940         52         759 (81%)
6      430         111        355 (83%)
7      269         152        237 (88%)
8      166         181        132 (80%)
9      120         200        99 (83%)
10     0           211
=====  ==========  =========  =========================================

The first five passes took 9 s; passes 5 to 9, which work on a few hundred
violations, took 191 s, and from pass 4 on nearly all violations are shorts
and spacing on M6 with their V5 and V6 cuts.

**Where.** The route stage now keeps the database that detailed routing
starts from, and ``scripts/route_violations.tcl`` routes it up to a given
pass and bins what is left. On S6's database (P41, five passes on 4 threads,
39.1 s) it left 489 violations, 468 of them between x = 200 and 220 um, at
every height of the strip; 399 on M6, 43 on V6 and 21 on V5. That is the
east edge of the west captured group (the ``u_high`` macros end at
213.6 um), where the window store's gap begins. Global routing of S6 put
8,889 gcell edges over their adjusted capacity by 10,613 tracks, with 10% of
the die over 115% and up to 138% at (210.9, 44.5) um, all in horizontal
edges between x = 160 and 280 um, over the captured macros.

**Cause.** The captured macros block M1 to M4, M5 and M7 run north and
south, and M8 and M9 carry power, so M6 is the only layer on which a wire can
cross a captured macro east and west. M6 has 1,451 tracks over the die's
height, of which the supply straps take about 115. Release 1.2 kept the 320
reference row registers in a region over their SRAMs (x 18.4 to 117.4 um),
so their rows, which go to the lanes' windows east of the captured group,
cross it as register outputs. Counted at x = 180 um, the middle of the west
captured group, from the pre-detail database:

===========================  =====  =========  ===========================
layout                       nets   row nets   detailed route
===========================  =====  =========  ===========================
S6 (region, density 0.70)    1,409  234        246.8 s, 11 passes
run 41 (no region, 0.70)     1,316  8          17.7 s, 5 passes
run 42 (region, spares,      1,389  234        333.8 s, stopped with 46
0.70)                                          violations over the macro
S7 (region, spares, 0.62)    1,370  219        31.1 s, 9 passes
===========================  =====  =========  ===========================

Run 41 is S6's flow with the region taken out, from placement to the route
stage: without the region about half of the row registers settle among the
lanes, their SRAM read data cross instead as single nets, and global routing
puts only 2,440 edges over capacity by 2,451 tracks. The detailed route then
needs five passes and 17.7 s. So the region is the cause; it cannot go,
because without it the read paths from the reference SRAMs miss setup at SS
by 50 ps (``005_sram_factors.rst``).

**Fix.** Run 42, with the spare cells and the SRAM clock buffers below,
still at a placement density of 0.70, did not close: after 333.8 s the router
left 46 violations on M6 and M4 between x = 205 and 213.6 um and named the
crowding over ``u_capture.buffer_row[0].u_high``. Two remedies were tried
from the same netlist:

- Run 44 halved the M6 supply straps (pitch 21.6 um instead of 10.8 um): 51 s
  of detailed routing and no violation. Global routing still put 7,120 edges
  over capacity, up to 135%. The straps carry the current between M5 and M7
  over the SRAMs, whose pins hold the worst static drop (1.69% on VSS in S6),
  and the specification's estimate doubles the M5 and M6 share of the drop,
  so it was not kept. Its drop was not measured: its partial sign-off stopped
  on the netlist, where a tie net and a tie cell shared a name (fixed since).
- Run 45 lowered the global placement's target density from 0.70 to 0.62.
  The movable cells fill 51% of the free core at global placement and about
  67% once routed, and at 0.70 the placer had packed the captured group's
  channels and the store's gap, where the crossing wires come down, before
  the repairs added theirs. Global routing put 6,489 edges over capacity by
  6,592 tracks, 2,362 tracks over 115% (5,026 in S6), up to 132%, and the
  detailed route took 18.9 s with no violation.

The flow takes the second. In S7 the detailed route takes 31.1 s (9
passes, 0 violations: 9,406, 3,853, 2,544, 965, 668, 43, 1, 1, 0) and the
route stage 54 s, against 246.8 s and 315.6 s in S6. Global routing puts
6,307 edges over capacity by 6,507 tracks, 2,275 tracks over 115% (S6:
5,026), up to 134%, and 6,418 edges by 6,597 tracks after the setup repair.
CI's figure is in ``runs/README.rst``.
Run 43, which held the lanes' reference pipelines (``u_filter.ref_*``) east
of the store so that the rows would cross once, was dropped: its placement
missed setup by 645 ps and the tree stage stopped in detailed placement
(DPL-0036).

SRAM clock slew
---------------

In S6 the SRAM ``u_reference.buffer_row[2].u_low`` hung on a register leaf
whose buffer stood 52.8 um from its clock pin, with 72.4 um of leaf wire and
17 registers, because no leaf of the free clock lies near the channel at
55.8 to 67.8 um between the reference macros: the row registers' region
fills it, and the tree's leaves are elsewhere. The router's extraction read
59.1 ps of slew there at TT. The project's clock check now holds every clock
pin 5 ps under the 60 ps limit and fails S6 (``make clock-skew`` at TT)::

    clock_skew: TT clock pin slew max 59.1 ps, 1 of 12757 pins over 55.0 ps, the 60.0 ps limit less 5.0 ps (judged at TT)
    clock_skew: TT FAIL, 1 clock pins over 55.0 ps of slew

The tree stage now gives each SRAM a ``BUFx12`` of its own, fed from the
free-clock branch that passes nearest its pin, at the depth of the register
leaves. In run 45 the legalizer moved the two buffers of the reference
channel 43 and 53 um away, out of the row registers' region, and the pin
still read 59.4 ps; the buffers now stand on the row site nearest their pin
and are held there (FIRM), 2.7 um from it at most. On S7 the project's clock
check reads at TT a largest clock pin slew of 33.5 ps and a largest SRAM
clock pin slew of 23.5 ps (``u_capture.buffer_row[0].u_high``); in S6 they
were 59.1 ps (the SRAM) and 51.8 ps at the registers that shared its leaf.
The sign-off's own clock slew figure went from 52.7 to 33.5 ps.

Spare cells
-----------

The stage ``spares`` adds 56 groups after scan stitching (specification,
Spare cells). Run 42 found the spare flip-flops up to 64.9 um from a leaf
when only leaves of the free clock were taken, so they take the nearest leaf
of any kind (10.3 um at most in S7). The first whole run of the final flow
(P50, commit b07bd06) passed the sign-off but failed four project checks on
the spares, which it had not been taught to expect: the scan shift and scan
hold checks, the workload netlist and the floorplan check counted the spare
flip-flops as scan flops off their chains. They now set the ``spare_g*``
flops aside and count them. CI's early sign-off then failed ``constrained``
on the placed layout, where the spare flip-flops had no clock yet; the spare
stage now clocks them from the clock pin until the tree stage takes them
off, which changed the layout once more (S7). Run 46, the layout of commit 8b7417b, had a
group 85 um from the frame control register that it was placed for: global
placement had left that register over a reference macro, and the group went
to the nearest row below it. The stage now legalizes before it places the
groups, and puts each on the nearest row that holds it.

Hold
----

Run 46 had a whole sign-off, all but the views (P46): every check passed but
``record`` (wire length 3.4% over S6's) and ``rebuilt``, with setup +19.9 ps
at SS and hold +9.4 ps at FF, 3.9 ps thinner than S6, on a path from the
store's gated tree into lane 3's (``hold_r[31]`` to
``lane_slice[3].u_filter.ref_r_s4[1]``), where the flow's own timing read
+17.0 ps. In run 47 (the spare fix above) the routed repair left a scan input
in the store's gap at 4.7 ps, on a chain from ``u_capture.row1_s3[55]``,
whose output also feeds logic, and stopped short of its margin elsewhere.
Run 48 raised the ECO's hold margin to 20 ps and buffered every scan input
still under it, in three rounds: 5,326 buffers, dropped. Run 49 buffers
only the scan inputs under 10 ps (58 of them), routes those nets, and runs
the repair again to 20 ps: the flow reads +19.1 ps of setup and +20.0 ps of
hold, and its partial sign-off (P49: ``slack``, ``clocks``, ``electrical``)
read +17.7 ps of setup at SS and +13.4 ps of hold at FF.

S7
--

S7 is ``make signoff`` with ``--record`` on an empty build folder of a clean
checkout of commit b07bd06 (the layout of c4ef5bd, whose routed DEF it
rebuilds byte for byte, md5 ae514257683eec7156cbba01dfda6145).

S7 gave SIGNOFF PASS with 29 checks (not applicable: ``frozen``,
``antenna``, ``levels``, ``faults``, and ``record``, which ``--record``
writes instead of comparing), and every project check passed. The whole
``make signoff`` took 1,544 s on the empty build: the flow 4.4 minutes, the
views, the sign-off and the project checks the rest. Beside S6:

=============================  ==========================  ==========================
figure                         S6 (b6ac948)                S7 (fdac2f8)
=============================  ==========================  ==========================
setup, SS                      +18.5 ps                    +22.2 ps
hold, FF                       +13.3 ps                    +14.3 ps
window store read, SS          +16.7 ps                    +55.7 ps (``store-slack``)
port register skew             16.0 / 13.2 / 13.2 ps       10.2 / 9.5 / 9.9 ps at
                                                           SS / TT / FF (``clock-skew``)
clock slew, TT                 52.7 ps registers,          33.5 ps, SRAM pins 23.5 ps
                               59.1 ps at an SRAM pin
clock arrival at port regs     285.7 / 214.8 / 175.2 ps    296.4 / 223.1 / 181.4 ps
static drop VDD / VSS          1.27% / 1.69%               1.03% (7.2 mV) / 1.68%
                                                           (11.8 mV)
Vt mix                         14.9% SLVT                  10.9% SLVT (``vt-mix``)
worst SRAM setup, SS           +18.2 ps                    +38.7 ps (256x128, from
                                                           its output)
worst SRAM hold, FF            +17.2 ps                    +20.1 ps (256x128, write
                                                           data)
power TT / SS                  136.3 / 125.2 mW            136.2 / 124.7 mW
cell area                      11,907 um2                  12,116 um2 (+1.7%)
placed cells                   83,303                      84,775, 896 of them spares
utilization                    67.2%                       67.7%
wire length                    822,779 um                  850,544 um (+3.4%)
detailed route                 246.8 s                     31.1 s
=============================  ==========================  ==========================

The SRAM factors read on S7 are the same (108 cells; largest SS/TT 1.640,
smallest FF/TT 0.676), so the constraints' 1.64 and 0.67 still bound them.
The worst path of every mode and corner is in ``s7_timing_paths.txt``
(``make timing-paths``):

=====  ======  ======  =========  ==============================================
mode   corner  check   slack      path
=====  ======  ======  =========  ==============================================
func   SS      setup   +22.2 ps   lane 5 ``window_s4[22]`` to ``gy_s5[11]``
func   SS      hold    +31.9 ps   ``s_ref_tuser[6]`` to ``ref_type_s1[0]``
func   TT      setup   +93.8 ps   captured SRAM row 3 to ``row3_s3[39]``
func   TT      hold    +25.5 ps   lane 5 ``lane_data_s11[12]`` to ``[13]`` (scan)
func   FF      setup   +120.8 ps  captured SRAM row 3 to ``row3_s3[19]``
func   FF      hold    +14.3 ps   ``ref_data_s1[66]`` to reference SRAM row 2
shift  SS      setup   +2729 ps   ``s_ref_tdata[150]`` to ``ref_data_s1[150]``
shift  TT, FF  setup   +2797 ps,  ``u_config.error`` to ``sts_error[3]``
                       +2833 ps
shift  SS, TT  hold    as func    the same paths as in mode func
       and FF
=====  ======  ======  =========  ==============================================

**Spare census** (``make check-spares`` on S7, ``s7_spares.txt``): 56 groups,
all whole; 112 each of NAND2x1, NOR2x1, INVx2 and SDFHx1, 56 each of AOI22x1,
OAI22x1, XOR2x2, XNOR2x2 and BUFx6f, and 168 tie cells; 1,624 inputs tied,
728 outputs open, 112 flip-flops on register leaves. The farthest listed
register lies 20.8 um from a whole group (lane 7's rounding; limit 25 um),
then 20.4 um (lane 2's compare stage) and 18.3 um (the configuration
decoder). The layout picture (``doc/figures/ddc_slice_layout.png``, from
S7's build) frames each group in yellow.

**Change in metal only.** ``make eco-example`` on the build of S7 (commit
fdac2f8) moved ``spare_g00_NAND2x1_0/A`` from ``spare_g00_low_0`` to
``spare_g00_low_2`` with no router violation, and ``signoff run
signoff/ddc_slice_eco.toml --only frozen`` passed on it in 119 s: 5 of 5
items, ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 2. It gave the same on the layout of
commit c4ef5bd. Run on the release against itself, the check refuses
(``frozen.start is the final layout itself``). The other checks of the ECO
configuration were not run.

Open
----

- The SRAM views are still typical only, and one derate pair serves every
  corner.
- No functional change has been made in metal only; the mapping of a change
  onto spares is not scripted.
- Wire length grew by 3.4% and cell area by 1.7% against S6, the spares
  taking 116.8 um2 of that.
- The surviving mutant is unchanged.
