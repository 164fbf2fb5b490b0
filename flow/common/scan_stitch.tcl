# ----------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/scan.tcl

open_stage 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked by '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The flops of a domain are ordered along a Hilbert curve over the die, which
# keeps neighbours in the order close on the die also where the flops lie in
# clusters far apart, and the order is cut into chains of equal length.
set die     [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set grid  1024
set scale_x [expr {($grid - 1) / double($die_x1 - $die_x0) * $dbu}]
set scale_y [expr {($grid - 1) / double($die_y1 - $die_y0) * $dbu}]
set report [open $build_dir/scan_chains.rpt w]

foreach {domain chains} $scan_chains {
  if {![dict exists $flops $domain]} {
    error "clock domain $domain has no scan flops"
  }
  set walk {}
  foreach member [dict get $flops $domain] {
    lassign $member x y inst
    set index [hilbert_index $grid [expr {int($x * $scale_x)}] [expr {int($y * $scale_y)}]]
    lappend walk [list $index $x $y $inst]
  }
  set walk  [lsort -integer -index 0 $walk]
  set total [llength $walk]
  set count [llength $chains]

  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [lindex $chains $slice]
    set first [expr {($slice * $total) / $count}]
    set last  [expr {(($slice + 1) * $total) / $count - 1}]

    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0.0
    set last_x ""
    foreach step [lrange $walk $first $last] {
      lassign $step index x y inst
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set previous [pin_net $block [$inst findITerm Q]]
      if {$last_x ne ""} {
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      lassign [list $x $y] last_x last_y
      puts $report "$chain $domain [$inst getName]"
    }

    # The RTL ties the scan outputs low until now
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      remove_dangling $tied
    }
    $out_port connect $previous
    puts [format "scan chain %d (%s): %d flops, %.0f um between flops" \
      $chain $domain [expr {$last - $first + 1}] $length]
  }
}
close $report

save_stage 5_scan_stitch
