# ----------------------------------------------------------------------------
# image.tcl    layout picture of a stage's DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(FLOW_LEVEL)
source $flow_dir/$level/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef $block_dir/$block.lef
}
read_def $::env(FLOW_DEF)

# Each spare group is ringed on TopMetal2 by a net made in this session's
# copy of the design only. The viewer highlights instances only with a
# window open, and draws blockages under the routing.
# A changed level rings only the groups that its change list uses, and
# draws a bar over the cells that each new net joins. A spare tie that
# takes base pins counts as used, and its net is barred.
set used_spares {}
set new_nets {}
set tie_nets {}
if {[info exists change_list]} {
  set handle [open $change_list]
  foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      use { lappend used_spares [lindex $fields 1] }
      pin { lappend new_nets [lindex $fields 3] }
      redrive {
        if {[regexp {^(spare_\w+)_(high|low)$} [lindex $fields 4] found group level]} {
          lappend used_spares ${group}_tie[expr {$level eq "high" ? "hi" : "lo"}]
          lappend new_nets [lindex $fields 4]
          lappend tie_nets [lindex $fields 4]
        }
      }
    }
  }
  close $handle
}
if {[info exists spare_prefix]} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}_\[a-z\]+_\[0-9\]+)_" [$inst getName] found group]} {
      continue
    }
    if {[llength $used_spares] && [lsearch -exact $used_spares [$inst getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $edges
  }
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {15 * $dbu}]
  set width  [expr {5 * $dbu}]
  set layer  [[[ord::get_db] getTech] findLayer TopMetal2]
  set net    [odb::dbNet_create $block spare_groups_shown]
  $net setSpecial
  set wire   [odb::dbSWire_create $net ROUTED]
  dict for {group edges} $boxes {
    lassign $edges x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    foreach {a b c d} [list $x0 $y0 $x1 [expr {$y0 + $width}] $x0 [expr {$y1 - $width}] $x1 $y1 \
                            $x0 $y0 [expr {$x0 + $width}] $y1 [expr {$x1 - $width}] $y0 $x1 $y1] {
      odb::dbSBox_create $wire $layer $a $b $c $d STRIPE
    }
  }
  foreach name [lsort -unique $new_nets] {
    set changed [$block findNet $name]
    if {$changed eq "NULL" || ![string match {[a-z]*} $name] \
        || ([string match spare_* $name] && [lsearch -exact $tie_nets $name] < 0) || [string match scan_* $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$changed getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [expr {max([tcl::mathfunc::max {*}$xs], $x0 + $width)}]
    set y1 [expr {max([tcl::mathfunc::max {*}$ys], $y0 + $width)}]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
  }
}

# Supply straps hide the cells at this scale
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
