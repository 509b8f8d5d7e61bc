swr_top route 18: the top on the partition views of run eco 8
=============================================================

This run is `nice make top_final TOP_ROUTE_CORES=7` in the build folder of run `swr_port_group_eco_8`, at commit
6645ee6 (the flow of 7a7a1e8: repeaters within 1,245 um at placement, first detailed route bound at pass 2, final
results in the variant `eco`), on that run's routed partition views (RTL of df5c6f3). It started from the
floorplan, since the partition's abstract replaced the clock-tree views of run `swr_top_route_16` in the same
folder; synthesis was kept. It ran beside the partition's sign-off.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16 (clock-tree views)
     - Run 18
   * - Long wires given repeaters at placement
     -
     - 222 (245 buffers)
     - 221 (243 buffers)
   * - Slow corner after the tree's repair
     - -0.223 ns
     - -0.254 ns
     - -0.306 ns
   * - Slow corner after the flow's global-route repair
     - -0.447 ns
     - -0.116 ns
     - -0.259 ns
   * - Slow corner after `grt_repair.tcl`, global-route estimate
     - -0.441 ns
     - -0.089 ns
     - -0.244 ns (one endpoint)
   * - Hold at fast, same estimate
     - +0.071 ns
     - +0.031 ns
     - +0.064 ns
   * - Cells
     - 43,480
     - 43,740
     - 43,772
   * - Global-route overflow
     - 0
     - 0
     - 0

Floorplan to the end of `grt_repair.tcl` took 40 minutes (02:28 to 03:08). Metal2 to Metal5 carry 43.0%, 38.5%,
33.0% and 25.8% of their tracks.

The one failing endpoint is the path of run 16: `link_running[6]` to `u_registers/bridge_rdata[6]`, where the
repeater `u_registers/wire5105` beside the die-edge input drives 568 fF over about 1,415 um to `wire5413` in
1.62 ns. The capture clock of `u_registers` comes 0.14 ns earlier than in run 16 (2.096 against 2.235 ns), so the
same path fails by 0.244 ns instead of 0.089. A bound below 1,245 um (the resizer's figure of least delay, which
its own warning says not to go under) or a repeater placed at the segment's middle is the next step; the
resizer places its repeaters from the load back, which leaves the longest segment at the driver.

The first detailed route (bound at pass 2, seven threads, at the lowest priority) started at 03:08 and left
50,519 violations after its first pass (run 16: 50,916).

Run 19: repeaters every 900 um
------------------------------

From run 18's global placement (`3_3_place_gp.odb`), in a work folder of its own, the stages to the end of
`grt_repair.tcl` ran again on six threads with the placement hook's bound set to 900 um instead of 1,245 um,
beside run 18's router. Everything else is run 18's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (1,245 um)
     - Run 19 (900 um)
   * - Long wires given repeaters at placement
     - 221 (243 buffers)
     - 601 (686 buffers in 620 nets)
   * - Slow corner after the tree's repair
     - -0.306 ns
     - -0.285 ns
   * - Slow corner after the flow's global-route repair
     - -0.259 ns
     - -0.018 ns
   * - Slow corner after `grt_repair.tcl`
     - -0.244 ns (one endpoint)
     - -0.057 ns (two endpoints, TNS -0.068 ns)
   * - Hold at fast
     - +0.064 ns
     - +0.087 ns
   * - Cells
     - 43,772
     - 44,324
   * - Metal2 to Metal5 demand
     - 102,231, 222,964, 133,607, 156,278
     - 101,897, 222,740, 133,887, 155,315

The worst endpoint is now `g_arbiter[7].u_arbiter/lock_valid` (-0.057 ns); `bridge_rdata[6]` behind
`link_running[6]` fails by 0.011 ns. The bound of 900 um goes into the flow (placement and `eco.tcl`); the layers'
demand does not change. The resizer warns (RSZ-0065) that a bound below its own 1,245 um increases wire delays,
which its model of evenly spaced repeaters gives; the segments that it leaves at the driver are longer than the
bound.

