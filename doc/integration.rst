Integration notes
=================

The slice is delivered as a hard macro, ``ddc_slice``, of 466.992 x 92.880 um.
``make views`` builds its GDS, LEF, Liberty timing models at SS and FF in mode
``func``, the routed netlist, SPEF at SS and FF, and stand-alone SDC for modes
``func`` and ``shift`` from the finished layout, and ``make eco-views`` builds
the same for the change of release 2.1. The release to integrate is 2.1: its
Liberty models and spare list are in ``views/eco/``, and it keeps the LEF and
the scan chain order of release 2.0 in ``views/`` (see ``views/README.rst``).
This page tells you what the chip top must provide around the macro and what
it may assume. The clock and scan figures and the hand-off table come from
sign-off S16 of release 2.1 (``runs/009_row_restart.rst``) and the project
checks on its layout; other figures name their source, and those of release
1.3 come from S7 (``runs/006_spare_cells.rst``).

Placement and pins
------------------

Place the macro in R0 or MX only, so that the pin sides below hold. Signal
pins lie at the die edge, on M5 on the north and south edges and on M6 on
the west and east edges. The macro uses M1 to M7 for its cells and signals
and M8 and M9 for its supply straps, and the LEF obstructs M1 to M7 over the
whole macro, so the top routes no signal across it. Keep other cells out of
the macro's outline. No halo is needed beyond the top's own spacing rules,
because the macro's cells keep 2.16 um from its edge.

=====================================  ======  =====  ===========================
group                                  edge    layer  note
=====================================  ======  =====  ===========================
``clk``                                north   M5     centre of the edge
``s_capt_*``, ``s_capr_*``             north   M5     around the centre
``s_ref_*``, ``sts_*``                 west    M6
``m_flag_*``                           south   M5     274.9 to 376.2 um, see below
``rst_n``, ``scan_en``, ``scan_*``     east    M6
=====================================  ======  =====  ===========================

The flag pins stand together on the south edge under the slice's compare
stages, 0.48 um apart, lane by lane with lane 0 west. The x positions below
are pin centres from the die's lower left corner in R0.

=====================================  =========================
pins                                   x (um)
=====================================  =========================
``m_flag_tdata[25:0]`` (lane 0)        275.148 to 287.148
``m_flag_tdata[51:26]`` (lane 1)       287.628 to 299.628
``m_flag_tdata[77:52]`` (lane 2)       300.108 to 312.108
``m_flag_tdata[103:78]`` (lane 3)      312.588 to 324.588
``m_flag_tvalid``, ``m_flag_tlast``,   325.068, 325.548, 326.028
``m_flag_tuser``
``m_flag_tdata[129:104]`` (lane 4)     326.508 to 338.508
``m_flag_tdata[155:130]`` (lane 5)     338.988 to 350.988
``m_flag_tdata[181:156]`` (lane 6)     351.468 to 363.468
``m_flag_tdata[207:182]`` (lane 7)     363.948 to 375.948
=====================================  =========================

Timing at the boundary
----------------------

Every data input goes straight to a register at its edge, and every output
comes straight from one. The budgets below count from the mean clock arrival
at the slice's port registers, which is the insertion delay given further
down. The handed-off SDC gives them as plain port delays from the clock edge
at ``clk``, with that arrival added at each corner.

===============================  =========  ========  ===============================
ports                            mode       budget    note
===============================  =========  ========  ===============================
``s_capt_*``, ``s_capr_*``       func       267 ps    outside, before the edge
``s_ref_*``                      func       333 ps
``rst_n``, ``scan_in*``          func       333 ps
``m_flag_*``                     func       300 ps    outside, after the edge
``sts_*``, ``scan_out*``         func       300 ps
every port                       shift      2 ns      40% of the 5 ns shift period
===============================  =========  ========  ===============================

Hold is met with 0 ps outside in both modes. Inputs are timed with a BUFx4
driver and every port with a 5 fF load. The flags of a reference beat leave
exactly L = 12 cycles after the same beat of the next row arrives, so the
defect merge can assign coordinates by a fixed offset (:doc:`interface`).

Clock
-----

Drive ``clk`` at the north centre, 666.7 ps in mode ``func`` and 5 ns in mode
``shift``. The slice's own tree gives the register clock pins these arrivals
from the pin, with the 5% derate of the sign-off (S16; release 2.0's tree is
the same):

