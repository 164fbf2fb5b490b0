# ----------------------------------------------------------------------------
# final.tcl    routed netlist, parasitics and final timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]
source $flow_dir/common/clocks.tcl
source $flow_dir/common/summary.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/$design.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's rules hold one model, so every corner gets the same
# extracted wires and differs by its cells alone
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set late_registers {}
if {[info exists late_clock_registers]} {
  set late_registers $late_clock_registers
}

report_port_clocks $build_dir/reports/final_clocks.rpt $late_registers
report_stage final $build_dir/reports/final.rpt
