Euphorbia-DDC slice specification
=================================

Euphorbia-DDC is the die-to-database comparator slice of a mask inspection
image computer. It compares the captured transmitted and reflected images of a
mask with the rendered database image, eight pixels a cycle at 1.5 GHz, and
flags every pixel whose difference exceeds a threshold chosen by the local
shape of the pattern. The chip carries four such slices. Each slice is one flat
macro, ``ddc_slice``, in ASAP7, with 16 SRAM macros, hardened in a 5:1 strip
between the sensor front end (north) and the defect merge (south).

The ports, formats, commands, error outcomes and reset behaviour are given in
:doc:`interface`. This document gives the structure, timing, memories,
clocking, floorplan and power plan that implement them.

Targets
-------

=================================  ==========================================
item                               target
=================================  ==========================================
clock                              1.5 GHz (666.7 ps), the only clock
throughput                         8 pixels per cycle, 12 Gpixel/s
latency L                          at most 14 cycles (this design: 12)
setup                              SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty
hold                               SS and FF, 5% OCV, 8 ps uncertainty
scan shift                         200 MHz, 16 chains, full scan
signal layers                      M1 to M7; M8 and M9 for power only
Vt mix                             SLVT on at most 25% of cells
static IR drop                     2% of the supply on each rail
outline                            5:1 strip, starting utilization 61%
window store read                  one cycle, registered shift to lane input
=================================  ==========================================

Sizing
------

The sizing parameter is ``LANES`` = 8. A 2,048-pixel row is therefore
``BEATS`` = 256 beats. A line-buffer row stores one image row as 256 words of
160 bits (8 pairs of 20 bits). The words are split over one ``fakeram_256x128``
(bits 0 to 127) and one ``fakeram7_256x32`` (bits 128 to 159). At another lane
count a row is ``2048/LANES`` words of ``20*LANES`` bits, and the macros must be
picked again. At 4 lanes a row is 512 words of 80 bits, which fits two
``fakeram_256x64`` (bits 0 to 63, one for each half of the row) and two
``fakeram7_256x32`` used at 16 bits (bits 64 to 79), and the floorplan changes
with them. The design is built and signed off at 8 lanes only. Trial
synthesis at 8 lanes gave 57,463 cells (8,657 um2, 12,739 flip-flops), under
the early estimate of 80,000, so ``LANES`` stays 8 and the size estimate is
about 58,000 cells. Synthesis of the RTL of release 2.0 (``make synth``)
gives 57,527 cells (8,666 um2) and 12,741 flip-flops.

Units
-----

=========================  ===============================================================
module                     function
=========================  ===============================================================
``ddc_slice``              top: input and transport registers, lane array, output register
``ddc_reset_fanout``       ``rst_n`` registered at the east edge, then a registered fan-out
``ddc_frame_control``      row and swath framing, slot generation, settings per row,
                           valid pipeline, error bits 0 to 2
``ddc_config_decoder``     configuration commands, pending shift, staging register, table
                           swap and release, error bit 3
``ddc_capture_buffer``     4 captured rows: one written and three read each beat
``ddc_reference_buffer``   3 reference rows: one written and two read each beat
``ddc_context_delay``      6 x 256 flip-flops that hold each beat's region context for
                           one row
``ddc_class_table``        two 64x256 tables, one active and one loading
``ddc_window_store``       4 rows x 16 columns of captured pairs, 16 read ports of 40 bits
``ddc_align_lane``         bilinear resampling of both captured images
``ddc_filter_lane``        Sobel magnitude, exact Hessian determinant, classification
``ddc_compare_lane``       differences, magnitudes, flags, output register
``ddc_sram_*``             wrappers of the kit SRAMs; chip enable held low while
                           ``scan_en`` is high
``ddc_clock_gate``         wrapper of the kit clock gate, test enable on ``scan_en``
=========================  ===============================================================

Data flow
---------

The three inputs arrive in lockstep. The captured streams enter at the north
centre, and each captured beat is written into the captured line buffer as
eight pairs {reflected, transmitted}. The reference stream enters at the west
edge and is written into the reference line buffer. Every beat also reads the
history rows at its own beat address, so the slice sees three reference rows
and four captured rows of the same beat in one cycle.

The flags of reference row ``n-1`` are formed while row ``n`` arrives. The
reference rows ``n-2``, ``n-1`` and ``n`` give each lane its 3x3 filter
window. The captured rows ``n-3`` to ``n`` feed the window store, from which
each lane reads the four samples of its bilinear kernel at the position given
by the residual shift. The filter lane classifies the pixel with the thresholds
of the beat's region context, and the compare lane tests both differences
against the thresholds of that class.

The filter path and the alignment path have different depths, so the
shorter path is padded with registers until both meet at the classification
and the compare, as in the balancing of unequal path latencies of the
reference document (LALP: uma linguagem para exploração do paralelismo de
loops em computação reconfigurável, section 6.4). The reference rows are reused
from the line buffers rather than fetched again for each window position, which
is the data reuse of the Sobel example in section 5.1 of that document.

Pipeline and latency
--------------------