=======  ==============================  ==================================
corner   mean arrival at port registers  spread of the port registers
=======  ==============================  ==================================
SS       315.3 ps                        12.0 ps from the mean
TT       238.9 ps                        10.1 ps
FF       195.5 ps                        9.1 ps
=======  ==============================  ==================================

The Liberty models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``. Balance the top's tree to the mean
arrival. The flag registers of each lane are clocked by the lane's clock
gate, which is open whenever the lane holds a beat.

SRAM timing budget
------------------

The 16 SRAMs are the kit's ``fakeram`` macros, whose views are typical only
(clock to output 218 ps, setup and hold 50 ps on every pin). The slice is
closed with their arcs scaled as the kit's own cells scale between TT and the
other corners (specification, Memories, SRAM timing): cell delays by 1.64
late and 0.67 early, setup and hold requirements by 1.64. One pair holds at
every corner, so a real memory view of any of the three kinds must meet this
budget at SS and at FF (and at TT):

====================================  ==========================
SRAM arc                              the slice allows
====================================  ==========================
clock to output, latest               357.5 ps
clock to output, earliest             146.1 ps
setup of address, data and controls   82.0 ps at most
hold of address, data and controls    82.0 ps at most
====================================  ==========================

Controls are the write enable ``we_in`` and chip enable ``ce_in``. The slack
left against that budget, worst over all macros of a kind, mode ``func``, on
the router's extraction of the layout of S7 (``make sram-paths``; mode
``shift`` leaves the same hold slack and over 4 ns of setup slack):

===================  ======  =====  ===========  =======  =======  ========
SRAM                 corner  check  from output  address  data     controls
===================  ======  =====  ===========  =======  =======  ========
``fakeram_256x128``  SS      setup  38.7 ps      39.8 ps  53.9 ps  59.2 ps
(3 + 4 macros)       FF      hold   138.4 ps     24.0 ps  20.1 ps  20.6 ps
``fakeram7_256x32``  SS      setup  50.1 ps      49.7 ps  58.1 ps  70.0 ps
(3 + 4 macros)       FF      hold   126.5 ps     22.1 ps  20.4 ps  23.0 ps
``fakeram7_64x256``  SS      setup  99.3 ps      85.2 ps  58.8 ps  131.6 ps
(2 macros)           FF      hold   144.3 ps     28.3 ps  20.4 ps  26.6 ps
===================  ======  =====  ===========  =======  =======  ========

Release 2.0 leaves less, on OpenROAD's extraction of run 88, which equals
sign-off's (``make sram-paths``, the same rows):

===================  ======  =====  ===========  =======  =======  ========
SRAM                 corner  check  from output  address  data     controls
===================  ======  =====  ===========  =======  =======  ========
``fakeram_256x128``  SS      setup  18.6 ps      36.7 ps  55.3 ps  67.3 ps
(3 + 4 macros)       FF      hold   134.6 ps     16.2 ps  20.0 ps  30.5 ps
``fakeram7_256x32``  SS      setup  40.5 ps      37.7 ps  60.4 ps  72.6 ps
(3 + 4 macros)       FF      hold   140.7 ps     21.8 ps  25.6 ps  24.6 ps
``fakeram7_64x256``  SS      setup  70.3 ps      23.5 ps  32.6 ps  84.1 ps
(2 macros)           FF      hold   136.6 ps     32.3 ps  26.7 ps  34.8 ps
===================  ======  =====  ===========  =======  =======  ========

In release 2.0 the read of a ``fakeram_256x128`` keeps 18.6 ps of setup at
SS, so a real view's later clock to output must stay within that, the
constraints' 5% OCV derate on it included, and its address hold at FF keeps
16.2 ps. Release 2.1 keeps these figures but for the controls, whose write
enables take the change's multiplexers: 38.5, 30.6 and 84.0 ps of setup at
SS and 35.8, 28.5 and 34.8 ps of hold at FF (``make eco-checks``). The
rest of this section gives the figures of release 1.3 unless it names 2.0.

Setup at FF and hold at SS have far more slack (at least 125.0 ps and
103.5 ps in release 1.3, 108.6 ps and 93.1 ps in 2.0). Where a real view
misses the budget:

