swr_top route 16: repeaters on long wires, on the partition's clock-tree views
==============================================================================

This run is `make top_grt_repair TOP_VIEWS=build/swr_top/partition_cts_views` and then `make top_route` with
`TOP_ROUTE_LAST_PASS=2 TOP_ROUTE_CORES=7`, in a checkout of commit ae99fa4 with an empty build folder. It is a
trial of the top's flow while the partition is built again: its partition views are those of the partition's
own clock-tree database (`make top_partition_cts_views`, RTL of df5c6f3), not of the routed partition, so its
figures compare with run `swr_top_route_15` only as far as the top's own paths go. The partition's flow ran beside
it on eight threads.

Why
---

At global route, the two worst paths of run 15 started at die-edge inputs (`link_running[6]` and `[12]`), where
one sg13g2_buf_16 drove 581 to 644 fF of wire to a single gate of `u_registers` in 2.1 to 2.4 ns. `repair_design`
bounds no wire length unless it is given one (its Tcl passes 0 without `-max_wire_length`), so long two-pin wires
got no repeater. On the placed database (`rsz::find_max_wire_length`) the resizer's own length of least delay
between repeaters is 1,245 um, and 1,171 nets spanned more than 800 um before the repair.

Change
------

`flow/swr_top/repair_timing.tcl` (the hook after placement's repair_design) runs `repair_design -max_wire_length`
with that length and the flow's slew and capacitance margins before the setup repair. It found 222 long wires and
inserted 245 buffers in 231 nets.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (routed partition views)
     - Run 16 (clock-tree partition views)
   * - Slow corner after placement's repair, placement estimate
     -
     - 0.000 ns (met)
   * - Slow corner after the tree's repair
     - -0.223 ns
     - -0.254 ns
   * - Slow corner after the flow's global-route repair
     - -0.447 ns
     - -0.116 ns
   * - Slow corner after `grt_repair.tcl`, global-route estimate
     - -0.441 ns
     - -0.089 ns (TNS -0.119 ns)
   * - Hold at fast, same estimate
     - +0.071 ns
     - +0.031 ns
   * - Cells after `grt_repair.tcl`
     - 43,480
     - 43,740
   * - Global-route overflow
     - 0
     - 0

Metal2 to Metal5 carry 42.9%, 38.3%, 33.0% and 25.5% of their tracks. Two endpoints fail at global route, both
`bridge_rdata` registers of `u_registers` behind `link_running[6]` and `[8]`. On the worst path the repeaters
stand 136 um and 1,415 um apart (`input146` at the die edge, `u_registers/wire5100` beside it, `wire5412` 1,270 um
up): the second wire carries 568 fF on the global-route estimate and takes 1.62 ns at slow. The resizer places its
repeaters from the load back, so the last one lands next to the input buffer. The wires' resistance (about 2 ohm
per um on Metal2 to Metal5 in the platform's values) makes 1,245 um a long segment for this design.

Detailed route
--------------

Seven threads, bound at pass 2, beside the partition's flow on eight:

.. code-block:: text

   pass 0   50,916 violations   36 min   (run 15: 50,741)

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   Metal Spacing     5119    485    667   1477       338        11
   Short             8528  12564   2109  10540       434        74

The horizontal layers Metal3 and Metal5, which carry the spine's buses, hold 23,104 of the 33,000 shorts.

.. code-block:: text

   pass 1   30,392 violations   27 min   (run 15: 30,097)
   pass 2   30,221 violations   21 min   (run 15: 30,415)

The repeaters leave the router's first passes where run 15's were.

Repair on the short route's extraction
--------------------------------------

`make top_eco` (same views and settings) ran `flow/swr_top/eco.tcl` on the database of pass 2, its first run as
a make target. It took 7 minutes. The extraction of a route with 30,221 violations stands in for the final one
here: every net has its wires, some of them shorted or detoured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate (`grt_repair.tcl`)
     - Extracted, before the repair
     - After the repair, in its own view
   * - Slow corner, setup
     - -0.089 ns
     - -0.711 ns (TNS -10.289 ns, 307 endpoints)
     - +0.204 ns
   * - Fast corner, hold
     - +0.031 ns
     - -0.030 ns (13 endpoints, TNS -0.089 ns)
     - -0.030 ns

The repair found 87 long wires over 1,245 um and inserted 149 buffers in 143 nets, then 42 buffers and 32
resized cells for setup; 219 cells are new, resized or moved and 437 nets touched. Three pins stay up to 20 fF
over the capacitance limit in the repair's own view. Hold was not repaired (RSZ-0064): the 13 endpoints are
partition inputs behind die-edge inputs, the worst `u_group0/tx_ready[1]`, and the repair inserted no buffer.
These views carry the partition's clock-tree latency, which the routed partition's views replace, so the hold
figure is not yet the final one. Run 14, routed for ten passes, went from +0.041 ns at global route to -0.913 ns
extracted; this short route goes from -0.089 to -0.711 ns.

The stage's own detailed route (`make top_eco_final`) was not run: it routes the whole top again, and the
partition's flow held the other threads.
