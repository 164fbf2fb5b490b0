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
