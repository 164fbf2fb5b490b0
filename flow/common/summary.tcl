# ----------------------------------------------------------------------------
# summary.tcl    slack, area and paths of a stage by corner
# ----------------------------------------------------------------------------

# Worst setup slack, setup TNS and worst hold slack of each corner, in ns
proc corner_slacks {} {
  set result {}
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    dict set result [$scene name] [list $setup $tns $hold]
  }
  return $result
}

# Standard cells and their area, without fill and macros
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list $cells [expr {$area / ($dbu * $dbu)}]]
}

# Writes the figures and worst paths of a stage, and prints the figures
proc report_stage {stage path} {
  file mkdir [file dirname $path]
  set report [open $path w]
  lassign [cell_figures] cells area
  puts $report [format "%-24s %s"   stage $stage]
  puts $report [format "%-24s %d"   standard_cells $cells]
  puts $report [format "%-24s %.0f" cell_area_um2 $area]
  dict for {corner values} [corner_slacks] {
    lassign $values setup tns hold
    puts $report [format "%-24s %.3f" ${corner}_setup_wns_ns $setup]
    puts $report [format "%-24s %.3f" ${corner}_setup_tns_ns $tns]
    puts $report [format "%-24s %.3f" ${corner}_hold_wns_ns $hold]
    puts [format "%s: %s setup %.3f ns, TNS %.3f ns, hold %.3f ns" $stage $corner $setup $tns $hold]
  }
  puts $report ""
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $report $text
  close $report
}
