Runs 38 to 40 and sign-off S6: SRAMs timed by the kit's corner factors
=======================================================================

The SRAM views are typical only (0.7 V, 25 C): clock to output 218 ps and
setup and hold 50 ps on every pin of all three macros. Up to release 1.1 the
constraints derated their cell delays by 10%, late and early, at every corner
and left their checks as they were. The kit's own cells move much further
between corners, so a path from an SRAM output with less than about 100 ps
of slack at SS could pass S5 and fail with a memory that slows as the kit's
cells do.

Factors
-------

``make sram-factors`` (``scripts/cell_ranges.tcl``, then
``scripts/sram_factors.py``) reads the kit's SS, TT and FF Liberty for the
flip-flops, buffers and inverters that make up 90% of their kind in the
routed netlist and for the cells on its 100 worst setup and hold paths at SS,
and compares the delay tables at the points within each cell's largest
input slew and load at SS, where the TT delay is at least half the input
slew. The specification (Memories, SRAM timing) gives the table and the
reasons. On the S5 layout it read 93 cells and gave a largest SS/TT ratio of
1.640 (``FAx1_ASAP7_75t_R``) and a smallest FF/TT ratio of 0.676
(``INVx1_ASAP7_75t_R``); on the layout of run 40 (S6) it read 104 cells and gave
the same two ratios. The factors are therefore 1.64 late and 0.67 early.

Without the half-slew rule the ratios are meaningless at the table corners
where the input ramp dominates: ``NAND2x1_ASAP7_75t_SL`` reads 20.5 at SS
and -16.2 at FF there. Every cell of the set is in the kit at all three
corners. A Liberty folder without the RVT SS buffer library makes the script
fail (``make check-scripts``)::

    sram_factors: FAIL, cell BUFx2_ASAP7_75t_R is not in the RVT SS Liberty (4 files)

Evidence on S5
--------------

``scripts/sram_paths.tcl`` timed the routed S5 database (release 1.1 as
rebuilt from its committed files, DEF md5 5fdbe2b7e8a79c83d03bb042fe6d70f5),
extracted with the kit's rules, in modes ``func`` and ``shift`` at SS, TT and FF: once with the
constraints of S5, then with the SRAM cell delays derated by 1.64 late and
0.67 early and their setup and hold checks by 1.64. Worst slack in ps, mode
``func``, SS / TT / FF:

===============  =========  =====  =====================  =======================
SRAM             paths      check  S5 constraints         factors
===============  =========  =====  =====================  =======================
fakeram_256x128  from SRAM  setup  67.7 / 144.2 / 179.3   **-50.1** / 26.4 / 61.6
fakeram_256x128  from SRAM  hold   196.6 / 191.1 / 187.5  146.5 / 141.0 / 137.3
fakeram_256x128  into SRAM  setup  85.8 / 237.6 / 324.2   53.8 / 205.6 / 292.2
fakeram_256x128  into SRAM  hold   85.5 / 42.7 / 17.9     53.5 / 10.7 / **-14.1**
fakeram7_256x32  from SRAM  setup  90.2 / 165.5 / 199.2   **-27.5** / 47.8 / 81.5
fakeram7_256x32  from SRAM  hold   191.6 / 186.3 / 183.7  141.4 / 136.2 / 133.6
fakeram7_256x32  into SRAM  setup  96.4 / 249.3 / 326.1   64.4 / 217.3 / 294.1
fakeram7_256x32  into SRAM  hold   91.0 / 47.8 / 19.1     59.0 / 15.8 / **-12.9**
fakeram7_64x256  from SRAM  setup  236.2 / 279.2 / 301.7  118.5 / 161.4 / 184.0
fakeram7_64x256  from SRAM  hold   187.2 / 182.5 / 180.4  137.1 / 132.4 / 130.3
fakeram7_64x256  into SRAM  setup  78.9 / 215.5 / 290.2   46.9 / 183.5 / 258.2
fakeram7_64x256  into SRAM  hold   91.2 / 44.8 / 17.5     59.2 / 12.8 / **-14.5**
===============  =========  =====  =====================  =======================

Mode ``shift`` gives the same hold slack, and at least 4,283 ps of setup
slack, since its period is 5 ns.

Two findings:

- The read path of the reference buffer failed by 50 ps at SS. Its worst
  path runs from ``u_reference.buffer_row[1].u_low.u_macro/rd_out[86]``
  through the row multiplexer and four repeaters, which with their wires
  take 205 ps at SS, to ``u_reference.row2_t_s3[46]`` at x = 337.6 um,
  about 280 um east of its SRAM (39.1 to 55.8 um): the placer had put the
  reference row registers among the lanes that read them. The captured
  buffer's worst read path (-27.5 ps) ends at a row register within its
  group, 81 um west of and 71 um above its SRAM.
- The hold of the write data at FF, which now asks for 82 ps, failed by up
  to 14.5 ps, and 1,010 SRAM input pins had less than 10 ps (counted on the
  router's SPEF of S5); the worst are the
  direct paths from the input registers (``ref_data_s1``, ``capt_data_s1``,
  ``u_config.staging``) to ``wd_in``.

Runs
----

=====  ================================  =========  =========  =========  =================
run    change                            setup ps   hold ps    overflow   result
=====  ================================  =========  =========  =========  =================
38     factors in the constraints; row   -130.5     -231.7     yes        route stopped
       registers of both buffers in      (tree)     (tree)
       regions; each SRAM clocked from
       the net that feeds its leaf
39     factors; reference row registers  +13.1      +17.0      0          GDS, 0 violations
       in a region; SRAMs on leaves
40     39 with an ECO setup margin of    +15.2      +17.0      0          GDS, 0 violations
       14 ps
=====  ================================  =========  =========  =========  =================

Run 38 tried two fixes at once. Clocking each SRAM from the net that feeds
its nearest register leaf should have moved its clock one buffer stage
(about 35 ps at SS) ahead of the registers, which helps the read paths and
the write hold together. But the free register tree has only a dozen such
nets, spread over the strip, so an SRAM hung at the end of up to 80 um of an
upper net: at FF, by the tree stage's own estimate, the clock reached one
SRAM 239 ps after the register that feeds it, with 522 ps of slew, and the
hold of the write data failed by 231 ps. The region for the captured row
registers (147.7 to 319.6 um) crowded the captured group: global routing
found 25% of the die over capacity, up to 275% at (316.9, 23.9) um, and
stopped. A first attempt at run 38 also stopped in detailed placement
(DPL-0036), because the row regions overlapped the flag regions; the row
regions now start above them.

Run 39 kept only the reference region and hung the SRAMs on their leaves as
before. The flow's hold repair padded the write data for its 82 ps hold, and
every SRAM path then met the factors in the flow's own timing, and its partial sign-off (``slack``, ``clocks``, ``sdc``)
passed with +15.9 ps of setup at SS and +13.3 ps of hold at FF. The setup was
4.0 ps thinner than S5's, 1.0 ps more than the 3 ps allowed, on a path inside
lane 2's filter multiplier (``u_filter.corner_parity_s5`` to
``u_filter.gx_low_product_s6[17]``, 16 cells, no SRAM and no long wire). The
routed repair had stopped at its margin of 11 ps (the flow read +13.1 ps), so
run 40 raised that margin to 14 ps.

Sign-off S6
-----------

S6 is ``make signoff SIGNOFF_ARGS=--record`` on an empty build folder of a
clean checkout of commit b6ac948. Its routed DEF equals run 40's byte for
byte. It ended with::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed, ``sram-factors`` and ``sram-paths`` among
them. The ``sdc`` check accepts the SRAM derates (it asks for at least 10%
on a typical-only instance).

==================================  ======================  ======================
figure                              S5                      S6
==================================  ======================  ======================
setup slack, SS                     +19.9 ps                +18.5 ps
hold slack, FF                      +11.2 ps                +13.3 ps
port register skew, SS / TT / FF    14.0 / 12.4 / 12.7 ps   16.0 / 13.2 / 13.2 ps
clock slew at TT                    44.5 ps                 52.7 ps
clock arrival, SS / TT / FF         292.8 / 219.6 / 178.4   285.7 / 214.8 / 175.2
static drop, VDD                    1.02% (7.1 mV)          1.27% (8.9 mV)
static drop, VSS                    1.69% (11.8 mV)         1.69% (11.8 mV)
power at TT (sign-off)              134.6 mW                136.3 mW
power at SS (``make power-ss``)     123.3 mW                125.2 mW
cell area                           11,864 um2              11,907 um2
cells placed (without fill)         82,169                  83,303
SLVT share (``make vt-mix``)        10.0%                   14.9%
wire length                         759,874 um              822,779 um
window store read (SS)              +39.9 ps                +16.7 ps
scan input hold (FF)                +17.1 ps                +17.0 ps
worst SRAM path, setup at SS        not timed so            +18.2 ps
worst SRAM path, hold at FF         not timed so            +17.2 ps
==================================  ======================  ======================

