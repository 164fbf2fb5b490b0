# ----------------------------------------------------------------------------
# write_placed.tcl    netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------------

source flow/common/load.tcl

# Netlist and parasitics come from one session, so that they match
open_stage 6_detail_place
write_verilog $::env(CHECK_NETLIST)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
report_parasitic_annotation