The pipeline advances on every cycle, and each cycle is a slot whether or not a
beat arrives. A slot has a front-end beat index ``j`` from 0 to 256. It forms
the flag of beat ``k = j-1`` of the previous row. Slot ``j`` = 256 is the cycle
after a row's TLAST, and forms the flag of beat 255. With rows back to back it
is the same cycle as the next row's slot ``j`` = 0, which forms nothing. The
stages below count registers after the input pins.

=====  ====================================  ====================================
stage  reference and filter path             captured and alignment path
=====  ====================================  ====================================
S1     input register, west edge             input registers, north edge
S2     transport register; SRAM reads and    transport register; SRAM reads and
       writes clocked                        writes clocked
S3     history rows registered, live row     history rows registered, live row
       held                                  held
S4     3x3 window in each lane               window store shift
S5     gradients and second differences      store read into the lane input
S6     products, first stage                 horizontal interpolation
S7     products, second stage                vertical interpolation
S8     magnitude and determinant             rounding and differences
S9     classification                        magnitudes
S10    threshold test                        flags
S11    output register, south edge
=====  ====================================  ====================================

A reference beat ``(n, k)`` on the pins in cycle ``t`` is followed by beat
``(n, k+1)`` in cycle ``t+1``, whose slot forms flag ``(n-1, k)``. That flag
is in the S11 register in cycle ``t+12``, so L = 12. The limit is 14, and the
two spare cycles are kept for transport if layout needs them.

Line buffers
------------

The SRAMs are single port. The row being written is never read: the write row
rotates at each accepted row start, and the history rows are the ones written
before it. Both the write of the live beat and the history reads are clocked
at the S2 edge from S1 registers, so with back-to-back rows the write of beat
``(n, 255)`` and the read of row ``n`` at address 0 for beat ``(n+1, 0)`` fall
on consecutive edges, in different macros or on different cycles.

The internal row after a swath's last row reads the two (reference) or three
(captured) newest rows and does not rotate the write row. A next swath's first
row that starts during the internal row therefore writes the one free row
buffer, with its own address, while the others are read. In release 2.1
only the first row start inside an internal row rotates the write row (Row
restart change below).

Rows outside the swath are replaced by the nearest row inside it. For the
first output row of a swath the rows above it take the data of row 0, and in
the internal row the row below the last takes the data of the last row.
Columns outside the row take the data of column 0 or 2047 in the same way.

Window store
------------

The store holds 4 rows by 16 columns of captured pairs (1,280 flip-flops), as
an older half and a newer half of 8 columns. For output beat ``k`` it holds
columns ``8k-4`` to ``8k+11``, which covers every integer shift from -4 to +3
and the next column. Each cycle the newer half moves into the older half, and
the newer half takes columns 4 to 7 of the previous beat (the skew register)
and columns 0 to 3 of the current beat. A row needs one group more than it has
beats, so at a row's first output beat the older half is loaded from a head
register that holds the left border and the row's first half group, and in the
after-TLAST slot the upper columns take the right border.

The 16 read ports, two per lane, select one of three window rows and one of
eight column positions. The integer part of the shift is registered at S4 in
copies beside the store, one for each lane, so the read path runs from those
registers through the selectors to the lane's S5 input register in one cycle.
The store's 640 read bits run east and west to lanes up to about 200 um away,
and this is the path that the floorplan and the report of the worst read-port
slack watch.

Region context and class tables
-------------------------------

The region context of a beat is needed one row later, when the beat's pixels
are filtered. It is kept in a 6 x 256 flip-flop array indexed by beat, because
the gaps between rows vary. Each slot reads the entry of its beat index before
the current beat writes it, so a read and a write of one entry on the same
edge return the old context.

Each entry loads once a row, yet all 1,536 flip-flops take the clock behind
the context gate on every beat. Write gates for groups of entries would stop
that clock, and were tried for release 2.0, but every layout with them failed
detailed routing (see Margins), so the array keeps the one gate.

Each class table is a ``fakeram7_64x256``. The active table of the beat's row
is read at the context's address from an S5 register, and the 256-bit word is
registered at S7 beside the macros and then copied into a west and an east
broadcast register at S8 for lanes 0 to 3 and 4 to 7. The classification
thresholds are used at S8, and the compare thresholds are registered once more
at S9 for the threshold test.

Classification
--------------

Each filter lane classifies its pixel at S9 from ``mag2`` and ``det`` of S8 and
the thresholds ``E``, ``C`` and ``T`` of the broadcast table word. The rules
are those of :doc:`interface` (Classification), tested in this order: corner,
flat, line-end, edge. The three compares are formed side by side, and the
first one that holds sets ``class_s9``. The line-end compare is made as
``~det >= T``, which equals ``-det > T`` for a negative ``det`` and needs no
negation ahead of the compare.

The corner rule stands ahead of the flat rule because mask writers round the
corners of features. The difference from that rounding spreads over the pixels
inside a corner, where the gradient is small and the curvature high. With the
flat rule first these pixels take the flat thresholds, the tightest of the
table, and are flagged as false defects. With the corner rule first they take
the corner thresholds. No table setting gives the same result, since a lower
``E`` would class edge pixels as flat too.

Settings per row
----------------

