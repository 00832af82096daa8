# Connections of the row restart change, release 2.1
#
# Each line connects a pin to a net: instance, pin, net. The pin leaves its
# old net, and a net that the released layout lacks is created.
#
# A row start turns the write pointers only when it is not held, turn =
# start & ~hold with hold = internal_active & ~row_is_last. In the released
# netlist net33722 is internal_active beside its register and _012683_ is the
# complement of row_is_last (its register's QN). Spare buffers carry both to
# groups 28 and 30, which build hold and its complement themselves; group 06
# builds them from net33724 (the complement of internal_active) and _029730_
# (row_is_last) beside it.
#
# The write enables keep the row start. In place of the previous pointer bit
# each takes the bit that its pointer takes at a row start, hold ? current :
# previous, from a multiplexer of a group nearby. One OAI22 or AOI22, or two
# NOR2 and an XOR2, make it from the complemented bits (the QN nets of the
# pointer registers); two NAND2 and an XOR2 make it from the bits. Reference
# row 2 takes its bits through the released hold buffers (net43651 and
# net43653). The XOR2 of two NOR2 gives their OR, since they are never both
# high, and that of two NAND2 their NAND, since they are never both low. The
# pointer registers take turn and the select reset |
# turn from group 30, built from the buffered row start net9110 and the reset
# complement net11. Spares that stand in for a simpler gate say so.

# Carry internal_active and the complement of row_is_last to groups 28 and 30
spare_g18_BUFx6f_0 A net33722
spare_g18_BUFx6f_0 Y eco_restart_active
spare_g30_BUFx6f_0 A _012683_
spare_g30_BUFx6f_0 Y eco_restart_not_last

# Group 28: captured rows 0, 1 and 3
spare_g28_NAND2x1_0 A eco_restart_active
spare_g28_NAND2x1_0 B eco_restart_not_last
spare_g28_NAND2x1_0 Y eco_restart_hold_g28_n
spare_g28_INVx2_0 A eco_restart_hold_g28_n
spare_g28_INVx2_0 Y eco_restart_hold_g28
spare_g28_OAI22x1_0 A1 eco_restart_hold_g28_n
spare_g28_OAI22x1_0 A2 _007098_
spare_g28_OAI22x1_0 B1 eco_restart_hold_g28
spare_g28_OAI22x1_0 B2 _007101_
spare_g28_OAI22x1_0 Y eco_restart_capture_0
spare_g28_AOI22x1_0 A1 eco_restart_hold_g28
spare_g28_AOI22x1_0 A2 _007099_
spare_g28_AOI22x1_0 B1 eco_restart_hold_g28_n
spare_g28_AOI22x1_0 B2 _007098_
spare_g28_AOI22x1_0 Y eco_restart_capture_1
spare_g28_NOR2x1_0 A eco_restart_hold_g28_n
spare_g28_NOR2x1_0 B _007101_
spare_g28_NOR2x1_0 Y eco_restart_capture_3_current
spare_g28_NOR2x1_1 A eco_restart_hold_g28
spare_g28_NOR2x1_1 B _007100_
spare_g28_NOR2x1_1 Y eco_restart_capture_3_previous
spare_g28_XOR2x2_0 A eco_restart_capture_3_current
spare_g28_XOR2x2_0 B eco_restart_capture_3_previous
spare_g28_XOR2x2_0 Y eco_restart_capture_3

