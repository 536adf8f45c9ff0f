# Wire and via parasitics for the flow's estimates, by corner
#
# Sign-off extracts with the kit's rules at nominal and then scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, with the
# resistance unscaled and the via resistances of the technology LEF (20 ohm
# on Via1 to Via4). The platform's per-layer figures are nominal and give the
# vias a tenth of that, so the flow's repairs aimed at a faster design than the
# one sign-off times. The same scaling is applied here, corner by corner.

# The kit's correlated figures stop at Metal5. TopMetal1 and TopMetal2, which
# only the top routes on, take the technology LEF's sheet resistance and its
# area and edge capacitance at their minimum widths (1.64 and 2.0 um).
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
  TopMetal1 1.28049E-05 1.10880E-04
  TopMetal2 7.25000E-06 8.96000E-05
}

# A level may replace the capacitance of some layers with figures fitted to
# its own routed extraction (LAYER_RC_CAPACITANCE: layer and nominal pF/um
# pairs, set in its config.mk), where its routing is denser than the kit's
# figures assume.
if {[info exists ::env(LAYER_RC_CAPACITANCE)]} {
  foreach {layer capacitance} $::env(LAYER_RC_CAPACITANCE) {
    set index [lsearch -exact $layer_rc $layer]
    if {$index < 0 || $index % 3 != 0} {
      error "LAYER_RC_CAPACITANCE names $layer, which has no figures here"
    }
    lset layer_rc [expr {$index + 2}] $capacitance
  }
}
set via_rc {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}

set rc_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  set scale [dict get $rc_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
