Run 3 and sign-off S2: the dense grid
=====================================

Run 3 rebuilt the layout from the grid on, with the fixes of
``001_first_signoff.rst``: M8 and M9 straps every 4 um at 2 um width (the
router caps these layers at 2 um), M7 straps every 10 um, each SRAM clock pin
on a leaf of its own with the strongest buffer, and SRAM cells left empty in
the GDS. The flow read +4.3 ps of setup and +9.7 ps of hold after the ECO,
with no router violation.

The whole sign-off on it passed 27 checks and failed two::

    PASS  drc   3 of 3 items passed
    PASS  ir    2 of 2 items passed (1.88%, 13.1 mV, against 2%)
    PASS  slack 36 of 36 items passed (setup +11.1 ps, hold +9.1 ps)
    FAIL  clocks  fail port_skew/func/SS/clk: 0.037382 ns (at most 0.033335),
                  lane_slice[0].u_compare.lane_data_s11[17]$_DFF_P_/CLK at 0.3192, mean 0.2819;
                  2 of 585 port registers over
                  fail slew/func/TT: 70.7 ps (at most 60),
                  lane_slice[6].u_align.h1_t_s6[13]$_DFF_P_/CLK; 4 of 12741 pins over
    ERROR record  runs/signoff.csv has no row for ddc_slice

=================  ===========  ===========
figure             S1           S2
=================  ===========  ===========
IR drop, worst     5.50%        1.88%
DRC markers        196          0
clock slew at TT   74.3 ps      70.7 ps
pins over 60 ps    30           4
setup slack        +13.8 ps     +11.1 ps
hold slack         +6.3 ps      +9.1 ps
power              134.7 mW     134.1 mW
SRAM power         not read     67.7 mW
=================  ===========  ===========

The drop is 13.1 mV against the 10 mV that the specification derives, so the
grid has about 1 mV of margin; the SRAM power rests on typical-only Liberty
and is an estimate. The slew misses moved from the SRAM leaf to leaves behind
the lane clock gates, which the tree builder clusters 24 sinks to a buffer;
two output registers of lane 0 sit 37 ps late against the mean clock arrival
at the port registers (the limit is 5% of the period, 33 ps).

Run 4 clustered the leaves at 16 sinks. The tree gained buffers and
latency, and the ECO ended at -19.7 ps of setup (TNS -973 ps) against
+4.3 ps, so the setting went back to 24 and run 3 stays the best routed
database. The two clock misses stay open in ``signoff/pending``; the next
step is an ECO stage that upsizes the few leaf buffers over the slew limit
and moves the lane 0 output registers' leaf, on the routed database.
