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

The bench of release 2.1 has eleven runs, one for each case in
``tests/cases/``. Release 2.0 runs the first ten, because its RTL writes a
row at wrong addresses in ``early_first`` (:doc:`specification`, Row restart
change). Each run starts with a reset, loads a class table, swaps it in and
ends with an internal row, a quiet window and a reset inside that window.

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
``early_first``   first rows ended by an early TLAST inside an internal row after a      R5, error outcomes
                  swath of two and of three rows, each followed by a swath that
                  starts in the same internal row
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
``class_order``   pixels at every boundary of the class rules, each with its own table   class order
                  entry, and each class shown by its own pair of flags                   (interface,
                                                                                         Classification)
================  =====================================================================  ======================

Every run asserts that each steady flag beat leaves exactly L = 12 cycles
after its reference beat and prints ``FIGURE latency_cycles``.

Run in a scratch copy of commit cdc902e, ``model/make_cases.py`` gives the
ten committed cases byte for byte, and ``model/ddc_model.py --check`` matches
the result files of each.

Class order
-----------

Every case expects the corner-first order of :doc:`interface`. In
``class_order`` three pixels have ``det > C`` with ``mag2 <= E``, so they are
corners here and would be flat in releases up to 1.3, and the other eight
stand on the other boundaries of the rules (``model/README.rst`` lists them).
Each class gives its own pair of flags, and the case generator fails unless
the model gives every one of these pixels its intended class and flags.

The cases tell the two orders apart. On a copy of the RTL of commit cdc902e
with the flat rule tested ahead of the corner rule, all ten runs end with
``BENCH FAIL`` (Verilator, the bench's default start), and every difference
that the runs print (the first 12 of each) is a flag bit. Of the 15 bits that
differ in ``class_order``, 6 are the two flags of each of the three
corner-first pixels.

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

The function checks of release 2.1 ran in sign-off S16 at commit 66ae934
on the patched copy of the RTL, bench and cases (``eco/row_restart.patch``),
with eleven bench runs, and passed: coverage 100% of 398 lines and 131
branches, mutants 30 of 30 and 19 of 20, the survivor again the reset of
``u_frame.slot_valid_s3``, and the gate-level runs on the synthesized and
the changed netlist (22 items). S15 at the same commit ran them on the RTL
of release 2.0 with its ten runs and gave S14's results.

The function checks of release 2.0 ran in sign-off S9 on the RTL, bench
and cases of commit 2ed5458 (the RTL of commit bb3a63c, with the class order
of release 1.4), and ``make xcheck`` ran after it. Every one of these checks
passed, although S9 as a whole failed on goals and equivalence
(``runs/008_release_2_0.rst``). They passed again in S10 to S15
(S14 at commit da8c265, the same RTL, bench and cases): coverage 100% and 100%, mutants 30
of 30 and 19 of 20, the survivor again the reset of ``u_frame.slot_valid_s3``.
The table gives S9's results:

==========================  =============================================================
check                       result
==========================  =============================================================
``lock``                    pass, 3 of 3 items
``design``                  pass, 14 of 14 items, with 10 bench runs (at most 12)
``bench``                   pass, every one of the ten runs ends with ``BENCH PASS``,
                            latency 12 cycles in every run, 8.00 pixels a cycle in
                            ``workload``
``coverage``                pass, lines 100% and branches 100%, against at least 90%
``mutants``, general draw   pass, 30 of 30 caught (at least 85%), one mutant set aside
                            by rule and drawn again
``mutants``, control logic  pass, 19 of 20 caught (at least 70%)
``gatesim``                 pass, 20 of 20 items, on the synthesized and the final
                            netlist
``make xcheck``             pass, ``reset_mid`` and ``reset_sweep`` in the four-state
                            simulator, no control output unknown after the first reset
==========================  =============================================================

The one survivor of the control draw (number 109, ``ddc_frame_control.v:340``,
``u_frame.pipe_rst_n`` stuck at 1 in the logic of ``u_frame.slot_valid_s3``)
is the lost reset of the S3 slot-valid register, as in releases 1.3 and 1.4.
The write gates of the context delay line, whose mutants an earlier draw on
commit cdc902e caught, are not in the RTL of release 2.0.

The lost reset of the S3 slot-valid register survives. A copy of the RTL
without the reset passes all ten runs (Verilator, the bench's
default start), so it would survive again. It gives the window store one more
clock edge after a reset. The store is loaded again before any flag beat
reads it, so the fault changes ``m_flag_tdata`` only in the cycle before the
first flag beat after the reset, where the interface leaves it undefined
(``tb/README.rst``, Known weaknesses).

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
checks of a change in metal only   ``make eco-checks``: the checks above that judge a layout, on
                                   the layout of the change
=================================  ================================================================