- A later clock to output, or a longer setup time, takes its excess off the
  setup slack of the same column at SS: a ``fakeram_256x128`` whose clock to
  output is 20 ps later than 357.5 ps still closes, one 25 ps later does
  not. A longer hold time takes its excess off the hold slack at FF, the
  write data's 17.2 ps first. An earlier clock to output takes its deficit
  off the 128.5 ps or more of hold from the outputs.
- Where the excess is within the slack, the slice stands as delivered; time
  the top with the real views to confirm it.
- Where it is not, the slice must be closed again with the real views: put
  their Liberty files in place of the ``fakeram`` views in
  ``flow/settings.tcl``, replace the derates of the constraints' SRAM block
  by what the views' own corners call for (at least 10% for a view that is
  still typical only), and run the flow and the sign-off. The read paths
  that bind first run from the captured and reference SRAMs to the row
  registers beside them, and the holds that bind first are the write data
  from the input registers.

Reset
-----

``rst_n`` is synchronous and active low. One cycle low is enough, and it must
be held low while the clock starts. It passes through two register stages,
so every control register is cleared at the second rising edge after the
first edge that samples ``rst_n`` low. From that edge ``m_flag_tvalid``,
``m_flag_tlast``, ``m_flag_tuser``, ``sts_error`` and ``sts_table`` are 0
until traffic after the reset sets them, and beats in flight are lost. No
beat is accepted while in reset or at the first edge after ``rst_n`` is
sampled high. The first beat that is accepted is sampled at the second edge.
A beat sampled at the edge that first samples ``rst_n`` low, or at the next
edge, is not carried out, and ``sts_error`` and ``sts_table`` are not
defined until the reset clears them. Datapath registers, the line buffers
and the class tables are not cleared (:doc:`interface`, Reset).

Scan
----

Full scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, of 803
and 804 flip-flops in releases 2.0 and 2.1 (796 and 797 in releases 1.3 and 1.4),
shifted with ``scan_en`` at 1 at up to 200 MHz (mode ``shift``). Release 2.0
stitches each chain within one gated domain after the clock tree, and the
112 spare flip-flops are on the chains, so the chain order of earlier
releases no longer holds: ``views/ddc_slice_chains.txt`` gives every chain
position, and the chip's test program must take it from there. The ASAP7 scan flip-flops have only an inverted output, so a
chain of odd length gives the complement of its input. ``scan_en`` must be 0
in functional operation, and mode ``func`` holds it there by case analysis.
The clock gates pass the clock whenever ``scan_en`` is 1.

Power
-----

The slice has one supply pair, VDD and VSS at 0.7 V, fed from the top's
micro-bumps onto its M8 and M9 straps (2 um wide every 4 um, the two nets
alternating). Each rail's bumps stand on a 40 um grid of 16 um pads, the two
grids half a pitch apart:

====  =====================================  =======================
rail  pad centres (um, from the die origin)  feed points in sign-off
====  =====================================  =======================
VDD   x = 5.5 + 40 k, y = 4.4, 44.4, 84.4    420
VSS   x = 25.5 + 40 k, y = 24.4, 64.4        330
====  =====================================  =======================

Sign-off feeds each rail at points every 4 um along the M9 straps under each
pad, which ``signoff/ddc_slice.power.toml`` lists. The static drop within the
slice on this map is 1.08% (7.6 mV) on VDD and 1.68% (11.8 mV) on VSS of the
2% limit (S16), so the top's own drop to the pads must stay within the rest.
A top with another bump map must check the drop again.

The power of the workload is 135.5 mW at TT (S16) and 123.0 mW at SS on the
layout of release 2.0 (``make power-ss``, same activity), of which the 16
SRAMs take 67.7 mW. The SRAM figure comes from the clock energy of their
typical-only Liberty and is an estimate. It lies above the specification's
model of 44.5 mW, which a sign-off goal holds as the floor.

Changes in metal only
---------------------

