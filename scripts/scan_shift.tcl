# Netlist of a placed or routed database

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
