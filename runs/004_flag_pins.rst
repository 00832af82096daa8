Runs 24 to 37 and sign-off S5: flag pins under the compare stages
==================================================================

S4 left one item open: 24 flag registers of lanes 0 and 2 were up to
35.4 ps from the mean arrival of the port registers at SS (limit 33.3 ps).
The cause was the pin plan. The floorplan split the south edge evenly, four
lanes west of the store and four east, but the placer groups the units by
type, and the compare stages of every lane settle at 293 to 350 um. The flag
registers of lanes 0 to 3 were strung over 136 to 275 um between their pins
and their lane, so no gate could clock them within the limit.

The new floorplan check shows this on the placement of release 1.0 (rebuilt
from tag ``v1.0``)::

    check_floorplan: lane 0 span 274.8 um, 110.9 um from its pins
    check_floorplan: lane 1 span 234.2 um, 94.9 um from its pins
    check_floorplan: lane 2 span 184.2 um, 63.3 um from its pins
    check_floorplan: lane 3 span 136.0 um, 52.7 um from its pins
    check_floorplan: lane 4 span 77.9 um, 32.5 um from its pins
    check_floorplan: lane 5 span 35.0 um, 6.1 um from its pins
    check_floorplan: lane 6 span 58.0 um, 9.4 um from its pins
    check_floorplan: lane 7 span 77.4 um, 20.9 um from its pins
    check_floorplan: FAIL, flag registers: lane 0 flag registers span 274.8 um, over 40.0, ...

``tests/flag_case.py`` writes a case with the flag pins and flag registers
spread evenly over the extents that this placement gave each lane, and
``make check-scripts`` requires the check to fail on it for the flag
registers.

Pin plan and the clock tree
---------------------------

Run 24 put all flag pins together under the compare stages, 0.48 um apart,
centred on the channel between the east captured group and the class tables
(274.9 to 376.2 um). The compare stages followed, and each lane's flag
registers gathered within 11 to 24 um over their pins. Runs 24 and 25 then
compared the tree with and without the copies of the lane clock gates, and
runs 30 and 31 did the same at the final repair settings (the router's
extraction, ``make clock-skew``):

=====  =======================  ===========  ===================  ============
run    flow                     setup (ps)   port skew SS / FF    decision
=====  =======================  ===========  ===================  ============
24     gate copies              -3.9         22.2 / 12.5
25     no copies                -14.5        25.3 / 19.1
30     gate copies, high        +6.6         16.0 / 15.1
       repair effort
31     no copies, high repair   +10.1        11.7 / 14.6          kept
       effort
=====  =======================  ===========  ===================  ============

At normal repair effort the copies still helped, at high effort they cost
3.5 ps of setup and 4 ps of skew at SS. With the flag registers in one or
two leaves, the lane's own gated tree reaches them, so the copies were
removed, and with them the ECO's drive step of a late gate, which had
nothing left to act on (no port register more than 28 ps late in runs 24
to 29). The equivalence job then no longer needs cloned gates or a
reset sequence.

Repair
------

At normal effort the ECO stopped 12 ps short of its setup margin with a
fifth of the row area free. Runs 26 and 27 lowered the router's price of
area and ended at -24.5 and -74.9 ps, so that was dropped. Run 27 lost
46 ps in the ECO's own reroute (from -28.9 ps on the extracted wires). Runs 28
and 29 raised the repair effort in the route and ECO stages (+1.1 ps), and
then in every repair stage (+6.4 ps), which was kept. Three plain ECO rounds
instead of one (run 30) gained 0.3 ps and were not kept.

Static drop
-----------

A partial sign-off of run 31 (``--only clocks,slack,ir``) passed slack
(setup +13.8 ps, hold +12.4 ps) and clocks (port skew 13.5 ps), and failed
the drop: 15.6 mV (2.22%) on VDD and 14.3 mV (2.04%) on VSS, both at
x = 271 um, the east end of the 8 um row pieces in the channel east of the
first captured column, where a gated clock root and repair buffers stood up
to 5 um from the nearest via stack::

    fail drop/VDD: 2.2224 % (at most 2), 15.6 mV at rebuffer11753 (271.809, 17.01)
    fail drop/VSS: 2.0366 % (at most 2), 14.3 mV at clkbuf_0__014379_ (271.134, 23.22)

