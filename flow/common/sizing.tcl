# ----------------------------------------------------------------------------
# sizing.tcl    cell and row areas that size an outline
# ----------------------------------------------------------------------------

# Standard-cell area once every flop but a synchronizer's first stage has
# become its scan twin, in um2
proc scan_cell_area {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set name [$master getName]
    if {[info exists ::scan_twin($name)] && ![string match *meta* [$inst getName]]} {
      set master [$db findMaster $::scan_twin($name)]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / ($dbu * $dbu)}]
}

# Area of the placement rows between two x positions, in um2
proc row_area {{x0 -1e9} {x1 1e9}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {max([$box xMin] / double($dbu), $x0)}]
    set high [expr {min([$box xMax] / double($dbu), $x1)}]
    if {$high > $low} {
      set area [expr {$area + ($high - $low) * [$box dy] / double($dbu)}]
    }
  }
  return $area
}

# Rounds a length down to whole sites
proc to_sites {length} {
  return [expr {floor($length / $::site_width + 1e-6) * $::site_width}]
}
