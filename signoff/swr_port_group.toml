include = "signoff/swr_port_group.limits.toml"
design = "designs/swr_port_group.json"
patience = 2

[files]
synth = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/base/1_2_yosys.v"
odb = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/eco3/6_final.odb"
gds = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/eco3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swr_port_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swr_port_group.shift.sdc"]

# Port budgets of the partition, derived in doc/floorplan.rst

# Link side, through the top's edge strip to its pins
[[timing.port]]
name = ["rx_*", "tx_*", "link_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Requests into the arbiters and characters into the planes
[[timing.port]]
name = ["req_*", "fwd_data*", "fwd_valid*", "fwd_plane*"]
output_ns = [0.0, 5.5]

# Stops, table responses and counter pulses into the top's registers
[[timing.port]]
name = ["out_stop*", "rt_ack", "rt_rdata*", "rt_ready", "stat_*"]
output_ns = [0.0, 4.5]

# Grants, stops, characters, table requests and configuration from the top's registers
[[timing.port]]
name = ["grant_*", "fwd_stop*", "out_data*", "out_valid*", "rt_valid", "rt_write", "rt_address*", "rt_wdata*", "cfg_*", "rst_n", "test_mode", "scan_en"]
input_ns = [0.0, 3.5]

# Chain ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]

# Chain ports in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Drivers and loads of the top level
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan chains are stitched in layout, and test mode serves only scan shift
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and test_mode only opens the clock gates and bypasses the reset synchronisers for shift"
