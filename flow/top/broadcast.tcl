# ----------------------------------------------------------------------------
# broadcast.tcl    broadcast nets to the lanes on the upper layers
# ----------------------------------------------------------------------------

# Steps that only the installed router takes come from its own hook file
proc tool_step {step} {
}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

# Broadcast nets, found as the nets from a register into two or more lanes.
# The lanes' reset and scan enable have trees of their own.
proc broadcast_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set lanes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::blocks} {
        lappend lanes [$inst getName]
      }
    }
    if {[llength [lsort -unique $lanes]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

# One repeater for each net, beside its register, drives the lane pins. The
# spacing that TopMetal1's wire values allow is longer than the way from any
# register to the farthest lane pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell  [[ord::get_db] findMaster $broadcast_repeater]
set nets  [broadcast_nets]
set broadcast {}
set index 0
foreach net $nets {
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $blocks} {
      lassign [$iterm getAvgXY] found x y
      lappend pins $iterm
      lappend xs $x
      lappend ys $y
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set reach 0
  foreach pin_x $xs pin_y $ys {
    set reach [expr {max($reach, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  if {$reach > $broadcast_repeater_spacing * $dbu} {
    error "broadcast net [$net getName] reaches [expr {$reach / $dbu}] um, over one repeater's spacing"
  }
  set repeater [odb::dbInst_create $block $cell broadcast_repeater_$index]
  set lane_net [odb::dbNet_create $block broadcast_net_$index]
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $lane_net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $lane_net
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  $lane_net setDoNotTouch 1
  lappend broadcast $net $lane_net
  incr index
}

tool_step broadcast_layers
puts "broadcast nets with a repeater beside their register, on $broadcast_layers: $index"
