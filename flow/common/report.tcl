# ----------------------------------------------------------------------------
# report.tcl    placement area, timing and clock gate report
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage 6_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
group_path -name input  -from [all_inputs]
group_path -name output -to   [all_outputs]
if {[llength $memories]} {
  group_path -name macro_out -from [get_cells $memories]
  group_path -name macro_in  -to   [get_cells $memories]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set path $build_dir/reports/placement.rpt
file mkdir [file dirname $path]
set report [open $path w]

puts $report "placement report, $design, corner $corner, OCV $ocv_derate"
puts $report ""
with_output_to_variable text {report_design_area}
puts $report $text

set cells      0
set cell_area  0.0
set gates      0
set scan_flops 0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  set name [$master getName]
  if {$name eq $clock_gate_cell} {
    incr gates
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    incr flops
  }
}
set dbu [$block getDbUnitsPerMicron]
puts $report [format "%-24s %d"   standard_cells $cells]
puts $report [format "%-24s %.0f" cell_area_um2 [expr {$cell_area / ($dbu * $dbu)}]]
puts $report [format "%-24s %d"   clock_gates $gates]
puts $report [format "%-24s %d"   scan_flops $scan_flops]
puts $report [format "%-24s %d"   other_sequential $flops]
puts $report ""

with_output_to_variable worst {report_worst_slack -max -digits 3}
with_output_to_variable total {report_tns -max -digits 3}
puts $report [string trim $worst]
puts $report [string trim $total]
puts $report ""

# Worst endpoint of each group, then the three worst paths of each in full
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $text
close $report

puts "placement: [string trim $worst], [string trim $total]"
