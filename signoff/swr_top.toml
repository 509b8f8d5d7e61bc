include = "signoff/swr_top.limits.toml"
design = "design.json"
patience = 4

[vars]
views = "build/swr_port_group/views"
partition = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/eco3"

[files]
synth = "build/swr_top/results/ihp-sg13g2/swr_top/base/1_2_yosys.v"
odb = "build/swr_top/results/ihp-sg13g2/swr_top/eco/6_final.odb"
gds = "build/swr_top/results/ihp-sg13g2/swr_top/eco/6_final.gds"

# Kit SRAMs inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened port group partition
[[macro]]
name = "swr_port_group"
lef = "$views/swr_port_group.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/swr_port_group_slow.lib", typical = "$views/swr_port_group_typ.lib", fast = "$views/swr_port_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/swr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swr_top.shift.sdc"]

# Scan chains are stitched in layout, and test mode serves only scan shift
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and test_mode only opens the clock gates and bypasses the reset synchronisers for shift"

# Chain ports, which the locked limits leave out
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Link and bus ports in scan shift, at the budgets of functional mode
[[timing.port]]
name = ["rx_*", "tx_*", "link_*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Bus bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request_n", "u_registers.bridge_acknowledge_n", "u_core_reset_told.data_out"]
reason = "request and acknowledge levels of the bus bridge, and the bus side's settled view of a core reset, each through a two-flop swr_synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_index", "u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_write"]
reason = "held on the hclk side from the request until the acknowledge, and read by the core side only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bridge_rdata"]
reason = "held on the core side from the acknowledge until the next request, and read by the hclk side only once the synchronised acknowledge has risen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "rst_n is released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_bus_reset.second_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "each side of the bridge is cleared by the other side's synchronised reset, through a synchroniser of its own"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn on an HCLK edge, so it resets the hclk side of the bridge directly and its release is timed as a bus input at 8 ns; only its synchronised copy reaches the clk side"

# An AHB-Lite slave tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) by htrans[1] alone, and this one treats
# SEQ as NONSEQ (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and SEQ is served as NONSEQ"
