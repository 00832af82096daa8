# GDS layers that differ, written by scripts/gds_layers.py
# layer/datatype, name, area of the difference in um2, shapes of the difference
20/0 M2_drawing 2.6016 433
21/0 V1_drawing 0.0956 295
25/0 V2_drawing 0.1869 577
30/0 M3_drawing 3.7358 437
35/0 V3_drawing 0.1581 366
40/0 M4_drawing 7.1837 256
45/0 V4_drawing 0.1192 207
50/0 M5_drawing 6.8526 182
55/0 V5_drawing 0.1306 170
60/0 M6_drawing 12.1492 119
65/0 V6_drawing 0.0870 85
70/0 M7_drawing 4.0922 41