Run 32 adds an M5 strap pair near each end of a row piece under 14 um that
has no pair within 1.5 um (8 pairs in 7 pieces). Its drop fell to 7.0 mV on
VDD and 11.7 mV on VSS, both at SRAM supply pins, but its ECO rerouted
critical nets and lost 26 ps of setup (-52.7 ps in the flow, -48.0 ps at
sign-off). Run 33 gave the ECO the router's repair in rounds, which takes
back a round that loses slack: +9.7 ps in the flow, but sign-off read
+7.6 ps of setup, on the input path from ``rst_n``, and +7.6 ps of hold, on
a path from the window store's gated tree into lane 4's, whose capture clock
sign-off's extraction put 6 ps later than the router's.

Margins and the reset register
------------------------------

Run 34 asked the ECO for 14 ps of setup and 20 ps of hold. The two
conflicted at some ends, and hold ended at +4.3 ps in the flow. Run 35 asked
for 11 and 17 ps (sign-off: setup +7.7 ps, again on ``rst_n``, and hold
+9.4 ps). The register that samples ``rst_n`` should stand at the east edge
by the specification, but the placer put it among the control logic 320 um
from its pin. Run 36 fixes it on the row under the pin before placement
(sign-off: setup +14.9 ps, hold +14.9 ps, port skew 12.8 ps, drop 1.67%).
The new placement, though, put the flag registers of lane 0 in the channel
beside the macro over their pins, 21.6 um from the pins' centre, and the
floorplan check failed. Run 37 keeps each lane's flag registers in an
inclusive region as wide as its pins and 14 um high at the south core edge.
Its partial sign-off passed ``clocks``, ``slack`` and ``ir`` with setup
+19.9 ps, hold +11.2 ps and a drop of 1.02% on VDD and 1.69% on VSS.

==============================================  =====================  =====================
figure                                          S4                     S5
==============================================  =====================  =====================
setup slack, SS                                 +16.0 ps               +19.9 ps
hold slack, FF                                  +11.7 ps               +11.2 ps
port register skew, SS / TT / FF                35.4 / 33.4 / 32.4     14.0 / 12.4 / 12.7
port registers over 33.3 ps                     24                     0
clock slew at TT                                49.2 ps                44.5 ps
clock arrival, SS / TT / FF                     287.8 / 216.5 / 176.0  292.8 / 219.6 / 178.4
IR drop, VDD                                    1.86% (13.1 mV)        1.02% (7.1 mV)
IR drop, VSS                                    1.68% (11.8 mV)        1.69% (11.8 mV)
power at TT (sign-off)                          136.0 mW               134.6 mW
power at SS (``make power-ss``)                 125.2 mW               123.3 mW
SRAM power at TT (estimate)                     67.7 mW                67.7 mW
window store read slack (``make store-slack``)  +11.0 ps               +39.9 ps
widest flag register span                       274.8 um               16.8 um
farthest flag register centre from its pins     110.9 um               15.5 um
cell area                                       11,482 um2             11,864 um2
placed cells                                    78,063                 82,169
SLVT share                                      17.0%                  10.0%
==============================================  =====================  =====================

Flag registers of S5 (``make check-floorplan``)::

    check_floorplan: lane 0 span 11.2 um, 3.4 um from its pins
    check_floorplan: lane 1 span 16.8 um, 13.2 um from its pins
    check_floorplan: lane 2 span 11.2 um, 4.0 um from its pins
    check_floorplan: lane 3 span 11.7 um, 13.1 um from its pins
    check_floorplan: lane 4 span 14.4 um, 14.8 um from its pins
    check_floorplan: lane 5 span 12.0 um, 15.2 um from its pins
    check_floorplan: lane 6 span 9.8 um, 15.5 um from its pins
    check_floorplan: lane 7 span 10.8 um, 13.9 um from its pins

