Runs 51 to 58 and sign-off S8: the class order change in metal only
=====================================================================

Release 1.4 changes the class order (corner first, then flat, line-end and
edge) on the finished layout of release 1.3, in metal only. The sources of
release 1.3 stay as they are: ``eco/class_order.patch`` changes a copy of the
RTL, model, bench and cases, and ``eco/class_order_connections.txt`` is the
table of connections that ``make eco`` makes on the released database. Every
layout below starts from the finished database of a rebuild of release 1.3
from this checkout, whose DEF equals S7's byte for byte.

The function
------------

In every lane the new ``class_s9[1]`` is ``corner | (~flat & line-end)``, the
old bit OR the corner term, and bit 0 is unchanged. ``scripts/eco_cones.py``
compares the cone of ``class_s9[1]`` in the released netlist with the one in
the netlist of the changed RTL by simulation from their common registers, and
it confirms that the next state of ``class_s9[0]`` is unchanged in all eight
lanes. The corner term exists as a net in every lane, in true form only in
lanes 0 and 4, inverted only in lanes 3 and 6, and in both forms in lanes 1,
2, 5 and 7, so no term had to be built from spares.

The budget
----------

At SS the class registers of release 1.3 have 29.3 to 53.7 ps of setup, and
the corner, flat and line-end terms arrive at 804 to 871 ps, within about
70 ps of each other, and the old next state at 845 to 888 ps
(``scripts/net_arrivals.tcl``). The spare gates are RVT x1
cells, against the LVT and SLVT cells of the released drivers, and stand 5 to
15 um from the nets they join, so a spare gate that the corner term passes
costs about 40 to 50 ps with its wires. The paths out of ``class_s9[1]`` have
48 to 82 ps of setup at SS.

Attempts
--------

Slack is that of ``scripts/class_paths.tcl`` at SS, the worst path into
``class_s9[1]`` of each lane, with the router's extraction; for run 51 it is
the flow's own timing report, which gives the same figures.

=====  ==============================================================  ==============================
run    mapping                                                         class_s9[1] setup, lanes 0-7
=====  ==============================================================  ==============================
51     old next state OR corner: NOR2 and inverter (or inverter        -25.3 to -71.6
       and NAND2) behind the released driver
52     one AOI22 per lane, ``~(not_corner & (flat | not_line_end))``,  -2.5 to -30.7
       terms picked by depth
53     terms ranked by arrival, OAI22 with the corner term on one      -49.8 to +5.0
       pin, nearest free groups
54     53 and a spare BUFx6f ahead of the clock pin of class_s9[1]     -17.9 to +26.8
       in lanes 0, 1, 3, 5, 6 and 7
55     54, lane 7 by two NAND2 and an inverter in group 34             +1.5 to +45.8
56     55, lanes 2 and 6 by NAND2 as well                              +2.9 to +46.4
57     56 with the stimulus corrected (below)                          -22.6 to +24.7
58     57, lanes 2 and 4 by a moved input of the released AO32,        +3.6 to +35.2
       clock buffers in lanes 0, 3, 5, 6 and 7
=====  ==============================================================  ==============================

Run 51 put two spare gates behind the old next state, which arrives last, and
loaded the released driver with a long wire: the lanes lost 57 to 104 ps. Run
52 passed the corner term through one AOI22, but with the term on two of its
pins and picked by depth, some of the other terms came from the corner
term's own fan-out. Run 53 ranked the terms by arrival and put the corner
term on one pin of an OAI22 (its second B input stays tied low), and used
the nearest group with a free gate: lane 7, whose nearest groups were full,
went to group 42 and lost 87 ps. The three attempts with the clock of the
release left lanes 0, 1, 3, 5, 6 and 7 short, so run 54 delays the capture
clock of those class registers by a spare BUFx6f between the leaf net of the
lane's gated tree and the register's clock pin, which the paths out of the
register can give. In run 58 the paths out of the five delayed registers
lost 24 to 37 ps of setup at SS, which is the delay that the buffer and its
wires add. Runs 55 and 56 gave lanes 7, 2 and 6 the
faster NAND2 form, with the OR of the two early terms made by a NAND2 of
their inverses.

**A wrong stimulus.** The sign-off of run 56 (E1 below) failed ``equiv`` on
``class_s9[1]`` of all eight lanes, and the gate-level runs of every bench
run. ``eco_cones.py`` had drawn each leaf bit of a register only up to bit 40,
so the corner and line-end thresholds (bits 32 to 95 of
``classify_west_s8`` and ``classify_east_s8``) never exceeded 255 in the
simulation, and nets that only look like the flat and line-end terms under
small thresholds were taken. The script now draws a random number of leading
zeros in each 32-bit field, and its ``--same`` check then finds the netlist
of run 56 different from the changed RTL in all eight lanes
(``make check-eco-scripts`` keeps that failure on the released netlist).
With the corrected terms (run 57), which arrive later than the false ones,
lanes 2 and 4 missed by 13.6 and 22.6 ps.

