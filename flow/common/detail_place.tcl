# ----------------------------------------------------------------------------
# detail_place.tcl    design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_stitch

# Partial blockages steer global placement only. The legalizer reads them
# as full ones, so they are removed before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A buffer at every port keeps each pin's load to one cell input. Without
# it a lane input shows the top its whole internal net (0.22 pF), and four
# lanes on one broadcast wire take hundreds of repeaters.
buffer_ports -inputs -outputs

# Slew, load and fanout repair buffers scan_en, the resets and the long
# chain wires, all of which reach thousands of pins
estimate_parasitics -placement
repair_design

# Setup repair on ideal clocks, so that the report shows what placement
# leaves to the logic rather than to missing buffers
detailed_placement
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
