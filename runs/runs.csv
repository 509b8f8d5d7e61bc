run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
swr_port_group_synth_1,swr_port_group,synth,,,,,,428263,"23,315 logic cells without buffers (4,778 flops, 330 clock gates), 2,637 buffers; RTL as first elaborated"
swr_port_group_place_1,swr_port_group,resize before timing repair,-8.361,-12100.68,,,,,"input buffer free list and receive port logic depth; repair stopped at -5.0 ns; RTL reworked"
swr_port_group_place_2,swr_port_group,global place,,,,,,,"708 open supply pins of port buffers, fixed by global_connect; halo check moved to detailed placement"
swr_port_group_synth_2,swr_port_group,synth,,,,,,464696,"26,412 logic cells without buffers (4,938 flops, 458 clock gates), 2,876 buffers"
swr_port_group_place_3,swr_port_group,detail place,-0.174,-4.833,,,,550580,"slow corner, functional, placement parasitics; 31,886 cells, 54.7% utilization, chains 2 x 2,469"
