Design review
=============

The plan was reviewed before design work against ordinary streaming, limits,
errors, mode changes and the area, timing and power budgets. Each row gives a
failing case that was worked through the plan, its severity, the change made,
and the test or run that covers it. Test names are the bench runs
(``+test=NAME``) of :doc:`verification`. The plan as specified includes every
change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With back-to-back rows, the write of beat (n, 255) and the history read
       of row n at address 0 for beat (n+1, 0) fall on one edge of one
       single-port macro, and one access is lost on every row.
     - high
     - A history read of beat index k is clocked no earlier than the write of
       index k; the live row waits one stage (S3) to meet the history rows.
       L is 12.
     - ``row_edges``, ``workload`` (columns 0 to 7 and 2040 to 2047 of every
       row against the model)
   * - R2
     - A shift change from x = 15 to x = 16 that takes effect at one edge gives
       the old row's last beat the new fraction with the old integer part, and
       a swap gives up to six beats the wrong table.
     - medium
     - Each flag beat carries the settings of its own reference row down the
       pipeline; a released table is written only after its last read.
     - ``settings`` (last beat of the old row and first of the new)
   * - R3
     - If the pipeline advanced on pixel beats only, flag (n-1, 255) would wait
       for beat (n+1, 0), and L would grow by the gap between rows.
     - medium
     - The pipeline advances on every cycle; slot 256, after TLAST, forms the
       last flag of a row, and the lane clock gates open for it.
     - ``gaps`` (0, 1 and 7 idle cycles; L asserted constant)
   * - R4
     - A row needs 257 group shifts of the window store in 256 cycles, so
       pixels 0 to 3 of every row after the first saw old columns.
     - high
     - At a row's first output beat the older half is loaded from a head
       register with the left border and the row's first half group.
     - ``row_edges`` (x = -4 and x = 0, pixels 0 to 3 and 2044 to 2047)
   * - R5
     - A swath's last row has no row after it, so its flags are late by the gap
       to the next swath, or never leave.
     - high
     - Beat type 2 marks the last row, and after its TLAST the slice runs an
       internal row with the bottom border at the same L.
     - ``swath_end`` (long idle, an immediate next swath, a next swath that
       starts inside the internal row)
   * - R6
     - At full rate no configuration beat fits inside a swath, and a gap inside
       a row would move L.
     - medium
     - Configuration uses idle cycles between rows or swaths; a gap inside a
       row is error bit 1; a full-rate swath takes its configuration at its
       end.
     - ``config`` (packets between rows), ``protocol`` (a gap inside a row)
   * - R7
     - With ``scan_en`` held at 1 the timer passes no clock through an ASAP7
       clock gate, so no flow run repairs hold on the gated shift paths.
     - medium
     - The flow's constraints leave ``scan_en`` free; only the sign-off modes
       hold it by case analysis.
     - hold in mode ``shift`` at FF in the full sign-off run (met, S1 and S2)
   * - R8
     - The SRAM Liberty already carries about 4 mW of clock power per macro,
       so a macro power setting on top counts it twice; 2.8 to 3.9 W/mm2 on
       alternating 40 um bumps scales to a drop of 2.5 to 5%.
     - high
     - No macro power setting; a goal holds SRAM power at no less than the
       model's 44.5 mW; each rail has its own 40 um bump grid with feed points
       under the pads and wide M8 and M9 straps; the drop is derived in the
       specification before the grid is built.
     - power and ir checks of the full sign-off run: 1.88% on the dense grid
       (``runs/002_dense_grid.rst``), 4.6 to 5.5% on the first
   * - R9
     - A cell ceiling of 160,000 lets an oversize netlist pass, while sign-off
       fits about 110,000 synthesized cells in one level on this machine.
     - medium
     - The limit stays at twice the estimate; LANES goes below 8 if trial
       synthesis passes about 110,000 cells.
     - 57,463 cells at the first synthesis (``runs/``), so LANES stays 8
   * - R10
     - In mode ``shift`` sign-off holds ``scan_en`` at 1, so the timer could
       leave the scan-input hold paths of flip-flops behind clock gates
       unchecked, and two neighbouring window-store flip-flops in one chain
       with skew larger than their path could lose bits.
     - high
     - Sign-off times registers behind a clock gate whose test enable is held
       (its own handling), and the flow repairs shift hold with ``scan_en``
       free. An own check times the final layout with ``scan_en`` free at
       5 ns at FF and fails if any scan input lacks a hold check.
     - ``make scan-hold`` on the routed layout: every one of the 12,741 scan
       inputs has a hold check, worst +10.5 ps at FF
   * - R11
     - A SWAP and a SHIFT sent in the gap after row 9 would, if the row tag
       came from the arriving beat, be applied to row 9's flags, which are
       formed while row 10 arrives.
     - medium
     - A setting applies from the first reference row that starts after the
       packet; row 9 keeps the old settings (:doc:`interface`).
     - ``settings``
   * - R12
     - The plan turns the 256x128 macros by 90 degrees, which a FinFET
       process forbids. Upright, an 84 um macro fills most of the strip's
       height and cuts the logic band.
     - high
     - Macros are placed in R0, R180, MX or MY only, as upright columns
       between groups of logic; the floorplan check fails any other
       orientation.
     - floorplan check in CI
   * - R13
     - After a SWAP in the gap after a swath, table writes for the following
       swath have no table to go to: A is still read by the internal row and B
       holds the next swath's entries.
     - medium
     - A WRITE is refused with ``sts_error[3]`` from the SWAP until 8 cycles
       after the TLAST of the first row that takes the swap.
     - ``config`` (a WRITE one cycle before and exactly at the 8th edge)
   * - R14
     - The plan reads window rows floor(y) and floor(y)+1 without numbering
       them, so the host and the slice could disagree on which captured row
       y = 0 selects.
     - medium
     - Window row r is captured row n-3+r while row n-1 is compared, so
       y = 32 (2.0 pixels) means no vertical displacement.
     - ``settings`` (aligned images at x = 0, y = 32)