The base layers carry 56 groups of spare cells for a late change of the logic
(specification, Spare cells). ``views/ddc_slice_spares.txt`` lists every spare
cell of the released layout: instance, cell, the lower-left corner of its
place in um, its orientation, its group and its use (``free``, ``used`` or
``tie``). It is written by ``scripts/spare_list.tcl`` from the finished
database (``make views``), and the sign-off's ``rebuilt`` check holds it equal
to a rebuild. A group holds two NAND2, two NOR2, two inverters, an AOI22, an
OAI22, an XOR2, an XNOR2, a BUFx6f and two scan flip-flops, with three tie
cells (``spare_gNN_tie_I``) that hold every input low through the nets
``spare_gNN_low_I``. Outputs are open. The spare flip-flops are clocked from
the nearest register leaf, which may be behind a lane's clock gate, and they
are on the scan chains (see Scan), so a flip-flop that a change takes into
use keeps its chain position. Every register of the compare stages,
classifiers and rounding of each lane, the configuration decoder, the frame
control and the reset fan-out lies within 25 um of a whole group
(``make check-spares``).

A change in metal only is made on the finished database, not by a new run of
the flow, which would place everything again:

1. Build the base (``make finish views``). ``build/ddc_slice/finish`` then
   holds the finished database, and its DEF is the start of the change.
2. Put the change of the RTL, model, bench and cases into a patch under
   ``eco/`` (``ECO`` in the Makefile names it). ``make eco-source`` applies
   it to a copy of the sources and ``make eco-synth`` synthesizes the copy.
3. Map the change onto spares. No tool computes the patch. ``make eco-cones
   ECO_NETLIST=NEW.v ECO_REGISTERS="..." ECO_SAME="..."`` compares the cones
   of the named registers in the final netlist and in the new one, fails
   when a register of ``ECO_SAME`` changes its next state, and lists the
   forms that give each changed next state from nets of the final netlist,
   ranked by their arrivals at SS.
4. Write the connections into a table, one line for each pin: instance, pin,
   net. A pin of a spare may take any net, and an input of another cell may
   move to another net. No cell is added, moved, resized or removed.
5. ``make eco ECO_CONNECTIONS=TABLE`` runs ``flow/metal_eco.tcl`` on the
   finished database. It makes the connections and fails when a net that it
   touches has two drivers, or loads and no driver, which is what a wrong
   name in the table gives. It then routes only the touched nets (an
   incremental global route, then a detailed route), extracts, and writes the
   DEF, GDS, netlist and SPEF into ``build/ddc_slice_eco/finish``. Cells that
   the change leaves without a load stay in place, and the stage lists them.
6. ``make eco-layers`` lists the GDS layers that differ from the base's and
   fails on any base layer, and ``make eco-spares`` runs the spare check on
   the changed layout. The other project checks take the changed database
   through ``DDC_INPUT``.
7. Judge the change with a sign-off configuration of its own, made from
   ``signoff/ddc_slice_eco.toml`` with the copy's design, the new synthesized
   netlist and the change's targets. Its ``[frozen]`` table keeps the base
   layers (the same cells in the same places, spares and fill included), the
   ports, the pins, their order and the outline of the finished DEF, and its
   goals allow no cell to be added, removed, resized or moved.

Release 1.4 was such a change, the class order on the layout of release 1.3
(``runs/007_class_order.rst``), and release 2.1 is another, the row restart
on the layout of release 2.0 (``runs/009_row_restart.rst``, and the
specification, Row restart change). Its patch is ``eco/row_restart.patch``
and its table ``eco/row_restart_connections.txt``; ``make eco-source``,
``make eco-synth`` and ``make eco`` make it, ``make eco-views`` and
``make eco-checks`` write its views and run the project checks on it, and
``signoff/ddc_slice_eco.toml`` signs it off.

Tests of the change tools
~~~~~~~~~~~~~~~~~~~~~~~~~

CI runs the change of release 2.1 on the finished layout of release 2.0
(``make eco-ci``) with the tests below, and ``make check-eco-scripts`` feeds
each check its bad input. ``tests/eco_test_table.tcl`` writes a test table
that leaves the function as it is (``make eco-table``, outside CI): in the
first group whose spares are all free, it moves input A of the first NAND2
to another tie cell of the group, and puts the group's BUFx6f ahead of the
scan input of the nearest scan flip-flop.

=======================  =================================================  =======================================
test                     input                                              passes when
=======================  =================================================  =======================================
``make eco``             the table of release 2.1                           no router violation
``make eco-spares``      the changed layout                                 ``PASS`` with at least one used spare
``make eco-layers``      the GDS of the base and of the change              no base layer differs
``make eco-cones``       the final netlist of the base and the              every ``class_s9`` bit unchanged
                         synthesized netlist of the change
