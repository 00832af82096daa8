set core_x0_um 2.160
set core_y0_um 2.160
set core_x1_um 8.160
set core_y1_um 8.160
