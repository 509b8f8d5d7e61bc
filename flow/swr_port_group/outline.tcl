# Partition outline

# Size the die from the synthesized cells and SRAMs
set lefs [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set lef_args [concat {*}[lmap lef $lefs { list --lef $lef }]]
set outline [exec $::env(PYTHON_EXE) $::env(FLOORPLAN_SCRIPT) \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v {*}$lef_args \
  --utilization $::env(CORE_UTILIZATION_TARGET) --halo $::env(MACRO_HALO_UM) \
  --report $::env(REPORTS_DIR)/2_outline.rpt 2>@ stdout]

# Hand the outline to the floorplan step
foreach line [split $outline "\n"] {
  if {[regexp {^(DIE_AREA|CORE_AREA) (.*)$} $line -> name box]} {
    set ::env($name) $box
  }
}
if {![info exists ::env(DIE_AREA)] || ![info exists ::env(CORE_AREA)]} {
  error "outline.tcl: floorplan.py gave no outline"
}
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
