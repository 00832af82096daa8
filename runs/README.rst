Runs
====

Each row is one run of the flow or of the sign-off that decided something.
Slack is at SS in the flow's own timing unless the row is a sign-off run,
which times every mode at SS and FF on extracted parasitics. Area is the
standard-cell area. The records below the table give the cause and the fix.

=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======
run    what                 stage reached   WNS ps    TNS ps     hold ps   overflow  DRC    area um2  cells
=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======
1      first synthesis      synthesis       -92.6     -16,396                                8,657     57,463
2      layout, first grid   GDS             +8.9      0          +10.2     0         0      11,448    57,529
S1     sign-off of run 2    full            +13.8     0          +6.3      0         196    11,448
3      layout, dense grid   GDS             +4.3      0          +9.7      0         0      11,366    57,529
S2     sign-off of run 3    full            +11.1     0          +9.1      0         0      11,366
4      leaf clusters of 16  GDS             -19.7     -973       +5.5      0         0
S3     run 3 again          full            +11.1     0          +9.1      0         0      11,366
5      leaf span 40 um      GDS             +3.6      0          +10.1     0         0
6      ECO margins          GDS             +8.1      0          +14.0     0         0
8      clock via pairs      GDS             +8.5      0          +14.0     0         0
10     stub escapes         GDS             +8.6      0          +14.1     0         0
B      M5 every 2.7 um      GDS             -30.2     -540       +14.1     0         0
14     flag gate copies     GDS             -38.4     -12,574    +9.4      0         0
15     gate copies, 10 um   GDS             +8.5      0          +14.0     0         0
19     flag gate one step   GDS             +8.5      0          +13.9     0         0
23     ECO slew repair      GDS             +8.5      0          +13.9     0         0
S4     run 23, clean        full            +16.0     0          +11.7      0         0      11,482
24     flag pins moved      GDS             -3.9      -8         +14.0     0         0
25     24, no gate copies   GDS             -14.5     -657       +12.0     0         0
26     area price 10        GDS             -24.5     -1,424     +14.4     0         0
27     area price 30        GDS             -74.9     -1,316     +14.1     0         0
28     high effort, late    GDS             +1.1      0          +14.1     0         0
29     high effort, all     GDS             +6.4      0          +14.0     0         0
30     29, 3 ECO rounds     GDS             +6.6      0          +14.4     0         0
31     29, no gate copies   GDS             +10.1     0          +14.1     0         0
32     piece end straps     GDS             -52.7     -2,062     +13.8     0         0
33     routed repair        GDS             +9.7      0          +14.1     0         0
34     ECO 14 / 20 ps       GDS             +15.8     0          +4.3      0         0
35     ECO 11 / 17 ps       GDS             +11.6     0          +17.0     0         0
36     reset reg. at pin    GDS             +11.8     0          +17.0     0         0
37     flag regions         GDS             +14.8     0          +17.1     0         0
S5     run 37, clean        full            +19.9     0          +11.2     0         0      11,864    57,529
38     SRAM factors, two    route (stop)    -130.5    -165,643   -231.7    25% over
       regions, SRAM taps
39     reference region     GDS             +13.1     0          +17.0     0         0
P39    partial, run 39      slack, clocks   +15.9     0          +13.3
40     ECO setup 14 ps      GDS             +15.2     0          +17.0     0         0
P40    partial, run 40      slack           +18.5     0          +13.3
S6     run 40, clean        full            +18.5     0          +13.3     0         0      11,907    57,443
P41    route probe on S6    5 passes                                       489 left
41     S6, no row region    route           -61.7     -19,606    -6.1      0         0
42     spares, SRAM clock   route (stop)    -19.3     -70        -0.4                46
       buffers, 0.70
