swr_top route 15: the top on the partition of the frozen RTL
============================================================

This run is `make top_grt_repair` and then `make top_final TOP_ROUTE_CORES=14` in the clean checkout whose build
folder holds run `swr_port_group_eco_7`, at commit 5f8aa48 (the top's flow of 2e76f19, the same as run 14's), on
that run's views: the partition of the RTL of df5c6f3, 0.48 um narrower than the one of run 14. Every top stage
ran again from synthesis, on six threads up to global routing.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Slow corner after the tree's repair
     - -0.187 ns
     - -0.223 ns
   * - Slow corner after the global route's own repair
     -
     - -0.447 ns
   * - Slow corner after `grt_repair.tcl`, global-route estimate
     - +0.041 ns
     - -0.441 ns
   * - Hold at fast, same estimate
     - +0.070 ns
     - +0.071 ns
   * - Cells after `grt_repair.tcl`
     - 43,581
     - 43,480
   * - Global-route overflow
     - 0
     - 0

Synthesis to the end of `grt_repair.tcl` took 44 minutes (16:24 to 17:08). The repair after global routing won
back only 6 ps here, where it won 0.23 ns in run 14. Read afterwards on `5_1_grt.odb` (global-route estimate,
`set_rc.tcl`, slow), the two worst paths start at die-edge inputs: `link_running[6]` and `link_running[12]`
arrive through their input buffers at 6.4 ns (3.75 ns of input delay after the clock's 2.49 ns), and one sg13g2_buf_16 then drives 581 to 644 fF of wire to a
single sg13g2_a22oi_1 or a221oi_1 in `u_registers`, which takes 2.1 to 2.4 ns with the wire's resistance
(-0.447 and -0.245 ns, into `bridge_rdata`). Sizing can't shorten that wire: it needs repeaters along it. The
next path of the partitions' outputs (`u_group2/out_stop[0]` to `path_stop[7]`) meets with +0.135 ns.

Detailed route
--------------

Fourteen threads, bound at pass 9, started at 17:10:

.. code-block:: text

   pass       0       1       2       3       4       5      6      7
   violations 50,741  30,097  30,415  13,002  10,068  8,339  7,132  6,570
   minutes    25      16      17      35      35      40     30     26

The router was in its ninth pass when this record was written, with more violations at each pass than run 14 had
(8,407, 6,856, 6,012 and 5,529 after passes 4 to 7). Its later passes keep a few threads busy only (load
about 6 to 8 on 14 threads), so 14 threads take its fourth pass about as long as seven did in run 14. Its GDS and
sign-off are not in this record.