**Lanes 2 and 4.** Their released driver is an AO32 whose B1 input is the
corner term and whose B2 input is the not-flat term:
``line-end & ~flat & ~flat | corner & ~flat``. Moving B2 to the corner term
gives ``line-end & ~flat | corner``, the new next state, with no spare gate
and the released path. ``eco_cones.py`` now searches such moves of one input
of the released driver, and finds B2 for these two lanes only. Run 58 uses
it, and takes the clock buffers of those lanes back.

The mapping
-----------

====  =====  =================================================  =======  ====================
lane  group  new next state of class_s9[1]                      clock    driver left unloaded
====  =====  =================================================  =======  ====================
0     05     AOI22 of the inverted corner term, ``_033732_``    BUFx6f   ``remap27934``
             and ``net28876``, behind a spare inverter          (05)
1     05     OAI22: not corner ``_049397_``, ``_036242_``,      release  ``_096525_``
             ``_049401_``
2     none   AO32 ``remap54228``: B2 from ``_051097_`` to the   release  none
             corner term ``net28748``
3     34     OAI22: not corner ``_049396_``, ``_051095_``,      BUFx6f   ``_104278_``
             ``_058891_``                                       (34)
4     none   AO32 ``_107878_``: B2 from ``_040869_`` to the     release  none
             corner term ``_048791_``
5     51     AOI22: not corner ``_032045_``, ``_032055_``,      BUFx6f   ``_107863_``
             ``net19257``                                       (51)
6     51     OAI22: not corner ``_032047_``, ``_059979_``,      BUFx6f   ``_107865_``
             ``net32029``                                       (13)
7     34     NAND2 of not corner ``_032043_`` and the inverted  BUFx6f   none
             old next state ``_058977_``                        (17)
====  =====  =================================================  =======  ====================

The change takes 13 spare cells (two AOI22, three OAI22, two inverters, one
NAND2 and five BUFx6f, marked ``used`` in ``views/eco/ddc_slice_spares.txt``)
and moves two inputs of released cells. ``make eco`` rewires 21 cells,
creates 13 nets and routes 52 nets again, with no router violation; the
sign-off counts 53 rerouted nets. The five released drivers that lose their
only load stay in place.

Changed paths
-------------

Slack in ps on the layout of release 1.3 (S7) and of release 1.4 (S8), from
``make class-paths`` with the router's extraction. "In" is the worst path to
the D pin of ``class_s9[1]``, "out" the worst path from the register.

====  ================  ================  ================  ================
lane  setup in at SS    setup out at SS   hold in at FF     hold out at FF
====  ================  ================  ================  ================
0     29.7 / 3.6        82.3 / 58.0       39.1 / 40.4       39.7 / 50.6
1     40.2 / 14.6       70.9 / 70.8       57.9 / 67.1       23.2 / 23.1
2     36.1 / 35.2       69.0 / 69.0       39.3 / 39.2       24.8 / 24.8
3     41.4 / 23.6       78.6 / 51.3       34.4 / 35.3       27.8 / 40.1
4     29.3 / 26.9       57.7 / 57.7       45.4 / 43.1       22.8 / 22.8
5     53.7 / 21.3       52.5 / 23.7       46.9 / 46.1       23.3 / 35.7
6     32.8 / 11.7       48.3 / 17.2       35.6 / 40.0       23.5 / 36.2
7     37.1 / 9.5        59.4 / 22.4       47.9 / 39.8       21.6 / 38.9
====  ================  ================  ================  ================

``class_s9[0]`` keeps 23.5 to 62.1 ps of setup (S7: 39.4 to 62.6), since its
next state shares the terms that now also feed the spare gates. Lane 0 ends
at +3.6 ps and lane 7 at +9.5 ps in the router's timing, under 10 ps. For
both, the metal-only means tried were: the nearest group with a free gate
(05 for lane 0, 34 for lane 7), the one-gate forms with the corner term on
a single pin, swapping the form (lane 7 from AOI22 in group 42, -49.8 ps, to
two NAND2 in group 34), and the spare BUFx6f as a clock delay. Lane 0's
corner term exists only in true form, so its gate needs the spare inverter,
and its other terms arrive at 840 and 864 ps. Higher or wider routes were not
tried: the spare cells stand 5 to 30 um (Manhattan) from the registers they
serve, and no wire of the change was seen in the worst stages. Sign-off, with
its own extraction, gives lane 0's path +14.9 ps, and it is the worst setup
path of the whole layout (S8, ``make timing-paths``).