43     pipelines east       tree (stop)     -645.4    -110,600
44     M6 straps 21.6 um    GDS             +14.6     0          +17.0     0         0
45     density 0.62         GDS             +14.7     0          +17.0     0         0
46     SRAM buffers held    GDS             +15.4     0          +17.0     0         0
P46    all but views, 46    full            +19.9     0          +9.4      0         0      11,695
47     groups legalized     GDS             +15.1     0          +4.7      0         0
48     hold 20 ps, scan     ECO             +18.0     0          +12.2     0         0
       inputs buffered
49     scan input mend      GDS             +19.1     0          +20.1     0         0
P49    partial, run 49      slack, clocks   +17.7     0          +13.4
P50    clean, b07bd06       full            +17.7     0          +13.4     0         0      12,015
S7     spare clocks, clean  full            +22.2     0          +14.3     0         0      12,116    57,443
51     1.4: OR behind the   ECO             -71.6     -286.9     +20.0               0
       old next state
52     1.4: one AOI22       ECO             -30.7     -126.3     +20.0               0
53     1.4: OAI22, arrival  ECO             -49.8     -112.0     +20.0               0
54     1.4: clock buffers   ECO             -17.9     -22.3      +10.1               0
55     1.4: lane 7 NAND2    ECO             +1.5      0          +10.2               0
56     1.4: lanes 2, 6      ECO             +2.9      0          +10.0               0
       NAND2
E1     sign-off of run 56   full            +14.5     0          +9.7      0         0      12,116    57,527
57     1.4: stimulus fixed  ECO             -22.6     -37.2      +10.0               0
58     1.4: AO32 inputs     ECO             +3.6      0          +10.0               0
       moved
E2     sign-off of run 58   full            +14.9     0          +10.0     0         0      12,116    57,527
S8     1.3 and 1.4, clean   full            +14.9     0          +10.0     0         0      12,116    57,527
60     2.0: class order     GDS             +16.0     0          +20.1     10.6k     0
       in the RTL
62     write gates, chains  route           -59.4     -258       0.0       10.5k     934
       by domain
A      write gates, flow    route           -30.8     -686       -26.2     11.0k     1,903
       of release 1.3
71     decoded write gates  route           -55.5     -378       -2.6      12.3k     1,604
E      run 71, clusters 32  route           -83.3     -1,105     -5.3      12.4k     1,416
F      8 write gates        route           -64.1     -545       -2.1      12.9k     2,083
D      chains by the tree   GDS             +13.9     0          +14.0     11.4k     0
73     compact spares       route           -2.6      -6.7       -17.8     11.4k     1,004
75     spares off SRAM      route           -17.5     -18.1      -23.7     11.6k     1,437
       pin edges
78     chains off SRAM      route           -2.3      -2.3       -48.6     11.7k     1,485
       edges
79     run D for 2.0        GDS             +13.9     0          +14.0     11.4k     0      11,816    57,527
S9     sign-off of run 79   full            +6.2      0          +3.1      0         0      11,816    57,527
81     constraints after    trim            +12.5     0          +13.5               0
       the wires, trim
82     SLVT flip-flops in   trim            +19.2     0          +13.5               0
       the trim
P82    partial, run 82      slack           +19.4     0          +13.5
83     trim in two rounds   GDS             +19.2     0          +13.5               0
S10    sign-off of run 83   full            +19.4     0          +13.5     0         0      11,802    57,527
84     output ports         GDS             +19.3     0          +13.5               0
       buffered
S11    sign-off of run 84   full            +19.5     0          +13.5     0         0      11,806    57,527
85     hold buffers taken   GDS             +19.0     0          +13.5               0
       out
S12    sign-off of run 85   full            +19.2     0          +13.5     0         0      11,736    57,527
86     port register        GDS             +19.0     0          +13.5               0
       spread trimmed
S13    sign-off of run 86   full            +19.2     0          +13.5     0         0      11,736    57,527
87     run 86 again, after  GDS             +19.0     0          +13.5               0
       tidying, same DEF
88     spare groups         GDS             +18.6     0          +13.5               0
       gathered
