# Before the final report

# The L outline is held by obstructions over the notch on every layer, which OpenROAD marks as its own. The flow
# deletes every obstruction before it writes the final DEF and stops at these, so they are marked as ordinary
# obstructions first. The final database keeps them.
set block [ord::get_db_block]
set outline 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr outline
  }
}
puts "Obstructions of the outline released for the final DEF: $outline"
