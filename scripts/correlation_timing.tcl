# ----------------------------------------------------------------------------
# correlation_timing.tcl    routed level timed on one corner's SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common load_corners.tcl]

set spef_file $::env(CORRELATION_SPEF)
set out_base  $::env(CORRELATION_OUT)
set paths     200

read_db $build_dir/final.odb
set ::clock_tree_built 1
unset -nocomplain budget_sdc_file

# Wires, constraints, then the wires again, so that the port budgets count
# from the register chosen on extracted wires
read_spef $spef_file
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set handle [open $out_base.endpoints.tsv w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [join [list $side [format %.6f [expr {[$end slack] * 1e9}]] \
      [get_full_name [$end pin]]] \t]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Worst setup paths and the arrival at every pin
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -sort_by_slack -format json > $out_base.paths.json

set handle [open $out_base.pins.tsv w]
foreach pin [get_pins -hierarchical *] {
  set arrival [get_property $pin arrival_max]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  puts $handle [join [list [get_full_name $pin] $arrival [get_property $pin slew_max]] \t]
}
foreach port [get_ports *] {
  set arrival [get_property $port arrival_max]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    puts $handle [join [list [get_full_name $port] $arrival [get_property $port slew_max]] \t]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Nets of the named groups
# ----------------------------------------------------------------------------

# Broadcast, reset, scan enable, run interface and strip nets of each level
set groups(lane) {
  coef     {coef_*}
  reset    {rst_n}
  scan_en  {scan_en}
  run      {run_*}
}
set groups(top) {
  coef     {u_lane*/coef_*}
  reset    {u_lane*/rst_n}
  scan_en  {u_lane*/scan_en}
  run      {u_lane*/run_*}
  strip    {u_strip_buf*.u_ram_*.u_macro/*}
}

proc get_full_name_or_port {pin net} {
  if {$pin ne ""} {
    return [get_full_name $pin]
  }
  set port [lindex [get_ports -quiet -of_objects $net] 0]
  if {$port ne ""} {
    return [get_full_name $port]
  }
  return -
}

set handle [open $out_base.groups.tsv w]
foreach {group pattern} $groups($level) {
  set nets {}
  if {$level eq "lane"} {
    set nets [get_nets -quiet -of_objects [get_ports -quiet $pattern]]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
  }
  foreach net $nets {
    set name [get_full_name $net]
    if {[regexp {^(VDD|VSS)} $name]} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
    puts $handle [join [list $group $name [get_full_name_or_port $driver $net] \
      [join [lmap load $loads {get_full_name $load}] " "]] \t]
  }
}
close $handle