S14    sign-off of run 88   full            +18.8     0          +13.5     0         0      11,736    57,527
89     leaf buffers BUFx8   route           -1.2      -1.2       -30.0               1,558
90     row restart in RTL,  route           -50.4     -5,382     -42.9               60
       new synthesis
91     90, synthesis at     route           -23.6     -152       -0.0                1,183
       high effort
92     row restart in RTL,  ECO, stopped    -14.1     -192       -22.9               0
       other form
93     row restart in       change          -81.2     -608       +14.0               0
       metal only, first
103    row restart in       change          +13.6     0          +14.0               0
       metal only, 2.1
S15    sign-off of run 88   full            +18.8     0          +13.5     0         0      11,736    57,527
S16    sign-off of run 103  full            +17.2     0          +13.5     0         0      11,736    57,481
=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======

Releases and their commits (a checkout may come without tags):

=======  ========  ===========================================================
release  commit    layout and sign-off
=======  ========  ===========================================================
2.1      66ae934   sign-off S16 (SIGNOFF OPEN) of ``ddc_slice_eco``: the
                   layout of release 2.0, rebuilt from this commit, with the
                   row restart change in metal only; not signed off: the
                   power goal and a 'tool:' row of the equivalence check
                   stay in ``signoff/pending``; the commits after it change
                   run records, documents and comments, and one make
                   prerequisite (``make eco`` then gives S16's DEF)
2.0      da8c265   sign-off S14 (SIGNOFF OPEN) of this commit's layout; not
                   signed off: the power goal and a 'tool:' row of the
                   equivalence check stay in ``signoff/pending``; the
                   commits after it, up to the one tagged ``v2.0``, change
                   run records, documents, a comment of the spare stage
                   the parasitics that the project's timing and power
                   checks read, and procedures that the spare gather and
                   check share (no change of the layout)
1.4      a3a178a   sign-off S8 (SIGNOFF PASS at ``ddc_slice`` and
                   ``ddc_slice_eco``): the layout of release 1.3, rebuilt
                   from this commit, with the class order change in metal
                   only; the commits after it change run records and
                   documents
1.3      fdac2f8   sign-off S7 (SIGNOFF PASS) of this commit's layout; the
                   commits after it change run records and documents
1.2      b6ac948   sign-off S6 (SIGNOFF PASS) of this commit's layout; the
                   commits after it, up to the one tagged ``v1.2``, change
                   documents, run records, a comment of the place stage
                   and five check scripts (no change of results)
1.1      b8985ab   tagged ``v1.1``; sign-off S5 (SIGNOFF PASS) of the layout
                   of commit c6eeb75, which b8985ab rebuilds byte for byte
1.0      f25ad1d   tagged ``v1.0``; sign-off S4 (SIGNOFF OPEN) of the layout
                   of commit 401ed5f
=======  ========  ===========================================================

Each builds from its commit with ``make signoff`` on an empty build folder.

Runs 90 to 104, S15 and S16 are described in ``009_row_restart.rst``.
Runs 93 to 104 are layouts of the change in metal only, each made by
``make eco`` on the finished database of release 2.0; their slack is the
flow's own after the change. S15 and S16 are ``make signoff`` with
``--record`` at commit 66ae934: S15 signs off release 2.0 again and S16
the change. The DEF of release 2.0 that the flow rebuilt has SHA-256
7397eed6...f59caf72.

Runs 51 to 58, E1, E2 and S8 are described in ``007_class_order.rst``. Runs
51 to 58 are layouts of the change in metal only, each made by ``make eco``
(or its script by hand) on the finished database of release 1.3; their
slack is the flow's own after the change. E1 and E2 are
``signoff run signoff/ddc_slice_eco.toml`` on runs 56 and 58. S8 is
``make signoff`` with ``--record`` on an empty build folder of a clean
checkout of commit a3a178a: SIGNOFF PASS at ``ddc_slice`` (29 checks, the
figures of S7) and at ``ddc_slice_eco`` (30 checks), with every project
check passing on both layouts, in 49 minutes. Its rebuilt DEF of release 1.3
equals S7's byte for byte (SHA-256 9025f5f2...69f23d4). The row gives the
figures of release 1.4.

The release runs (``signoff run --release``) on the build of S8, at commit
e902fb2, whose changes from a3a178a are the ``runs/signoff.csv`` that S8
wrote and documents, gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddc_slice_eco: 31 passed; not applicable: antenna, levels, faults

in 13.4 and 15.7 minutes.

After a review, the next commit shares the synthesis recipe of the
Makefile between the release and the change, removes dead code from
``scripts/eco_cones.py``, merges the pin loops of ``scripts/check_spares.tcl``
and adds a comment to ``flow/metal_eco.tcl``. Synthesis from it gives both
netlists byte for byte, the change's stage gives S8's DEF of release 1.4
byte for byte (SHA-256 32f2d914...101fc84b), and ``check-scripts``,
``check-eco-scripts``, ``eco-cones`` and ``check-spares`` on both layouts
pass on it. That commit also corrects the run record: sign-off's worst
setup path of release 1.4 is lane 0's class register, and the clock delay
of the spare buffers is 24 to 37 ps.

CI (``.ci/run``, which calls ``make ci``) took 849 s (14.2 minutes) from a
clean checkout of commit a6c6dcb with an empty build folder and an empty
``HOME``, alone on the machine, and passed. Against release 1.3 (457 s) it
adds the finish stage (81 s), the change of release 1.4 with its synthesis
(82 s for the change), the bad inputs of its checks, and the change's
``design``, ``bench``, ``frozen`` and ``equiv`` checks, which took 131 s::

    PASS  bench        13 of 13 items passed, 55 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  frozen       5 of 5 items passed, 131 s

Runs 41 to 49, P50 and S7 are described in ``006_spare_cells.rst``. S7 is
``make signoff`` with ``--record`` on an empty build folder of a clean
checkout of commit fdac2f8, which wrote the present ``runs/signoff.csv`` and
gave SIGNOFF PASS (29 checks) with every project check passing, the new
``check-spares`` among them (routed DEF md5
b32efa74e119f1a39a72ff00e9be8f68). P50, the same on commit b07bd06, passed
the sign-off but failed four project checks on the spare flip-flops.
Runs 41 to 49 ran the stages by hand on copies of the flow from the
databases of an earlier stage; their slack is the flow's own at the last
stage reached, and runs 42 and 43 stopped.

The release run (``signoff run --release``) on the build of S7, at commit
300ff94, whose changes from fdac2f8 are the ``runs/signoff.csv`` that S7
wrote and run records, took 14.1 minutes and gave::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``, which calls ``make ci``) took 457 s (7.6 minutes) from a
clean checkout of commit 7500915 with an empty build folder and an empty
``HOME``, and passed, ``check-spares`` on the ECO stage and the dropped-group
case of ``check-scripts`` among its steps. For its first two minutes the
example ECO's ``frozen`` check ran beside it. It took 764 s for release 1.2;
the router's stage took 51 s (323 s for release 1.2).

