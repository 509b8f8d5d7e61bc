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
