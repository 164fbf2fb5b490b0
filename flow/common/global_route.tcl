# ----------------------------------------------------------------------------
# global_route.tcl    global routes, repair, antennas and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]
source $flow_dir/common/summary.tcl

open_stage 7_cts
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

file mkdir $build_dir/reports
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_global_route_before_repair $build_dir/reports/global_route_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

# Diodes go in with the routes open for them, and the routes of the nets
# they join are redone. The router writes its congestion report only while
# edges overflow, so a report left after this last route stops the flow
# ahead of detailed routing. Markers of the first route are removed first,
# because the router writes them into the last route's report too.
file delete -force $build_dir/reports/congestion.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL" && $markers ne ""} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
if {[file exists $build_dir/reports/congestion.rpt]} {
  error "global route: overflow left, see $build_dir/reports/congestion.rpt"
}
set antennas [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
puts "global route: $antennas antenna violations left"

# Fill without decap cells, whose Metal1 breaks M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route $build_dir/reports/global_route.rpt
