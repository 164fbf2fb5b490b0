# ----------------------------------------------------------------------------
# wire_rc.tcl    wire values of the top's repairs, fitted to sign-off
# ----------------------------------------------------------------------------

# Layer values fitted net by net to sign-off's nominal extraction of the
# routed top (R37). Resistance fits every net to 0.5%. Capacitance depends on
# the neighbours and fits the middle half of the nets to within 17%. The
# platform's own values read 1.4 to 5.7 times the wire resistance and a tenth
# of the via resistance.
set layer_rc {
  Metal2     0.443e-3  0.216e-3
  Metal3     0.441e-3  0.131e-3
  Metal4     0.441e-3  0.205e-3
  Metal5     0.439e-3  0.101e-3
  TopMetal1  0.012e-3  0.152e-3
}

# Placement estimates see no vias, so their resistance per micron carries the
# vias' share. These values put the placed estimate of the release top at
# 0.99 times sign-off's resistance and 0.90 to 0.98 times its capacitance.
set placed_rc {1.30e-3 0.195e-3}

# Corner factors as in extract.tcl
set wire_scale {slow {1.00 1.12} typ {1.00 1.00} fast {1.00 0.88}}

foreach corner $corners {
  lassign [dict get $wire_scale $corner] scale_r scale_c
  foreach {layer r c} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $scale_r}] \
      -capacitance [expr {$c * $scale_c}]
  }
  dict for {via ohms} $cut_resistance {
    if {$via ne "Cont"} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
  lassign $placed_rc r c
  foreach kind {-signal -clock} {
    set_wire_rc -corner $corner $kind -resistance [expr {$r * $scale_r}] \
      -capacitance [expr {$c * $scale_c}]
  }
}
