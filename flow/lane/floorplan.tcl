# ----------------------------------------------------------------------------
# floorplan.tcl    lane die, rows, window SRAMs and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

read_verilog $netlist
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source $flow_dir/common/sizing.tcl

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set master      [[ord::get_db] findMaster $sram_2p]
set sram_width  [expr {[$master getWidth]  / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set core_y0     $core_margin_y
set core_y1     [expr {$die_height - $core_margin_y}]

# Die, rows and the window SRAMs as a 2 x 2 block at the east end. Columns
# stand on the Metal2 track pitch, rows flush with the core edges, so that
# every SRAM pin faces the central channel.
proc lane_outline {die_width} {
  global core_margin_x core_y0 core_y1 die_height site flow_dir
  global sram_2p sram_width sram_height sram_gap sram_halo east_column
  global sram_rows sram_columns

  set core_x1 [expr {$die_width - $core_margin_x}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_y0 $core_x1 $core_y1]
  source $flow_dir/common/tracks.tcl

  set column_x(east) [to_sites [expr {$core_x1 - $east_column - $sram_width}]]
  set column_x(west) [to_sites [expr {$column_x(east) - $sram_gap - $sram_width}]]
  set row_y(south)   $core_y0
  set row_y(north)   [expr {$core_y1 - $sram_height}]

  # A macro is not placed over one still standing in the old floorplan
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_2p} {
      $inst setPlacementStatus NONE
      lappend srams $inst
    }
  }

  set placed 0
  foreach inst $srams {
    set name [$inst getName]
    if {![regexp {u_ram_(p[01])_(w[01])} $name -> row_parity word_parity]} {
      error "window SRAM $name has no row and word parity in its name"
    }
    lassign [dict get $sram_rows $row_parity] row orient
    set column [dict get $sram_columns $word_parity]
    place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
  }
  if {$placed != 4} {
    error "found $placed window SRAMs, expected 4"
  }

  # Rows stop one halo short of every macro
  cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
}

# The width comes from the netlist: its cells with scan must fill the target
# share of the free area. The free area grows by one core height for every
# micron of width, because the SRAM block keeps to the east edge.
lane_outline $die_width
set cell_area   [scan_cell_area]
set free_area   [row_area]
set core_height [expr {$core_y1 - $core_y0}]
set die_width   [to_sites [expr {$die_width + ($cell_area / $utilization_target - $free_area) / $core_height + $site_width}]]
lane_outline $die_width

# The channel between the SRAM rows carries the read data, the gathers and
# the run outputs, and every east-west wire of the lane's west part too. A
# partial blockage over it, where set, steers part of that logic west of
# the SRAMs.
if {$sram_channel_density ne {}} {
  set channel_x0 1e9
  set channel_y0 0.0
  set channel_y1 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_2p} {
      continue
    }
    set box [$inst getBBox]
    set channel_x0 [expr {min($channel_x0, [$box xMin] / double($dbu))}]
    if {[$box yMin] / double($dbu) < $die_height / 2.0} {
      set channel_y0 [expr {max($channel_y0, [$box yMax] / double($dbu))}]
    } else {
      set channel_y1 [expr {min($channel_y1, [$box yMin] / double($dbu))}]
    }
  }
  create_blockage -region [list $channel_x0 $channel_y0 [expr {$die_width - $core_margin_x}] $channel_y1] \
    -max_density $sram_channel_density
}

set report [open $build_dir/outline.rpt w]
puts $report [format "%-24s %.0f um2" cell_area_with_scan $cell_area]
puts $report [format "%-24s %.2f"     utilization_target $utilization_target]
puts $report [format "%-24s %.0f um2" free_area [row_area]]
puts $report [format "%-24s %.2f"     utilization [expr {$cell_area / [row_area]}]]
puts $report [format "%-24s %.2f x %.2f um" die $die_width $die_height]
close $report

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set east_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_pins} {
    continue
  }
  set east 0
  foreach pattern $east_pins {
    if {[string match $pattern $name]} {
      set east 1
    }
  }
  if {$east} {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}

# Clock and reset at mid-height, where the top's tree meets every lane alike
set mid_y [expr {$die_height / 2.0}]
place_pin -pin_name clk   -layer Metal5 -location [list 0 $mid_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list 0 [expr {$mid_y + 1.26}]] -force_to_die_boundary

set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers $pin_layers -ver_layers Metal4 -corner_avoidance 10 \
  -min_distance $pin_spacing -write_pin_placement $build_dir/pins.tcl

save_stage 1_floorplan
