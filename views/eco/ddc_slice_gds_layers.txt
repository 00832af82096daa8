# GDS layers that differ, written by scripts/gds_layers.py
# layer/datatype, name, area of the difference in um2, shapes of the difference
20/0 M2_drawing 1.4718 225
21/0 V1_drawing 0.0609 188
25/0 V2_drawing 0.0959 296
30/0 M3_drawing 2.2513 200
35/0 V3_drawing 0.0760 176
40/0 M4_drawing 5.9951 132
45/0 V4_drawing 0.0657 114
50/0 M5_drawing 2.4850 81
55/0 V5_drawing 0.0422 55
60/0 M6_drawing 14.6123 46
65/0 V6_drawing 0.0389 38
70/0 M7_drawing 3.5619 19
