# ----------------------------------------------------------------------------
# scan_swap.tcl    flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/scan.tcl

open_stage 1_floorplan

set db          [ord::get_db]
set block       [ord::get_db_block]
set enable_net  [port_net $block $scan_enable_port]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's scan flops have two more pins than their twins, so each flop is
# made anew under its own name and takes over the old one's nets. Scan data
# stays open until the chains are stitched after global placement.
# Synchronizer first stages are left as they are.
set swapped   0
set left_out  {}
set others    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    if {[regexp {^sg13g2_(s?df|dlh|dll)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[string match *meta* $name]} {
    lappend left_out $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__swapped"
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $build_dir/scan_swap.rpt w]
puts $report [format "%-24s %d" swapped $swapped]
puts $report [format "%-24s %d" synchronizer_first [llength $left_out]]
puts $report [format "%-24s %d" other_sequential [llength $others]]
foreach name $left_out {
  puts $report "not swapped  $name"
}
foreach name $others {
  puts $report "not a flop   $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $left_out] synchronizer first stages left out"

save_stage 2_scan_swap