Runs 38 to 40 and S6 are described in ``005_sram_factors.rst``. S6 is
``make signoff`` with ``--record`` on an empty build folder of a clean
checkout of commit b6ac948, which wrote the present ``runs/signoff.csv`` and
gave SIGNOFF PASS (29 checks) with every project check passing, the new
``sram-factors`` and ``sram-paths`` among them. Its routed DEF equals run
40's byte for byte (md5 9c3e6cf38dbd2484e02d9815a0a54d5f). P39 and P40 are
partial sign-off runs (``--only``) on the builds of runs 39 and 40. Run 38
stopped in global routing; its slack is the tree stage's.

The release run (``signoff run --release``) on the build of S6, at commit
26431b7, whose changes from b6ac948 are the ``runs/signoff.csv`` that S6
wrote and documents, took 12.7 minutes and gave::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``, which calls ``make ci``) took 764 s (12.7 minutes) from a
clean checkout of commit 26431b7 with an empty build folder and an empty
``HOME``, alone on the machine, and passed, the two new bad-input cases of
``check-scripts`` among its steps. It took 403 s for release 1.1. Most of the
difference is the router's stage, now 323 s against 38 s: its global route
finds 10% of the die over 115% of capacity, up to 138% at (210.9, 44.5) um
beside the window store gap, and detailed routing needs eleven passes to
clear its violations. The routing log of S5 was not kept, so the cause is
not shown.

