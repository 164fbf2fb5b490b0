# ----------------------------------------------------------------------------
# ties.tcl    tie cells beside the constant pins they drive
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {int($tie_group_span * $dbu)}]
set gap   [expr {int(($macro_halo + 1.0) * $dbu)}]

# Where a tie for a load pin stands: outside the halo of a block or macro,
# square to the edge nearest the pin, or at a standard cell itself
proc tie_site {iterm} {
  global gap
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set best {}
  foreach {distance site} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place $site
    }
  }
  return $place
}

# Constant nets, found by their tie cell drivers. The spare groups' own
# ties are kept from repair and stay as they are.
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
      lappend tie_nets [list $inst [$iterm getNet] [$iterm getMTerm]]
    }
  }
}

# Each net's loads go in groups of pins that lie close together on one
# instance, each group on a tie cell of its own beside it. With
# tie_cell_span, standard cells in one square of that side share a group
# too, since one tie a cell costs a cell a load.
set cell_span 0
if {[info exists tie_cell_span]} {
  set cell_span [expr {int($tie_cell_span * $dbu)}]
}
set ties 0
set groups 0
foreach entry $tie_nets {
  lassign $entry tie net output
  set master [$tie getMaster]
  set by_inst [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set site [tie_site $iterm]
      set bucket [$inst getName]
      if {$cell_span > 0 && ![[$inst getMaster] isBlock]} {
        set bucket "cells [expr {[lindex $site 0] / $cell_span}] [expr {[lindex $site 1] / $cell_span}]"
      }
      dict lappend by_inst $bucket [concat $site [list $iterm]]
    }
  }
  set loads {}
  dict for {name sites} $by_inst {
    set axis [expr {abs([lindex $sites 0 0] - [lindex $sites end 0]) >= \
                    abs([lindex $sites 0 1] - [lindex $sites end 1]) ? 0 : 1}]
    set group {}
    foreach site [lsort -integer -index $axis $sites] {
      if {[llength $group] > 0 && ([llength $group] >= $tie_group_fanout ||
          [lindex $site $axis] - [lindex $group 0 $axis] > $span)} {
        lappend loads $group
        set group {}
      }
      lappend group $site
    }
    if {[llength $group] > 0} {
      lappend loads $group
    }
  }

  foreach group $loads {
    set x 0
    set y 0
    foreach site $group {
      incr x [lindex $site 0]
      incr y [lindex $site 1]
    }
    set count [llength $group]
    set cell [odb::dbInst_create $block $master tie_$groups]
    set tie_net [odb::dbNet_create $block tie_net_$groups]
    [$cell findITerm [$output getName]] connect $tie_net
    foreach site $group {
      set iterm [lindex $site 2]
      $iterm disconnect
      $iterm connect $tie_net
    }
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    $cell setPlacementStatus PLACED
    set_dont_touch [get_nets [$tie_net getName]]
    incr groups
  }
  # A net that still reaches a port keeps its tie
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr ties
}
puts "constant nets on tie cells beside their loads: $ties nets, $groups tie cells"
