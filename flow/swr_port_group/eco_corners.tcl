# Extracted parasitics at each corner

# Read a nominal SPEF at each corner. The slow corner takes 1.12 times its capacitance and the fast corner 0.88,
# which are the maximum and minimum RC corners of the sign-off timer.
proc read_corner_parasitics { nominal } {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $nominal]_$corner.spef
    set in [open $nominal]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[string match "*C_UNIT 1 PF" $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
  }
}

# Scale the platform's wire capacitance the same way for the estimates of nets that the repair changes
proc scale_corner_rc { } {
  set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $setrc] "\n"]
  close $setrc
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind capacitance]} {
        continue
      }
      set scaled [regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance [expr {$capacitance * $scale}]"]
      eval $scaled -corner $corner
    }
  }
  puts "Wire capacitance scaled by 1.12 at slow and 0.88 at fast"
}
