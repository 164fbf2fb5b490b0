# ----------------------------------------------------------------------------
# floorplan.tcl    top die, lane stack, strip SRAMs and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

read_verilog $netlist
link_design $design
read_constraints

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Instances of a master whose names match a pattern, by the pattern's first group
proc instances_by_index {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master &&
        [regexp $pattern [$inst getName] -> index]} {
      dict lappend found $index $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source $flow_dir/common/sizing.tcl

lassign [master_size pwu_lane] lane_width lane_height
lassign [master_size $sram_1p] strip_length strip_depth
set lane_pitch [expr {$lane_height + $lane_channel}]
set die_height [expr {2 * $die_margin_y + 4 * $lane_height + 3 * $lane_channel}]
set core_y0    $core_margin_y
set core_y1    [expr {$die_height - $core_margin_y}]

set lanes [instances_by_index pwu_lane {^u_lane([0-3])$}]
if {[dict size $lanes] != 4} {
  error "found [dict size $lanes] lanes, expected u_lane0 to u_lane3"
}
set strips [instances_by_index $sram_1p {u_strip_buf([0-3])}]
foreach index [lsort [dict keys $lanes]] {
  set lane_y($index) [expr {$die_margin_y + $index * $lane_pitch}]
}

proc place_fixed {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Die and rows, the lanes stacked from the south in one orientation so that
# one pin assignment serves them all, and each strip SRAM pair upright
# beside its lane with the pins toward their common channel
proc top_outline {west_width} {
  global lane_width lane_height lane_y lanes lane_orient lane_channel
  global east_width die_height core_margin_x core_y0 core_y1 site flow_dir
  global strips strip_length strip_depth strip_margin strip_orient
  global macro_halo channel_density

  # Rows of a new floorplan are cut at any blockage left from before, and a
  # macro is not placed over one still standing in the old floorplan
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [concat {*}[dict values $lanes] {*}[dict values $strips]] {
    $inst setPlacementStatus NONE
  }

  set die_width [expr {$west_width + $lane_width + $east_width}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_y0 [expr {$die_width - $core_margin_x}] $core_y1]
  source $flow_dir/common/tracks.tcl

  foreach index [dict keys $lanes] {
    place_fixed [dict get $lanes $index] $west_width $lane_y($index) $lane_orient
  }

  # Turned upright, the SRAM is as wide as it was tall
  set east_x [expr {$west_width + $lane_width}]
  set strip_x(u_ram_a) [expr {$east_x + 2 * $strip_margin}]
  set strip_x(u_ram_b) [to_sites [expr {$die_width - $strip_margin - $strip_depth}]]
  set placed 0
  foreach index [dict keys $strips] {
    set y [expr {$lane_y($index) + floor(($lane_height - $strip_length) / 2.0 / 0.42) * 0.42}]
    foreach inst [dict get $strips $index] {
      if {![regexp {(u_ram_[ab])} [$inst getName] -> half]} {
        error "strip SRAM [$inst getName] is neither u_ram_a nor u_ram_b"
      }
      place_fixed $inst $strip_x($half) $y [dict get $strip_orient $half]
      incr placed
    }
  }
  if {$placed != 8} {
    error "found $placed strip SRAMs, expected 8"
  }

  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

  # The channels between the lanes stay plain: repeaters and clock buffers
  # may fill a fifth of them, and the logic keeps to the west and east regions
  foreach index {0 1 2} {
    set low  [expr {$lane_y($index) + $lane_height}]
    set high $lane_y([expr {$index + 1}])
    create_blockage -region [list $west_width $low $east_x $high] -max_density $channel_density
  }
  return $die_width
}

# The west region's width comes from the netlist: the top's cells with scan
# must fill the target share of the rows west and east of the lane stack.
# Only the west region changes with it, one core height per micron.
top_outline $west_width
set cell_area   [scan_cell_area]
set east_x      [expr {$west_width + $lane_width}]
set own_area    [expr {[row_area -1e9 $west_width] + [row_area $east_x 1e9]}]
set core_height [expr {$core_y1 - $core_y0}]
set west_width  [to_sites [expr {$west_width + ($cell_area / $utilization_target - $own_area) / $core_height + $site_width}]]
set die_width   [top_outline $west_width]
set east_x      [expr {$west_width + $lane_width}]
set own_area    [expr {[row_area -1e9 $west_width] + [row_area $east_x 1e9]}]

set report [open $build_dir/outline.rpt w]
puts $report [format "%-24s %.0f um2" cell_area_with_scan $cell_area]
puts $report [format "%-24s %.2f"     utilization_target $utilization_target]
puts $report [format "%-24s %.0f um2" own_free_area $own_area]
puts $report [format "%-24s %.2f"     utilization [expr {$cell_area / $own_area}]]
puts $report [format "%-24s %.2f um"  west_width $west_width]
puts $report [format "%-24s %.2f x %.2f um" die $die_width $die_height]
close $report

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# clk enters between u_lane1 and u_lane2, pclk at the south-west corner,
# and the scan pins just east of the APB pins, below the lanes' west ends
set clock_y [expr {$lane_y(2) - $lane_channel / 2.0}]
place_pin -pin_name clk   -layer Metal5 -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list 0 [expr {$clock_y + 1.26}]] -force_to_die_boundary
set pclk_x [expr {$west_width / 4.0}]
place_pin -pin_name pclk    -layer Metal4 -location [list $pclk_x 0] -force_to_die_boundary
place_pin -pin_name presetn -layer Metal2 -location [list [expr {$pclk_x + 1.44}] 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:*
set_io_pin_constraint -pin_names [ports_matching $apb_pins] -region bottom:0-$west_width
set_io_pin_constraint -pin_names [ports_matching $scan_pins] \
  -region bottom:$west_width-[expr {$west_width + $scan_pin_span}]

# The strip pins sit on Metal5, which crosses the SRAMs at the east edge, in
# even steps over their lane's height. On Metal3 their wires climbed the
# 5 um beside the east SRAMs and overflowed there.
foreach index [lsort [dict keys $lanes]] {
  set names [lsort -dictionary [ports_matching "strip${index}_*"]]
  set low   [expr {$lane_y($index) + $strip_pin_margin}]
  set step  [expr {($lane_height - 2 * $strip_pin_margin) / ([llength $names] - 1)}]
  foreach name $names {
    set y [expr {round($low / $track_pitch_y) * $track_pitch_y}]
    place_pin -pin_name $name -layer Metal5 -location [list $die_width $y] -force_to_die_boundary
    set low [expr {$low + $step}]
  }
}
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers -corner_avoidance 10 \
  -write_pin_placement $build_dir/pins.tcl

save_stage 1_floorplan
