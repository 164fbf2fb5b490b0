# ----------------------------------------------------------------------------
# wire_rc.tcl    wire values of the top's repairs, scaled to sign-off
# ----------------------------------------------------------------------------

# Sign-off extracts the slow corner with the kit's rules at their maximum,
# the fast corner at their minimum, and counts 20 ohm for each via below
# TopVia1. On the routed top the slow extraction gave 15 to 18% more load on
# long nets than the flow's own, and ten times the via resistance, so repairs
# that trusted the platform's values left weak drivers on long wires 0.7 ns
# short. The platform's layer values are read from its file and scaled by
# corner: up where setup binds, down where hold does.
set wire_scale {slow {1.15 1.20} typ {1.00 1.00} fast {0.90 0.90}}
set via_ohms   {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set handle [open $platform_dir/setRC.tcl]
set platform_rc [split [read $handle] \n]
close $handle

foreach corner $corners {
  lassign [dict get $wire_scale $corner] scale_r scale_c
  foreach line $platform_rc {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $scale_r}] \
        -capacitance [expr {$c * $scale_c}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc -corner $corner $kind -resistance [expr {$r * $scale_r}] \
        -capacitance [expr {$c * $scale_c}]
    }
  }
  foreach {via ohms} $via_ohms {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
}
