# ----------------------------------------------------------------------------
# clocks.tcl    clock arrival at port registers and macros
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (\S+):(\S+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Clock pins of the registers that a port reaches or is reached from
proc port_register_clocks {} {
  set registers {}
  set inputs  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  set outputs [get_fanin -to [all_outputs] -startpoints_only -flat]
  foreach pin [concat $inputs $outputs] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $registers]
}

# Clock pins of the macros
proc macro_clocks {} {
  set pins {}
  set scene [[lindex [sta::scenes] 0] name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      if {[llength [clock_arrival $pin $scene]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Spread of the late arrival over the port registers at each corner, each
# macro clock pin against their mean, and the mean of other named registers
proc report_port_clocks {path {groups {}}} {
  set registers [port_register_clocks]
  set macros    [macro_clocks]
  set report    [open $path w]
  puts $report [format "%-10s %8s %8s %8s %8s %8s %8s" corner registers mean min max spread worst_off]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set times {}
    foreach pin $registers {
      set arrival [clock_arrival $pin $name]
      if {[llength $arrival]} {
        lappend times [lindex $arrival 1]
      }
    }
    if {![llength $times]} {
      puts $report [format "%-10s %8d" $name 0]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off  [expr {max($high - $mean, $mean - $low)}]
    set ::port_clock_mean($name) $mean
    puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f %8.3f" \
      $name [llength $times] $mean $low $high [expr {$high - $low}] $off]
  }

  puts $report ""
  puts $report [format "%-52s %-10s %8s %8s" "macro clock pin" corner late early_by]
  foreach pin $macros {
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {![info exists ::port_clock_mean($name)]} {
        continue
      }
      set late [lindex [clock_arrival $pin $name] 1]
      puts $report [format "%-52s %-10s %8.3f %8.3f" [get_full_name $pin] $name $late \
        [expr {$::port_clock_mean($name) - $late}]]
    }
  }

  foreach pattern $groups {
    set pins [get_pins $pattern/CLK]
    puts $report ""
    puts $report [format "%-52s %-10s %8s %8s %8s" "registers $pattern" corner mean min max]
    foreach scene [sta::scenes] {
      set name [$scene name]
      set times {}
      foreach pin $pins {
        lappend times [lindex [clock_arrival $pin $name] 1]
      }
      puts $report [format "%-52s %-10s %8.3f %8.3f %8.3f" "[llength $pins] pins" $name \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  close $report
}
