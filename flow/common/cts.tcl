# ----------------------------------------------------------------------------
# cts.tcl    clock tree, timing repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_corners.tcl]
source $flow_dir/common/clocks.tcl
source $flow_dir/common/summary.tcl

open_stage 6_detail_place 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# Setup repair at placement can hang register pins straight on a port net,
# where hold repair adds nothing because the net is kept. On the platform's
# Liberty three of the lane's reset pins ended on rst_n itself and missed
# removal by 0.04 ns (R37), so such pins get a buffer of their own first.
set register_pins [concat [all_registers -data_pins] [all_registers -async_pins]]
set count 0
foreach port [all_inputs -no_clocks] {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {$pin in $register_pins} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
      -buffer_name port_load_buf_$count -net_name port_load_$count
    incr count
  }
}
puts "register pins on input ports moved behind a buffer: $count ports"

# Each port keeps the one buffer that placement gave it, so the next level
# sees a single cell input at every pin and hold repair adds no buffer
# beside it. Setup repair at placement left some of these buffers far from
# their pins, and the long wire on a pin then breaks the antenna rule at the
# buffer's gate, which repair may not mend on a kept net. They are moved to
# the pin first.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $port_buffer_reach * $dbu} {
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement
puts "ports: $moved buffers moved to their pins"

# A tie net that kept a port's name after scan took the port over would
# drive that port in the written netlist too
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "[string map {[ _ ] {}} [$bterm getName]]_inner"
    $net rename $name
    puts "ports: net [$bterm getName] off its port renamed $name"
  }
}

# ----------------------------------------------------------------------------
# Early clock loads
# ----------------------------------------------------------------------------

# Loads that must be clocked ahead of the registers are taken off the clock
# while the tree is built, or the tree builder balances them to the rest
set early_pins {}
if {[info exists early_clock_gates]} {
  foreach inst [$block getInsts] {
    foreach pattern $early_clock_gates {
      if {[string match $pattern [$inst getName]]} {
        lappend early_pins [$inst findITerm CLK]
      }
    }
  }
  foreach pin $early_pins {
    $pin disconnect
  }
  puts "early clock: [llength $early_pins] gate clock pins taken off the tree"
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

set options [list -sink_clustering_size $cts_cluster_size \
  -buf_list $cts_buffers -root_buf $cts_root_buffer]
if {[info exists cts_buffer_distance] && $cts_buffer_distance ne ""} {
  lappend options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis {*}$options {*}[tool_options cts]

# ----------------------------------------------------------------------------
# Early branch
# ----------------------------------------------------------------------------

# A chain of buffers from the clock port to the middle of the early loads,
# one stage for every early_clock_stage um, the first beside the port
if {[llength $early_pins]} {
  set port [$block findBTerm $clock_port]
  lassign [$port getFirstPinLocation] found start_x start_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $early_pins {
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {$sum_x / [llength $early_pins]}]
  set end_y [expr {$sum_y / [llength $early_pins]}]
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
  set stages [expr {max(1, int(ceil($length / $early_clock_stage)))}]

  set source [$port getNet]
  set branch {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {int($start_x + $share * ($end_x - $start_x))}]
    set y [expr {int($start_y + $share * ($end_y - $start_y))}]
    set buffer [odb::dbInst_create $block [$db findMaster $early_clock_buffer] early_clock_buf_$stage]
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block early_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    lappend branch $buffer
    set source $net
  }
  foreach pin $early_pins {
    $pin connect $source
  }
  global_connect
  puts "early clock: [llength $branch] buffers over [format %.0f $length] um"
}

# ----------------------------------------------------------------------------
# Late loads
# ----------------------------------------------------------------------------

# Registers that capture from the early loads get one buffer more on their
# leaf, so the clock reaches them later than the rest of the tree
set late_buffers   {}
set late_registers {}
if {[info exists late_clock_registers]} {
  set late_registers $late_clock_registers
  set leaves [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $late_clock_registers {
      if {[string match $pattern [$inst getName]]} {
        set pin [$inst findITerm CLK]
        dict lappend leaves [[$pin getNet] getName] [get_pins [$inst getName]/CLK]
      }
    }
  }
  set count 0
  dict for {net pins} $leaves {
    lappend late_buffers [insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins \
      -buffer_name late_clock_buf_$count -net_name late_clock_$count]
    incr count
  }
  puts "late clock: [dict size $leaves] leaf nets delayed"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival (a reference pin)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The branch is legalized with the rest and kept out of the repairs
detailed_placement
if {[llength $early_pins]} {
  set_dont_touch [get_cells early_clock_buf_*]
  set_dont_touch [get_nets early_clock_*]
}
if {[llength $late_buffers]} {
  set_dont_touch [get_cells late_clock_buf_*]
  set_dont_touch [get_nets late_clock_*]
}
estimate_parasitics -placement

file mkdir $build_dir/reports
report_port_clocks $build_dir/reports/cts_clocks_before_repair.rpt $late_registers

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

save_stage 7_cts
report_port_clocks $build_dir/reports/cts_clocks.rpt $late_registers
report_stage 7_cts $build_dir/reports/cts.rpt