Port register spread by group, largest distance from the mean arrival
(``make clock-skew``, router extraction, ps):

==========  ====================  ====================
group       S4 (SS / TT / FF)     S5 (SS / TT / FF)
==========  ====================  ====================
``s_capt``  11.4 / 10.2 / 9.9     14.1 / 9.2 / 7.3
``s_capr``  10.7 / 9.6 / 9.4      11.2 / 6.6 / 6.5
``s_ref``   14.7 / 14.9 / 15.1    14.7 / 10.6 / 8.0
``m_flag``  33.4 / 32.0 / 31.2    10.2 / 9.7 / 10.2
``sts``     3.4 / 1.9 / 2.4       8.3 / 6.2 / 4.9
``other``   11.4 / 7.2 / 7.4      8.7 / 5.4 / 6.6
all         33.4 / 32.0 / 31.2    14.7 / 10.6 / 10.2
==========  ====================  ====================

Sign-off S5
-----------

S5 is ``make signoff SIGNOFF_ARGS=--record`` on an empty build folder of a
clean checkout of commit c6eeb75. It rebuilt synthesis, the layout (a DEF
identical to run 37's) and the views, then ran every check of the sign-off
command and the project's checks, which all passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths (``make timing-paths``)::

    func SS setup: slack +19.9 ps, lane_slice[0].u_filter.corner_parity_s5$_DFF_P_ to lane_slice[0].u_filter.gx_low_product_s6[17]$_DFF_P_
        launch clock 321.2 ps, capture clock 276.1 ps, data arrival 918.0 ps
        cell   88.5 ps  lane_slice[0].u_filter.corner_parity_s5$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
        cell   48.5 ps  _082636_/Y (OR2x2_ASAP7_75t_R)
        cell   45.5 ps  _083007_/CON (FAx1_ASAP7_75t_L)
    func FF hold: slack +11.2 ps, u_frame.enable_pipe[7]$_DFF_P_ to u_context.context_s4[0]$_DFF_P_
        launch clock 165.8 ps, capture clock 212.1 ps, data arrival 227.2 ps
        cell   41.3 ps  u_frame.enable_pipe[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        cell   20.0 ps  hold71737/Y (BUFx2_ASAP7_75t_R)
        net     0.1 ps  u_context.context_s4[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

The SS power comes from ``make power-ss`` on the same build: 123.3 mW, of
which the SRAMs take 67.75 mW (an estimate, since their Liberty is typical
only and does not scale), against 135.1 mW at TT from the same activity
(sign-off: 134.6 mW). Setup, hold and the drop on both rails are within the
bounds that the closure set against S4 (3 ps and 0.05 points): hold is
0.5 ps and the VSS drop 0.01 points thinner, setup 3.9 ps and the VDD drop
0.84 points better.

The ``--release`` run on the same build passed (SIGNOFF PASS, 30 checks),
and ``runs/README.rst`` records it with the CI run. The SS power of release
1.0 in the table was measured afterwards with ``make power-ss`` on that
release rebuilt from its tag (125.2 mW, against 136.5 mW at TT from the same
activity).

Which runs were made
--------------------

The partial sign-offs of runs 33 to 36 ran in work copies that still held
the two rows of ``signoff/pending``, so ``clocks`` failed there only because
nothing failed under the port skew row; every port skew item passed.

The layout runs were made with 8 threads from the working scripts of each
step. Runs 24 to 36 were judged by the flow's timing and, where named, by a
partial sign-off (``--only clocks,slack,ir``) on the finished layout. Run 37
is the layout of S5, which ``make signoff SIGNOFF_ARGS=--record`` rebuilt on
an empty build folder of a clean checkout of commit c6eeb75. The S4 figures
of the tables above come from the project scripts on release 1.0 rebuilt
from its tag, which reproduces S4's port skew (33.4 ps at SS on the router's
extraction).
