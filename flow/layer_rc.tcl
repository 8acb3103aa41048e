# Wire values for estimates, one set for each corner, correlated to sign-off's extraction
# The platform's values (pF/um, kohm/um) fit its own extraction rules, which lie near the kit's
# nominal calibre rules. Resistance is scaled by the ratio of the kit's max (slow) or min (fast)
# calibre rules to the platform's rules at minimum width. Capacitance is scaled by the ratio of
# the total extracted capacitance of the route-5 layout: 1.009 with the max rules, 0.803 with the
# min rules. Cuts take the kit's nominal technology LEF, as sign-off's extraction does.
set layer_values {
  li1  1.499e-04   7.176e-02  1.335 0.750
  met1 1.72375e-04 8.929e-04  1.381 0.777
  met2 1.36233e-04 8.929e-04  1.363 0.767
  met3 2.14962e-04 1.567e-04  1.397 0.764
  met4 1.48128e-04 1.567e-04  1.382 0.755
  met5 1.54087e-04 1.781e-05  1.316 0.782
}
set capacitance_scale(slow) 1.009
set capacitance_scale(fast) 0.803
set cut_resistance {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# A session with one corner alone names it in layer_rc_corners
if {![info exists layer_rc_corners]} {
  set layer_rc_corners {slow fast}
}
foreach corner $layer_rc_corners {
  foreach {layer capacitance resistance slow_ratio fast_ratio} $layer_values {
    set ratio [expr {$corner eq "slow" ? $slow_ratio : $fast_ratio}]
    set_layer_rc -corner $corner -layer $layer \
      -capacitance [expr {$capacitance * $capacitance_scale($corner)}] \
      -resistance [expr {$resistance * $ratio}]
  }
  foreach {via resistance} $cut_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer met1
  set_wire_rc -corner $corner -clock -layer met3
}
