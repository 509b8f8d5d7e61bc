# Setup repair at placement

# Repeaters on long wires first. repair_design bounds no wire length unless asked, and one sg13g2_buf_16 at a
# die-edge input drove 581 to 644 fF of wire to a single gate of u_registers, 2.1 to 2.4 ns, which sizing could not
# shorten (run swr_top_route_15). The bound is the resizer's own length of least delay between repeaters at the
# slow corner (about 1,250 um on this flow's wire parasitics), so no wire ends longer than a repeater would make it.
estimate_parasitics -placement
set max_wire_length [format %.0f [sta::distance_sta_ui [rsz::find_max_wire_length]]]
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
