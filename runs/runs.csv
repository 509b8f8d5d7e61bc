run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
swr_port_group_synth_1,swr_port_group,synth,,,,,,428263,"23,315 logic cells without buffers (4,778 flops, 330 clock gates), 2,637 buffers; RTL as first elaborated"
swr_port_group_place_1,swr_port_group,resize before timing repair,-8.361,-12100.68,,,,,"input buffer free list and receive port logic depth; repair stopped at -5.0 ns; RTL reworked"
swr_port_group_place_2,swr_port_group,global place,,,,,,,"708 open supply pins of port buffers, fixed by global_connect; halo check moved to detailed placement"
swr_port_group_synth_2,swr_port_group,synth,,,,,,464696,"26,412 logic cells without buffers (4,938 flops, 458 clock gates), 2,876 buffers"
swr_port_group_place_3,swr_port_group,detail place,-0.174,-4.833,,,,550580,"slow corner, functional, placement parasitics; 31,886 cells, 54.7% utilization, chains 2 x 2,469"
swr_top_synth_1,swr_top,synth,,,,,,373859,"35,945 cells with 1,962 buffers that the flow removes (33,983 logic cells, 1,376 flops); top's RTL as first elaborated, typical area"
swr_top_place_1,swr_top,detail place,-0.731,-2.96,,0.249,,,"DPL-0036 on 716 cells; L core with rows in the foot, density 0.60; provisional partition views"
swr_top_place_2,swr_top,global place,,,,,,,"GPL-0307 and GPL-0301 with regions; core made the left arm, channel rows removed after global placement"
swr_top_place_3,swr_top,global place,,,,,,,"GPL-0307 in routability mode, 34% of tiles overflowed in the spine; routability mode off"
swr_top_place_4,swr_top,detail place,-1.076,-126.252,,0.099,,,"partition timed by its budgets; regions dropped before legalisation; link budgets of the levels do not add up"
swr_top_place_5,swr_top,detail place,-0.041,-0.166,0.086,0.099,,373752,"views of the placed partition; 34,990 cells, 48.4% of the spine; hold at fast with ideal clocks"
swr_top_place_6,swr_top,detail place,-0.142,-0.727,,,,,"1 ns slew limit: 5,018 buffers from repair_design; reverted"
swr_top_place_7,swr_top,detail place,-0.062,-0.147,0.083,0.098,,373235,"rebuffer chains removed after setup repair; 34,895 cells, 48.3% of the spine; views of the placed partition"
swr_port_group_place_4,swr_port_group,detail place,-0.184,-12.349,,,,,"slow corner, functional; RTL and flow of commit 9f03a29 built from a clean clone as CI does; worst path write_index to a queue head of the input buffer"
swr_port_group_route_1,swr_port_group,cts,-0.004,-0.004,0.051,,,,"placement parasitics, both corners; test_mode net buffered with its case analysis lifted (87 buffers, 465 slew/cap/fanout misses to 0); 341 hold buffers; hold 0.158 slow, 0.051 fast"
swr_port_group_route_2,swr_port_group,global route,-0.016,-0.028,0.052,0,,,"adjustments 0.65/0.5/0.15; slow -0.149 before repair; 10 antenna diodes; 62% utilization with macros; detailed routing started"
swr_port_group_route_3,swr_port_group,final,-0.231,-2.755,0.019,0,0,658344,"extracted, slow alone -0.231 over 23 endpoints (queue offsets of g_port[0] input buffer); 8 router iterations and one antenna round, 73 min; 35,259 instances; GDS written"
swr_port_group_route_4,swr_port_group,signoff,-0.719,-56.27,0.007,0,0,658344,"sign-off slow with max RC (1.12 x C): 336 setup endpoints, recovery -0.041, output -0.084, 23 slew, 1 SRAM cap, 4 chain ports unbuffered; stopped at the deadline before drc, ir, gatesim, rtl and mutants"
swr_port_group_eco_1,swr_port_group,detail route,,,,,,,"repair on the routed database (-0.719 to +0.052 ns); detailed router stopped with DRT-1010 on 26 untouched nets with extended wire points"
swr_port_group_eco_2,swr_port_group,detail route,,,,0,307931,,"same, 1,831 wires dropped; the router rerouted every net over the kept wires; stopped after its first iteration"
swr_port_group_eco_3,swr_port_group,final,-0.396,-5.561,0.039,0,0,939693,"repair with route 3's parasitics on its global-route database, routed again (70 min); slow with 1.12 x C, fast hold from the fast view"
swr_top_route_1,swr_top,cts,-0.203,-2.278,0.053,,,,"H-tree by htree.tcl on routed partition views; taps within 4 ps slow, skew 0.444 ns slow and 0.348 ns fast after six slices a quarter and trimmed lines (0.791 ns with four); placement parasitics"
swr_top_route_1,swr_top,global route,,,,214440,,,"spine 302.40 um: 9,254 tiles overflowing after 25 extra passes, 1,862 nets across the spine's middle; stopped; spine resized to 521.64 um, die 8.08 mm2"
swr_top_route_2,swr_top,cts,-0.036,-0.074,0.055,,,,"spine 521.64 um; taps within 6 ps slow and 4 ps fast, insertion 3.205 ns, skew 0.446 ns slow and 0.380 ns fast; placement parasitics"
swr_top_route_2,swr_top,global route,-0.626,-8.85,0.050,0,,,"clock range Metal2-TopMetal2, 0.05 on Metal3 and none on Metal5; -0.042 before the antenna repair (2,300 diodes, 500 jumpers), -0.969 after it, -0.626 after a second repair; 560 partition output buffers; detailed route not run"
swr_port_group_eco_4,swr_port_group,signoff,-0.074,-0.353,,0,0,,"second repair round with scaled estimates and 0.3 ns margin, routed again (81 min); sign-off: 8 setup endpoints, 5 slew and 4 capacitance pins"
swr_top_route_3,swr_top,cts,-0.178,-11.781,0.065,,,,"final partition views; taps within 5 ps slow and 3 ps fast, insertion 3.235 ns slow and 1.904 ns fast, skew 0.451 ns slow and 0.410 ns fast; placement parasitics"
swr_top_route_3,swr_top,global route,-0.890,-34.448,0.037,0,,,"repair -0.300, antenna repair 820 violations, 449 jumpers, about 3,500 diodes, second repair with 0.3 ns margin -0.097 in its view; worst paths request to far arbiter lock; detailed route not finished (first pass about 2 h on 6 threads)"
swr_top_route_4,swr_top,cts,-0.048,,0.050,,,,"spine register on requests; placement parasitics; stopped before global route for the arbiter's wait on a stopped output"
swr_top_route_5,swr_top,global route,,,,0,,,"spine register and the wait for go; placement repair to 0.000 ns, 36,018 cells fill 30% of the spine; global route converged after three rounds of 30 extra passes, each of which dropped the spacing rule of one clk_spine net; the machine stopped in the repair after global route, no reports kept"
swr_port_group_eco_5,swr_port_group,signoff,0.059,0,0.044,0,0,665515,"whole flow from a clean build on eight threads, third round repairs the routed database (6 cells) and routes again along the kept global routes; sign-off: 26 checks pass, 3 slew and 1 capacitance pins open"
swr_top_route_6,swr_top,global route,,,-3.080,0,,,"views of the partition clock-tree database; 30 passes left 4 tiles overflowing, 100 allowed and converged at 31; hold -3.08 ns from 161 clock buffers 100 to 300 um from their loads; stopped in the antenna repair"
swr_top_route_7,swr_top,cts,-0.030,,0.051,,,,"final partition views; tree buffers moved to their loads; taps 7 ps slow and 4 ps fast, insertion 3.226 and 1.680 ns, skew 0.436 and 0.200 ns; placement parasitics"
swr_top_route_7,swr_top,global route,-0.258,,0.089,0,,,"converged in 12 passes; flow's repair ended at -4.79 ns after legalisation, grt_repair.tcl brought it to -0.258 ns"
swr_top_route_7,swr_top,signoff,-3.231,-772,0.047,0,186668,467290,"detailed router stopped after two passes (183,582 then 186,668 violations); GDS; sign-off 21 checks pass, DRC 24,991 markers, LVS 609 shorts, 348 antenna nets; flat func slow -3.186 ns"
swr_top_route_8,swr_top,cts,0.001,,,,,,"build A: arbiter bands at 0.40 and placement density 0.55; peak band utilization 61%, about 29 pins per 100 um2; scripts of 422e9dc"
swr_top_route_8,swr_top,cts,0.003,,,,,,"build B: bands at 0.32 and placement density 0.45; peak band utilization 50%, at most 25 pins per 100 um2; hold met"
swr_top_route_8,swr_top,detailed route,0.202,,0.079,0,33416,,"build B: global route 6 min with no overflow; slack and hold after grt_repair.tcl; detailed router 56,484, 34,189 and 33,416 violations after passes 0 to 2; machine stopped in pass 3; taken in 7007d8d"
swr_top_route_9,swr_top,global route,-0.334,,,0,,,"7007d8d on views of the placed partition; 1,072 nets across the spine's middle on Metal3 and 1,044 on Metal5 of 1,242 tracks each"
swr_top_route_9,swr_top,detailed route,,,,0,54793,,"first pass only, 30 min on six threads; stopped in the second pass"
swr_top_route_10,swr_top,cts,-0.307,,,,,,"split_crossings.tcl after placement (1,842 to 1,180 nets across the middle) and before the tree's repair; earlier attempts stopped on a reused net name, a split after the repair (-0.651 ns) and EST-0104 after global routing"
swr_top_route_10,swr_top,global route,-0.302,,,0,,,"727 nets across the middle on Metal3 and 758 on Metal5"
swr_top_route_10,swr_top,detailed route,,,,0,22785,,"three passes on seven threads (41,933, 22,666, 22,785); Metal2 9,046 of 15,030 report entries; taken in c7c80db"
swr_port_group_eco_6,swr_port_group,signoff,0.059,0,0.044,0,0,,"make -k signoff from a clean checkout of 7007d8d, stopped once by a stray kill and started again; same figures as swr_port_group_eco_5; sign-off run by hand after the command was stopped in the top's clock tree"
swr_top_route_11,swr_top,cts,-0.337,,,,,,"make -k signoff TOP_ROUTE_CORES=7 in a clean checkout of 8c18c60, partition stages kept from swr_port_group_eco_6; split_crossings copied 1,249 cells; placement parasitics"
swr_top_route_11,swr_top,global route,0.227,0,0.090,0,,,"after grt_repair.tcl; Metal2 43.7%, Metal3 38.5%, Metal5 25.2% of tracks"
swr_top_route_11,swr_top,detailed route,,,,0,1097,,"ten passes in 3 h 24 min on seven threads: 42,920, 22,784, 22,468, 5,415, 3,188, 2,430, 1,864, 1,660, 1,396, 1,097; 686 TopMetal1 shorts over the partitions on 13 link_running nets; 231 antenna nets"
swr_top_route_12,swr_top,global route,0.113,0,0.082,0,,,"one free site beside every cell; spine tiles over 30 pins per 100 um2 311 to 70; global-route demand +8%"
swr_top_route_12,swr_top,detailed route,,,,0,40197,,"pass 0 (run 11: 42,920); 23,630 at 80% of pass 1 (run 11: 23,240); stopped, padding not taken"
swr_top_route_13,swr_top,global route,0.201,0,0.093,0,,,"grt_partitions.tcl: TopMetal1 reduced 57.97% over the partitions; 3 nets keep a TopMetal1 guide over a partition (run 11: 15)"
swr_top_route_13,swr_top,detailed route,,,,0,41248,,"pass 0 only; TopMetal1 shorts 357 (run 11: 1,653); taken in ed862f3"
swr_top_route_11,swr_top,signoff,-2.535,-492.8,0.026,0,106,472140,"SIGNOFF FAIL, 22 passed; recovery -0.330 ns; DRC 106 markers over 6 rules, LVS 42 shorts, 231 antenna nets, 207 slew and 96 capacitance pins; mutants 25 of 30 on the RTL of 913a5b5; partition sign-off in the same command SIGNOFF OPEN, 28 passed"
swr_top_route_14,swr_top,clock tree,-0.187,-0.561,0.050,,,,"set_rc.tcl: estimates' wire capacitance x1.25 (x1.12 slow, x0.88 fast), slew and capacitance margins 10%, rebuffer chains kept after the tree (first try took them out: -3.655 ns, stopped)"
swr_top_route_14,swr_top,global route,0.041,0,0.070,0,,,"after grt_repair.tcl on the raised estimates; 43,581 cells (run 11: 40,877)"
swr_top_route_14,swr_top,detailed route,,,,0,3288,,"ten passes on seven threads in 6 h 15 min: 50,992 to 3,288 (run 11: 1,097)"
swr_port_group_eco_7,swr_port_group,detailed route,,,,0,0,,"RTL of df5c6f3, every stage again from synthesis; base route 11,781 to 0 violations in 1 h 06 min on 8 threads"
swr_port_group_eco_7,swr_port_group,eco round 1,0.105,,0.051,0,0,,"extracted before the round -1.348 ns setup, -0.016 ns hold; router 1 h 31 min"
swr_port_group_eco_7,swr_port_group,eco round 2,0.033,,0.051,0,0,,"extracted before the round -0.009 ns; router 1 h 02 min"
swr_port_group_eco_7,swr_port_group,eco round 3,0.102,,0.054,,,,"extracted before the round -0.223 ns setup; 27 cells new, resized or moved; router 11,659 to 0 in 1 h 03 min"
swr_port_group_eco_7,swr_port_group,signoff,0.163,0,0.044,0,0,662661,"layout checks pass, electrical open (5 capacitance pins, worst 316.3 fF); bench, coverage, gatesim and mutants (28 of 30) pass on the testbench of c4939e0 in a run of their own; the first run read the older testbench and failed credit"
swr_port_group_eco_7,swr_port_group,signoff,0.163,0,0.044,0,0,662661,"SIGNOFF OPEN, 28 passed, whole run on c4939e0; open electrical (5 capacitance pins, worst 316.3 fF)"
swr_top_route_14,swr_top,signoff slack and electrical,-0.913,-27.75,0.021,0,3288,,"--only slack,electrical; 48 slew and 36 capacitance pins at slow (run 11: -2.535 ns, 207 and 96)"
swr_top_eco_1,swr_top,eco repair,0.203,,0.052,,,,"trial on run 14: own extraction -0.913 ns, repair view +0.203 ns, 209 cells; incremental routing failed (GRT-0703, DRT-1010, 659,330 violations half way in pass 0), stopped"
swr_top_route_15,swr_top,global route,-0.441,,0.071,0,,,"flow of 5f8aa48 on the views of swr_port_group_eco_7 (RTL of df5c6f3); 43,480 cells; grt_repair.tcl won 6 ps"
swr_top_route_15,swr_top,detailed route,,,,0,6570,,"14 threads, bound at pass 9: 50,741, 30,097, 30,415, 13,002, 10,068, 8,339, 7,132, 6,570 after pass 7; running at the time of writing"
swr_top_eco_2,swr_top,eco detailed route,,,,,26763,,"trial on run 14: eco.tcl with every wire dropped, router on 8 threads bound at pass 3: 50,354, 27,603, 26,763 after pass 2; running at the time of writing"
swr_top_route_16,swr_top,global route,-0.089,-0.119,0.031,0,,,"ae99fa4, repeaters within 1,245 um at placement; trial on the partition's clock-tree views (RTL of df5c6f3); 43,740 cells"
swr_top_route_16,swr_top,detailed route,,,,0,30221,,"7 threads, bound at pass 2: 50,916, 30,392, 30,221"
swr_top_route_16,swr_top,eco repair,0.204,,-0.030,,,,"make top_eco on pass 2's database: extracted -0.711 ns (TNS -10.289), hold -0.030 unrepaired (RSZ-0064, 13 partition inputs); 219 cells"
swr_top_route_17,swr_top,global route,0.041,0.000,0.000,0,,,"experiment on run 16's tree: signals on Metal2 to TopMetal2; before grt_repair.tcl (run 16 at that point: -0.116)"
swr_top_route_17,swr_top,detailed route,,,,0,48170,,"7 threads, pass 0 only (run 16: 50,916); stopped in pass 1"
swr_port_group_eco_8,swr_port_group,eco round 3,0.102,,0.054,,,,"70048bb, capacitance margin 20% in the last round; extracted before the round -0.223 ns; 45 cells new, resized or moved; router 11,780 to 0 in 46 min"
swr_port_group_eco_8,swr_port_group,signoff,0.112,0,0.011,0,0,663038,"SIGNOFF OPEN, 27 passed, whole run with --record on 70048bb; open electrical (3 capacitance pins, worst 308.3 fF)"
swr_top_route_18,swr_top,global route,-0.244,-0.244,0.064,0,,,"6645ee6 (flow of 7a7a1e8) on the views of swr_port_group_eco_8; one endpoint (link_running[6] to bridge_rdata[6]); 43,772 cells; first route running at the time of writing"
swr_top_route_18,swr_top,detailed route,,,,0,50519,,"7 threads at the lowest priority, pass 0 (run 16: 50,916); still running"
swr_top_route_19,swr_top,global route,-0.057,-0.068,0.087,0,,,"experiment from run 18's global placement: repeaters every 900 um instead of 1,245; 44,324 cells; taken into the flow"
swr_port_group_eco_9,swr_port_group,eco round 3,0.102,,0.054,,,,"f132d4a, last round of run eco 8 again in a copy of its build folder on 3 threads; split_loads.tcl buffered 19 nets over 80% of their capacitance limit; router 11,745 to 0"
swr_port_group_eco_9,swr_port_group,signoff,0.155,0,0.011,0,0,663254,"SIGNOFF PASS, 28 passed, whole run with --record on 30d2faa; no pin over the capacitance limit (eco 8: 3)"
swr_top_route_20,swr_top,global route,-0.057,-0.068,0.087,0,,,"99ca27a on the views of swr_port_group_eco_8, repeated run 19; first route 52,716 / 31,488 / 29,993 on 12 threads"
swr_top_route_20,swr_top,eco,0.202,0,0.065,42,,,"extracted -0.811 (TNS -15.613); 469 cells new, resized or moved; global route stopped with GRT-0116 on 42 gcells, then taken by the router (da228d2)"
swr_top_route_20,swr_top,signoff,-7.254,-1224,,,15665,,"final route bound at pass 2 on the command line: 59,366 / 34,048 / 32,347; SIGNOFF FAIL; placed partition abstract in the layout (fixed in 16125e3)"
swr_top_route_21,swr_top,global route,0.110,0,0.086,0,,,"7242214 to 4fbca5f on the views of swr_port_group_eco_9; first start stopped with GRT-0229 after the antenna repair's jumpers, diodes alone since; first route 52,590 / 31,148 on 14 threads"
swr_top_route_21,swr_top,eco,0.136,0,0.065,43,,,"extracted -1.181 (TNS -18.100) after two passes; 518 cells new, resized or moved; 43 gcells over after the repair's global route"
swr_top_route_21,swr_top,final route,,,,,,,"bound at pass 3 on the command line: 60,516 / 32,227 / 32,440 / 23,802 half way through the fourth pass, then stopped for time; no GDS, no sign-off"
swr_top_route_21,swr_top,final route (second start),,,,,,,"flow bound of ten passes, 14 threads: 60,516 / 32,227 / 32,440 / 15,116 / 11,073 / 9,140 / 8,404 / 7,521 / 6,935 after nine passes (26 to 84 minutes each); pass 9 lost when the machine stopped, no database"
swr_top_via_columns_2,swr_top,first route (study),,,,,28983,,"two passes on run 21's repaired database with Metal1 to TopMetal1 via stacks of two columns, 6 threads: 57,627 / 28,983 against 60,516 / 32,227 with five; adopted in f02aed8"
swr_top_route_21,swr_top,signoff,-5.650,-1137,0.038,,1328,565783,"final route bound at pass 5 on the command line: 60,516 / 32,227 / 32,440 / 15,116 / 11,073 / 9,140 in 4 h 38 min on 14 threads; SIGNOFF OPEN, 23 passed; routing 8,677, LVS 205 shorts"
swr_top_route_22,swr_top,global route,-0.050,-0.215,0.079,0,,,"9c52d71: spine 714.42 um (die 8.56 mm2), Metal3 and Metal5 held back 20% and 15%, two-column via stacks; first route 34,188 / 17,739 on 14 threads"
swr_top_route_22,swr_top,eco,0.081,0,0.050,,,,"68ffafa; extracted -0.702 (TNS -8.916) after two passes; 618 cells new, resized or moved"
swr_top_route_22,swr_top,final route,,,,,,,"68ffafa; bound at pass 5 on the command line, 14 threads: 41,250 / 18,315 / 17,226 / 5,868 / 4,090 / 3,556 in 2 h 58 min; GDS at 11:12"
swr_top_route_22,swr_top,signoff (partial),-0.149,-0.382,0.057,,,,"--only slack,electrical on the GDS: 3 of 3,779 endpoints miss setup at slow, 8 slew pins over (worst 2.564 ns), no capacitance pin over; whole sign-off not yet run"
swr_top_trial_metal2,swr_top,global route,-0.600,-58.010,0.005,0,,,"89a0daa with 65% of Metal2 held back, on the partition views after its tree; timing not comparable with run 22's; grt_repair.tcl stopped with GRT-0228"
swr_top_trial_metal2,swr_top,first route,,,,,10255,,"two passes on 8 threads, 31,983 / 10,255 (run 22: 34,188 / 17,739); Metal2 4,542 (run 22: 11,618); on the GRT stage's database"
swr_top_trial_metal2,swr_top,grt_repair,-0.070,-0.085,-0.019,0,,,"grt_repair.tcl with a full global route in its own session first: ran through; adopted in 0721efb"
swr_port_group_eco_10,swr_port_group,signoff,0.155,0,0.011,,0,663254,"89a0daa from an empty build folder, 10 threads, 2 h 17 min to the views; SIGNOFF PASS, 28 passed, figures equal to eco 9"
swr_top_route_23,swr_top,global route,-1.177,-2.296,0.078,0,,,"0721efb: 65% of Metal2 held back; after grt_repair.tcl with its full global route (-11.545 ns at the end of the global route stage)"
swr_top_route_23,swr_top,first route,,,,,9576,,"0721efb; two passes on 14 threads: 28,491 / 9,576 (run 22: 34,188 / 17,739) in 15.8 min"
swr_top_route_23,swr_top,eco,-0.200,-0.248,0.051,,,,"0721efb; extracted -1.699 (TNS -16.585); 637 cells new, resized or moved; stops at g_plane[1].u_plane/path_stop[6]"
swr_top_route_23,swr_top,final route,,,,,1225,,"0721efb; bound at pass 5 on the command line, 14 threads: 37,672 / 12,394 / 11,967 / 2,868 / 1,506 / 1,225 in 1 h 07 min (run 22: 3,556 in 2 h 58 min); GDS at 16:15"
swr_top_route_23,swr_top,signoff,-1.626,-3.629,0.053,,214,613028,"whole signoff run --record on the GDS of 0721efb: SIGNOFF OPEN, 23 passed; open: slack (19 of 3,779 endpoints), electrical (10 slew, 4 capacitance pins), routing 1,123, antenna 251 nets, LVS 49 shorts, DRC 214, mutants (tool: row)"
swr_top_route_24,swr_top,eco,-0.200,-0.200,0.051,,,,"90d2125: drive_loads.tcl buffered 6 nets at their drivers on run 23's first route (extracted -1.699); final route started 16:48 without a bound, 12 threads; not ended at this record"
swr_top_trial_detours,swr_top,global route,,,,0,,,"7df404a RTL, views of the placed partition, separate build folder: 261 nets routed more than 100 um beyond their pins (248 on a second global route); Metal4 held back 5% instead of 20%: 88, wire 6.031 m instead of 6.149 m"
swr_port_group_eco_11,swr_port_group,signoff,0.053,,0.020,,0,662733,"RTL of 5dd0ca9, empty build folder, ten threads, 3 h 23 min to the views beside a top trial: whole signoff run --record: SIGNOFF PASS, 28 passed; mutants 27 of 30"
swr_top_route_25,swr_top,global route,-0.202,-0.202,0.083,0,,,"ba80dbb (5% of Metal4 held back), RTL 5dd0ca9, views of eco 11: end of the global route stage -0.181, after grt_repair.tcl -0.202; 94 nets more than 100 um beyond their pins"
swr_top_route_25,swr_top,first route,,,,,10750,,"two passes on 14 threads: 27,720 / 10,750 (run 23: 28,491 / 9,576) in 19.4 min"
swr_top_route_25,swr_top,eco,0.169,0.000,0.051,,,,"extracted -0.484 (TNS -4.004; run 23 -1.699); repair_design 466 buffers in 410 nets, drive_loads.tcl 2 nets; 519 cells new, resized or moved"
swr_top_route_25,swr_top,final route,,,,,125,,"the flow's bound (pass 9), 14 threads, again from the repaired database after the first was ended in its fifth pass: 34,356 / 12,704 / 11,767 / 2,150 / 700 / 475 / 346 / 259 / 170 / 125 in 1 h 27 min (run 23: 1,225 after six)"
swr_top_route_25,swr_top,signoff,-0.230,-0.659,0.045,,12,608822,"whole signoff run --record on the bounded route: SIGNOFF FAIL, 22 passed; crossings failed on a flop name in the configuration (mended in 23e6026); routing 118, DRC 12, LVS 10 shorts, antenna 239 nets, 2 slew pins on test_mode; mutants 25 of 30"
swr_top_trial_route_end,swr_top,detailed route,,,,,117,,"bounded route of run 25 carried on without a bound: 239 / 239 / 239 / 127 / 123 / 117 / 117 / 117, stopped; flow/swr_top/studies/route_end.tcl"
swr_top_route_25,swr_top,antenna rounds,-0.145,-0.463,,,384,,"make top_route_antenna with two rounds of ten passes on the bounded route: 457 then 11 diodes, router 205 then 384; --only sign-off: antenna none, routing 174, LVS 18 shorts, 6 slew pins; not the flow's default"
swr_port_group_eco_12,swr_port_group,eco3,0.076,,0.051,,0,,"flow of 32138f5 (block diodes), RTL of 5dd0ca9, empty build folder, ten threads, 3 h 47 min to the views; 1,131 block diodes and 245 of the routers' antenna repair; each round's route ends with no violation"
swr_port_group_eco_12,swr_port_group,signoff,-0.022,-0.022,0.019,,0,668710,"whole signoff run --record: SIGNOFF FAIL, 27 passed, slack failed on 1 of 10,529 endpoints (clock gating check of g_port[0] queue 13); mutants 28 of 30; make checks_antenna_group: no gate over the ratio"
swr_port_group_compare_358271d,swr_port_group,detailed route,,,,,,,"flow of 358271d (no block diodes) to its first detailed route on four threads beside eco 12: scripts/check_antenna_gds.py finds 2 gates at 235.0 on Metal3 inside the SRAM of port 2; eco 12's first detailed route: none"
swr_port_group_eco_13,swr_port_group,eco3,0.076,,0.051,,0,,"eco_route.tcl: changed nets judged by their incremental global routes, setup repair without pin swaps; run eco 12's build folder, eight threads, last round only (repair, detailed route 51 min 49 s, fill, GDS, views); 38 + 5 + 4 buffers, 5 hold buffers, 2 block diodes, 54 cells new, resized or moved"
swr_port_group_eco_13,swr_port_group,signoff,0.127,0,0.032,,0,668890,"whole signoff run --record -j 3: SIGNOFF PASS, 28 passed; mutants 28 of 30; make checks_antenna_group: PASS, no gate over 220, two at 200.8 on Metal3 inside port 0's SRAM; scan shift and four-state run pass"
swr_top_route_26,swr_top,global route,-0.083,-0.083,0.069,0,,,"RTL 5dd0ca9, flow of ba80dbb, views of eco 12 (build/swr_top_views_eco12): end of the global route stage +0.024, after grt_repair.tcl -0.083; antenna repair 425 nets, 1,139 diodes"
swr_top_route_26,swr_top,first route,,,,,11010,,"two passes on 14 threads beside the partition's last round: 28,745 / 11,010 (run 25: 27,720 / 10,750) in 37 min"
swr_top_route_26,swr_top,eco,-0.022,,0.055,,,,"extracted -0.373 (run 25 -0.484); repair_design 485 buffers in 410 nets; own view -0.022 on 3 endpoints (u_registers/bridge_rdata[1]), run 25 +0.169; 530 cells new, resized or moved; eco.tcl's new antenna repair: 271 nets on the first route's wires, 514 diodes"
swr_top_route_26,swr_top,final route,,,,,759,,"flow bound of ten passes, 14 threads, beside the partition's sign-off until 11:53: 36,209 / 14,360 / 13,130 / 2,596 / 1,200 / 958 / 859 / 835 / 759 after nine (run 25: 170); 782 of 958 after the sixth in 150 x 100 um of plane 0 at 75% cells; tenth pass stopped at 90% (682 counted) at 14:33; no GDS or sign-off"
