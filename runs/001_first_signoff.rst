Run 2 and sign-off S1: the first full pass
==========================================

The full-size slice (57,529 synthesized cells, 12,741 scan flip-flops, 16
SRAMs) went from RTL to GDS in about 4.5 minutes: floorplan at 61.0%
starting utilization in a 467 x 92.9 um die, 16 scan chains of 796 and 797
flip-flops, clock tree, routing on M2 to M7 with no router violation, ECO and
merge. The flow read +8.9 ps of setup and +10.2 ps of hold slack at SS after
the ECO.

The whole sign-off (``signoff run signoff/ddc_slice.toml``, both modes, SS,
TT and FF) passed 25 checks, among them slack (setup +13.8 ps, hold +6.3 ps),
gatesim, rtl, equiv, lvs, routing and electrical. It failed four::

    FAIL  drc   fail rule/M4.S.2: 196 of 'Min. horizontal spacing between M4 : 40nm'
                at (193.14, 7.93) ...; stock blocks have none
    FAIL  clocks  fail slew/func/TT: 74.313 ps (at most 60),
                u_capture.row2_s3[128]$_DFF_P_/CLK; 30 of 12741 pins over
    FAIL  ir    fail drop/VDD: 4.5767 % (at most 2), 32 mV at clkbuf_leaf_11__014375_
                fail drop/VSS: 5.5024 % (at most 2), 38.5 mV at clkbuf_5_3__f_clk
    ERROR record  runs/signoff.csv has no row for ddc_slice

Power was 134.7 mW on the workload.

Diagnosis
---------

- drc: every marker lay between an SRAM pin on M4 and the SRAM's LEF
  obstruction 24 nm away. The GDS merge had kept the LEF abstract of the
  SRAMs, which have no layout in the kit, and streamed the obstruction as M4.
- clocks: the SRAM clock pins (25 fF each, as much as 50 flip-flops) were
  hung on the nearest register leaf, and two SRAMs landed on one leaf.
- ir: the drop was spread over the whole strip (average 15.8 mV), not at a
  few hot spots. The M8 and M9 straps ran only under the bumps, so one strap
  of each rail every 40 um, and M7 straps every 20 um carried the current of a
  20 x 40 um area over up to 20 um, about 28 mV by hand (see the
  specification, Power and static drop).

Fix
---

The merge empties the SRAM cells, as stock blocks do. Each SRAM takes a
leaf of its own, whose buffer is swapped to the strongest. M8 and M9 straps
now alternate every 4 um at 2 um width (half of each layer), M7 straps run
every 10 um, and the feed points cover every strap of the rail under each
16 um pad. Sign-off S2 checks the result.
