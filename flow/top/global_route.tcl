# ----------------------------------------------------------------------------
# global_route.tcl    lane diodes, global routes, repair and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load_corners.tcl]
source $flow_dir/common/summary.tcl

open_stage 7_cts
source $flow_dir/top/wire_rc.tcl
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Antenna diodes at the lanes
# ----------------------------------------------------------------------------

# The router and the antenna check judge a wire into a lane only by what the
# lane's abstract states, and an abstract may state nothing (the placed
# lane's did not). A diode goes beside each lane input, just outside the
# halo, and beside each gate on a lane output.
set diode_master [$db findMaster $antenna_cell]
set diode_width  [$diode_master getWidth]
set halo         [expr {int($macro_halo * $dbu)}]
set diodes       {}

proc add_diode {net x y} {
  set index [llength $::diodes]
  set diode [odb::dbInst_create $::block $::diode_master lane_diode_$index]

  # Planned nets are dont_touch, which also bars a new connection
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diodes $diode
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ni $blocks} {
    continue
  }
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$x < [$box xCenter]} {
        set x [expr {[$box xMin] - $halo - $diode_width}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "lane diodes: [llength $diodes]"

global_connect
detailed_placement
set_dont_touch [get_cells lane_diode_*]
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# A full route after the incremental ones that leaves a track over is run
# again, up to three times, which cleared it on this die
proc routed_with_overflow {args} {
  with_output_to_variable text {global_route {*}$args}
  puts $text
  set overflow 0
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
      set overflow $count
    }
  }
  return $overflow
}

proc route_without_overflow {report} {
  set rounds 0
  set overflow 1
  while {$overflow > 0 && $rounds < 3} {
    set overflow [routed_with_overflow -congestion_iterations $::route_congestion_iterations \
      -congestion_report_file $report -verbose]
    incr rounds
  }
  if {$overflow > 0} {
    error "global route: $overflow tracks over after $rounds rounds"
  }
  puts "global route: no overflow after $rounds rounds"
}

# The first route times the repairs and shows where the placement crowds.
# It may keep a track or two over, which the final route below must clear.
file mkdir $build_dir/reports
set overflow [routed_with_overflow -allow_congestion \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose]
puts "global route: first route, $overflow tracks over"
estimate_parasitics -global_routing
report_stage 8_global_route_before_repair $build_dir/reports/global_route_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
set antennas [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
puts "global route: $antennas antenna violations left"

# Fill cells go in ahead of the detailed route. Decap cells are left out,
# because their Metal1 breaks M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The incremental routes leave overflow that only a full route clears, so
# the guides for the detailed route come from a route of the final cells
route_without_overflow $build_dir/reports/congestion_final.rpt
estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route $build_dir/reports/global_route.rpt
