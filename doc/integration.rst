Integration notes
=================

The slice is delivered as a hard macro, ``ddc_slice``, of 466.992 x 92.880 um.
``make views`` builds its GDS, LEF, Liberty timing models at SS and FF in mode
``func``, the routed netlist, SPEF at SS and FF, and stand-alone SDC for modes
``func`` and ``shift`` from the finished layout. The LEF and the two Liberty
files are also kept in ``views/`` (see ``views/README.rst``). This page tells
you what the chip top must provide around the macro and what it may assume.
Figures come from sign-off run S5 (``runs/004_flag_pins.rst``) on the
layout of commit c6eeb75, unless a row names another source.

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
from the pin, with the 5% derate of the sign-off (S5):

=======  ==============================  ==================================
corner   mean arrival at port registers  spread of the port registers
=======  ==============================  ==================================
SS       292.8 ps                        14.0 ps from the mean
TT       219.6 ps                        12.4 ps
FF       178.4 ps                        12.7 ps
=======  ==============================  ==================================

The Liberty models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``. Balance the top's tree to the mean
arrival. The flag registers of each lane are clocked by the lane's clock
gate, which is open whenever the lane holds a beat.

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
Until the reset takes effect the slice still checks its streams, so keep
their TVALID and TLAST defined while ``rst_n`` goes low. Datapath registers,
the line buffers and the class tables are not cleared (:doc:`interface`).

Scan
----

Full scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, of 796
and 797 flip-flops, shifted with ``scan_en`` at 1 at up to 200 MHz (mode
``shift``). The ASAP7 scan flip-flops have only an inverted output, so a
chain of odd length gives the complement of its input. ``scan_en`` must be 0
in functional operation, and mode ``func`` holds it there by case analysis.
The clock gates pass the clock whenever ``scan_en`` is 1.

Power
-----

The slice has one supply pair, VDD and VSS at 0.7 V, fed from the top's
micro-bumps onto its M8 and M9 straps (2 um wide every 4 um, the two nets
alternating). Each rail's bumps stand on a 40 um grid of 16 um pads, the two
grids half a pitch apart:

=====  ===================================  =======================
rail   pad centres (um, from the die origin)  feed points in sign-off
=====  ===================================  =======================
VDD    x = 5.5 + 40 k, y = 4.4, 44.4, 84.4   420
VSS    x = 25.5 + 40 k, y = 24.4, 64.4       330
=====  ===================================  =======================

Sign-off feeds each rail at points every 4 um along the M9 straps under each
pad, which ``signoff/ddc_slice.power.toml`` lists. The static drop within the
slice on this map is 1.02% (7.1 mV) on VDD and 1.69% (11.8 mV) on VSS of the
2% limit (S5), so the top's own drop to the pads must stay within the rest. A top with
another bump map must check the drop again.

The power of the workload is 134.6 mW at TT (S5) and 123.3 mW at SS
(``make power-ss``, same activity), of which the 16 SRAMs take 67.7 mW. The SRAM figure comes from the clock energy of their
typical-only Liberty and is an estimate. It lies above the specification's
model of 44.5 mW, which a sign-off goal holds as the floor.

Hand-off figures
----------------

=================================  ===============================================
figure                             value (S5 unless named)
=================================  ===============================================
cells                              57,529 synthesized, 82,169 placed without taps,
                                   fillers and decaps; the difference is the clock
                                   tree, the hold buffers and the timing repair,
                                   which the plan's estimate of about 80,000 held
SRAM macros                        16
die, core                          466.992 x 92.880 um (43,374 um2), core
                                   462.672 x 88.560 um (40,974 um2)
utilization                        61.0% at the floorplan, 67.1% placed
Vt mix                             10.0% SLVT of the final netlist (``make vt-mix``)
window store read                  +39.9 ps worst read-port slack at SS, routed and
                                   extracted by the router (``make store-slack``)
power at TT                        134.6 mW, of which SRAMs 67.7 mW (estimate)
power at SS                        123.3 mW with the workload's activity, of which
                                   SRAMs 67.75 mW (estimate, typical-only views
                                   that do not scale) (``make power-ss``)
static drop                        1.02% on VDD, 1.69% on VSS
clock arrival at port registers    292.8, 219.6 and 178.4 ps at SS, TT and FF
port register spread               14.0, 12.4 and 12.7 ps at SS, TT and FF
latency and throughput             L = 12 cycles, 8 pixels a cycle (bench)
=================================  ===============================================

Figures and their sources
-------------------------

=================================  =========================================
figure                             source
=================================  =========================================
outline, pins, keep-outs           ``flow/settings.tcl``, ``views/ddc_slice.lef``
port budgets                       ``signoff/ddc_slice.limits.toml``
clock arrival and spread           S5 ``clocks``; ``make clock-skew``
drop per rail, power               S5 ``ir`` and ``power``; ``make power-ss``
scan chains                        ``make scan-check`` on the layout of S5
=================================  =========================================
