# Rebuffer chains

# Take out the strings of single-load rebuffers that setup repair leaves on some paths, joining each one's loads to
# its input net. A string of 20 to 40 of them can hold a path several nanoseconds long.
set block [ord::get_db_block]
proc is_rebuffer {inst} {
  return [string match "rebuffer*" [lindex [split [$inst getName] /] end]]
}
set chained {}
foreach inst [$block getInsts] {
  if {![is_rebuffer $inst]} continue
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set feeds_one [expr {[llength $loads] == 1 && [is_rebuffer [[lindex $loads 0] getInst]]}]
  set fed_by_one [expr {[llength $drivers] == 1 && [is_rebuffer [[lindex $drivers 0] getInst]]}]
  if {($feeds_one || $fed_by_one) && ![llength [$output getBTerms]]} {
    lappend chained $inst
  }
}
foreach inst $chained {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Removed [llength $chained] chained rebuffers"