sign-off ``design``,     the patched copy's design, bench and netlist, the  every run of the bench passes, both
``bench``, ``frozen``    changed layout against the finished DEF            checks pass, no cell is added,
and ``equiv``                                                               removed, resized or moved, and at most
                                                                            100 nets are rerouted
bad table                ``tests/cases/eco_two_drivers.txt``, a spare       ``metal_eco`` fails on the two drivers
                         output on the net of the port ``rst_n``            of ``rst_n``
class register slack     ``tests/cases/class_paths_margin.sdc``, 100 ps     ``class_paths`` fails on negative slack
                         of setup uncertainty
used spare left open     the changed layout with the used spare's           ``check_spares`` fails on the open
                         output taken off (``tests/open_used_spare.tcl``)   output
base layer changed       two small layouts whose Active box differs         ``gds_layers`` fails on ``(11, 0)``
                         (``tests/gds_layer_case.py``)
changed next state       the cone of lane 0's ``class_s9[1]`` copied        the copy passes, and the copy with the
                         from the final netlist (``tests/cone_case.py``)    register's D driver swapped fails
RTL without the change   the case ``early_first`` on the RTL of release     the run fails with ``BENCH FAIL``
                         2.0, in the four-state simulator
=======================  =================================================  =======================================

Hand-off figures
----------------

For the chip, release 2.1 changes nothing at the boundary against release
2.0: the LEF is the same file, and so is the scan chain order, and only
metal 2 to 7 and vias 1 to 6 differ in the GDS. Its Liberty models differ
from release 2.0's in the arcs of the write enables' logic inside the
slice, and both are written from OpenROAD's extraction, which sign-off
reads. Release 2.1 is not signed off (``signoff/pending``: the power goal
and a 'tool:' row of the equivalence check). The table gives its figures
(S16 and ``make eco-checks`` unless named).

=================================  ===============================================
figure                             value
=================================  ===============================================
cells                              57,481 synthesized from the patched RTL, 78,575
                                   placed without taps, fillers and decaps, 896 of
                                   them spares, 25 spares used; the rest of the
                                   difference is the clock tree, the hold buffers
                                   and the timing repair
SRAM macros                        16
die, core                          466.992 x 92.880 um (43,374 um2), core
                                   462.672 x 88.560 um (40,974 um2)
utilization                        61.0% at the floorplan
setup and hold                     +17.2 ps at SS, +13.5 ps at FF
Vt mix                             14.7% SLVT, 27.7% LVT, 57.6% RVT of the final
                                   netlist (``make vt-mix``)
window store read                  +45.0 ps worst read-port slack at SS
                                   (``make store-slack``)
power at TT                        135.5 mW, of which SRAMs 67.7 mW (estimate)
power at SS                        122.97 mW with the workload's activity on
                                   release 2.0, of which SRAMs 67.71 mW (estimate,
                                   typical-only views that do not scale)
                                   (``make power-ss``; not run on 2.1)
static drop                        1.08% on VDD, 1.68% on VSS
clock arrival at port registers    315.3, 238.9 and 195.5 ps at SS, TT and FF
port register spread               12.0, 10.1 and 9.1 ps at SS, TT and FF
latency and throughput             L = 12 cycles, 8 pixels a cycle (bench)
SRAM timing                        closed against the budget above; worst SRAM
                                   path +18.6 ps of setup at SS and +16.2 ps of
                                   hold at FF (``make sram-paths``)
=================================  ===============================================

Figures and their sources
-------------------------

=================================  =========================================
figure                             source
=================================  =========================================
outline, pins, keep-outs           ``flow/settings.tcl``, ``views/ddc_slice.lef``
port budgets                       ``signoff/ddc_slice.limits.toml``
clock arrival and spread           S16 ``clocks``; ``make clock-skew``
drop per rail, power               S16 ``ir`` and ``power``; ``make power-ss``
scan chains                        ``make scan-check`` on the layout of S16
spare cells                        ``views/eco/ddc_slice_spares.txt``; ``make check-spares``
SRAM budget and slack              ``constraints/ddc_slice.sdc``;
                                   ``make sram-factors``, ``make sram-paths``
=================================  =========================================