Hold falls to +10.0 ps at FF, on the scan input of lane 0's class register,
whose clock is now later. That is also sign-off's worst hold path, in both
modes, and the scan hold check passes with 10.0 ps.

Sources and DEF
---------------

The base builds from the same checkout as the change, with no git history.
The finished DEF of release 1.3 rebuilt in S8 and that of S7:

==========================  ==================================================================
DEF                         SHA-256
==========================  ==================================================================
S7 (commit fdac2f8)         ``9025f5f2461bc8d81bbb0726da4644edd2eb3fe2053ec568c9c85740269f23d4``
release 1.3 rebuilt in S8   ``9025f5f2461bc8d81bbb0726da4644edd2eb3fe2053ec568c9c85740269f23d4``
release 1.4 (S8)            ``32f2d9144c10a1f304d00888693f7b0f0d73adb35b52f4ac4d46a653101fc84b``
==========================  ==================================================================

S7's DEF was recorded by its MD5 (b32efa74e119f1a39a72ff00e9be8f68); the
SHA-256 above is that of a rebuild with the same MD5, from commit 35650eb.

GDS layers
----------

``scripts/gds_layers.py`` compares the GDS of release 1.4 with that of
release 1.3 layer by layer (``views/eco/ddc_slice_gds_layers.txt``):

==========  ===============  ======
layer       differing area   shapes
==========  ===============  ======
M2 (20/0)   1.47 um2         225
V1 (21/0)   0.061 um2        188
V2 (25/0)   0.096 um2        296
M3 (30/0)   2.25 um2         200
V3 (35/0)   0.076 um2        176
M4 (40/0)   6.00 um2         132
V4 (45/0)   0.066 um2        114
M5 (50/0)   2.49 um2         81
V5 (55/0)   0.042 um2        55
M6 (60/0)   14.61 um2        46
V6 (65/0)   0.039 um2        38
M7 (70/0)   3.56 um2         19
==========  ===============  ======

No base layer differs, nor M1, V0, V7 to V8 or M8 and M9.

Sign-off
--------

E1 is ``signoff run signoff/ddc_slice_eco.toml`` on run 56: SIGNOFF FAIL,
``equiv`` (eight class registers), ``gatesim`` (10 of 20), ``rtl``, and
``power`` and ``ir``, whose workload failed on the netlist. E2 is the same
on run 58: every check passed but ``record``, since ``runs/signoff.csv`` had
no row for ``ddc_slice_eco`` yet.

S8 is ``make signoff SIGNOFF_ARGS=--record`` on an empty build folder of a
clean checkout of commit a3a178a. It rebuilt release 1.3, signed it off
with ``signoff/ddc_slice.toml``, ran the project checks, made the change,
wrote its views, signed it off with ``signoff/ddc_slice_eco.toml`` and ran
the project checks on its layout:

::

    SIGNOFF PASS ddc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       5 of 5 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  gatesim      20 of 20 items passed, 555 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS ddc_slice_eco: 30 passed; not applicable: antenna, levels, faults, record
    class_paths: SS PASS
    class_paths: FF PASS
    gds_layers: PASS, no base layer differs

Every project check passed on both layouts, and the whole run took 49
minutes. With ``--record`` it wrote the 14 figures of ``ddc_slice_eco`` into
``runs/signoff.csv``; those of ``ddc_slice`` came out as S7's.

Release 1.4 beside S7
---------------------

================================  ==================  ==================
figure                            S7 (release 1.3)    S8 (release 1.4)
================================  ==================  ==================
setup at SS                       +22.2 ps            +14.9 ps
hold at FF                        +14.3 ps            +10.0 ps
window store read at SS           +55.7 ps            +55.7 ps
port register skew SS / TT / FF   10.2 / 9.5 / 9.9    10.2 / 9.5 / 9.9
static drop VDD / VSS             1.03% / 1.68%       1.03% / 1.68%
SLVT share                        10.9%               10.9%
power at TT                       136.2 mW            136.2 mW
cells added, removed, resized,    (release)           0, 0, 0, 0
moved
rerouted nets                                         53
================================  ==================  ==================

Not run
-------

The change was not simulated with delays, and the five delayed clock pins
were judged by the sign-off's clock checks and ``make clock-skew`` only. The
spare flip-flops were not used and stay on no scan chain.
