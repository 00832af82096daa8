Integration notes
=================

The slice is delivered as a hard macro, ``ddc_slice``, with its GDS, LEF,
Liberty timing views at SS and FF, the routed netlist, SPEF and the SDC that
it was signed off with. ``make views`` rebuilds them from a checkout. This page
tells you what the chip top must provide around it.

Placement and pins
------------------

The macro is a 5:1 strip, long in x. Place it between the sensor front end
(north) and the defect merge (south) in R0 or MX only, so that the pin sides
below hold. Signal pins lie on M5 and M6 at the die edge. The macro uses M2 to M7 for signals and M8 and
M9 for its own power straps, so the top routes no signal over it.

=====================================  ======  =======================================
group                                  edge    note
=====================================  ======  =======================================
``clk``                                north   centre of the edge
``s_capt_*``, ``s_capr_*``             north   around the centre
``s_ref_*``, ``sts_*``                 west
``m_flag_*``                           south   each lane's bits under its lane
``rst_n``, ``scan_en``, ``scan_*``     east
=====================================  ======  =======================================

Timing at the boundary
----------------------

The slice assumes the budgets below, counted from the mean clock arrival at
its own registers. Every input goes straight to a register at its edge and
every output comes straight from one, so the top's paths to and from the slice
have the rest of the period.

===============================  ============  =========================================
ports                            budget        reason
===============================  ============  =========================================
``s_capt_*``, ``s_capr_*``       267 ps in     sensor front end beside the north edge
``s_ref_*``                      333 ps in     the renderer is farther away
``m_flag_*``                     300 ps out    defect merge beside the south edge
``rst_n``, ``scan_*``            333 ps in
``sts_*``, ``scan_out``          300 ps out
all ports in mode ``shift``      2 ns          40% of the 5 ns shift period
===============================  ============  =========================================

The flags of a reference beat leave exactly L = 12 cycles after the same beat
of the next row arrives, so the defect merge can assign coordinates by a fixed
offset. See :doc:`interface`.

Clock, reset and scan
---------------------

Drive ``clk`` at the north centre. The slice's own tree has the insertion
delay given in the hand-off views; balance the top's tree to it. ``rst_n`` is
synchronous and needs one cycle low; hold it low while the clock starts. Scan
has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``; the ASAP7 scan
flip-flops invert, so a chain of odd length gives the complement of its
input. ``scan_en`` must be 0 in functional operation.

Power
-----

The slice has one supply pair, VDD and VSS, fed from the top's micro-bumps
through wide M8 and M9 straps. Each rail's bumps are assumed on its own 40 um
grid, the two grids offset by half a pitch, and sign-off feeds each rail at
the points on the straps under those bumps. A top with another bump map must
check the drop again. The static drop within the slice is counted against
the 2% limit, so the top's own drop must be counted on top of it.
