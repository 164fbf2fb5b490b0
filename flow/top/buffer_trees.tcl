# ----------------------------------------------------------------------------
# buffer_trees.tcl    planned buffer trees for the reset and scan enable
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Lane stack and middle channel
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend lanes [$inst getBBox]
  }
}
set lanes      [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
set stack_x0   [[lindex $lanes 0] xMin]
set stack_x1   [[lindex $lanes 0] xMax]
set middle_y   [expr {([[lindex $lanes 1] yMax] + [[lindex $lanes 2] yMin]) / 2}]
set stack_gap  [expr {int(($macro_halo + 2.0) * $dbu)}]

proc master_of {name} {
  return [[ord::get_db] findMaster $name]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A buffer at x y that takes the given loads off their net and drives them
proc add_buffer {name cell net x y loads} {
  set buffer [odb::dbInst_create $::block [master_of $cell] $name]
  set out    [odb::dbNet_create $::block ${name}_net]
  [input_of $buffer] connect $net
  [output_of $buffer] connect $out
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::tree_nets $out
  lappend ::tree_cells $buffer
  return $buffer
}

# Loads as {x y iterm} in groups of at most fanout, by halving the wider
# side of each group in proportion to the groups it must hold
proc split_loads {loads fanout {span 0}} {
  set count [llength $loads]
  set parts [expr {($count + $fanout - 1) / $fanout}]
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # A group wider or taller than span, where one is given, is halved too
  if {$parts <= 1 && $span > 0 && $count > 1 && max($width, $height) > $span} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set cut    [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
                 [split_loads [lrange $sorted $cut end] $fanout $span]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# One level of buffers after another until the root drives at most fanout.
# Where given, the first levels take leaf_cells in turn instead.
proc build_tree {name net loads cells fanout {leaf_cells {}}} {
  set level 0
  while {[llength $loads] > $fanout} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    if {$level < [llength $leaf_cells]} {
      set cell [lindex $leaf_cells $level]
    }
    # The first level's groups of leaf cells may be held to a span, so that
    # a register that placement left far from its region gets a leaf of its
    # own rather than a long wire on a small inverter
    set span 0
    if {$level == 0 && [llength $leaf_cells] > 0 && [info exists ::tree_leaf_span]} {
      set span [expr {int($::tree_leaf_span * $::dbu)}]
    }
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout $span] {
      lassign [centre $group] x y
      set buffer [add_buffer ${name}_${level}_$index $cell $net $x $y $group]
      lappend next [list $x $y [input_of $buffer]]
      incr index
    }
    set loads $next
    incr level
  }
  # Inverting leaf cells come in pairs, so every level of them must be built
  if {$level > 0 && $level < [llength $leaf_cells]} {
    error "tree $name has $level levels, fewer than its leaf cells $leaf_cells"
  }
  return $loads
}

proc driver_site {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return [list 0 0]
}

proc load_site {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# A tree for each region, the east one fed along the middle channel by
# repeaters at the given spacing
proc plan_tree {name net cells fanout} {
  global stack_x0 stack_x1 stack_gap middle_y dbu tree_repeater_spacing tree_repeater
  global east_leaf_cells
  set west {}
  set east {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [load_site $iterm]
    if {[lindex $load 0] > ($stack_x0 + $stack_x1) / 2} {
      lappend east $load
    } else {
      lappend west $load
    }
  }

  set roots [build_tree ${name}_west $net $west $cells $fanout]
  if {[llength $east] > 0} {
    set east_roots [build_tree ${name}_east $net $east $cells $fanout $east_leaf_cells]
    set x     [expr {$stack_x1 + $stack_gap}]
    set chain [add_buffer ${name}_east_root $tree_repeater $net $x $middle_y $east_roots]
    set step  [expr {int($tree_repeater_spacing * $dbu)}]
    set index 0
    for {set x [expr {$x - $step}]} {$x > $stack_x0} {set x [expr {$x - $step}]} {
      set chain [add_buffer ${name}_trunk_$index $tree_repeater $net $x $middle_y \
        [list [list $x $middle_y [input_of $chain]]]]
      incr index
    }
    lassign [$chain getLocation] x y
    lappend roots [list $x $y [input_of $chain]]
  }

  # A strong root beside the driver, so that the driver sees one load
  lassign [driver_site $net] x y
  add_buffer ${name}_root $tree_repeater $net $x $y $roots
  puts "planned tree $name: [llength $west] west and [llength $east] east loads, root fanout [llength $roots]"
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Resets are the nets whose loads are mostly asynchronous reset pins of
# registers, and the scan enable the net of its port
set tree_nets  {}
set tree_cells {}
set planned    {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
  }
  if {$loads > $tree_min_fanout && 2 * $resets > $loads} {
    lappend planned [list reset_tree_[llength $planned] $net $reset_tree_cells]
  }
}
# The scan enable tree starts behind the port's input buffer, if it has one
set enable [$block findBTerm $scan_enable_port]
if {$enable ne "NULL"} {
  set net [$enable getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  lappend planned [list scan_enable_tree $net $scan_enable_tree_cells]
}

foreach entry $planned {
  lassign $entry name net cells
  plan_tree $name $net $cells $tree_fanout
  lappend tree_nets $net
}

# Logic nets of high fanout (enables and selects) get a tree over their own
# loads. Left to slew repair, the pose commit enable of 511 loads became a
# chain of 20 buffers and 6.7 ns, which setup repair then rebuilt cell by cell.
# These trees stay open to sizing by the repairs that follow.
set logic_trees 0
set logic_buffers [llength $tree_cells]
set logic_nets    [llength $tree_nets]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || $net in $tree_nets} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set loads {}
  set blocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set blocked 1
      }
      lappend loads [load_site $iterm]
    }
  }
  if {$blocked || [llength $loads] <= $logic_tree_min_fanout} {
    continue
  }
  set roots [build_tree logic_tree_$logic_trees $net $loads $logic_tree_cells $tree_fanout]
  incr logic_trees
}
puts "planned logic trees: $logic_trees, buffers: [expr {[llength $tree_cells] - $logic_buffers}]"
set logic_cells [lrange $tree_cells $logic_buffers end]
set tree_cells  [lrange $tree_cells 0 [expr {$logic_buffers - 1}]]
set tree_nets   [lrange $tree_nets 0 [expr {$logic_nets - 1}]]

# The trees are finished: later fanout, slew and timing repairs leave them
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach cell $tree_cells {
  $cell setDoNotTouch 1
}
puts "planned tree nets kept from repair: [llength $tree_nets], buffers: [llength $tree_cells]"

# ----------------------------------------------------------------------------
# Crosstalk
# ----------------------------------------------------------------------------

# The repairs' crosstalk cures buffer long nets, nets into blocks and wires
# over the lanes, for a noise margin that no limit asks for. Only the nets
# ahead of asynchronous reset pins keep them, back to the registers and ports
# that start them, because a switching neighbour can flip a reset. The
# planned trees among them are kept from every repair as before.
proc reset_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin in {RESET_B SET_B}} {
    return 1
  }
  set name [[$iterm getInst] getName]/$pin
  return [expr {[info exists ::block_reset_pins] && [string match $::block_reset_pins $name]}]
}

set ahead {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reset_pin $iterm]} {
      lappend ahead $net
      break
    }
  }
}
set seen [dict create]
while {[llength $ahead] > 0} {
  set ahead [lassign $ahead net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ahead [$iterm getNet]
    }
  }
}
set cured_nets {}
dict for {name net} $seen {
  if {![$net isDoNotTouch]} {
    lappend cured_nets $net
  }
}
tool_step crosstalk_cures