After a review, commit bff6fbf moved the layout and report arguments of the
clock skew, store read, cell range and SRAM path scripts into shared
procedures and corrected a distance in a comment of the place stage. A
rebuild from it on an empty build folder gives S6's routed DEF byte for byte
(md5 9c3e6cf38dbd2484e02d9815a0a54d5f), and ``check-scripts``,
``store-slack``, ``clock-skew``, ``sram-factors`` and ``sram-paths`` give
S6's results on that layout. CI then passed again in 762 s from a clean
checkout of commit 0030acc with an empty build folder and an empty ``HOME``.

Runs 24 to 37 and S5 are described in ``004_flag_pins.rst``. S5 is
``make signoff`` with ``--record`` on an empty build folder of a clean
checkout of commit c6eeb75, which wrote the present ``runs/signoff.csv`` and
gave SIGNOFF PASS with every project check passing.

The release run (``signoff run --release``) on the build of S5, at commit
3de86cd, whose only change from c6eeb75 is the ``runs/signoff.csv`` that S5
wrote, gave::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ddc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``, which calls ``make ci``) took 406 s (7 minutes) from a
clean checkout of commit 8154f3c with an empty build folder and an empty
``HOME``, alone on the machine, and passed. After the check scripts were
made to share their netlist preparation and the flag register case was
generated instead of committed, it passed again in 403 s from a clean
checkout of commit aa2b6b6. On that commit the rebuilt routed DEF equals
S5's byte for byte, and ``scan-check``, ``clock-skew``,
``check-scan-scripts``, ``check-scripts`` and ``power-ss`` pass on it with
the figures of S5. Its equivalence proof of the
routed netlist took about 20 s, with registers free and ``scan_en`` held at
0, and needs neither cloned gates nor a reset sequence now that the flag
clock gate copies are gone.

S3 is the same layout as run 3, rebuilt from the committed files with an
identical DEF, signed off with ``--record``; it left only the two clock items
open. Runs 5 to 23 and S4 are described in ``003_clock_closure.rst``. S4 is
``make signoff`` with ``--record`` on an empty build folder of a clean
checkout; it wrote the ``runs/signoff.csv`` of release 1.0. The partial sign-off
runs between them are quoted in that record.

The release run (``signoff run --release``) on the build of S4 gave SIGNOFF
FAIL: 29 checks passed, ``record`` among them, and ``clocks`` failed on the
port register skew that S4 lists as open.

For release 1.0, CI (``.ci/run``, which calls ``make ci``) took 1,509 s (25 minutes) from a clean checkout
of commit d225598 with an empty build folder and an empty ``HOME``, beside
the release run for its first ten minutes. Its equivalence proof of the
routed netlist took 14 minutes of that and passed, with registers free,
``scan_en`` held at 0 and the run starting from 3 cycles of reset, since the
copied clock gates leave no one-to-one pairing. An earlier run of the same
stage, without the reset and before the job allowed cloned gates, was
inconclusive.

Run 1 is synthesis's own estimate with ideal clocks and fan-out wires. The
DRC column of the flow runs is the router's count; of the sign-off runs, the
KLayout deck's markers in rules that stock blocks do not break.

Runs 60 to 86 and S9 to S13 are those of release 2.0 (``008_release_2_0.rst``).
Their overflow column gives global routing's tracks over the adjusted
capacity, and the DRC column the router's count after detailed routing.
From run 81 on, the slack of a flow run is the trim stage's, on OpenROAD's
extraction: setup at SS, hold at FF.
