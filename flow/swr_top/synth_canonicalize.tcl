# Black-boxed partitions

# Drop the parameters of the partition instances. The front end turns a generate loop variable of the black-boxed
# module into an instance parameter, which the layout tools' netlist reader refuses. The partition has no real one.
set dumped [tee -q -s result.string dump t:swr_port_group]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  puts "Dropping parameter $name of the partition instances"
  setparam -unset $name t:swr_port_group
}
