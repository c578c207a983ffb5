# ============================================================================
# parasitics.tcl: wire RC estimates at the slow and fast corners
# ============================================================================

# The platform's values are nominal, while sign-off scales the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. On run
# r08's final layout, against sign-off's -0.541 ns of setup and +0.060 ns of
# hold, the estimates read as follows.
#
#   Estimate         Platform values       These values
#   Placement        +0.015 / -0.038 ns    -0.356 / -0.073 ns
#   Global route     -0.730 / -0.159 ns    -0.525 / +0.027 ns
#
# The extraction held 7% more signal and 28% more clock capacitance than the
# placement estimate of the same nets, so the wires take those factors on
# top of the corner's. Global routes already follow the detours, so layers
# take the corner's factor alone, and 0.6 of the platform's resistance: on
# long nets the extracted RC product was 0.64 of the estimate.

set scale(slow)        1.12
set scale(fast)        0.88
set scale(signal,slow) [expr {1.07 * 1.12}]
set scale(signal,fast) [expr {1.07 * 0.88}]
set scale(clock,slow)  [expr {1.28 * 1.12}]
set scale(clock,fast)  [expr {1.28 * 0.88}]

# ----------------------------------------------------------------------------
# Layers, for global-route estimates
# ----------------------------------------------------------------------------

set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach corner {slow fast} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 0.6}] \
      -capacitance [expr {$capacitance * $scale($corner)}]
  }
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}

# ----------------------------------------------------------------------------
# Wires, for placement estimates
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 \
    -capacitance [expr {1.73072E-04 * $scale(signal,$corner)}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 \
    -capacitance [expr {1.44812E-04 * $scale(clock,$corner)}]
}
