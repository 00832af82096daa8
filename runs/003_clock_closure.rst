Runs 5 to 21 and sign-off S4: clock closure
===========================================

S3 left two items of ``clocks`` open: four clock pins of lane 6 at 70.7 ps of
slew at TT, and two lane 0 flag registers 37.4 ps after the mean arrival of
the port registers. Both sat on gated leaves that the tree builder had filled
with 24 registers from far apart: the lane 6 leaf spanned 27 x 38 um with
183 um of wire, and the lane 0 leaf reached the flag registers at the south
edge over 69 um. Of the 582 leaves of S3, 23 spanned more than 60 um.

Runs 5 to 8: leaf span, margins and the drop
--------------------------------------------

Run 5 bounded every leaf cluster to a span of 40 um and gave the tree builder
a pin slew aim of 65 ps at SS, instead of shrinking every cluster as run 4
did. The tree gained 79 leaves, and a sign-off of ``clocks`` and ``slack``
(S-runs ``so5`` below) passed both clock items: port skew 19.7 ps, clock
slew 47.2 ps at TT. Setup fell from +11.1 to +10.0 ps and hold from +9.1 to
+6.6 ps, at the data pins of a reference SRAM at FF, where sign-off's
extraction read about 3.5 ps less hold than the flow's. Run 6 made the ECO
repair to margins of its own (8 ps setup and 14 ps hold on the flow's
extraction) and got +12.0 and +12.4 ps, but the static drop rose to 2.02%
on VSS, 14.1 mV at a BUFx24 leaf that drives an SRAM clock pin.

That buffer sat in an 8 um row piece between a captured SRAM and a class
table, whose rails have a single pair of M2 to M5 via stacks. The sign-off
drop map of S3 showed the same pattern at its worst point (13.1 mV at a
BUFx24 at the end of such a piece, 7.7 mV at its via stack), while the
median cell saw 3.2 to 3.6 mV. The specification's derivation was corrected
to say so (``doc/specification.rst``, power and static drop). Runs 7 and 8
moved each tree buffer and clock gate onto a VDD and VSS via pair of its
own, in a row piece with at least two pairs, no more than 10 um away. The
buffers that had no such pair within reach stayed, and the drop stayed over
the limit (2.04% on VDD and 2.16% on VSS in run 8), while clocks and slack
passed (setup +18.0 ps, hold +12.3 ps).

Runs 10 to 14: drop against port skew
-------------------------------------

Run 10 kept SRAM clock pins off leaves in such row pieces and let a clock
cell leave a piece for another up to 30 um away. The drop passed (1.36% on
VDD, 1.69% on VSS, now set by an SRAM supply pin), but the moves parted the
clock gate of lane 2 from its first buffer by 48 um, and the lane's flag
registers, strung along the south edge west of the lane, came 52 ps late.
Runs 11 to 13 limited the long moves to buffers of the free clock, and port
skew stayed at 39 to 52 ps, because the gated branch to the flag
registers runs over 400 um of wire and moves with every change of the tree.
A grid with M5 straps every 2.7 um instead of 5.4 um (run B) would have
halved the rail length to every via, but took the router's M5 tracks and
ended at -30 ps of setup. Run 14 gave each lane's flag registers a copy of
the lane clock gate beside them, with the same enable and test enable. With
the long moves of run 13 the tree then clocked a reference SRAM 42 ps late,
and setup ended at -38 ps.

Runs 15 to 21: the layout signed off as S4
------------------------------------------

Run 15 kept the gate copies and the via pairs, moved every clock cell by at
most 10 um, and hung each SRAM on its nearest leaf. Its sign-off of
``clocks``, ``slack`` and ``ir`` passed the drop, the slew and slack, and
missed port skew by 2.3 ps (35.6 ps at SS, at the flag registers of lane 2,
whose copied gate drives registers spread over about 185 um). Three attempts
on that branch
followed:

=====  =========================================  ==========================
run    attempt                                    port skew at SS
=====  =========================================  ==========================
16     the router's repair of a routed tree,      unchanged, and setup 5 ps
       bounded to 30 ps of skew                   worse: dropped
19     ECO: the late flag gate one drive step     33.4 ps (project script)
       stronger (ICGx2 to ICGx3)
20     the same step three times (ICGx5)          35.0 ps: a stronger gate
                                                  loads the tree ahead of it
=====  =========================================  ==========================

Run 19's flow, rebuilt from commit 00f1ea8 as run 21 and in the clean
checkout, is the layout of S4.

Sign-off S4
-----------

S4 is ``make signoff SIGNOFF_ARGS=--record`` on an empty build folder of a
clean checkout of commit 401ed5f, which rebuilt synthesis, the layout and the
views and then ran every check of the sign-off command and the project's
scripts. Its verdict::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        4 of 4 items passed
    FAIL  clocks       port_skew/func/SS/clk: 0.035401 ns (at most 0.033335),
                       lane_slice[0].u_compare.lane_data_s11[2]$_DFF_P_/CLK at 0.3232,
                       mean 0.2878; 24 of 585 port registers over
                       port_skew/func/TT/clk: 0.033361 ns (at most 0.033335); 1 of 585 over
    SIGNOFF OPEN ddc_slice (not signed off): 28 passed; open: clocks