The shift and the table are settings of a reference row, taken at its first
beat. A row's flags are formed while the next row arrives, so the slice keeps
the settings of two rows (the newest row and the one before). Each flag beat
picks the settings of its own reference row at its first stage and carries the
bits that later stages need (integer shift to S4, x fraction to S5, y fraction
to S6, table to S5, table valid to S9). Every stage thus uses the settings of
its own beat, whatever row follows.

A table that was active becomes writable only after the last flag beat of its
last row has read it. :doc:`interface` gives this interval in cycles at the
port, so that the host can count it.

.. _clocking:

Clocking
--------

``clk`` is the only clock, 666.7 ps in mode ``func`` and 5 ns in mode
``shift``. Each lane, the window store and the context delay line have their
own kit clock gate (``ICGx*_ASAP7_75t_L``), whose test enable is ``scan_en``.
A lane's gate is open while any stage of that lane holds a valid slot, which
covers a beat, the slot after TLAST and the internal row. Control registers
and the SRAM clocks are never gated.

The tree enters at the north centre and runs as a balanced trunk east and west
along the strip's centre line. The lane clock gates sit at their lanes. The
SRAM clock pins are taken off the tree builder, which would clock them ahead
of the flip-flops that feed them, and each SRAM then gets a clock buffer of
its own (``clkbuf_sram_N``, ``BUFx12_ASAP7_75t_L``) on the row site nearest its
clock pin, fed from the branch of the free clock that passes nearest, at the
depth of the register leaves. Release 1.2 hung each SRAM on the nearest
register leaf instead; the two reference SRAMs whose pins face the channel at
55.8 to 67.8 um have no free-clock leaf within 38 um, so one pin sat at the
end of 72 um of leaf wire with 59.1 ps of slew at TT, 0.9 ps under the limit.
With buffers of their own every SRAM clock pin is within 10 um of its
buffer.

The port registers are the first register behind each input and the last
before each output, 585 in all. Those of the captured, reference, status,
reset and scan ports are on the free clock. The flag outputs leave from the
last compare stage of each lane (``lane_data_s11``), 26 registers a lane,
behind the lane's clock gate. The flag pins stand under the compare stages
(see the floorplan below), so each lane's flag registers gather over their
pins within 10 to 17 um, well inside the 40 um span of one leaf cluster of
the lane's gated tree.

The tree builder bounds every leaf cluster to a span of 40 um and aims at
65 ps of pin slew at SS (about 59 ps at TT). Without the bound, gated leaves
took registers from far apart: one leaf of lane 6 ran 183 um of wire and left
four clock pins at 71 ps of slew at TT. After the tree is built, every tree
buffer and clock gate is moved, by at most 10 um, onto a pair of VDD and VSS
via stacks of its own (see the static drop below). ``make clock-skew``
reports the insertion delay, the pin slew and the spread of each port group
at SS, TT and FF. The limit on the spread is 5% of the period (33.3 ps) from
the mean arrival of the port registers, and every clock pin, the SRAMs'
included, must stay 5 ps under the 60 ps slew limit at TT.

Reset
-----

``rst_n`` is synchronous, because the ASAP7 scan flip-flops have no
asynchronous reset. It is registered once at the east edge and passed through
one registered fan-out stage to the control registers, which all have a
synchronous reset. A single cycle with ``rst_n`` low therefore clears every
control register, including the whole valid pipeline, and the minimum reset
length is one cycle. Datapath registers have no reset, and the SRAMs are not
cleared, because a swath's first row replaces all history by the border rule.

Scan
----

Full scan uses 16 chains, with every flip-flop swapped to its ``SDFH*`` scan
twin. The ASAP7 scan flip-flops have only an inverted output, so each chain
inverts at every stage, which the shift test allows for. Mode ``shift`` holds
``scan_en`` at 1 and mode ``func`` holds it at 0 by case analysis. The flow's
own constraints leave ``scan_en`` free, because the timer passes no clock
through an ASAP7 clock gate whose test enable is held at 1, and the shift
paths then get hold repair in the flow.

The chains are stitched twice. After the first global placement they are
stitched by place, in one band a chain, only to give the scan pins a net
until the clock tree exists. Once the tree is built, the clock stage stitches
them again within the gated domains: each lane gate, the store gate, the
context gate and the free clock. Each domain is walked leaf by leaf, with the
leaves in columns 20 um wide and the flops of a leaf by nearest neighbour,
so that most links join two flops of one leaf and have the skew of that leaf
alone. The 112 spare flip-flops join the chains of their leaves' domains, so
a spare that a change in metal only puts to use is already on a chain.

The domains follow one another in the order that, for a walk cut into
equal chains, puts the most domain boundaries on chain ends. Every chain starts and ends within 120 um of the
scan ports on the east edge, because ``scan_out`` has the functional output
budget in mode ``func`` and the flow times ``scan_in`` with the functional
input budget. A chain whose walk ends farther west takes a flop from the east
at that end, one of its own domain where there is one, else a spare flop, and
is cut shorter by as many flops, so the 16 chains differ by one flop at most.
Each link from one domain into another is a hold path between two gated
trees. It gets no lock-up latch: all domains are branches of one clock, so
the flow repairs each crossing to the ECO hold margin of 20 ps and the
sign-off times it like any other hold path. The end flops are taken after
the domain order is chosen, so the chains cross more often than the order
alone would have them (14 crossings against 9 in release 2.0). ``build/ddc_slice/cts/chains.txt`` lists every chain
position with its domain, and ``make scan-check`` shifts through every chain.