Closure review
--------------

The routed slice was reviewed against its sign-off runs S3 (C1 to C7), S4
(C8), S5 (C9), S6 (C10 to C12), S7 (F1 to F3), S9 (F2 to F5) and S14 (F2). Each row gives the finding, the change and the run that shows it
(``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 20

   * - id
     - finding
     - change
     - shown by
   * - C1
     - The floorplan computed the die from the synthesized area at 61% on
       every run, so any change of synthesis moved the outline.
     - The die (466.992 x 92.880 um) and core margin are numbers in
       ``flow/settings.tcl``. The floorplan stage prints the starting
       utilization and stops above 70%, and the floorplan check fails any
       other die. The derivation stays in :doc:`specification`.
     - ``make check-floorplan``, goal ``die_area_um2`` in S4
   * - C2
     - Four clock pins behind a lane clock gate had 70.7 ps of slew at TT
       (limit 60 ps), on a leaf of 24 registers with 183 um of wire.
     - Leaf clusters are bounded to a span of 40 um and the tree builder
       aims at 65 ps of pin slew at SS, for every leaf, instead of smaller
       clusters everywhere.
     - ``clocks`` in S4, ``make clock-skew``
   * - C3
     - Two lane 0 flag registers were 37.4 ps after the mean arrival of the
       port registers (limit 33.3 ps).
     - A copy of the lane clock gate among each lane's flag registers and
       a drive step of a late gate in the ECO left the flag registers of
       lanes 0 and 2, spread over 275 and 185 um, 2.1 ps over the limit at
       SS in S4. The cause was the pin plan (C8). Once the flag registers
       stood over their pins, the gate copies and the drive step no longer
       helped and were removed.
     - ``runs/003_clock_closure.rst``, ``runs/004_flag_pins.rst``
   * - C4
     - The static drop of 13.1 mV exceeded the derived 10 mV, leaving 1 mV
       of margin, on typical-only SRAM views.
     - The extra drop sat at strong clock buffers in short row pieces
       between macros, fed by one via stack over the M1 and M2 rails. Clock
       cells now sit on a via pair of their own in pieces with two or more.
       The derivation names both local spots (SRAM pins and row pieces).
     - ``ir`` in S4
   * - C5
     - The run records gave figures but not the paths behind them.
     - ``make timing-paths`` prints the worst setup and hold path of every
       mode and corner of a sign-off run, and ``make store-slack`` the worst
       window store read path on the routed design; the records quote them.
     - ``runs/003_clock_closure.rst``
   * - C6
     - The surviving mutant (lost reset of ``slot_valid_s3``) had a reason
       but no attempt behind it.
     - It was simulated from zero, all-ones, random and unknown start
       states against the correct design. It changes only ``m_flag_tdata``
       in the cycle before the first flag beat after a reset, which the
       interface leaves undefined, so it stays listed with the case.
     - ``tb/README.rst``
   * - C7
     - The duration of CI was not recorded.
     - ``runs/README.rst`` gives the duration of ``.ci/run`` from a clean
       checkout with an empty build folder.
     - ``runs/README.rst``
   * - C8
     - The flag pins were split evenly along the south edge, four lanes west
       of the store and four east, as if each lane were a slice of the strip.
       The placer groups the units by type instead, and the compare stages
       settle at 293 to 350 um, so the flag registers of lanes 0 to 3 were
       strung over 136 to 275 um between their pins and their lane.
     - The flag pins stand together under the compare stages, lane by lane,
       0.48 um apart (:doc:`specification`, floorplan). The floorplan check
       fails a lane whose flag registers span more than 40 um or whose
       centre lies more than 20 um from its pins. On the placement of
       release 1.0 it fails seven lanes, and ``make check-scripts`` keeps
       that failure on a case that ``tests/flag_case.py`` writes from the
       extents of that placement.
     - ``make check-floorplan``, ``clocks`` in S5 (``runs/004_flag_pins.rst``):
       14.0 ps at SS
   * - C9
     - The SRAM views are typical only, and their arcs were derated by 10%,
       while the kit's own cells are 1.2 to 1.64 times slower at SS and down
       to 0.68 times as fast at FF. Timed as such a memory would be, the S5
       layout missed setup by 50 ps on the reference buffer's read paths and
       hold by 14.5 ps on the write data at FF.
     - The SRAM arcs take the kit's corner factors, measured on the design's
       own cells (:doc:`specification`, SRAM timing): delays 1.64 late and
       0.67 early, setup and hold 1.64. The reference row registers stay in
       a region over their SRAMs. :doc:`integration` gives the budget for
       real memory views.
     - ``make sram-factors``, ``make sram-paths``; S6
       (``runs/005_sram_factors.rst``): worst SRAM path +18.2 ps of setup,
       +17.2 ps of hold
   * - C10
     - The layout had no spare cells, so any late logic change needed a new
       placement and a whole new closure.
     - 56 groups of 13 spare cells and three tie cells, 0.98% of the cell
       area, stand where the registers of each lane's compare stage,
       classifier and rounding, the configuration decoder, the frame control
       and the reset fan-out lie (:doc:`specification`, Spare cells). Inputs
       are tied, outputs open, spare flip-flops on the nearest register
       leaf. The spare list is a committed view, and
       ``signoff/ddc_slice_eco.toml`` judges a change in metal only against
       the released base layers (:doc:`integration`).
     - ``make check-spares`` (fails on a layout with one group removed,
       ``make check-scripts``); ``rebuilt`` in S7 for the spare list
       (``runs/006_spare_cells.rst``)
   * - C11
     - One SRAM clock pin read 59.1 ps of slew at TT against the 60 ps limit:
       its register leaf ran 72 um of wire from its buffer, because no leaf
       of the free clock lay near that pin. The sign-off's clock figure
       counts the registers only.
     - Each SRAM has a clock buffer of its own on the row site nearest its
       pin, fed from the nearest branch of the free clock at the depth of
       the register leaves. The project's clock check fails any clock pin,
       an SRAM's included, within 5 ps of the limit; it fails the layout of
       release 1.2.
     - ``make clock-skew`` at TT on S7: largest clock pin slew 33.5 ps, SRAM
       pins 23.5 ps at most
   * - C12
     - The detailed route of release 1.2 took 323 s in CI, against 38 s for
       release 1.1, with no cause given.
     - The reference row registers, held in the west since release 1.2, add
       wires across the captured macros, where M6 is the only layer that
       runs east and west, and the router spent ten rounds on M6 over the
       east edge of the west captured group. Global placement now aims at a
       density of 0.62 instead of 0.70, which leaves the channels there room:
       the detailed route of S7 takes 31.1 s.
     - ``scripts/route_violations.tcl``; run 41 without the region and the
       route of S7 (``runs/006_spare_cells.rst``)
   * - F1
     - The path for a change in metal only had never carried a change. The
       example change only moved one spare input to another tie, only the
       ``frozen`` check of the change's configuration had run, the mapping
       of a change onto spares was not scripted, and the integration notes
       rebuilt the base from the release's commit, which needs git history.
     - Release 1.4 makes the class order change in metal only on the
       finished layout of release 1.3. The change of the sources is a patch
       that make applies to a copy, so one checkout builds both releases.
       ``scripts/eco_cones.py`` compares the cones of the old and the new
       netlist, the connection table is committed, and ``make eco`` rewires
       the layout and routes only the touched nets (:doc:`integration`).
     - S8, both configurations (``runs/007_class_order.rst``);
       ``make check-eco-scripts``; CI (``eco-ci``)
   * - F2
     - The lower-left corners of the cells of spare group 30 span 25.5 x
       17.0 um, and those of every other group at most 7.7 x 3.5 um. The spare
       check measures reach from a group's centre and so hides how far the
       members of a spread group are.
     - ``make check-spares`` fails on a group wider or taller than 10 x 5 um
       (``tests/move_spare_cell.tcl`` shows it). Groups held on compact boxes
       from the spare stage on met the bound, but no layout of release 2.0
       with them routed (runs 73 to 78). The ECO stage now packs again, on
       the routed layout, each group that the legalizations spread, and
       moves a group to each register that lies too far from every group
       (``flow/spare_gather.tcl``). Closed: every group lies within
       10 x 5 um and every listed register within 19.1 um of a group.
     - ``make check-spares`` after S14, on run 88
       (``runs/008_release_2_0.rst``)
   * - F3
     - The post-route repair buffers scan inputs for hold, because the scan
       stitching by location chains flip-flops of different gated trees.
     - Release 2.0 stitches the chains again after the clock tree, within
       each gated domain and leaf by leaf, and repairs links inside a domain
       to a hold margin of their own (:doc:`specification`, Scan).
     - S9, ``make hold-buffers`` and ``make scan-hold``
       (``runs/008_release_2_0.rst``)
   * - F4
     - Hold buffers are 17.6% of the placed cells of release 1.4: 14,940
       cells named ``hold*``, 9,445 of them on paths that end at scan
       inputs, in series of up to 10.
     - The scan chains of F3, and the ECO stage takes out each hold buffer
       whose paths keep 30 ps of hold without it: 6,440 are left, 453 on
       paths to scan inputs. ``scripts/hold_buffers.tcl`` counts the hold
       buffers by the pins that they lead to and fails on a load that it
       cannot resolve.
     - ``make hold-buffers`` on the layouts of release 1.3, of S9 and of runs
       85 and 88 (``runs/008_release_2_0.rst``)
   * - F5
     - Outside the SRAMs the power goes to clocking and buffering: at TT on
       the workload 29.5 mW in the flip-flops, nearly all at the clock pin,
       15.7 mW in the clock tree and 3.5 mW in hold buffers, of 68.9 mW.
     - ``scripts/power_groups.tcl`` gives the power by group and by unit from
       a layout's own timing session. Release 2.0 cuts the hold buffers and
       gives flip-flops with slack the RVT twin. Write gates for the context
       delay line cut 3.5 mW more at the clock tree stage, and leaf buffers of
       BUFx8 1.7 mW, but no layout with either routed. The goal of 61.6 mW is not met and stands in
       ``signoff/pending``.
     - ``make power-groups`` on the layouts of release 1.3 and of S9
       (``runs/008_release_2_0.rst``)
