# ----------------------------------------------------------------------------
# correlation_estimates.tcl    placed and global-route wire estimates as SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common load_corners.tcl]

set out_dir $::env(CORRELATION_OUT)

# The global-routed database holds the nets of the final layout but for the
# few that the routed repairs add, and the routes that the repairs timed
open_stage 8_global_route
if {[file exists $flow_dir/$level/wire_rc.tcl]} {
  source $flow_dir/$level/wire_rc.tcl
}
set_propagated_clock [all_clocks]

# One file for each corner, named BASE_CORNER.spef
estimate_parasitics -placement -spef_file $out_dir/placed.spef
estimate_parasitics -global_routing -spef_file $out_dir/routed.spef
