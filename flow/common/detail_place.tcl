# ----------------------------------------------------------------------------
# detail_place.tcl    design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc tool_options {step} {
  return {}
}
proc tool_step {step} {
}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

open_stage 5_scan_stitch

# Standard cell area, logged after each step that adds cells
proc log_cell_area {step} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  puts [format "cell area after %-20s %9.0f um2" $step $area]
}
log_cell_area placement

# Partial blockages steer global placement only. The legalizer reads them
# as full ones, so they are removed before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Capture registers of hardened block outputs go beside the pin that they
# capture, one register per pin, with an inverter or buffer between them if
# synthesis left one. Global placement draws them toward their loads in the
# middle of the region, hundreds of microns from the pins of the outer
# blocks, and their budget leaves the top only the capture register.
if {$capture_at_block_pins} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {int(($macro_halo + 2.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_x < [$box xCenter]} {
        set x [expr {[$box xMin] - $gap}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      set first [lindex $loads 0]
      set chain [list $first]
      if {![[$first getMaster] isSequential]} {
        set next {}
        foreach output [$first getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal]} {
                lappend next [$load getInst]
              }
            }
          }
        }
        if {[llength $next] != 1 || ![[[lindex $next 0] getMaster] isSequential]} {
          continue
        }
        lappend chain [lindex $next 0]
      }
      foreach cell $chain {
        $cell setLocation $x $pin_y
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "capture registers and their gates moved beside block pins: $moved"
}

# A buffer at every port keeps each pin's load to one cell input. Without
# it a lane input shows the top its whole internal net (0.22 pF), and four
# lanes on one broadcast wire take hundreds of repeaters.
buffer_ports -inputs -outputs
log_cell_area "port buffers"

# The reset pins of hardened blocks keep the synchronizer's own net, and
# every other load of that net moves behind a buffer. Left among the
# top's registers, a lane's reset pin hung nine buffers deep in their tree
# and reached u_lane2 at 2.394 ns against its budget of 2.4 ns.
if {[info exists block_reset_pins]} {
  set block_pins [get_pins $block_reset_pins]
  set others {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $block_pins 0]]] {
    if {[get_property $pin direction] eq "input" && $pin ni $block_pins} {
      lappend others $pin
    }
  }
  insert_buffer -load_pins $others -buffer_cell $reset_buffer -buffer_name register_reset \
    -net_name register_reset
  puts "reset loads moved behind a buffer: [llength $others]"

  # The gate that drives those pins, and the synchronizer registers behind
  # it, stand beside the block edge level with the middle of the pins, so
  # that the release travels at most half the height of the block stack
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [[$block findITerm [get_full_name [lindex $block_pins 0]]] getNet]
  set pin_x {}
  set pin_y {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend pin_x $x
      lappend pin_y $y
    }
  }
  set x [expr {[tcl::mathfunc::min {*}$pin_x] - int(($macro_halo + 4.0) * $dbu)}]
  set y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
  set cell [[$net getFirstOutput] getInst]
  for {set depth 0} {$depth < 3 && $cell ne "NULL"} {incr depth} {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "placed beside the block reset pins: [$cell getName]"
    set next "NULL"
    foreach iterm [$cell getITerms] {
      set input_net [$iterm getNet]
      if {![$iterm isInputSignal] || $input_net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
        continue
      }
      set source [$input_net getFirstOutput]
      if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
        set next [$source getInst]
      }
    }
    set cell $next
    set x [expr {$x - int(4.0 * $dbu)}]
  }
}

# Constants, resets and scan enable, where a level plans them
if {[info exists tie_group_span]} {
  source $flow_dir/top/ties.tcl
}
if {[info exists tree_fanout]} {
  source $flow_dir/top/buffer_trees.tcl
}
if {[info exists broadcast_layers]} {
  source $flow_dir/top/broadcast.tcl
}
log_cell_area "planned nets"

# Slew, load and fanout repair buffers the long chain wires and every
# high-fanout net that no plan above took
estimate_parasitics -placement
repair_design
log_cell_area "design repair"

# Setup repair on ideal clocks, so that the report shows what placement
# leaves to the logic rather than to missing buffers
detailed_placement
estimate_parasitics -placement

# The strip SRAMs join the tree early (strip_clock_early), so setup repair on
# ideal clocks sees them with that lead; without it, the repair upsized every
# strip readout path for a miss that the tree removes
if {[info exists strip_clock_early]} {
  set_clock_latency [expr {-$strip_clock_early}] [get_pins -hierarchical $strip_sram_clock_pins]
}
repair_timing -setup {*}[tool_options place_setup]
log_cell_area "timing repair"

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
