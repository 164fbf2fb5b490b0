# ----------------------------------------------------------------------------
# final.tcl    routed netlist, parasitics and final timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]
source $flow_dir/common/clocks.tcl
source $flow_dir/common/summary.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1

write_verilog -remove_cells $fill_cells $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net that kept a port's name after the port moved to another net is
# written renamed into the netlist but under its own name into the SPEF,
# where the timer takes it for the port's net and leaves its own bare
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "net [$bterm getName] is off its port, so the netlist and the SPEF would disagree"
  }
}

source $flow_dir/common/extract.tcl
extract_corners $build_dir/final

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The final report times the design as sign-off does, so the layout's own
# bounds on the nets into hardened blocks are left out. The flat run holds
# the lane budgets on the extracted design.
unset -nocomplain budget_sdc_file

# Port budgets count from the register nearest the mean clock arrival, and
# sign-off picks it on extracted wires. Read before the wires, the top's
# budgets counted from a register 0.09 ns early (R37). The wires are read
# once more after the constraints, which a later load would otherwise miss.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
write_sdc $build_dir/$design.sdc

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set late_registers {}
if {[info exists late_clock_registers]} {
  set late_registers $late_clock_registers
}

report_port_clocks $build_dir/reports/final_clocks.rpt $late_registers
report_stage final $build_dir/reports/final.rpt
