# Wire parasitics of the estimates

# Raise the platform's wire capacitance at each corner. Extracted, the routed top had 1.22 times the placement
# estimate's wire capacitance over all nets, and 1.25 to 1.30 times on nets of 20 to 200 fF (run swr_top_route_11).
# The sign-off timer then takes 1.12 times the extracted capacitance at slow and 0.88 times at fast.
# The platform's resistance stays, although the extracted resistance of nets over 200 ohm was 0.7 times the
# estimate's, because that errs on the slow side.
set wire_scale 1.25
set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $setrc] "\n"]
close $setrc
foreach {corner corner_scale} {slow 1.12 fast 0.88} {
  foreach line $platform_rc {
    if {[regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind capacitance]} {
      set capacitance [expr {$capacitance * $wire_scale * $corner_scale}]
      eval [regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance $capacitance"] -corner $corner
    } elseif {[regexp {^set_layer_rc -via } $line]} {
      eval $line -corner $corner
    }
  }

  # Take the via resistance of the sign-off extraction, ten times the platform's
  foreach {via resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
    set_layer_rc -via $via -resistance $resistance -corner $corner
  }
}
puts "Wire capacitance 1.25 times the platform's, then 1.12 at slow and 0.88 at fast"
