Runs 60 to 88 and sign-offs S9 to S14: the new base of release 2.0
==================================================================

Release 2.0 lays the slice out again with the class order of release 1.4
(corner first) in its RTL, model and cases. The regenerated cases equal those
that ``eco/class_order.patch`` of commit eef2357 gives, byte for byte. The
scan chains are stitched again after the clock tree, within each gated
domain, and the ECO stage gives flip-flops with slack the RVT twin. Power is
measured by ``scripts/power_groups.tcl`` at TT on the workload, from each
layout's own timing session, and the hold buffers by
``scripts/hold_buffers.tcl``.

The release goes out without one of its targets: the power outside the
macros stays at about 68 mW against the goal of 61.6 mW, and stands in
``signoff/pending``. Every layout with write gates in the context delay
line failed detailed routing. So did every layout whose spare groups were
held compact from the spare stage on; from run 88 on the ECO stage gathers
only the groups that break a bound, on the routed layout, and the spare
groups meet their bounds (S14).

Sums of the cases
-----------------

The SHA-256 of the ten cases, which ``model/make_cases.py`` writes and which
equal those that ``eco/class_order.patch`` of commit eef2357 gives:

::

    393121c97fdda43ec66665b0920cc8baddeeeb5a048d4049a22a39a1f33f3d48  tests/cases/class_order.hold.hex
    f1b9ad572d9e1b72441af1f24a37bfac8965462b154be125c7cebaee8549c2b7  tests/cases/class_order.in.hex
    8a692cc28fbb3e65596ed6473dd5d0828c0c0258dcbfe8f87de367df5c7ce96d  tests/cases/class_order.out.hex
    1283ca4e2fc9660d8d690a91d271d6e54c106cefb354f1878ee7ce75ae2e275f  tests/cases/class_order.sts.hex
    30984f2fcf65017270776a15e5251521ade9a23c9a34f1050af8a26e9960e8a2  tests/cases/config.hold.hex
    a3f9d7b4da6bdd3b9a6d05192c1a858a2a456aa449b3c66dd7436af15e42b510  tests/cases/config.in.hex
    eb144f163b43b9798bf8641bbdf16b0664dd793050ab1ec2c431dd7815905a86  tests/cases/config.out.hex
    09a2fb129a5a2ca3416f55b84e2ea4aa20a3d5ac2d362bc482c004034874cb3f  tests/cases/config.sts.hex
    554793c88b1a761d923d31ec1a516eef67c588395d1ea9faec9c7d2e255fea55  tests/cases/gaps.hold.hex
    8419c2d0ecd797aae286b873fa67b348540bb271c6e85375dff1cb3e47e7bdc2  tests/cases/gaps.in.hex
    151cffc7c53a99c51ce617fca0f14c4bcdaa01b6a2b031aaa4b6574202ce912b  tests/cases/gaps.out.hex
    72b623ed9a8710fb5a2e0fa26be8de85df5d70828b2a7a642b86362b25b82655  tests/cases/gaps.sts.hex
    20cdb2989e3def3074f4d082a953a3e3cac4c13880c5db3b935d285e4b54d10e  tests/cases/protocol.hold.hex
    1676c862621a434859cf706c4938b1e5a9cdc9bad05bdc6a909792e4de4694eb  tests/cases/protocol.in.hex
    77241d9d86d2a334cca6e67cb7025792badd544d216a8d8037fef9ebbccc224d  tests/cases/protocol.out.hex
    dcbd7f73f481cb791106740407f25b9e1c24b4fd9a3fdeab2b38b039dc7d5fe9  tests/cases/protocol.sts.hex
    5b8c10053122443634a7eb5c4685db5884a3ed56485346bba3eb24eb299ecf26  tests/cases/reset_mid.hold.hex
    f9c562aff6bf76a4da14c319256df20085a079ce31b9c57b59701b05df2fea5e  tests/cases/reset_mid.in.hex
    d40e99eaee41ddea06000eb0e406c13d08f424d850036b5423119b204e1c7a30  tests/cases/reset_mid.out.hex
    7bf4420b7d439908a001c211859dd874a8816ec26e8d0144564f1de328212bcf  tests/cases/reset_mid.sts.hex
    a70089e47f2d82c3d3bcb98e3958c0bfaba561cdd56ac586a2d02d382d1edb47  tests/cases/reset_sweep.hold.hex
    9b20370a839a34f08cd992de870c35b209217466f6c57561eddd3536f529bc6b  tests/cases/reset_sweep.in.hex
    a525338cd041baf74fc2876a435e7c4cbdc8ec410e0fa948cf21ce372928cff6  tests/cases/reset_sweep.out.hex
    74cf851458f5618b74d9c6be3a209728647a0aadf7c17c81f5c00420b34a657b  tests/cases/reset_sweep.sts.hex
    b28e1d862d646d217ad4df812e1b0ea23814c0959ac39389cfa557b79fea7b14  tests/cases/row_edges.hold.hex
    24a4d505738bfdb654b8b0e6a46ff8916c0eea13352dd606d59f64faf81286b1  tests/cases/row_edges.in.hex
    a2470a7d2124a4a5a94ab3e9097b615e729b5c6e542a7f12c58518fd55f61e03  tests/cases/row_edges.out.hex
    889e3192dcf9fad7d67219a9a48218d4a4132ca890168cd3d06b635fe15158c3  tests/cases/row_edges.sts.hex
    cd42ddc622a0e3556aa34db6cf3e75f543a9bbdcc5d0b371bc42d7ee5b8c2167  tests/cases/settings.hold.hex
    33a9b3cecf2759490e8faaa01624ee47fb9dc30d9dfda6cc18e4fce5d5df0b0b  tests/cases/settings.in.hex
    9a1b8c7108900b72e7b16f77fbbbacc36cf53b1140c2b62679702ad293f55d89  tests/cases/settings.out.hex
    aa48c8ced405c38142b0dcaa9f8790d20c3983183527c74a064d8e0ffc6afd32  tests/cases/settings.sts.hex
    6453ed9af7d37a4ddff38ee1278621989f74c4fc51960e3a6ff3c367f3b0ec57  tests/cases/swath_end.hold.hex
    d14c95deabf6304ff32d409057636e32e82ec0f554ddd76fc3391e1149deeb81  tests/cases/swath_end.in.hex
    f0b53bd2b9b57a1f11e789176259e124b85862f8e8481a6808b40ad7446984df  tests/cases/swath_end.out.hex
    0b4a47c6d4da3dd5a5b7a7dab8f30ce73d13601ef25adc067894aec002bcff3c  tests/cases/swath_end.sts.hex
    7ca09317d34d29ba48dd1656654797d4bc3bb94b90b88503c5bcbf067d9e983c  tests/cases/workload.hold.hex
    2b868edd69c68f1909c61d2e860356208346fc228585866bc0f9d0d925d3549d  tests/cases/workload.in.hex
    9ec6764af542a40e89f93313420373fe82a491728f5879a95e3408da6cde8290  tests/cases/workload.out.hex
    26bb963d444145407d5fb202adcc29b2e0281ee3eb0334b1f2d3c396cdb1b373  tests/cases/workload.sts.hex

