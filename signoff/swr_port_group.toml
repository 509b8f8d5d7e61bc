include = "signoff/swr_port_group.limits.toml"
design = "designs/swr_port_group.json"
patience = 2

[files]
synth = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/base/1_2_yosys.v"
odb = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/base/6_final.odb"
gds = "build/swr_port_group/results/ihp-sg13g2/swr_port_group/base/6_final.gds"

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
