# ----------------------------------------------------------------------------
# pdn.tcl    top rails, TopMetal2 pins and macro connections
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
# Top's own rows
# ----------------------------------------------------------------------------

# TopMetal2 straps cover the die and are the top's supply pins. TopMetal1
# straps feed the rows of the west and east regions and the channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's supply pins are its TopMetal1 straps: the top only drops vias
# from its TopMetal2 straps onto them
define_pdn_grid -name lane -macro -cells pwu_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Strip SRAMs
# ----------------------------------------------------------------------------

# Turned upright, the SRAMs' Metal4 supply pins run east and west. TopMetal1
# straps of their own cross them closely enough to meet the VDD! and
# VDDARRAY! halves of every SRAM.
define_pdn_grid -name strip -macro -cells $sram_1p -grid_over_boundary
add_pdn_stripe -grid strip -layer TopMetal1 -width $strap_width \
  -pitch $strip_strap_pitch -offset [expr {$strip_strap_pitch / 4.0}]
add_pdn_connect -grid strip -layers {Metal4 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
