# Connections of the class order change, release 1.4
#
# Each line connects a pin to a net: instance, pin, net. The pin leaves its
# old net, and a net that the released layout lacks is created.
#
# The nets were found by scripts/eco_cones.py, which compares the cone of
# each lane's class_s9[1] next state in the released netlist with the one in
# the netlist of the changed RTL, with the arrivals of scripts/net_arrivals.tcl
# at SS. The new next state is corner | (~flat & line-end), that is
# ~(not_corner & (flat | not_line_end)) from nets of the released cone. The
# corner term arrives last, so it passes one gate: a NAND2 where the group
# has two free NAND2 cells, else an OAI22 (its second B input stays tied
# low) or an AOI22. Where the cone holds a term only in the other polarity,
# a spare inverter gives it. The released driver of each class_s9[1] D pin is
# left without a load. The next state of class_s9[0] is unchanged.

# Lane 0, group 05: corner on _062981_, flat or line-end on _033732_ and net28876
spare_g05_INVx2_0 A _062981_
spare_g05_INVx2_0 Y eco_lane0_corner_n
spare_g05_AOI22x1_0 A1 eco_lane0_corner_n
spare_g05_AOI22x1_0 A2 _033732_
spare_g05_AOI22x1_0 B1 eco_lane0_corner_n
spare_g05_AOI22x1_0 B2 net28876
spare_g05_AOI22x1_0 Y eco_lane0_class1_next
lane_slice[0].u_filter.class_s9[1]$_DFF_P_ D eco_lane0_class1_next

# Lane 1, group 05: not corner on _049397_, flat or line-end on _036242_ and _049401_
spare_g05_OAI22x1_0 A1 _036242_
spare_g05_OAI22x1_0 A2 _049401_
spare_g05_OAI22x1_0 B1 _049397_
spare_g05_OAI22x1_0 Y eco_lane1_class1_next
lane_slice[1].u_filter.class_s9[1]$_DFF_P_ D eco_lane1_class1_next

# Lane 2: the released driver, an AO32 whose B1 is the corner term net28748
remap54228 B2 net28748

# Lane 3, group 34: not corner on _049396_, flat or line-end on _051095_ and _058891_
spare_g34_OAI22x1_0 A1 _051095_
spare_g34_OAI22x1_0 A2 _058891_
spare_g34_OAI22x1_0 B1 _049396_
spare_g34_OAI22x1_0 Y eco_lane3_class1_next
lane_slice[3].u_filter.class_s9[1]$_DFF_P_ D eco_lane3_class1_next

# Lane 4: the released driver, an AO32 whose B1 is the corner term _048791_
_107878_ B2 _048791_

# Lane 5, group 51: not corner on _032045_, flat or line-end on _032055_ and net19257
spare_g51_AOI22x1_0 A1 _032045_
spare_g51_AOI22x1_0 A2 _032055_
spare_g51_AOI22x1_0 B1 _032045_
spare_g51_AOI22x1_0 B2 net19257
spare_g51_AOI22x1_0 Y eco_lane5_class1_next
lane_slice[5].u_filter.class_s9[1]$_DFF_P_ D eco_lane5_class1_next

# Lane 6, group 51: not corner on _032047_, flat or line-end on _059979_ and net32029
spare_g51_OAI22x1_0 A1 _059979_
spare_g51_OAI22x1_0 A2 net32029
spare_g51_OAI22x1_0 B1 _032047_
spare_g51_OAI22x1_0 Y eco_lane6_class1_next
lane_slice[6].u_filter.class_s9[1]$_DFF_P_ D eco_lane6_class1_next

# Lane 7, group 34: not corner on _032043_, OR of the released next state
spare_g34_INVx2_0 A _058977_
spare_g34_INVx2_0 Y eco_lane7_class1_old_n
spare_g34_NAND2x1_0 A _032043_
spare_g34_NAND2x1_0 B eco_lane7_class1_old_n
spare_g34_NAND2x1_0 Y eco_lane7_class1_next
lane_slice[7].u_filter.class_s9[1]$_DFF_P_ D eco_lane7_class1_next

# Capture clocks
# The spare gates leave lanes 0, 3, 5, 6 and 7 short of setup at SS with the
# clock of the release, while the paths out of class_s9[1] have 48 to 82 ps
# to spare. A spare BUFx6f between the leaf net and the clock pin of
# class_s9[1] moves some of that slack ahead of the register.

# Lane 0, group 05
spare_g05_BUFx6f_0 A clknet_leaf_35__014374_
spare_g05_BUFx6f_0 Y eco_lane0_class1_clock
lane_slice[0].u_filter.class_s9[1]$_DFF_P_ CLK eco_lane0_class1_clock

# Lane 3, group 34
spare_g34_BUFx6f_0 A clknet_leaf_31__014377_
spare_g34_BUFx6f_0 Y eco_lane3_class1_clock
lane_slice[3].u_filter.class_s9[1]$_DFF_P_ CLK eco_lane3_class1_clock

# Lane 5, group 51
spare_g51_BUFx6f_0 A clknet_leaf_33__014379_
spare_g51_BUFx6f_0 Y eco_lane5_class1_clock
lane_slice[5].u_filter.class_s9[1]$_DFF_P_ CLK eco_lane5_class1_clock

# Lane 6, group 13
spare_g13_BUFx6f_0 A clknet_leaf_46__014380_
spare_g13_BUFx6f_0 Y eco_lane6_class1_clock
lane_slice[6].u_filter.class_s9[1]$_DFF_P_ CLK eco_lane6_class1_clock

# Lane 7, group 17
spare_g17_BUFx6f_0 A clknet_leaf_37__014381_
spare_g17_BUFx6f_0 Y eco_lane7_class1_clock
lane_slice[7].u_filter.class_s9[1]$_DFF_P_ CLK eco_lane7_class1_clock
