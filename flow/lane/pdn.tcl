# ----------------------------------------------------------------------------
# pdn.tcl    lane supply rails, SRAM straps and TopMetal1 pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

open_stage 2_scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the lane's supply pins, which the top meets
# from TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Window SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_2p -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
