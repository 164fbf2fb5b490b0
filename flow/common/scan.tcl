# ----------------------------------------------------------------------------
# scan.tcl    database helpers for scan insertion
# ----------------------------------------------------------------------------

# Net on a port, made if the netlist left the port open
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin is open
proc pin_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {$pin in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer or clock gate"
    }
    set iterm $next
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Position along a Hilbert curve over an n x n grid, n a power of two
proc hilbert_index {n x y} {
  set index 0
  for {set step [expr {$n / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Removes a net that drives nothing, and the buffers or tie cells behind it
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} $master]} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
