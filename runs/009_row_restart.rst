Runs 90 to 104 and sign-offs S15 and S16: the row restart change, release 2.1
==============================================================================

A first row that an early TLAST closes inside an internal row took the free
row buffer, and a next first row inside the same internal row turned the
write pointers onto a buffer that the internal row still read
(``ddc_frame_control.v`` turned them at every accepted row start). Until the
internal row ended, that row's beats were written at the internal row's
addresses, so the first output row of its swath was wrong. The case
``early_first`` shows it: on the RTL of release 2.0 its run ends in
``BENCH FAIL`` with 11,042 mismatches, the first at beat 512, which is
output row 0 of the new swath::

    row 2 out at cycle 916: 512 beats checked, 0 mismatches
    MISMATCH cycle 1024: beat 512 lane 0 transmitted flag expected 0, got 1
    MISMATCH cycle 1024: beat 512 lane 0 transmitted magnitude expected 0, got 872
    row 3 out at cycle 1279: 768 beats checked, 3850 mismatches

The mend turns the pointers only at the first row start inside an internal
row, ``turn = start & ~(internal_active & ~row_is_last)``. Only first rows
start inside an internal row, and ``row_is_last`` falls at the first of
them, so a later start writes the closed row's buffer again. Every run,
``early_first`` included, passes on the mended RTL in Verilator.

New layouts of the mended RTL
-----------------------------

Synthesis of the mended RTL drew another netlist, and no new layout of it
finished:

=====  ===================================  ===========  ===============  ============================
run    RTL and synthesis                    cells        detail_place     end
=====  ===================================  ===========  ===============  ============================
90     a register for the started row       56,920       -88.8 ps         route: 60 violations, all
                                                                          on M6 and M4 at x 205 to
                                                                          213 um; the ECO stage's
                                                                          extraction refused the
                                                                          shorts
91     90, synthesis at high effort         56,750       -71.8 ps         route: 1,183 violations at
                                                                          x 205 to 212 um
92     a pointer that never turns onto a    57,309       -78.5 ps         routed clean; the ECO stage
       buffer that the internal row reads                                 stopped in the spare gather
                                                                          (no group within reach of a
                                                                          lane 2 flag register,
                                                                          26.4 um away)
=====  ===================================  ===========  ===============  ============================

Run 88 of release 2.0 had placed -22.0 ps at the same stage. The violations
of runs 90 and 91 lie over the captured group's narrow SRAM column at
x 205 to 213 um, where M6 is the only layer that runs east and west, the
place where every failed layout of release 2.0 left them. A small change of
the text draws the netlist anew, and with it the placement, so any new
layout of this floorplan is a draw on that column. The change is therefore
made in metal only on the finished layout of release 2.0, which the flow
rebuilds (S15 repeats S14's figures).

The change in metal only
------------------------

``eco/row_restart.patch`` mends the RTL of a copy of the sources and adds
the run ``early_first`` to the copy's design; the case files themselves
are in the project's ``tests/cases``. ``eco/row_restart_connections.txt``
rewires 25 spare cells of groups 06, 18, 28 and 30 and 14 cells of the base.
In the released netlist the row start (``_055948_``) feeds the write enable
of every row through an AO32, ``beat & ~start & current | start &
previous``, and the select of every pointer register. The nets of the
table were found by simulating the released netlist on random register
values against functions of the RTL's registers; ``make eco-cones`` finds
no form for the pointers, since ``hold`` lies outside their cones.

Each attempt was laid out with ``make eco`` and timed at SS on the
router's extraction, and from attempt 101 on also on OpenROAD's:

=====  ==============================================================  ==========  ==========
run    table                                                           router ps   OpenROAD
=====  ==============================================================  ==========  ==========
93     turn and beat & ~turn from group 30 for every enable            -81.2
94     the same, each side driven from its own group                   -77.8
95     a multiplexer of current and previous bit for every enable      -103.7
96     95, with internal_active and row_is_last on spare buffers       -62.4
97     captured enables by turn (group 28), reference by multiplexer   -52.8
98     multiplexers for every enable, pointer logic in group 30        -22.7
99     98, pointer logic in group 06, reference row 2 by turn          -44.1
100    98, multiplexers of two NAND2 and an XOR2                       -11.9
101    100, captured row 2 from the QN nets                            -0.6        +9.4
102    101, captured row 1 in group 30                                 -21.9       -11.9
103    hold as a NAND2 of buffered internal_active and ~row_is_last    +13.6       +16.6
104    103, internal_active from net33721                              -0.8        +6.9
=====  ==============================================================  ==========  ==========

Putting new logic on the row start cost two gates on the write enables,
whose SRAM setup keeps 67.3 ps at SS in release 2.0 (``make sram-paths``,
runs 93 to 97). The row start arrives at 566 ps at SS and
reaches the enables at 611 ps through its buffer; the write enables of the
captured rows then pass about 110 ps of hold buffers to SRAM pins whose
setup is 82 ps. Runs 98 on leave the row start alone: each enable takes,
in place of the previous pointer bit, the bit that its pointer takes at a
row start, ``hold ? current : previous``, from the pointer registers'
bits and ``hold``, which do not wait for the row start. A multiplexer of
one OAI22 or AOI22 reads the complemented bits, the pointer registers' QN
nets; the others are two NAND2 and an XOR2 on the bits, whose XOR2 gives
their NAND since they are never both low, or two NOR2 and an XOR2 on the QN
nets, whose XOR2 gives their OR since they are never both high. What
remained was load: a QN net that
runs 28 um to a far group slows its register's own paths (run 101, +9.4 ps
through the INV after it), a multiplexer of one x1 gate cannot drive 30 um
to an enable (run 102), and ``internal_active`` arrives late at the frame
control from its register 66 um south. Run 103 carries ``internal_active``
from beside its register and the complement of ``row_is_last`` on spare
buffers, and each group builds ``hold`` as a NAND2 and an inverter. Its
worst path is a context register's, +16.6 ps on OpenROAD's extraction
(release 2.0: +18.6 ps), through the inverter that now also drives the
buffer of ``internal_active``; run 104 took ``internal_active`` from a later
point, and its worst path was a captured enable at +6.9 ps.