The ECO stage repairs hold to 20 ps because sign-off reads up to 7.6 ps less
than the router's extraction where one gated tree captures from another. A
link inside one domain has no such gap. At FF an LVT SDFHx1 gives about 29 ps
from clock to QN, against a scan-input hold of -3 to -7 ps and 8 ps of hold
uncertainty, so at 20 ps nearly every link drew a buffer. Links inside a
domain are therefore repaired to 15 ps, 5 ps over the 10 ps hold goal, and
every other end to 20 ps. After its repair the ECO stage takes out each hold
buffer whose worst hold, less its own delay, keeps 30 ps, since the clock
tree stage repairs hold on placement estimates and the routed repair takes
no buffer out; a buffer on a port's net stays. On run 85 that removed 851
of 7,298 hold buffers.

Memories
--------

==============  ========================================  =====  =======================
memory          macro                                     count  access
==============  ========================================  =====  =======================
captured rows   ``fakeram_256x128``, ``fakeram7_256x32``  4 + 4  one written, three read
reference rows  ``fakeram_256x128``, ``fakeram7_256x32``  3 + 3  one written, two read
class tables    ``fakeram7_64x256``                       2      active read, loading
                                                                 written
==============  ========================================  =====  =======================

The kit ships no model of ``fakeram7_64x256``, and its models of the other two
OR a write into the old word, so the project has its own models in ``sim/``.
SRAM timing
~~~~~~~~~~~

The SRAM Liberty files are typical only (0.7 V, 25 C): clock to output
218 ps, setup and hold 50 ps on every pin, for all three macros. A memory
built in the kit slows and speeds up with the kit's own cells, so the
constraints time the SRAM arcs by the factors that those cells show between
TT and the other corners, not by a fixed 10%. ``make sram-factors`` measures
them: ``scripts/cell_ranges.tcl`` reads the routed layout at SS for each
cell's instance count and largest input slew and load, and
``scripts/sram_factors.py`` reads the kit's SS, TT and FF Liberty for the
flip-flops, buffers and inverters that make up 90% of their kind and for the
cells on the 100 worst setup and hold paths. It compares every delay table
point within the cell's slews and loads where the TT delay is at least half
the input slew (where the input ramp dominates, the delay tends to zero and
the ratio diverges; an SRAM's clock to output is a long intrinsic delay).
On the layout of release 1.2 (sign-off S6) it read 104 cells, 77,988 of the
83,303 cell instances (the whole table is in ``runs/s6_sram_factors.txt``):

======================  =====  =========  ==============  ==============
cells                   kinds  instances  SS/TT           FF/TT
======================  =====  =========  ==============  ==============
flip-flops              1      12,567     1.378 - 1.463   0.723 - 0.761
buffers                 5      17,271     1.271 - 1.558   0.693 - 0.819
inverters               6      16,147     1.262 - 1.592   0.676 - 0.810
on the worst paths      92     32,003     1.210 - 1.640   0.678 - 0.891
======================  =====  =========  ==============  ==============

The late factor is the largest SS/TT ratio, 1.640 (``FAx1_ASAP7_75t_R``),
rounded up to 1.64, and the early factor the smallest FF/TT ratio, 0.676
(``INVx1_ASAP7_75t_R``), rounded down to 0.67. The constraints derate the
SRAM cell delays by 1.64 late and 0.67 early, and their setup and hold checks
by 1.64: a hold requirement grows as the memory slows, so the SS value bounds
it. One pair serves every corner, so the slice is closed against a clock to
output anywhere from 146 to 358 ps and setup and hold times of up to 82 ps at
SS, TT and FF alike; at TT and FF the late side, and at SS and TT the early
side, are more than the corner needs. ``make sram-factors`` fails when the
constraints' two values no longer bound the measured factors, and
``make sram-paths`` reports the slack left on each SRAM kind (see
:doc:`integration`). Figures that rest on the SRAM views remain estimates
until real memory views replace them.

Floorplan
---------

The outline is fixed as numbers in ``flow/settings.tcl``: a die of
466.992 x 92.880 um with a core margin of 2.16 um, so a core of
462.67 x 88.56 um (40,974 um2) in a 5:1 strip. It was sized from the
synthesized area with scan flip-flops (9,589 um2) and the macros
(15,401 um2) at 61% utilization. The floorplan stage prints the starting
utilization of the netlist in that core and stops above 70%. The floorplan
script finds every macro and pin group by query.

ASAP7 is a FinFET process, so macros are placed in R0, R180, MX or MY only,
never turned by 90 degrees. An upright ``fakeram_256x128`` is 84 um tall, so
the macros stand as full-height columns between groups of logic, flush with
the core's north edge, and a pair of ``fakeram7_256x32`` stacks into one
column. Nine rows of cells run under the macros along the south edge. All
SRAM pins lie on one edge on M4, so each column faces its pins to a channel
of logic.

=================================  ======================  ================================
group                              place (x, um)           reason
=================================  ======================  ================================
reference buffer (3 + 3)           18.4 to 117.4           the reference pins are on the
                                                           west edge
captured buffer (4 + 4)            147.7 to 213.6 and      the captured pins are at the
                                   253.6 to 319.6          north centre, and the window
                                                           store sits between the groups
class tables (2)                   331.6 to 402.2          keeps the window store at the
                                                           centre of the strip
=================================  ======================  ================================

A lane is not a slice of the strip. The placer groups the units by data
flow, and in the layout of release 1.1 the middle 80% of each unit's cells
lie as follows (``u_compare``: medians):

=========================  ==========================  ==============================
unit                       x, middle 80% (um)          why it sits there
=========================  ==========================  ==============================
context delay line         102 to 135                  between the reference rows and
                                                       the window store
window store               168 to 241                  in and beside the store gap
``u_align`` of each lane   109 to 268                  between the context line and
                                                       the window store
``u_filter`` of each lane  299 to 458                  beside the class tables and in
                                                       the east logic column
``u_compare`` of each      271 to 347                  where the aligned pixels and
lane                                                   the filter results meet
flag registers             275 to 371, in the rows     over their pins, in a region
                           under the macros and the    for each lane
                           channels
=========================  ==========================  ==============================

The flag pins stand together on the south edge under the compare stages,
centred on the channel between the east captured group and the tables
(325.6 um). The 208 data pins and the three stream controls are spaced
0.48 um apart (ten M5 tracks), lane by lane with lane 0 west and the
controls between lanes 3 and 4, and cover 274.9 to 376.2 um. A lane's 26
pins then span 12.5 um, which holds its 26 flag registers (1.35 um each) and
their output buffers in about four of the nine rows under the macros. Each
lane's flag registers must lie within one leaf cluster of the tree (a span of
40 um), and their centre within half of that (20 um) of their pins' centre,
so that a single leaf can clock them. Left free, the placer put those of
lane 0 in the channel beside the macro that stands over their pins, 21.6 um
from the pins' centre, so each lane's flag registers are kept in a region as
wide as its pins (12.5 um) that reaches 14 um above the core's south edge and
that other cells may share. A register centre in it lies at most
17.3 um from the pins' centre, and two registers at most 18.8 um apart. The
floorplan check fails a placement that breaks either figure. The previous plan split the south edge evenly,
four lanes west of the store and four east, and the placer then strung the
flag registers of lane 0 over 275 um of the south edge.

