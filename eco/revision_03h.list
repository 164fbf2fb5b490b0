# ----------------------------------------------------------------------------
# revision_03h.list    gate-level change of revision 03h on revision 02h
# ----------------------------------------------------------------------------
#
# Written by hand against the routed netlist of revision 02h, in the line
# format of revision_02h.list. Names are those of revision 02h's DEF.

# ============================================================================
# ID revision 02h to 03h: bit 8 set again
# ============================================================================

# Revision 02h cleared ID bit 8 through a spare mux. Its register takes the
# base's next-state net again, which sets the bit for an ID read, and the
# mux's output is left open.
tap     _06133_   _13616_  sg13g2_o21ai_1
redrive u_apb_regs.apb_prdata\[8\]$_DFFE_PP0P_  D  id_revision_bit8  _06133_

# ============================================================================
# Registers that the other domain takes lose their reset
# ============================================================================

# The second stage of the core-in-reset flag, cfg_data and read_hold take
# the high tie of the nearest spare group on their reset pins in place of
# the reset tree, so no reset changes them between clock edges.
redrive u_apb_regs.cfg_data\[0\]$_DFFE_PP0P_  RESET_B  reset_tree_0_west_0_11_net  spare_apb_0_high
redrive u_apb_regs.cfg_data\[1\]$_DFFE_PP0P_  RESET_B  reset_tree_0_west_0_11_net  spare_apb_0_high
redrive u_apb_regs.read_hold\[28\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_44_net  spare_apb_0_high
redrive u_apb_regs.read_hold\[29\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_1_net  spare_apb_0_high
redrive u_apb_regs.read_hold\[30\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_0_net  spare_apb_0_high
redrive u_apb_regs.read_hold\[31\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_44_net  spare_apb_0_high
redrive u_apb_regs.u_core_out_of_reset_sync.sync$_DFF_PP0_  RESET_B  reset_tree_1_west_0_0_net  spare_apb_0_high
redrive u_apb_regs.read_hold\[10\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_12_net  spare_west_0_high
redrive u_apb_regs.read_hold\[11\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_10_net  spare_west_0_high
redrive u_apb_regs.read_hold\[12\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_49_net  spare_west_0_high
redrive u_apb_regs.read_hold\[13\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_48_net  spare_west_0_high
redrive u_apb_regs.read_hold\[14\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_48_net  spare_west_0_high
redrive u_apb_regs.read_hold\[15\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_48_net  spare_west_0_high
redrive u_apb_regs.read_hold\[16\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_47_net  spare_west_0_high
redrive u_apb_regs.read_hold\[17\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_7_net  spare_west_0_high
redrive u_apb_regs.read_hold\[18\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_7_net  spare_west_0_high
redrive u_apb_regs.read_hold\[19\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_46_net  spare_west_0_high
redrive u_apb_regs.read_hold\[20\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_46_net  spare_west_0_high
redrive u_apb_regs.read_hold\[21\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_46_net  spare_west_0_high
redrive u_apb_regs.read_hold\[22\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_5_net  spare_west_0_high
redrive u_apb_regs.read_hold\[23\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_4_net  spare_west_0_high
redrive u_apb_regs.read_hold\[24\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_45_net  spare_west_0_high
redrive u_apb_regs.read_hold\[25\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_4_net  spare_west_0_high
redrive u_apb_regs.read_hold\[26\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_2_net  spare_west_0_high
redrive u_apb_regs.read_hold\[27\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_44_net  spare_west_0_high
redrive u_apb_regs.read_hold\[9\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_12_net  spare_west_0_high
redrive u_apb_regs.read_hold\[0\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_71_net  spare_west_1_high
redrive u_apb_regs.read_hold\[1\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_70_net  spare_west_1_high
redrive u_apb_regs.read_hold\[2\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_52_net  spare_west_1_high
redrive u_apb_regs.read_hold\[3\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_51_net  spare_west_1_high
redrive u_apb_regs.read_hold\[4\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_51_net  spare_west_1_high
redrive u_apb_regs.read_hold\[5\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_51_net  spare_west_1_high
redrive u_apb_regs.read_hold\[6\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_15_net  spare_west_1_high
redrive u_apb_regs.read_hold\[7\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_15_net  spare_west_1_high
redrive u_apb_regs.read_hold\[8\]$_DFFE_PP0P_  RESET_B  reset_tree_1_west_0_13_net  spare_west_1_high
