# ----------------------------------------------------------------------------
# revision_04h.list    gate-level change of revision 04h on revision 03h
# ----------------------------------------------------------------------------
#
# Written by hand against the routed netlist of revision 03h, in the line
# format of revision_02h.list. Names are those of revision 03h's DEF.

# ============================================================================
# ID revision 03h to 04h
# ============================================================================

# ID bit 8 is set in 03h and cleared in 04h, bit 10 the reverse. Both
# registers load the bit in an ID read from the shared load term.
# The ID revision byte goes from 03h to 04h: bits 8 and 9 clear and bit 10
# sets. The ID load term _06101_ is low when an ID read is loaded. Bit 8
# takes revision 02h's mux output again, which clears it in an ID read, and
# bit 9 the base's next-state net, which holds 0 there. Bit 10 is set in an
# ID read by an inverter and a NAND2, as revision 02h set bit 9.
tap     _06101_   _13584_  sg13g2_nand3b_1
tap     _06133_   _13616_  sg13g2_o21ai_1
tap     _06136_   _13619_  sg13g2_o21ai_1
tap     _06139_   _13622_  sg13g2_o21ai_1
tap     id_revision_bit8  spare_apb_0_mux2_1_0   sg13g2_mux2_1
tap     id_revision_bit9  spare_apb_0_nand2_1_0  sg13g2_nand2_1

redrive u_apb_regs.apb_prdata\[8\]$_DFFE_PP0P_  D  _06133_  id_revision_bit8
redrive u_apb_regs.apb_prdata\[9\]$_DFFE_PP0P_  D  id_revision_bit9  _06136_

use     spare_apb_0_inv_1_1    sg13g2_inv_1
pin     spare_apb_0_inv_1_1    A    _06139_
pin     spare_apb_0_inv_1_1    Y    id_revision_bit10_n

use     spare_apb_0_nand2_1_1  sg13g2_nand2_1
pin     spare_apb_0_nand2_1_1  A    id_revision_bit10_n
pin     spare_apb_0_nand2_1_1  B    _06101_
pin     spare_apb_0_nand2_1_1  Y    id_revision_bit10
redrive u_apb_regs.apb_prdata\[10\]$_DFFE_PP0P_  D  _06139_  id_revision_bit10

# ============================================================================
# Read request taken only once it has been seen low after a core reset
# ============================================================================

# Both stages of u_read_request_sync take the high tie of the APB group on
# their reset pins, so after a core reset the synchronizer gives
# read_request's level.
redrive u_apb_regs.u_read_request_sync.meta$_DFF_PP0_  RESET_B  reset_tree_1_west_0_0_net  spare_apb_0_high
redrive u_apb_regs.u_read_request_sync.sync$_DFF_PP0_  RESET_B  reset_tree_1_west_0_0_net  spare_apb_0_high

# read_armed is a clk flop of the nearest west group, on the core reset
# tree and on its chain: D = read_armed | !read_request_clk. The request
# reaches read_ack and the read_hold load term only through
# read_request_armed = read_request_clk & read_armed. The synchronizer's
# output stays on its chain.
tap     u_apb_regs.u_read_request_sync.sync  u_apb_regs.u_read_request_sync.sync$_DFF_PP0_  sg13g2_sdfrbpq_1

use      spare_west_0_flop_0     sg13g2_sdfrbpq_1
register spare_west_0_flop_0     u_apb_regs.read_armed$_DFFE_PP0P_
use      spare_west_0_inv_1_0    sg13g2_inv_1
pin      spare_west_0_inv_1_0    A    scan_spare_west_0_flop_0_Q
pin      spare_west_0_inv_1_0    Y    read_armed_n
use      spare_west_0_nand2_1_0  sg13g2_nand2_1
pin      spare_west_0_nand2_1_0  A    read_armed_n
pin      spare_west_0_nand2_1_0  B    u_apb_regs.u_read_request_sync.sync
pin      spare_west_0_nand2_1_0  Y    read_armed_next
pin      spare_west_0_flop_0     D    read_armed_next

use      spare_west_0_nand2_1_1  sg13g2_nand2_1
pin      spare_west_0_nand2_1_1  A    u_apb_regs.u_read_request_sync.sync
pin      spare_west_0_nand2_1_1  B    scan_spare_west_0_flop_0_Q
pin      spare_west_0_nand2_1_1  Y    read_request_armed_n
use      spare_west_0_inv_1_1    sg13g2_inv_1
pin      spare_west_0_inv_1_1    A    read_request_armed_n
pin      spare_west_0_inv_1_1    Y    read_request_armed

redrive u_apb_regs.read_ack$_DFFE_PP0P_  D  u_apb_regs.u_read_request_sync.sync  read_request_armed
redrive _13698_  B  u_apb_regs.u_read_request_sync.sync  read_request_armed
