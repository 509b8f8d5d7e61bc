# Before global routing

source [file join [file dirname [info script]] grt_settings.tcl]

# An antenna diode beside each SRAM pin, each gate that an SRAM drives and each input of the partition, which is a
# hardened block at the top (flow/antenna/block_diodes.tcl). Nets that an earlier round moved get theirs here too.
source [file join [file dirname [info script]] .. antenna block_diodes.tcl]

# Legalisation can move a diode out of its gate's reach: give that gate another, three times at most.
set rounds 0
while {[block_diodes::insert -halo $::env(MACRO_HALO_UM) -ports 1] > 0} {
  detailed_placement
  if {[incr rounds] == 3} {
    break
  }
}
check_placement -verbose
global_connect
