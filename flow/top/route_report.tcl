# ----------------------------------------------------------------------------
# route_report.tcl    clock arrivals of the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load_corners.tcl]
source $flow_dir/top/clock_report.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

report_clock_arrivals $build_dir/reports/final_clock_arrivals.rpt