The S5 column times the SRAMs by the old 10%; S6 by the factors. Setup is
1.4 ps thinner and hold 2.1 ps better, both within the 3 ps allowed. The
synthesized netlist has 57,443 cells against 57,529, since synthesis reads
the changed constraints. ``make sram-paths`` gives the SRAM slack by kind and
pin group (``doc/integration.rst``).

The worst path of every mode and corner (``make timing-paths``)::

    func SS setup: slack +18.5 ps, lane_slice[7].u_filter.gy_s5[1]$_DFF_P_ to lane_slice[7].u_filter.gy_high_product_s6[16]$_DFF_P_
    func SS hold: slack +34.6 ps, lane_slice[3].u_align.port_a_s5[4]$_DFF_P_ to u_capture.row2_s3[125]$_DFF_P_
    func TT setup: slack +77.5 ps, u_capture.buffer_row[3].u_low.u_macro to u_capture.row3_s3[19]$_DFF_P_
    func TT hold: slack +23.5 ps, u_capture.row3_s3[9]$_DFF_P_ to u_capture.row2_s3[9]$_DFF_P_
    func FF setup: slack +103.4 ps, u_capture.buffer_row[3].u_low.u_macro to u_capture.row3_s3[19]$_DFF_P_
    func FF hold: slack +13.3 ps, u_reference.row1_s3[37]$_DFF_P_ to hold_r[17]$_DFF_P_
    shift SS setup: slack +2695.8 ps, s_ref_tlast to ref_last_s1$_DFF_P_
    shift SS hold: slack +34.6 ps, lane_slice[3].u_align.port_a_s5[4]$_DFF_P_ to u_capture.row2_s3[125]$_DFF_P_
    shift TT setup: slack +2765.8 ps, u_config.error$_DFF_P_ to sts_error[3]
    shift TT hold: slack +23.5 ps, u_capture.row3_s3[9]$_DFF_P_ to u_capture.row2_s3[9]$_DFF_P_
    shift FF setup: slack +2796.9 ps, u_config.error$_DFF_P_ to sts_error[3]
    shift FF hold: slack +13.3 ps, u_reference.row1_s3[37]$_DFF_P_ to hold_r[17]$_DFF_P_

At TT and FF the worst setup path now starts at an SRAM, whose clock to
output counts 357.5 ps there too, since one derate pair serves every corner.

The layout picture (``doc/figures/ddc_slice_layout.png``, ``make picture``)
shows the reference row region as the shaded band over the west macros.

Weaknesses
----------

- The SRAM views are still typical only; the factors bound what the kit's
  cells do, not what a real memory does. ``doc/integration.rst`` states the
  budget that a real view must meet.
- One derate pair for every corner is pessimistic at TT and FF on the late
  side and at SS and TT on the early side. The hold requirement of 82 ps at
  FF is the SS value; the FF value would be about 34 ps.
- The window store read kept only 16.7 ps of its 39.9 ps, and the wire
  length grew 8%: the reference row registers now drive their data about 280 um
  east with a whole cycle, through the same channels.
- The router's extraction reads 59.1 ps of clock slew at TT on the clock pin
  of ``u_reference.buffer_row[2].u_low.u_macro``, under the 60 ps limit by
  0.9 ps (``make clock-skew``). Sign-off judges the register clock pins,
  whose worst is 52.7 ps.
- Routing got harder: global routing finds 10% of the die over 115% of
  capacity, up to 138% at (210.9, 44.5) um beside the window store gap, and
  the router's stage takes 323 s in CI against 38 s for release 1.1. Its
  cause is not shown.
- Clocking the SRAMs a stage ahead of their registers (run 38) was not
  pursued further; it would need a branch of the tree of its own for them.
