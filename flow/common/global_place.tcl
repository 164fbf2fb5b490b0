# ----------------------------------------------------------------------------
# global_place.tcl    global placement of the standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc tool_options {step} {
  return {}
}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

open_stage 3_pdn

# Buffers from synthesis were sized before any cell had a place. Repair
# builds the trees anew once the cells are placed.
remove_buffers

# Repairs after placement add about a quarter to the top's cell area, and
# their buffers go beside the nets that they repair. Padding during global
# placement keeps room for them where the logic is densest.
set_placement_padding -global -right $place_padding_sites

set options [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
lappend options {*}[tool_options global_place]
global_placement {*}$options

# Spare groups join before the scan stitch, so that their flops take a
# chain, and before the planned trees and repairs, which treat them as
# ordinary registers
if {[info exists spare_reach]} {
  source $flow_dir/common/spares.tcl
}

save_stage 4_global_place