The table of run 103 is the release. After later edits of its comments,
``make eco`` gave S16's DEF byte for byte (SHA-256 82ae941e...4e57e05c).
The change touches 57 nets and rewires 39 cells; ``make eco-layers`` lists M2 to M7 and V1 to V6 as the
layers that differ, and no base layer.

Sign-offs S15 and S16
---------------------

S15 and S16 are ``make signoff SIGNOFF_ARGS=--record`` on a tree whose
sources, connection table, sign-off configurations, pending rows and views
are those of commit 66ae934 (the commit followed the run's start, and took
in only edits of documents and of the bad-input and cone targets, which the
run does not use), on the build in which the flow had rebuilt run 88's
layout (DEF SHA-256 7397eed6...f59caf72), in 80 minutes with every project
check. Both ended
SIGNOFF OPEN, with the same two open items, both in ``signoff/pending``.
S15 repeats S14's figures to the last digit that ``runs/signoff.csv``
keeps; its ``rebuilt`` check passes with the Liberty models written from
OpenROAD's extraction. S16::

    OPEN  equiv        5 of 6 items passed, 454 s
            error registers: 78 of 12827 registers' next states are undecided: spare_g00_SDFHx1_0, ...
    PASS  frozen       5 of 5 items passed, 515 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail logic_power_mw: 67.779 (at most 61.6)
    figures: ... synth_cells=57481 cell_area_um2=11736 wire_length_um=8.9754e+05 power_mw=135.47
             setup_slack_ns=0.017195 hold_slack_ns=0.013465 logic_power_mw=67.779
    SIGNOFF OPEN ddc_slice_eco (not signed off): 28 passed; open: equiv, goals

=============================  ==============  ==============  ==============
figure                         S14 (2.0)       S15 (2.0)       S16 (2.1)
=============================  ==============  ==============  ==============
setup at SS                    +18.8 ps        +18.8 ps        +17.2 ps
hold at FF                     +13.5 ps        +13.5 ps        +13.5 ps
power at TT                    135.47 mW       135.47 mW       135.47 mW
outside the macros             67.78 mW        67.78 mW        67.78 mW
wire length                    896.9 mm        896.9 mm        897.5 mm
bench runs                     10              10              11
mutants                        30/30, 19/20    30/30, 19/20    30/30, 19/20
coverage                       100%, 100%      100%, 100%      100%, 100%
nets rerouted (frozen)                                         95 of at most 100
=============================  ==============  ==============  ==============

``runs/s16_timing_paths.txt`` is ``make timing-paths`` on S16's reports. Its
worst setup path runs from ``u_frame.internal_active`` into
``u_context.context_held[5]`` (+17.2 ps), the path whose first inverter now
also drives the spare buffer of run 103. The worst hold path at FF is S14's,
from spare group 30's second flip-flop into a store register's scan input
(+13.5 ps).

The project checks passed on both layouts. On the layout of the change
(``make eco-checks``, OpenROAD's extraction): scan shift through all 16
chains, scan input hold +13.5 ps, SLVT 14.7%, window store read +45.0 ps,
port register spread 12.0, 10.1 and 9.1 ps at SS, TT and FF (limit 15 ps),
clock pin slew 35.2 ps at TT, every SRAM path met, 25 spares used and every
group within its bounds, and ``make equiv`` of the changed netlist against
the patched RTL::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0
    equiv_undecided: PASS, every undecided register is a chained spare flip-flop (78 of 112)

The write enables keep less slack than in release 2.0 (``make sram-paths``,
worst over each kind, mode ``func``):

===================  ================  ================  ================  ================
SRAM controls        setup SS (2.0)    setup SS (2.1)    hold FF (2.0)     hold FF (2.1)
===================  ================  ================  ================  ================
``fakeram_256x128``  67.3 ps           38.5 ps           30.5 ps           35.8 ps
``fakeram7_256x32``  72.6 ps           30.6 ps           24.6 ps           28.5 ps
``fakeram7_64x256``  84.1 ps           84.0 ps           34.8 ps           34.8 ps
===================  ================  ================  ================  ================

On release 2.0's layout, ``make equiv`` of the finished netlist passed with
the same verdict, and ``equiv_undecided.py`` found the 78 undecided
registers of S15 to be chained spare flip-flops too. The proof decides the
other 34 of the 112 spare flip-flops in both layouts.

CI passed from a clean clone of commit 66ae934 (2,756 s, beside the
sign-off run) and of commit 0f94241 (2,373 s, alone), against 1,281 s at
commit a916d4d before this change: the change's synthesis, its GDS layer
comparison and its partial sign-off (bench, frozen layers, equivalence)
take CI over its aim of 30 minutes.

What was not done
-----------------

No new layout of the mended RTL was closed; the window store gap remains
the floorplan's weak point (run record 008). The change uses 25 of the 896
spare cells, and groups 06, 28 and 30 beside the frame control and the
write enables now hold few free gates.