Release 1.3 as measured
-----------------------

``make power-groups`` on the finished layout of release 1.3 (the rebuild of
S7's DEF) gives 136.72 mW in total, 0.4% over the sign-off's 136.2 mW, and
67.78 mW in the macros, against the sign-off's 67.7 mW. Its groups add up to
the session's own total. ``make hold-buffers`` gives 14,940 hold buffers.

==========================  ============  ============  ============
group (mW, TT, workload)    1.3 at cts    1.3 finish    run D2
==========================  ============  ============  ============
registers                   29.38         29.50         28.81
clock tree                  15.64         15.69         15.97
clock gates                 0.04          0.04          0.04
hold buffers                2.18          3.54          2.15
other buffers, inverters    8.88          9.68          10.49
logic                       10.35         10.49         11.01
outside the macros          66.47         68.94         68.48
==========================  ============  ============  ============

The flip-flops take 26.0 mW of internal power, nearly all at the clock pin,
and the clock tree 15.7 mW, of which 8.7 mW switch its wires and the
flip-flops' clock pins. Leakage outside the macros is 0.14 mW, so a Vt swap
buys little at TT beyond the clock pin's internal power.

Hold buffers by end pin
-----------------------

=================================  ===========  ===========
hold buffers that lead             release 1.3  run 79
=================================  ===========  ===========
only to scan inputs (SI)           8,818        433
to SI and other pins               627          10
only to D pins                     1,737        2,047
only to SE pins                    84           282
only to SRAM pins                  1,960        2,178
only to other cells' inputs        1,690        2,173
only to output ports               0            282
mixes without SI                   24           25
total                              14,940       7,430
on a path to a scan input          9,445        443
longest series                     10           17
=================================  ===========  ===========

The buffers on paths to scan inputs fell from 9,445 to 443, under the
target of 1,000. The total of 7,430 misses the target of 7,000. Of the
rest, 282 lead to SE pins, where the flow times ``scan_en`` from the clock's
source edge, and 282 to output ports, most of them the ``scan_out`` ports of
chains that end on early leaves.

Attempts on power
-----------------

Attempt 1, write gates in the context delay line (runs 61 to 72, E, F)
    Each of the 256 entries loads once a row, yet its flip-flops take the
    clock on every beat. With 32 write gates of eight entries each, the
    layout of run 69 drew 62.99 mW outside the macros at the clock tree
    stage (registers 27.32, clock tree 14.76, hold buffers 1.33, other
    buffers 9.12, logic 10.39 mW), 3.5 mW under release 1.3 at the same
    stage. No layout with gates routed. With the low index bits shared by
    all groups the delay line moved 57 um east in placement, and routing
    left 1,903 violations with the chains of release 1.3 (run A) and 934
    with chains by domain (run 62). With every entry decoding the whole
    index the delay line stayed west, and routing left 1,604 (runs 71 and
    72) and 1,416 with leaf clusters of 32 (run E). Eight gates of 32
    entries left 2,083 (run F). A region for the delay line's registers
    (run 64) could not be legalized. The RTL of release 2.0 keeps the single
    context gate.

Attempt 2, scan chains by the clock tree and two hold margins (run D2)
    The chains within gated domains, repaired to 15 ps inside a domain and
    20 ps elsewhere, cut the hold buffers from 14,940 to 7,430 and their
    power from 3.54 to 2.15 mW.

Attempt 3, RVT flip-flops where slack allows (run D2)
    The ECO stage gave 11,171 flip-flops the RVT SDFHx1, whose clock pin
    draws about 6% less internal power, and took 193 back. The registers'
    internal power fell from 26.0 to 25.2 mW.

Estimate, leaf buffers of BUFx8 in place of BUFx12 (clock tree stage only)
    A clone of commit 6f33f42 with ``clock_buffers`` of BUFx8 and BUFx16f
    (LVT) was laid out to the clock tree stage and measured there by ``make
    power-groups POWER_STAGE=cts``, beside the same measure of run 85's clock
    tree stage. The tree drew 14.26 mW against 15.94 mW (-1.68 mW), and 64.87
    mW against 67.37 mW outside the macros, but the stage's setup fell from
    +6.6 to -33.4 ps, so the later repair would spend part of the saving.
    Even the whole 1.68 mW would leave about 66 mW against 61.6 mW.

Attempt 4, leaf buffers of BUFx8 laid out (run 89)
    A clone of commit 0c5f3c2 (run 88's flow) with the same ``clock_buffers``
    was laid out from an empty build folder. Its clock tree stage gave the
    estimate's figures again: 64.87 mW outside the macros at that stage
    (registers 29.62, clock tree 14.26, hold buffers 1.64, other buffers and
    inverters 9.41, logic 9.91 mW) and -33.4 ps of setup. The route stage's
    repair took setup to -1.2 ps and left hold at -30.0 ps, and detailed
    routing stopped with 1,558 violations, 1,192 of them on M6 between
    x = 200 and 220 um: the window store's gap, where every failed layout of
    this release left its violations. The ECO stage's extraction then stopped
    on the shorts, so no routed power was measured. The router's congestion
    report of the route stage shows why: its worst gcells are horizontal, in
    the row above the core's north edge over the column of the captured
    group's two stacked 8 um SRAMs (x = 205 to 213 um), with 68 tracks used
    of 56; over the macros M6 is the only layer that runs east and west. Run
    88's report has its worst gcells in the same row over the other column
    of 8 um SRAMs (x = 253 to 261 um, 65 of 56), which the router cleared.

Why no other clock gate was tried
    In the final netlist of run 88, 1,773 of the 12,741 design flip-flops
    come from registers with a load enable (names ending in
    ``$_DFFE_PP_``): 1,536 are the context delay line's entries, 128 the
    configuration staging register's, and 109 belong to small registers of
    the frame control (indices, positions, row state), the configuration
    and the context line's held entry. Every other register loads every
    cycle. So the context delay line is the one bank that a clock gate
    could stop for most cycles; at the mean of 2.24 uW a flip-flop (28.8 mW
    over 12,853), the other 237 draw about 0.5 mW in all. This count is a reading of the
    netlist (``grep`` on the flip-flops' instance names), not a project
    script.

Attempts 2 and 3 are measured together on run D2. Together they saved
2.1 mW in the hold buffers and registers, but the new base's buffers, logic
and clock tree drew 1.6 mW more than release 1.3's, so the power outside the
macros is 68.48 mW against 68.94 mW. What limits it is the clock: 44.8 mW of
the 68.5 mW are the registers and the tree. The two cuts of the clock that
were laid out, the write gates (about 3.5 mW) and smaller leaf buffers
(about 1.7 mW), each moved the placement or the tree enough that detailed
routing failed in the window store's gap; together they would still leave
about 63 mW.

Routing on the new base
-----------------------

The class order change alone moved placement: global placement of the new
RTL gives 723.7 mm of wire against 698.8 mm for release 1.3, and global
routing 10.6k tracks over the adjusted capacity against 6.5k, with the peak
over the captured SRAMs west of the store gap, where M6 is the only layer
that runs east and west and the 8 um SRAMs have their pins facing the gap.
The flow of release 1.3 still routed it clean (run 60). Every violation of
the runs that failed lies on M6 between x = 200 and 214 um, and the router
stopped each time because the count fell too slowly.

=====  =====================================  ===========  =========
run    change                                 GR overflow  DRT left
=====  =====================================  ===========  =========
60     fold, flow of release 1.3              10.6k        0
A      write gates, flow of release 1.3       11.0k        1,903
62     write gates, chains by domain          10.5k        934
71     decoded write gates, chains by tree    12.3k        1,604
E      run 71, leaf clusters of 32            12.1k        1,416
F      eight write gates of 32 entries        14.6k        2,083
D      fold, chains by tree                   11.4k        0
73     run D with compact spare groups        11.4k        1,004
74     run 73, router time for new starts     11.4k        1,004
75     spare groups off SRAM pin edges        not kept     1,437
76     run 75, wires between tracks           not kept     1,437
78     chain columns kept off SRAM edges      not kept     1,485
79     run D again, for the release           11.4k        0
=====  =====================================  ===========  =========

Ripping up the nets of run 76's violations and routing them again in five
rounds went from 1,437 to 680, 564, 830, 726 and 755, so that did not close
either. Run 79 repeats run D with the committed files: it gives the same slack at
every stage, the same counts of the clock stage's chains and 0 router
violations. Run 80 rebuilds it from the scan stitch on, after the scan and
ECO scripts were tidied without a change of function: the placed chains, the
clock stage's chain list and the ECO stage's database came out byte for
byte as in run 79, so the finish stage did not run again.

Chains, domains and crossings
-----------------------------

Run 79 stitches 12,853 flip-flops, the 112 spare flip-flops among them, into
16 chains of 803 and 804. The domains are ordered so that 9 domain
boundaries fall inside chains when the walk is cut into equal chains, the
least that the search over domain orders finds. The chains that end west
then take 21 flops from the east as their first or last flops, and cutting
the walk around them gives 14 crossings in all, so the plan does not keep to
its 9: ``flow/scan_chains.tcl`` does not cut at domain boundaries once it
takes end flops. Of the 12,837 links, 700 join two leaves and the rest join
flops of one leaf. Each crossing is a hold path between two gated trees of
one clock, repaired to 20 ps, with no lock-up latch, because the trees are
branches of one clock and the flow's hold repair and sign-off's hold check
time every crossing; ``make scan-hold`` passed on the layout.

Spare groups
------------

Compact groups (every group within 10 x 5 um, the widest 9.2 x 0.5 um and the
tallest 1.7 x 4.3 um) routed in the flow of release 1.3 but not in any
layout of runs 73 to 78. Run 79 keeps the spare placement of release 1.3:
two groups exceed 10 x 5 um (group 22 spans 14.2 x 5.1 um), and one
register of the lane 2 compare stage lies 30.1 um from a whole group,
against the limit of 25 um. ``make check-spares`` fails on both, and
``signoff/pending`` lists them.

Sign-off S9
-----------

S9 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 79, at
commit 2ed5458. It ended SIGNOFF FAIL: 27 checks passed, ``goals`` failed on
three items and ``equiv`` on one.

::

    FAIL  goals        5 of 8 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 78 of 12827 registers' next states are undecided:
            spare_g00_SDFHx1_0, spare_g00_SDFHx1_1, ... and 73 more
    figures: ... setup_slack_ns=0.0062 hold_slack_ns=0.003133 power_mw=135.58
             logic_power_mw=67.885 macro_power_mw=67.70 cell_area_um2=11816
             wire_length_um=8.9897e+05 placed_cells=79562 ir_drop_pct=1.68

``runs/s9_timing_paths.txt`` is the output of ``make timing-paths`` on S9's
reports. The worst setup path at SS runs from ``ref_data_s1[137]``, which the ECO
stage gave the RVT twin, into class table B (+6.2 ps): the swap kept 25 ps
over the router's margin, which sign-off's extraction does not leave. The
worst hold path at FF runs from the port ``s_ref_tdata[64]`` into its port
register (+3.1 ps). The undecided registers are spare flip-flops that the
chains now pass through, whose next state with ``scan_en`` at 0 is their
tied-low data input; ``make equiv`` proves the finished netlist equal to the
RTL with ``scan_en`` at 0. The window store's worst read port has +13.9 ps
at SS against +55.7 ps in S8.

=========================  ==============  ==============  ==============
figure                     S7 (1.3)        S8 (1.4)        S9 (2.0)
=========================  ==============  ==============  ==============
setup at SS                +22.2 ps        +14.9 ps        +6.2 ps
hold                       +14.3 ps        +10.0 ps        +3.1 ps
window store read          +55.7 ps        +55.7 ps        +13.9 ps
port register skew, SS     10.2 ps         10.2 ps         13.4 ps
clock pin slew, TT         33.5 ps         33.5 ps         31.2 ps
static IR, VSS             1.68%           1.68%           1.68%
SLVT                       10.9%           10.9%           14.3%
power at TT                136.2 mW        136.2 mW        135.6 mW
outside the macros         68.5 mW         68.5 mW         67.9 mW
placed cells               84,775          84,775          79,562
cell area                  12,116 um2      12,116 um2      11,816 um2
wire length                not recorded    not recorded    899.0 mm
=========================  ==============  ==============  ==============

The project checks that ``make signoff`` runs after S9 passed on its layout,
except ``check-spares``, which ``signoff/pending`` lists: ``scan-check`` (16
chains of 803 and 804, 12,853 flops), ``scan-hold``, ``xcheck``,
``check-scan-scripts``, ``vt-mix`` (14.3% SLVT), ``store-slack`` (+13.9 ps),
``clock-skew`` (port registers within 13.4 ps at SS, clock pins at most
39.5 ps of slew at SS and 31.2 ps at TT), ``power-ss`` (123.8 mW at SS and
136.25 mW at TT, 0.5% over S9's figure), ``sram-factors`` and ``sram-paths``
(worst +15.3 ps of setup at SS, from a captured SRAM into its row register).
``make power-groups`` on run 79 gives the figures of run D2 to 0.01 mW
(68.48 mW outside the macros), and ``make hold-buffers`` the same 7,430
buffers.

No ``--release`` run was made, since items are open. CI ran from a clean
checkout beside the end of S9; its first run stopped in ``check-scripts``,
whose moved-spare case required that nothing but the moved group fail, and
the case was changed to require that the check name the moved group first.
The second run (753 s) stopped in ``check-eco-scripts``: the netlist joins
a ``scan_out`` port to a chained spare flip-flop by an ``assign``, which
``scripts/eco_cones.py`` did not read. It now passes over assigns to output
ports. The third run from commit 20d9965 (1,358 s, empty ``HOME``) passed
every step up to the test change's sign-off, whose ``frozen`` check passed
(no cell added, removed, resized or moved, 4 nets rerouted) and whose
``equiv`` failed on the chained spare flip-flops as S9's did.
``signoff/pending`` then gained that row; CI was not run again after it.

Timing correlation and the Vt trim (runs 81 to 83)
--------------------------------------------------

S9's setup and hold misses were read again on run 79's layout, in sessions
that are not part of the flow, with the ECO stage's and sign-off's
parasitics:

- The port budgets take their reference register (``at_mean_arrival``)
  when the constraints are read, and every routed stage, the views and the
  project checks read the constraints before the extracted wires. The
  reference then came from clock arrivals without wire delay. The flow read
  +41.0 ps of hold at FF from ``s_ref_tdata[64]`` and +14.0 ps worst; with
  the constraints read again after the wires it read -0.8 ps worst (from
  ``s_capr_tlast``), against sign-off's +3.1 ps from ``s_ref_tdata[64]``.
  The flow's hold repair had never seen the port input misses.
- The router's extraction and OpenROAD's, with the same rules and the kit's
  RC file, differ: OpenROAD's equals sign-off's SPEF, the router's has 7%
  more capacitance in all and 15% more on the clock nets. The router's
  timing read +13.9 ps of worst setup at SS and +23.9 ps on the path from
  ``ref_data_s1[137]`` into class table B; on sign-off's SPEF it read
  +6.4 ps on that path, as OpenROAD and sign-off did (+6.2 ps).

``read_wires`` in ``flow/common.tcl`` now reads the constraints again once
the wires are in (commit 5060ad1), and a trim stage between the ECO and the
finish swaps Vt on OpenROAD's extraction of the ECO stage's DEF
(``flow/open_extract.tcl``, ``flow/trim.tcl``): paths under 20 ps at SS and
window store reads under 45 ps get faster twins, flip-flops first, and a swap
that leaves hold under 15 ps at FF steps back. Twins share footprint and
pins, so the wires and the extraction stay valid. The ECO stage repairs setup
to 20 ps (was 14) and swaps a flip-flop to RVT where 15 ps more are left
(was 25).

=====  ==========================================  =============  =============  ==============
run    change                                      ECO, router    trim, before   trim, after
=====  ==========================================  =============  =============  ==============
81     constraints after the wires, ECO setup      +18.7 / +14.0  +6.3           +12.5 / +13.5
       20 ps, trim with RVT and LVT flip-flops
82     SLVT flip-flops in the trim                 +18.7 / +14.0  +6.3           +19.2 / +13.5
83     trim in two rounds, stepping back one Vt    +18.7 / +14.0  +6.3           +19.2 / +13.5
=====  ==========================================  =============  =============  ==============

Figures are setup at SS / hold at FF in ps: the ECO stage's on the router's
extraction, the trim's on OpenROAD's. Runs 81 and 82 rebuilt every stage:
up to the clock tree they gave run 79's chain list and scan stitch DEF byte
for byte, and run 82's ECO stage gave run 81's DEF byte for byte. Run 83
redid the trim and the finish, and is the layout of commit d09c473. The
ECO stage left 0 router violations. It now repairs the port inputs: its first
timing on the router's extraction read -26.9 ps of hold, against +14.0 ps in
run 79's ECO stage.

In run 81 the worst path after the trim was the read of a reference SRAM into
``u_reference.row2_t_s3[61]`` (+12.5 ps), whose cells were all SLVT; the SLVT
twin of its register took it to +19.2 ps (run 82). Run 82 took 17 swaps
back for hold, all lane input registers of the store read but one, and left
the store read at +32.4 ps on OpenROAD's extraction. Run 83 steps a cell back
one Vt at a time and runs a second setup round that leaves those cells as they
are: the store read reads +45.0 ps.

A partial sign-off of run 82 (``signoff run --only slack``, 230 s) read
setup +19.4 ps and hold +13.5 ps. Run 82 has 7,253 hold buffers (447 only to
scan inputs, 457 on paths to them, 282 to SE pins, 2,178 to SRAM pins and 65
to output ports, from 282), and ``make power-groups`` reads 68.49 mW outside
the macros (registers 28.83, clock tree 15.97, hold buffers 2.10, other
buffers and inverters 10.52, logic 11.03 mW).

Sign-offs S10 and S11
---------------------

S10 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 83, at
commit d09c473 (24.7 minutes). It ended SIGNOFF FAIL: 26 checks passed, the
setup and hold goals among them (+19.4 and +13.5 ps), ``equiv`` and the power
goal were open as listed, and ``electrical`` failed: ``scan_out[15]`` sat on
the net of its chain's last flop with two gates. In run 79 hold buffers
stood at such ports; with the port budgets read after the wires, none was
needed there. The ECO stage now buffers every output port that shares its
driver's net (commit a294af8). Run 84 buffered ``scan_out[15]``, ``[2]`` and
``[3]``, kept 0 router violations, and the trim read +19.3 ps of setup at SS
and +13.5 ps of hold at FF.

S11 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 84, at
commit a294af8 (22.0 minutes). It ended SIGNOFF OPEN: 27 checks passed and
the two that did not are listed in ``signoff/pending``.

::

    OPEN  equiv        5 of 6 items passed, 186 s
            error registers: 78 of 12827 registers' next states are undecided:
            spare_g00_SDFHx1_0, spare_g00_SDFHx1_1, ... and 73 more [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 228 s
    OPEN  goals        7 of 8 items passed, 0 s
    figures: ... cell_area_um2=11806 wire_length_um=8.9811e+05 power_mw=135.6
             setup_slack_ns=0.019471 hold_slack_ns=0.013458 logic_power_mw=67.904
    SIGNOFF OPEN ddc_slice (not signed off): 27 passed; open: equiv, goals

The equivalence item was tried again in S10 and S11 with the same result as
S9: the 78 chained spare flip-flops stay undecided. ``runs/s11_timing_paths.txt``
is ``make timing-paths`` on S11's reports: the worst setup path at SS is the
read of a reference SRAM into ``u_reference.row2_t_s3[61]`` (+19.5 ps), the
worst hold path at FF a scan link from ``spare_g30_SDFHx1_1`` (+13.5 ps).

The project checks that ``make signoff`` runs after S11 passed on its layout,
except ``check-spares`` (group 22 spans 14.2 x 5.1 um, one lane 2 compare
register lies 30.1 um from a group): ``scan-check`` (16 chains of 803 and
804), ``scan-hold`` (worst +14.0 ps), ``xcheck``, ``check-scan-scripts``,
``vt-mix`` (14.6% SLVT), ``store-slack`` (+45.1 ps on the trim stage's
OpenROAD extraction), ``clock-skew`` (port registers within 13.8, 11.4 and
10.1 ps of the mean at SS, TT and FF; clock pins at most 31.3 ps of slew at
TT), ``power-ss`` (123.85 mW at SS, 136.27 mW at TT), ``sram-factors`` and
``sram-paths`` (worst +20.1 ps of setup at SS on the router's extraction).
Sign-off's own ``port_skew_ns`` reads 15.0 ps against the 15 ps that the
specification's Margins give for ``make clock-skew``; the two do not take
the same registers and mean, and the difference was not traced.

=========================  ==============  ==============  ==============  ==============
figure                     S7 (1.3)        S8 (1.4)        S9 (2.0)        S13 (2.0)
=========================  ==============  ==============  ==============  ==============
setup at SS                +22.2 ps        +14.9 ps        +6.2 ps         +19.2 ps
hold                       +14.3 ps        +10.0 ps        +3.1 ps         +13.5 ps
window store read          +55.7 ps        +55.7 ps        +13.9 ps        +45.1 ps (1)
port register skew, SS     10.2 ps         10.2 ps         13.4 ps         13.4 ps (2)
clock pin slew, TT         33.5 ps         33.5 ps         31.2 ps         31.3 ps
static IR, VSS             1.68%           1.68%           1.68%           1.68%
SLVT                       10.9%           10.9%           14.3%           14.7%
power at TT                136.2 mW        136.2 mW        135.6 mW        135.5 mW
outside the macros         68.5 mW         68.5 mW         67.9 mW         67.8 mW
power at SS                124.7 mW        not recorded    123.8 mW        123.74 mW
placed cells               84,775          84,775          79,562          78,582
cell area                  12,116 um2      12,116 um2      11,816 um2      11,736 um2
wire length                not recorded    not recorded    899.0 mm        896.7 mm
hold buffers               14,940          14,940          7,430           6,447
=========================  ==============  ==============  ==============  ==============

(2) ``make clock-skew`` on the router's extraction; sign-off's clocks check
reads 12.0 ps in S13.

The S13 column is S13 and the project checks on run 86 (below); S11 read
+19.5 ps of setup, 135.6 mW, 79,433 placed cells and 11,806 um2 on run 84,
and S12 the S13 figures but for the port register spread.

(1) on the trim stage's OpenROAD extraction; S7 to S9 on the router's.

``make hold-buffers`` on run 84 counts 7,298 hold buffers: 448 only to scan
inputs, 458 on paths to them, 2,271 only to D pins, 282 only to SE pins,
2,177 only to SRAM pins, 2,022 only to other cells' inputs, 64 only to output
ports and 34 to several kinds.

CI passed from a clean clone of commit b927c99 (``.ci/run`` with an empty
build folder and an empty ``HOME``, 1,266 s): every step, the check scripts
on their bad inputs among them (the new ``store_slack_thin`` case too), the
layout through the trim stage (+19.3 ps of setup at SS, +13.5 ps of hold at
FF, as in run 84) and the test change, whose ``frozen`` check passed (0
cells added, removed, resized or moved, 4 nets rerouted) and whose
equivalence item stays open as ``signoff/pending`` lists. ``check-spares``
failed twice in it, as listed.

Hold buffers taken out (run 85)
-------------------------------

Of run 84's 7,298 hold buffers, 2,055 left more than 30 ps of hold at FF,
on OpenROAD's extraction, without their own delay: the clock tree stage
repairs hold on placement estimates, and the routed repair adds buffers
without taking any out. The ECO stage now removes, after its repair, each
hold buffer whose worst hold less its delay keeps 30 ps at both corners,
asking the timer again after each removal; a buffer on a port's net stays
(commit 7d57ccd). Run 85 found 1,644 such buffers on the router's
extraction, removed 851 and routed the changed nets with 0 router
violations; the ECO stage's last repair round found every end above its
margins. The RVT swap that follows left the router's setup at +5.1 ps, and
the trim, from -0.9 ps on OpenROAD's extraction, took it to +19.0 ps at SS,
with +13.5 ps of hold at FF.

=================================  ===========  ===========  ===========
hold buffers that lead             release 1.3  run 84       run 85
=================================  ===========  ===========  ===========
only to scan inputs (SI)           8,818        448          448
to SI and other pins               627          10           10
only to D pins                     1,737        2,271        2,269
only to SE pins                    84           282          117
only to SRAM pins                  1,960        2,177        1,753
only to other cells' inputs        1,690        2,022        1,779
only to output ports               0            64           54
mixes without SI                   24           24           17
total                              14,940       7,298        6,447
on a path to a scan input          9,445        458          458
=================================  ===========  ===========  ===========

The total is under the target of 7,000 and those on paths to scan inputs
under 1,000, so the count left ``signoff/pending``.

Sign-off S12
------------

S12 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 85, at
commit 7d57ccd (22.6 minutes). It ended SIGNOFF OPEN, as S11 did: 27 checks
passed, and ``equiv`` (the chained spare flip-flops, tried a third time) and
the power goal are open as ``signoff/pending`` lists.

::

    OPEN  equiv        5 of 6 items passed, 185 s
    OPEN  goals        7 of 8 items passed, 0 s
    figures: ... cell_area_um2=11736 wire_length_um=8.9669e+05 power_mw=135.46
             setup_slack_ns=0.019191 hold_slack_ns=0.013458 logic_power_mw=67.771
    SIGNOFF OPEN ddc_slice (not signed off): 27 passed; open: equiv, goals

``runs/s12_timing_paths.txt`` is ``make timing-paths`` on S12's reports; the
worst paths are those of S11 (a reference SRAM read at +19.2 ps at SS, a scan
link from ``spare_g30_SDFHx1_1`` at +13.5 ps at FF). The project checks after
it passed as after S11, except ``check-spares`` as listed: ``scan-hold``
+14.0 ps, ``vt-mix`` 14.7% SLVT, ``store-slack`` +45.1 ps, ``clock-skew``
13.9, 11.4 and 10.1 ps of port register spread at SS, TT and FF and 31.3 ps
of clock pin slew at TT, ``power-ss`` 123.74 mW at SS and 136.14 mW at TT,
``sram-paths`` worst +24.2 ps of setup at SS and +24.1 ps of hold at FF on
the router's extraction. Sign-off's clocks check reads the port registers'
spread at SS as 15.03 ps (``lane_slice[0].u_compare.lane_data_s11[14]`` at
330.3 ps against a mean of 315.3 ps), 12.8 ps at TT and 11.5 ps at FF. That
is over the 15 ps margin of the specification by 0.03 ps; ``make
clock-skew`` reads 13.9 ps on the router's extraction and fails only over
the 33.3 ps limit, so the margin stands in ``signoff/pending``. ``make hold-buffers`` counts 6,447 hold buffers, and ``make
power-groups`` 68.37 mW outside the macros in the router's session
(registers 28.83, clock tree 15.98, hold buffers 1.96, other buffers and
inverters 10.53, logic 11.03 mW), 0.5% over sign-off's total.

CI passed again from a clean clone of commit 6f33f42 (empty build folder,
empty ``HOME``, 1,064 s), with the layout of run 85 through the trim stage
(+19.0 ps of setup at SS, +13.5 ps of hold at FF) and the test change's
``frozen`` check passing (4 nets rerouted); ``check-spares`` and the test
change's equivalence item failed as listed.

Port register spread and sign-off S13 (run 86)
----------------------------------------------

S12's 15.03 ps of port register spread at SS came from one leaf of lane 0's
gated tree, whose 18 ``lane_data_s11`` registers arrived 13.6 to 15.15 ps
after the mean in the router's timing on OpenROAD's extraction. The trim's
first setup round now gives a leaf buffer its faster twin where its port
registers arrive more than 13.5 ps after the mean at SS, and the hold step
checks the registers of that leaf (commit c555332). Run 86 swapped that one
buffer and read 11.99 ps after it, with setup +19.0 ps at SS and hold
+13.5 ps at FF; its layout is run 85's but for that swap.

S13 is ``make signoff SIGNOFF_ARGS=--record`` on run 86, at commit c555332
(24.4 minutes). It ended SIGNOFF OPEN: 27 checks passed, and ``equiv`` (a
fourth try, the same 78 spare flip-flops) and the power goal are open as
``signoff/pending`` lists. Sign-off's clocks check reads 12.0, 8.7 and 8.9 ps
of port register spread at SS, TT and FF, and ``make clock-skew`` 13.4, 9.8
and 8.9 ps.

::

    OPEN  equiv        5 of 6 items passed, 178 s
    OPEN  goals        7 of 8 items passed, 0 s
    figures: ... cell_area_um2=11736 wire_length_um=8.9669e+05 power_mw=135.47
             setup_slack_ns=0.019191 hold_slack_ns=0.013458 logic_power_mw=67.774
    SIGNOFF OPEN ddc_slice (not signed off): 27 passed; open: equiv, goals

The project checks after it gave S12's figures but for the spread and
passed, except ``check-spares`` as listed. ``runs/s13_timing_paths.txt`` is
``make timing-paths`` on S13's reports.

CI passed from a clean clone of commit c555332 as well (empty build folder,
empty ``HOME``, 1,213 s), its trim stage giving run 86's figures.

Run 87 rebuilt every stage after a tidying of the ECO, trim and check scripts
without a change of function (one procedure for the ECO stage's incremental
routes, one for the store read's ends, shared by the trim and ``make
store-slack``, and the constraints of ``make scan-hold`` read once, after the
wires). Its ECO, trim and finish DEFs and its views equal run 86's byte for
byte, and ``make store-slack`` (+45.1 ps), ``make scan-hold`` (+14.0 ps) and
``make hold-buffers`` (6,447, 458 on paths to scan inputs) give run 86's
figures; the bad inputs of the first two still fail.

CI passed from a clean clone of commit 0def0e7 (empty build folder, empty
``HOME``, 1,359 s), with the trim stage of run 86 and the new bad input of
``make store-slack``.

Spare groups gathered on the routed layout (run 88) and sign-off S14
--------------------------------------------------------------------

On run 86 the groups' bounds failed only where the legalizations after the
spare stage had spread a group or moved registers: ``make check-spares`` on
each stage's database read every group within one row of 7.7 um and every
listed register within 19.5 um at the spare stage, and group 22 at
14.4 x 6.8 um and a lane 2 compare register 29.0 um from a group after
``detail_place``. Holding every group from the spare stage on (runs 73 to
78) changed the whole placement, and none of those layouts routed. The ECO
stage now mends only the groups that break a bound, on the routed layout
(``flow/spare_gather.tcl``, commit da8c265): it packs each group over the
10 x 5 um box again on free sites round its centre, and moves a group to
each register farther than 22 um from every group, then removes the moved
cells' wires, holds the cells and routes their nets again.

Run 88 rebuilt every stage (``flow/settings.tcl`` gained the two settings);
up to the route stage it gave run 87's slack and hold at every stage and 0
router violations (its DEFs were not compared byte for byte). The ECO stage
then gave:

::

    gather: group 03 packed from 3.56 x 5.40 um to 3.46 x 0.81 um, centre moved 0.3 um
    gather: group 22 packed from 14.20 x 5.13 um to 3.94 x 0.54 um, centre moved 0.2 um
    gather: group 43 moved 13.3 um towards lane_slice\[2\].u_compare.lane_data_s11\[24\]$_DFF_P_,
            30.1 um from the nearest group; now 2.00 x 1.08 um
    gather: group 11 moved 9.0 um towards lane_slice\[2\].u_compare.lane_data_s11\[4\]$_DFF_P_,
            22.1 um from the nearest group; now 3.89 x 0.54 um
    gather: 4 groups moved, every listed register within 19.1 um of a group (limit 25.0 um)
    eco: 4 spare groups gathered, 40 nets routed again, 0 router violations

The rest of the ECO stage and the trim ran as in run 86: 852 hold buffers
removed and 6,440 left (run 86: 851 and 6,447), and the trim read +18.6 ps
of setup at SS (run 86: +19.0 ps) and +13.5 ps of hold at FF on OpenROAD's
extraction. ``make check-spares`` passes on the finished
layout: the widest group spans 8.96 x 1.62 um (group 44), the tallest
7.88 x 4.32 um (group 07), and the farthest listed register lies 19.1 um from
a group.

The same commit corrects the spare check's trace of a chain: the repairs had
put pairs of inverters between three chain-end spare flip-flops
(``spare_g26_SDFHx1_1``, ``spare_g33_SDFHx1_1``, ``spare_g54_SDFHx1_0``) and
their ``scan_out`` ports, and the check, which followed buffers only, took
them for used; the spare list of runs 79 to 87 marked them so. They are
free, and all 112 spare flip-flops are on chains. ``make check-spares`` now
fails on any used spare of the base, and ``make check-eco-scripts`` shows it
fail on the test change's layout.

S14 is ``make signoff SIGNOFF_ARGS=--record`` on run 88, at commit da8c265
(22.8 minutes). It ended SIGNOFF OPEN: 27 checks passed, and ``equiv`` (the
same 78 chained spare flip-flops, tried a fifth time) and the power goal are
open as ``signoff/pending`` lists.

::

    OPEN  goals        7 of 8 items passed, 0 s
            fail logic_power_mw: 67.776 (at most 61.6) [open: ...]
    figures: ... cell_area_um2=11736 wire_length_um=8.9693e+05 power_mw=135.47
             setup_slack_ns=0.018759 hold_slack_ns=0.013458 logic_power_mw=67.776
    SIGNOFF OPEN ddc_slice (not signed off): 27 passed; open: equiv, goals

Every project check that ``make signoff`` runs after it passed, now
``check-spares`` too: ``scan-check`` (16 chains of 803 and 804, 12,853
flops), ``scan-hold`` (+14.0 ps), ``xcheck``, ``vt-mix`` (14.7% SLVT),
``store-slack`` (+45.0 ps), ``clock-skew`` (port registers within 13.4, 9.8
and 8.9 ps of the mean at SS, TT and FF; clock pins at most 31.0 ps of slew
at TT), ``power-ss`` (123.74 mW at SS, 136.14 mW at TT), ``sram-factors``
and ``sram-paths``. Sign-off's clocks check reads 11.96 ps of port register
spread (``port_skew_ns``). ``make hold-buffers`` counts 6,440 hold buffers,
453 on paths to scan inputs, and ``make power-groups`` 68.37 mW outside the
macros in the router's session. ``runs/s14_timing_paths.txt`` is ``make
timing-paths`` on S14's reports: the worst setup path at SS is the reference
SRAM read into ``u_reference.row2_t_s3[61]`` (+18.8 ps, 0.4 ps under S13's),
the worst hold path at FF the scan link from ``spare_g30_SDFHx1_1`` (+13.5 ps).

=========================  ==============  ==============  ==============  ==============
figure                     S7 (1.3)        S8 (1.4)        S13 (2.0)       S14 (2.0)
=========================  ==============  ==============  ==============  ==============
setup at SS                +22.2 ps        +14.9 ps        +19.2 ps        +18.8 ps
hold                       +14.3 ps        +10.0 ps        +13.5 ps        +13.5 ps
window store read          +55.7 ps        +55.7 ps        +45.1 ps (1)    +45.0 ps (1)
port register skew, SS     10.2 ps         10.2 ps         13.4 ps (2)     13.4 ps (2)
clock pin slew, TT         33.5 ps         33.5 ps         31.3 ps         31.0 ps
static IR, VSS             1.68%           1.68%           1.68%           1.68%
SLVT                       10.9%           10.9%           14.7%           14.7%
power at TT                136.2 mW        136.2 mW        135.5 mW        135.5 mW
outside the macros         68.5 mW         68.5 mW         67.8 mW         67.8 mW
power at SS                124.7 mW        not recorded    123.74 mW       123.74 mW
placed cells               84,775          84,775          78,582          78,575
cell area                  12,116 um2      12,116 um2      11,736 um2      11,736 um2
wire length                not recorded    not recorded    896.7 mm        896.9 mm
hold buffers               14,940          14,940          6,447           6,440
largest spare group        25.5 x 17.0 um  25.5 x 17.0 um  14.2 x 5.1 um   9.0 x 1.6 um,
                           (3)             (3)                             7.9 x 4.3 um
farthest listed register   20.8 um         20.8 um         30.1 um         19.1 um
=========================  ==============  ==============  ==============  ==============

(1) and (2) as in the table of S13 above; sign-off's clocks check reads
12.0 ps of port register spread in both.

CI passed from a clean clone of commit cd9c2f7 (``.ci/run`` with an empty
build folder and an empty ``HOME``, 1,375 s): its ECO stage gathered the
same four groups with 0 router violations, the trim read +18.6 ps of setup
at SS and +13.5 ps of hold at FF, ``make check-spares`` passed on the routed
layout, the new bad input ``check_spares_used`` failed as it must (``1
spares used where the base allows none``), and the test change's ``frozen``
check passed (0 cells added, removed, resized or moved, 4 nets rerouted)
while its equivalence item stays open as listed. CI passed again from a
clean clone of commit 8c6d133 (1,498 s), and from one of commit a916d4d
(1,281 s), whose spare check and gather share their centre and span
procedures, with the same figures. (3) group 30, the span of its
cells' lower-left corners (specification, Spare cells); the other columns
give the bounding box of the cells' outlines.

Project checks on OpenROAD's extraction
---------------------------------------

``make clock-skew``, ``make scan-hold`` and ``make sram-paths`` timed the
finished layout on the router's extraction, which differs from sign-off's,
and ``make store-slack`` alone read OpenROAD's. All four now read the trim
stage's OpenROAD extraction (``OPEN_SPEF`` in the Makefile), and so do
``make power-ss`` and ``make power-groups`` on the finished layout. Run
again on run 88 after S14:

=============================  ====================  ====================  ==========
figure                         router's extraction   OpenROAD's            S14
=============================  ====================  ====================  ==========
port register spread, SS       13.4 ps               12.0 ps               12.0 ps
port register spread, TT       9.8 ps                10.1 ps               10.1 ps
port register spread, FF       8.9 ps                9.1 ps                9.1 ps
clock pin slew at TT           31.0 ps               35.2 ps               35.1 ps
worst scan input hold, FF      +14.0 ps              +13.5 ps              +13.5 ps (1)
worst SRAM path setup, SS      +24.3 ps              +18.6 ps              +18.8 ps (1)
worst SRAM path hold, FF       +24.1 ps              +16.2 ps              not given
power at TT                    136.14 mW             135.21 mW             135.47 mW
power at SS                    123.74 mW             122.97 mW             not given
outside the macros, TT         68.37 mW              67.50 mW              67.78 mW
=============================  ====================  ====================  ==========

(1) the worst path of the slack check, which is a scan link and an SRAM read
in S14 (``runs/s14_timing_paths.txt``). Every check passed on both
extractions. On OpenROAD's, ``make power-groups`` gives registers 28.68,
clock tree 15.70, hold buffers 1.94, other buffers and inverters 10.26 and
logic 10.89 mW. The SRAM budget of the integration notes now gives release
2.0's slack beside release 1.3's.
