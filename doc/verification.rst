Verification plan
=================

The slice is verified against a bit-exact reference model that was written
from :doc:`interface` alone. The model turns the stimulus of each case into
the expected flag beats, each with the cycle in which it must leave, the
status at settled points, and the windows in which the flag data must hold.
The testbench, ``tb/ddc_slice_tb.sv``, replays a case on the RTL or on a
netlist and compares every cycle. ``model/README.rst`` gives the file formats
and ``tb/README.rst`` the checks in detail.

Runs
----

The bench has ten runs, one for each case in ``tests/cases/``. Each starts
with a reset, loads a class table, swaps it in and ends with an internal row,
a quiet window and a reset inside that window.

================  =====================================================================  ======================
run               what it exercises                                                      requirement or review
================  =====================================================================  ======================
``workload``      two swaths back to back at full rate and a third after a gap;          throughput, L, power
                  prints ``pixels_per_cycle`` and gives the activity for power            activity
``row_edges``     back-to-back rows at x = -64 and x = 0, pixels at both row ends        R1, R4
``settings``      SHIFT from x = 15 to 16 and a SWAP in one gap; aligned images at        R2, R11, R14
                  y = 32; y at 0, 15, 16 and 47
``gaps``          0, 1 and 7 idle cycles between rows; a long idle between swaths        R3
``swath_end``     internal row followed by idle, by an immediate swath, and by a swath   R5
                  that starts 100 cycles into it
``config``        every command and table address; refused commands; WRITE at the        R6, R13
                  edges of the release interval, also after an early TLAST during an
                  internal row; a reset inside the interval; WRITE while ``scan_en``
                  is high
``protocol``      stream mismatch, gap in a row, configuration beats inside a row,       error outcomes
                  early and missing TLAST, first row in an open swath, row with no
                  swath
``reset_mid``     one-cycle reset in mid-row and in the internal row, a long reset,      reset tests
                  rows cut by a reset, a first row sampled in the first cycle after
                  reset ends
``reset_sweep``   one-cycle resets at 28 positions of a row, from a random start, each   reset at minimum
                  followed by a checked swath                                             length
``class_order``   pixels at every boundary of the class rules, each class with its own   class order
                  pair of flags
================  =====================================================================  ======================

Every run asserts that each steady flag beat leaves exactly L = 12 cycles
after its reference beat and prints ``FIGURE latency_cycles``.

Class order
-----------

The class is the first rule that holds, with the corner rule first
(:doc:`interface`, Classification). ``class_order`` puts pixels at every
boundary of the rules, with the table entry of each set from the pixel's own
``det`` and ``mag2``: ``det > C`` with ``mag2 <= E`` (the case that the order
decides, in three forms), ``det = C`` with ``mag2 <= E``, ``det > C`` and
``det = C`` with ``mag2 > E``, ``-det > T`` with ``mag2 <= E`` and
``mag2 > E``, and ``-det = T`` with both. The flag thresholds of each entry
make every class give its own pair of flags, and the case generator asserts
the intended class and flags of each pixel. ``model/README.rst`` and
``tb/README.rst`` give the pixels.

Every case expects the corner rule first. On the RTL of release 1.3, which
tests the flat rule first, all ten runs fail, on flag bits only, and the
first miss of ``class_order`` is a pixel that changes class
(``runs/007_class_order.rst``, where release 1.4 made the change in metal
only).

Reset tests
-----------

The minimum reset length is one cycle. ``reset_mid`` and ``reset_sweep``
apply it alone in mid-traffic, in the internal row and at positions across a
row, and start a swath in the first cycle that the slice accepts after the
reset. The first reset of ``reset_sweep`` comes after 40 cycles of random
values on every input, and the sign-off's gate-level runs start the netlists
from random states and from all ones. The slice has one clock, so there is no
transfer between clocks to reset in.

Sign-off checks of the function
-------------------------------

``signoff run signoff/ddc_slice.toml --only lock,design,bench,mutants,coverage``
runs the bench on the RTL, draws the mutants and measures coverage. Coverage
is 100% of lines and branches. Of the mutants, every one in the general draw
and 19 of 20 in control logic are caught. The one survivor, a lost reset of
the S3 slot-valid register, gives the window store one more clock edge after
a reset. The store is loaded again before any flag beat reads it, so the
fault changes ``m_flag_tdata`` only in the cycle before the first flag beat
after the reset, where the interface leaves it undefined. It was simulated
from zero, all-ones, random and unknown start states, and no flag beat,
status output, quiet window or four-state check shows it (``tb/README.rst``,
Known weaknesses).

Own checks
----------

=================================  ================================================================
check                              command
=================================  ================================================================
four-state reset check             ``make xcheck``: the bench in the four-state simulator; no
                                   control output is unknown after the first reset
scan shift                         ``make scan-check``: shifts a pattern through all 16 chains of
                                   the stitched netlist and compares every flip-flop
floorplan and scan targets         ``make check-floorplan``: frozen die, macros, starting utilization,
                                   flag register span and reach per lane
Vt mix                             ``make vt-mix``: SLVT share of the final netlist
window store read-port slack       ``make store-slack``: routed and extracted read at SS
clock skew and insertion delay     ``make clock-skew``: insertion, slew and port group spread at
                                   SS, TT and FF
worst paths of a sign-off run      ``make timing-paths SIGNOFF_OUT=...``
scan input hold, ``scan_en`` free  ``make scan-hold``: every scan input has a hold check at FF
routed design gate                 ``make check-route``: router violations, open nets, slack,
                                   unless ``signoff/pending`` lists them
class register paths               ``make class-paths``: setup and hold into and out of every
                                   ``class_s9`` bit at SS and FF
tools of a change in metal only    ``make eco-ci``: a change of no function on the finished layout,
                                   its frozen base layers and equivalence (:doc:`integration`)
=================================  ================================================================