# Group 30: captured row 2, and turn and select of the pointer registers
# the AOI22 keeps inputs B1 and B2 tied low and is a NAND2
spare_g30_AOI22x1_0 A1 eco_restart_active
spare_g30_AOI22x1_0 A2 eco_restart_not_last
spare_g30_AOI22x1_0 Y eco_restart_hold_g30_n
spare_g30_INVx2_0 A eco_restart_hold_g30_n
spare_g30_INVx2_0 Y eco_restart_hold_g30
# the OAI22 takes one net on A1 and B1 and one on A2 and B2 and is a NOR2
spare_g30_OAI22x1_0 A1 eco_restart_hold_g30_n
spare_g30_OAI22x1_0 A2 _007100_
spare_g30_OAI22x1_0 B1 eco_restart_hold_g30_n
spare_g30_OAI22x1_0 B2 _007100_
spare_g30_OAI22x1_0 Y eco_restart_capture_2_current
spare_g30_NOR2x1_1 A eco_restart_hold_g30
spare_g30_NOR2x1_1 B _007099_
spare_g30_NOR2x1_1 Y eco_restart_capture_2_previous
spare_g30_XOR2x2_0 A eco_restart_capture_2_current
spare_g30_XOR2x2_0 B eco_restart_capture_2_previous
spare_g30_XOR2x2_0 Y eco_restart_capture_2
spare_g30_NAND2x1_0 A net9110
spare_g30_NAND2x1_0 B eco_restart_hold_g30_n
spare_g30_NAND2x1_0 Y eco_restart_turn_n
spare_g30_INVx2_1 A eco_restart_turn_n
spare_g30_INVx2_1 Y eco_restart_turn
spare_g30_NAND2x1_1 A net11
spare_g30_NAND2x1_1 B eco_restart_turn_n
spare_g30_NAND2x1_1 Y eco_restart_select
# the XNOR2 keeps input B tied low and inverts input A
spare_g30_XNOR2x2_0 A eco_restart_select
spare_g30_XNOR2x2_0 Y eco_restart_select_n

# Group 06: reference rows 0 to 2
spare_g06_NOR2x1_0 A net33724
spare_g06_NOR2x1_0 B _029730_
spare_g06_NOR2x1_0 Y eco_restart_hold_g06
spare_g06_INVx2_0 A eco_restart_hold_g06
spare_g06_INVx2_0 Y eco_restart_hold_g06_n
spare_g06_OAI22x1_0 A1 eco_restart_hold_g06_n
spare_g06_OAI22x1_0 A2 _007280_
spare_g06_OAI22x1_0 B1 eco_restart_hold_g06
spare_g06_OAI22x1_0 B2 _007282_
spare_g06_OAI22x1_0 Y eco_restart_reference_0
spare_g06_AOI22x1_0 A1 eco_restart_hold_g06
spare_g06_AOI22x1_0 A2 _007281_
spare_g06_AOI22x1_0 B1 eco_restart_hold_g06_n
spare_g06_AOI22x1_0 B2 _007280_
spare_g06_AOI22x1_0 Y eco_restart_reference_1
spare_g06_NAND2x1_0 A eco_restart_hold_g06
spare_g06_NAND2x1_0 B net43651
spare_g06_NAND2x1_0 Y eco_restart_reference_2_current_n
spare_g06_NAND2x1_1 A eco_restart_hold_g06_n
spare_g06_NAND2x1_1 B net43653
spare_g06_NAND2x1_1 Y eco_restart_reference_2_previous_n
spare_g06_XOR2x2_0 A eco_restart_reference_2_current_n
spare_g06_XOR2x2_0 B eco_restart_reference_2_previous_n
spare_g06_XOR2x2_0 Y eco_restart_reference_2

# Write enables: the previous pointer bit of each row
_104835_ B1 eco_restart_capture_0
_104834_ B1 eco_restart_capture_1
_104899_ B2 eco_restart_capture_2
_104833_ B1 eco_restart_capture_3
_104837_ B1 eco_restart_reference_0
_104838_ B1 eco_restart_reference_1
_104836_ B1 eco_restart_reference_2

# Pointer bit 0 of each buffer, whose reset value is 1
_104844_ A2 eco_restart_turn
_104844_ B2 eco_restart_turn_n
_104845_ A2 eco_restart_turn
_104845_ B2 eco_restart_turn_n

# Pointer bits 1 to 3 (captured) and 1 to 2 (reference)
_108528_ A1 eco_restart_select
_108528_ B2 eco_restart_select_n
_106611_ A1 eco_restart_select
_106611_ B2 eco_restart_select_n
_106612_ A1 eco_restart_select
_106612_ B2 eco_restart_select_n
_106613_ A1 eco_restart_select
_106613_ B2 eco_restart_select_n
_106614_ A1 eco_restart_select
_106614_ B2 eco_restart_select_n
