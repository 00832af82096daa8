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

The function checks ran on the RTL, bench and cases of commit cdc902e, with
``signoff run signoff/ddc_slice.toml --only lock,design,bench,mutants,coverage
--out build/signoff_function`` (signoff 1.6d, the command of
``make function-checks`` with an output folder of its own) and
``make xcheck``. The sign-off command ended with SIGNOFF PARTIAL, as
``--only`` does, and every check that ran passed:

==========================  =============================================================
check                       result
==========================  =============================================================
``lock``                    pass, 3 of 3 items
``design``                  pass, 14 of 14 items, with 10 bench runs (at most 12)
``bench``                   pass, every one of the ten runs ends with ``BENCH PASS``,
                            latency 12 cycles in every run, 8.00 pixels a cycle in
                            ``workload``
``coverage``                pass, lines 100% (398 of 398) and branches 100% (129 of
                            129), against at least 90%
``mutants``, general draw   pass, 30 of 30 caught (at least 85%), one mutant set aside
                            by rule and drawn again
``mutants``, control logic  pass, 20 of 20 caught (at least 70%)
``make xcheck``             pass, ``reset_mid`` and ``reset_sweep`` in the four-state
                            simulator, no control output unknown after the first reset
==========================  =============================================================

The mutant set aside (number 13, ``ddc_class_table.v:24``, bit 2 of the
class table B address inverted) was put aside by the command's own rule for
changes that touch only a RAM's idle pins, unused reads or the order of its
words, without a proof, and drawn again. No mutant survived. These mutants of
the changed RTL were drawn and caught:

======  ============================================================  ===============
mutant  change                                                        caught by
======  ============================================================  ===============
9       the clock pin of ``write_group[21]``'s gate stuck at 1, so    ``class_order``
        entries 168 to 175 never load (``ddc_clock_gate.v:10``)
91      ``write_index[7:3] == group`` stuck at 1 in the enable of     ``class_order``
        ``write_group[24]``'s gate, so every write also loads that
        group (``ddc_context_delay.v:30``)
3       bit 2 of ``place`` inverted in ``entry[place]``, so each      ``class_order``
        group's outputs take the entry four places away
        (``ddc_context_delay.v:41``)
29      bit 4 of entry 178 (``u_context.entries[1072]``) stuck at 1   ``row_edges``
        (``ddc_context_delay.v:41``)
1       bit 1 of the flat class code inverted in lane 6, so flat      ``class_order``
        pixels are classed as corners (``ddc_filter_lane.v:185``)
======  ============================================================  ===============

The lost reset of the S3 slot-valid register, which survived the control
draws of releases 1.3 and 1.4, was not drawn on commit cdc902e. A copy of that
RTL without the reset still passes all ten runs (Verilator, the bench's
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