The row registers of the reference buffer (``u_reference.row*``, 320
registers) are kept in a region over the reference group, from 18.4 to
117.4 um and above the flag regions, which other cells may share. Left free,
they settled among the lanes about 280 um east of their SRAMs, and with the SRAM
timing below the read path from the SRAMs missed setup at SS by 50 ps,
because the read data crossed that distance after the SRAMs' clock to
output. The long wires now run from those registers, with a whole cycle. The
captured buffer's row registers settle within its group by themselves; a
region for them as well crowded the captured group until global routing
overflowed there.

The row registers' outputs then cross the captured group on their way to the
lanes. Over the captured macros, which block M1 to M4, M6 is the only layer
that runs east and west (M5 and M7 run north and south, M8 and M9 carry
power). In the layout of release 1.2 about 1,400 nets crossed the middle of
the west captured group (x = 180 um), against about 1,320 without the
region, and M6 has 1,451 tracks over the die's height, of which the supply
straps take about 115. The detailed router needed 295 s and ten rounds of
repair over the east edge of that group, where the wires come down into the
store's gap. Global placement therefore aims at a density of 0.62, not 0.70:
the movable cells fill 51% of the free core at that point and about 67% once
routed, and at 0.70 the placer had packed the group's channels and the
store's gap before the repairs added their cells. At 0.62 the detailed route
takes under a minute (``runs/006_spare_cells.rst``).

The register that samples ``rst_n`` is fixed on the row under its pin at
the east edge before placement (see Reset). Left to the placer, it joined
the control logic 320 um away, and the input path to it set the worst setup
slack.

Signals use M2 to M7 and cross the macros on M5 to M7. Captured pins lie on
the north edge around the centre, reference and status pins on the west edge,
flag pins on the south edge under the compare stages, and reset and scan pins
on the east edge.

Spare cells
-----------

A late change of the logic must be possible in metal only, on the released
database, without a new placement and closure. The base layers therefore
carry groups of spare cells, which the stage ``spares`` (``flow/spares.tcl``)
adds after global placement and scan stitching, before detailed placement.
The RTL and the outline stay frozen.

**Mix.** Each group holds 13 cells and three tie cells, 7.72 um of row and
2.09 um2, chosen for the small changes that a comparator slice most likely
needs:

