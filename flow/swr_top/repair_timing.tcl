# Setup repair at placement

# Repeaters on long wires first. repair_design bounds no wire length unless asked, and one sg13g2_buf_16 at a
# die-edge input drove 581 to 644 fF of wire to a single gate of u_registers, 2.1 to 2.4 ns, which sizing could not
# shorten (run swr_top_route_15). At the resizer's own length of least delay (1,245 um) the repeaters it places
# from the load back left 1,415 um of wire at the driver after legalisation and global routing, 1.62 ns at slow,
# and the top read -0.244 ns at global route (run swr_top_route_18). At 900 um it read -0.057 ns, for 552 more
# cells (runs/swr_top_route_18.rst). The wires' resistance here, about 2 ohm per um on Metal2 to Metal5, makes the
# shorter segment pay.
estimate_parasitics -placement
set max_wire_length 900
puts "Maximum wire length $max_wire_length um"
repair_design -max_wire_length $max_wire_length -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup on placement parasitics before legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Take out the rebuffer chains that the repair strings on some paths, then repair again without new buffers
source $::env(TOP_FLOW)/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
report_worst_slack -max
report_tns