The worst paths (``make timing-paths``)::

    func SS setup: slack +16.0 ps, u_frame.fx_east_s5[2]$_DFF_P_ to lane_slice[7].u_align.h1_t_s6[7]$_DFF_P_
        launch clock 311.9 ps, capture clock 278.4 ps, data arrival 893.7 ps
        cell   66.0 ps  u_frame.fx_east_s5[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        cell   57.3 ps  rebuffer21452/Y (INVx8_ASAP7_75t_SL)
        net    47.6 ps  _085614_/CON (FAx1_ASAP7_75t_SL)
    func FF hold: slack +11.7 ps, u_store.store_row[2].older[68]$_DFF_P_ to capr_data_s1[75]$_DFF_P_
        launch clock 153.1 ps, capture clock 198.2 ps, data arrival 221.1 ps
        cell   42.5 ps  u_store.store_row[2].older[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        cell   25.4 ps  hold28436/Y (BUFx2_ASAP7_75t_R)

The worst path of every mode, corner and check, with its largest stage,
from the release run on the same build::

    func SS setup: slack +16.0 ps, u_frame.fx_east_s5[2]$_DFF_P_ to lane_slice[7].u_align.h1_t_s6[7]$_DFF_P_
        cell   66.0 ps  u_frame.fx_east_s5[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    func SS hold: slack +33.9 ps, u_capture.row3_s3[130]$_DFF_P_ to u_store.store_row[1].newer[54]$_DFF_P_
        cell   66.9 ps  u_capture.row3_s3[130]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    func TT setup: slack +101.8 ps, u_reference.buffer_row[0].u_low.u_macro to u_reference.row2_t_s3[20]$_DFF_P_
        cell  239.8 ps  u_reference.buffer_row[0].u_low.u_macro/rd_out[40] (fakeram_256x128)
    func TT hold: slack +22.3 ps, u_class.thresholds_s7[73]$_DFF_P_ to u_class.thresholds_s7[76]$_DFF_P_
        cell   39.1 ps  u_class.thresholds_s7[73]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    func FF setup: slack +140.8 ps, u_reference.buffer_row[0].u_low.u_macro to u_reference.row2_t_s3[32]$_DFF_P_
        cell  239.8 ps  u_reference.buffer_row[0].u_low.u_macro/rd_out[62] (fakeram_256x128)
    func FF hold: slack +11.7 ps, u_store.store_row[2].older[68]$_DFF_P_ to capr_data_s1[75]$_DFF_P_
        cell   42.5 ps  u_store.store_row[2].older[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    shift SS setup: slack +2695.7 ps, lane_slice[0].u_compare.lane_data_s11[13]$_DFF_P_ to m_flag_tdata[13]
        cell   63.8 ps  lane_slice[0].u_compare.lane_data_s11[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    shift SS hold: slack +33.9 ps, u_capture.row3_s3[130]$_DFF_P_ to u_store.store_row[1].newer[54]$_DFF_P_
        cell   66.9 ps  u_capture.row3_s3[130]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    shift TT setup: slack +2752.1 ps, lane_slice[0].u_compare.lane_data_s11[18]$_DFF_P_ to m_flag_tdata[18]
        cell   85.5 ps  output12534/Y (BUFx6f_ASAP7_75t_SL)
    shift TT hold: slack +22.3 ps, u_class.thresholds_s7[73]$_DFF_P_ to u_class.thresholds_s7[76]$_DFF_P_
        cell   39.1 ps  u_class.thresholds_s7[73]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    shift FF setup: slack +2781.2 ps, lane_slice[0].u_compare.lane_data_s11[18]$_DFF_P_ to m_flag_tdata[18]
        cell   78.8 ps  output12534/Y (BUFx6f_ASAP7_75t_SL)
    shift FF hold: slack +11.7 ps, u_store.store_row[2].older[68]$_DFF_P_ to capr_data_s1[75]$_DFF_P_
        cell   42.5 ps  u_store.store_row[2].older[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The window store's worst read path (``make store-slack``, the router's own
extraction at SS) has +11.0 ps, from
``u_store.read_lane[7].column_lower[1]`` to
``lane_slice[7].u_align.port_b_s5[33]``. The project scripts passed except
``clock_skew``, which reads the same port skew (33.4 ps at SS on its own
extraction).

==========================  ===========  ===========
figure                      S3           S4
==========================  ===========  ===========
setup slack, SS             +11.1 ps     +16.0 ps
hold slack, FF              +9.1 ps      +11.7 ps
clock slew at TT            70.7 ps      49.2 ps
port register skew, SS      37.4 ps      35.4 ps
port registers over         2            24
IR drop, VDD                1.70%        1.86%
IR drop, VSS                1.88%        1.68%
power at TT                 134.1 mW     136.0 mW
SRAM power                  67.7 mW      67.7 mW
cell area                   11,366 um2   11,482 um2
placed cells                             78,063
==========================  ===========  ===========

The worst drop is now 13.1 mV on VDD at the first buffer behind a lane
clock gate, where several gated roots stand close together, and 11.8 mV on VSS
at an SRAM supply pin. Port skew remains open. The three attempts above each
moved it by a few ps, and the flag registers of lanes 0 and 2 stay just over
the limit. The placer strings them along the south edge over 275 and 185 um
between their pins and their lane, so one copied gate at their middle drives
a tree as wide as that. Keeping them at their pins is the next step.

The ``--release`` run on the same build and the CI run with its equivalence
proof are recorded in ``runs/README.rst``.

Which runs were made
--------------------

The layout runs were made with 8 threads from the committed scripts of each
step. The partial sign-off runs (``--only clocks,slack,ir``) were made on a
copy of each finished layout; S4 is a whole run of ``make signoff`` on an
empty build folder of a clean checkout. The figures of the project script
``clock_skew`` come from the router's own extraction and read up to 2 ps
below sign-off's.