===========================  =====  ==============================================
cell                         count  covers
===========================  =====  ==============================================
``NAND2x1_ASAP7_75t_R``      2      decode terms, enables, a gated condition
``NOR2x1_ASAP7_75t_R``       2      decode terms, a cleared condition
``INVx2_ASAP7_75t_R``        2      a polarity, an inverted select
``AOI22x1_ASAP7_75t_R``      1      a two-way select or a compare rule of two terms
``OAI22x1_ASAP7_75t_R``      1      the same with the other polarity
``XOR2x2_ASAP7_75t_R``       1      a compare bit, a parity, a conditional inversion
``XNOR2x2_ASAP7_75t_R``      1      an equality bit of a compare or threshold rule
``BUFx6f_ASAP7_75t_R``       1      a stronger driver, a split of a long net
``SDFHx1_ASAP7_75t_L``       2      a pipeline stage or a status bit
``TIELOx1_ASAP7_75t_R``      3      the tie-off of the other cells' inputs
===========================  =====  ==============================================

A compare or threshold rule of a class takes the XOR and XNOR cells with the
AOI22 and OAI22; a decode term of the configuration decoder the NAND, NOR and
inverters; a pipeline or status register a flip-flop; a stronger driver the
buffer. The gates are RVT, as most of the logic, and the flip-flops are the
design's own LVT scan flip-flop.

**Tie-off, outputs and clock.** Every gate input and the D, SI and SE inputs of
the flip-flops are tied low, at most 12 inputs to a tie cell, and every output
is left open. The gates, the tie cells and their nets are kept from the
optimizer (dont_touch). The flip-flops are left free, because the tree builder
stops on a flip-flop that may not be touched; with their inputs tied they
launch nothing. They are clocked from the clock pin until the tree stage, so
that every register is timed before the tree, and the tree stage takes them
off before it builds the tree and then connects each to the nearest register
leaf, gated or free: most of the logic lies behind the lanes' clock gates,
and a register added to a lane's pipeline should be gated as its neighbours
are. With free leaves only, one spare flip-flop hung 64.9 um from its leaf's
buffer; with all leaves the farthest is about 10 um away. A used flip-flop
needs no clock edit, and it is already on a scan chain (Scan above).

**Where.** The groups go next to the logic whose function is most likely to
change, found by query from the units' registers after global placement,
once the stage has legalized them (global placement leaves a few registers
over the macros, where no group can stand):

===================================  ===========================================  =========
unit                                 registers (instance patterns)                count
===================================  ===========================================  =========
compare stage and flag registers,    ``lane_slice[i].u_compare.magnitude*``,      76 a lane
each lane                            ``flag*``, ``lane_data_s11*``
classifier, each lane                ``lane_slice[i].u_filter.mag2_s8*``,         52 a lane
                                     ``det_s8*``, ``corner_parity_s8*``,
                                     ``class_s9*``
alignment rounding, each lane        ``lane_slice[i].u_align.v_*_s7*`` and        52 a lane
                                     ``u_compare.diff_*_s8*``, the registers
                                     on both sides of the rounding
configuration decoder and status     ``u_config.*``                               150
frame control                        ``u_frame.*``                                201
reset fan-out                        ``u_reset.*``                                4
===================================  ===========================================  =========

These 1,795 registers are not grouped by lane: the placer orders the units by
data flow (Floorplan above), so the compare stages of all lanes lie between
the captured group and the tables, the classifiers in the east logic column,
and the configuration decoder and frame control spread along the strip. The
stage therefore places the groups as a cover of all these registers: the
first group at the register nearest their centroid, and each next one at the
register farthest from every group so far. Applied by a one-off query (not
kept in the project) to the finished placement of release 1.2 (sign-off
S6), the same rule with 56 groups left every listed register within 18.5 um
of a group (median of the units' largest distances 14.7 um); 40 groups would leave
25.1 um and 24 groups 32.6 um. The 56 places of S6 fall by the data flow as
follows:

============================================  ===================  ======
area (x, um)                                  registers served     groups
============================================  ===================  ======
context line and frame control (to 146)       frame, rounding,     11
                                              configuration
west captured group's channels (147 to 213)   rounding, frame      6
window store's gap (214 to 253)               rounding, compare    8
compare column, flag registers (254 to 331)   compare, rounding    11
beside the class tables (332 to 402)          compare, rounding    5
east logic column (403 to 462)                classifier,          15
                                              configuration
============================================  ===================  ======

The largest distance of each unit on S6's placement was 13.6 to 17.9 um for
the compare stages, 8.4 to 18.5 um for the classifiers, 10.7 to 16.0 um for
the rounding, 17.8 um for the configuration decoder, 18.4 um for the frame
control and 15.7 um for the reset fan-out. **The check (``make
check-spares``) holds every listed register within 25 um of the centre of a
group that holds every kind**, which leaves 6.5 um for legalization and for
the registers that the repairs move.

**Compact groups.** Release 1.3 laid each group's cells side by side on one
row over the legalized cells and left them to the legalizer of
``detail_place``, which moved each cell to a free site of its own; the
legalizer of the clock tree stage moved them again. The legalizer keeps every
cell that is not a member of a region (the flag registers' regions, the
reference row registers' region) out of it, so a group whose place lay in a
region was pushed out of it cell by cell: the lower-left corners of the cells
of group 30 spanned 25.5 x 17.0 um (x 300.0 to 325.6 um, y 2.2 to 19.2 um),
in the flag register regions, while those of every other group spanned at
most 7.7 x 3.5 um (``views/ddc_slice_spares.txt`` of release 1.3). **Each
group's cells, tie cells included, should lie within a box of 10 x 5 um**
(``spare_group_width`` and ``spare_group_height``, the bounding box of their
outlines), and ``make check-spares`` fails on a wider or taller group.
Placed on free sites of a compact box next to its place and held there
from the spare stage on, every group fitted (the widest 9.2 x 0.5 um), but
no layout of the new base with such groups finished detailed routing (runs 73
to 78, ``runs/008_release_2_0.rst``). Release 2.0 therefore places the groups
as release 1.3 did and mends only the groups that break a bound, on the
routed layout: the ECO stage (``flow/spare_gather.tcl``) packs each group
wider or taller than the box again on free sites round its centre, and moves
to each listed register that lies more than 22 um (the reach less
``spare_gather_reserve``, 3 um) from every group the nearest group, not
moved yet, whose move leaves every other register within 20 um of a group, onto free sites within
12 um of a point on the way from the group to the register, half of 22 um
from the register. The moved cells keep their nets, their clock leaves and
their places on the chains, are held there (FIRM), and their nets are routed
again. On run 88 this packed group 22 (14.2 x 5.1 um to 3.9 x 0.5 um) and
group 03 (3.6 x 5.4 um to 3.5 x 0.8 um), and moved group 43 by 13.3 um and
group 11 by 9.0 um towards lane 2's compare registers, of which one had lain
30.1 um from every group; 40 nets were routed again with no router
violation, and every listed register lies within 19.1 um of a group.

**Area and utilization.** The 56 groups take 116.8 um2, 0.98% of the cell
area of S6 (11,907 um2), and 896 cells. The outline and the starting
utilization (61%) are unchanged; the placed cells fill about 0.5 point more
of the free core. The finish stage fills the rest of the rows with decap and
filler cells as before, around the spares.

Power and static drop
---------------------

The power of the workload is about 135 mW at TT (sign-off run 1 in
``runs/``), of which the 16 SRAMs take 64 mW from the clock energy that
their Liberty carries (1.345 pJ an edge). The specification's model of the
SRAMs (7 x 4 + 7 x 1.5 + 2 x 3 mW = 44.5 mW) is lower, so the Liberty figure
is used, no macro power is added on top, and a goal holds the SRAM power to no
less than the model's. Over the 0.041 mm2 core this is 3.3 W/mm2, or a
current density of 4.7 uA/um2 at 0.7 V.

The limit is 2% of the supply on each rail, 14 mV. Each rail is fed from its
own 40 um grid of micro-bumps, the two grids half a pitch apart, so a bump
feeds a 40 x 40 um cell, about 7.5 mA. The drop is derived layer by layer for
a cell in the middle of the strip, with the sheet resistance of every layer
from M5 up about 0.4 ohm a square and M1 about 1.3:

====================  ===============================  ==========================  =======
layer                 current carried                  length and width            drop
====================  ===============================  ==========================  =======
M8 and M9 mesh        7.5 mA from a 16 um pad          straps over 50% of each     1.5 mV
                                                       layer for each rail
M7 straps             0.5 mA over 10 x 10 um           5 um of a 0.544 um strap    1 mV
M6 straps             0.5 mA over 10 x 10.8 um         5 um of a 0.288 um strap    2 mV
M5 straps             0.27 mA over 5.4 x 10.8 um       5.4 um of a 0.12 um strap   3 mV
M1 and M2 rails       3.4 uA over 2.7 um of a row      2.7 um                      0.2 mV
vias and spreading                                                                 2 mV
====================  ===============================  ==========================  =======

The sum is about 10 mV, 1.4% of the supply. The first grid had M8 and M9
straps only under the bumps (4% of each layer) and M7 straps every 20 um, so
M7 carried the current of a 20 x 40 um area over up to 20 um, which alone
gives about 28 mV. Sign-off run 1 measured 4.6% on VDD and 5.5% on VSS on that
grid, so the straps of M7, M8 and M9 were made denser as above.

On the denser grid the drop of an ordinary cell is below the table. Sign-off
run S3 read a median of 3.2 mV on VDD and 3.6 mV on VSS, and 5.3 mV at the
90th percentile, because a cell is fed from straps on both sides and from
every bump around it, where the table feeds it from one side of one bump. The
worst drop of S3, 13.1 mV, came from two kinds of spot that the table leaves
out:

=============================  =============================================  ==========
spot                           cause                                          drop (S3)
=============================  =============================================  ==========
short row piece between two    an 8 um piece has a single pair of M2 to M5    13.1 mV
macros, with a strong clock    via stacks; a BUFx24 clock buffer (35 to 57
buffer at its end              uA) 4 um from it drew its current over the
                               18 nm M1 and M2 rails, which alone dropped
                               about 6 mV
SRAM supply pins               each macro draws 4.2 to 4.4 mW (6 mA) through  up to
                               its M4 pins and the M5 straps over it; the      11.8 mV
                               worst are the two ``fakeram7_256x32`` macros
                               east of the window store
=============================  =============================================  ==========

The clock tree puts its cells on a via pair of their own (:ref:`clocking`).
That was not enough once the flag pins moved: the far ends of the 8 um pieces
in the channels between macro columns, up to 5 um from the nearest via
stack, reached 15.6 mV on VDD and 14.3 mV on VSS at a gated clock root and
repair buffers. The grid therefore adds a pair of M5 straps near each end of
a row piece shorter than 14 um that has no strap pair within 1.5 um of that
end (8 pairs in the 7 such pieces). With them the worst drop lies at the SRAM
supply pins. The figures of the present layout are in the README and in
``runs/004_flag_pins.rst``.

Margins
-------

Release 2.0 is a new layout of this RTL. Besides every limit of the
specification, it keeps the margins below as goals of its sign-off and of the
project checks. The release 1.4 column gives the figures of sign-off S8 and
of the project checks on its layout, against which the goals are set. No
constraint, uncertainty, derate, SRAM factor or port budget is changed to
meet them.

=================================  ========================  ======================  ======================
item                               goal                      release 1.4             measured by
=================================  ========================  ======================  ======================
setup slack at SS, modes ``func``  at least +15 ps           +14.9 ps                sign-off, slack
and ``shift``
hold slack at SS and FF, modes     at least +10 ps           +10.0 ps                sign-off, slack
``func`` and ``shift``
power outside the macros at TT,    at most 61.6 mW           68.5 mW (136.2 - 67.7)  sign-off, power
workload (``power_mw`` -
``macro_power_mw``)
macro power at TT, workload        at least 67.0 mW          67.7 mW                 sign-off, power
window store read-port slack,      at least +40 ps           +55.7 ps                ``make store-slack``
routed, SS
port register skew from the mean   at most 15 ps at SS, TT   10.2, 9.5 and 9.9 ps    ``make clock-skew``
                                   and FF
clock pin slew at TT, SRAM pins    every pin at least 5 ps   33.5 ps                 ``make clock-skew``
included                           under the 60 ps limit
SRAM paths with the kit factors    met at SS, TT and FF in   +38.7 ps setup,         ``make sram-factors``,
(SRAM timing above)                both modes                +20.1 ps hold           ``make sram-paths``
SLVT share of the final netlist    at most 25%               10.9%                   ``make vt-mix``
static IR drop                     at most 2% on each rail   1.03% VDD, 1.68% VSS    sign-off, ir
latency L                          12 cycles                 12 cycles               bench, every run
throughput                         8 pixels a cycle          8.00                    bench, ``workload``
=================================  ========================  ======================  ======================

The setup and hold goals keep at least the slack of release 1.4. Outside the
macros release 1.4 drew 136.2 - 67.7 = 68.5 mW at TT on the workload, and the
goal is 10% under it (61.65 mW, rounded down to 61.6 mW). The floor on the macro
power keeps the SRAM share within about 1% of release 1.4's, so that both
releases are compared on the same SRAM activity. The SRAM power and every SRAM path figure rest on typical-only
views and are estimates.

The layout keeps the timing margins in three steps. The ECO stage repairs
setup to 20 ps and hold to 20 ps (15 ps on scan links inside one gated
domain) on the router's extraction, with the constraints read again once
the wires are in, since the port budgets take their reference register
from the clock arrivals at that moment. The trim stage then times the ECO
stage's layout on OpenROAD's extraction, which equals sign-off's, one corner
a session: each path under 20 ps at SS and each window store read under
45 ps gets faster Vt twins, flip-flops first (RVT, LVT, SLVT), and a swap
that leaves hold under 15 ps at FF steps back. Before that, a leaf buffer
whose port registers arrive more than 13.5 ps after the mean clock arrival
at SS gets its faster twin, for the 15 ps port register margin. A twin has
the footprint and pins of its cell, so no wire changes. The 5 ps over each goal allow for the
gap between a session of both corners and sign-off's sessions of one.

Row restart change
------------------

A first row that an early TLAST closes inside an internal row takes the free
row buffer, and a next first row may start inside the same internal row.
Release 2.1 rotates the write row only at the first row start inside an
internal row, where release 2.0 rotated it at every row start. Only first
rows start there, and ``row_is_last`` falls at the first of them, so the
write pointers turn at ``start & ~(internal_active & ~row_is_last)``. A
later start writes the closed row's buffer again, which is never read.

The change is made in metal only on the finished layout of release 2.0
(``eco/row_restart.patch``, ``eco/row_restart_connections.txt``). The row
start keeps its path to the write enables. In place of the previous pointer
bit, each row's write enable takes the bit that its pointer takes,
``hold ? current : previous`` with ``hold = internal_active &
~row_is_last``, from a multiplexer of spare cells beside it, and the
pointer registers take the new turn and select. The case
``early_first`` tests it, and the margins above hold for it too.

Class order of earlier releases
-------------------------------

Releases up to 1.3 tested the flat rule ahead of the corner rule. Release
1.4 changed the order in metal only, on the finished layout of release 1.3,
with 13 spare cells and spare buffers that delayed the clocks of five class
registers (``runs/007_class_order.rst``). Release 2.0 has the corner-first
order in the RTL (Classification above), and its layout is built from it.
