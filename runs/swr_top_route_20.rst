swr_top route 20: the top on the routed partition views to GDS, through the repair on its routed extraction
============================================================================================================

This run is `make top_final TOP_ROUTE_CORES=12 TOP_ROUTE_LAST_PASS=4` in the build folder of run
`swr_port_group_eco_8` (RTL of df5c6f3), at commit 99ca27a (repeaters every 900 um at placement and in `eco.tcl`),
on that run's routed partition views. Synthesis and floorplan were kept from run 18; the stages ran again from
global placement, since the placement hook changed. The final route's bound was set to pass 4 on the command line
so that the run and its sign-off end within the working day: run 11's ten passes took 3 h 24 min on seven threads.

`eco.tcl` stopped at its global route with GRT-0116 (below). Commit da228d2 lets the detailed router take that
overflow, and `make top_final TOP_ROUTE_CORES=12 TOP_ROUTE_LAST_PASS=2` went on from the repair; the time left
allowed three passes of the final route instead of five.

Placement to global route
-------------------------

Global placement repeated run 18's, and every figure to the end of `grt_repair.tcl` repeated run 19's: 601 long
wires given 686 repeaters at placement, -0.285 ns after the tree's repair, -0.057 ns after `grt_repair.tcl` on two
endpoints (TNS -0.068 ns), hold +0.087 ns at fast, no overflow. Global placement to the end of `grt_repair.tcl`
took 48 minutes on six threads.

First detailed route
--------------------

.. code-block:: text

   pass         0        1        2
   violations   52,716   31,488   29,993
   minutes      26.7     22.4     21.3       (12 threads; run 16 on 7: 36, 27, 21)

Repair on the routed extraction (`make top_eco`)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (clock-tree views, 1,245 um)
     - Run 20
   * - Slow setup on the extraction of the first route
     - -0.711 ns
     - -0.811 ns (TNS -15.613 ns)
   * - repair_design: long wires, buffers
     - 87, 149 in 143 nets
     - 272, 368 in 314 nets
   * - repair_timing setup: endpoints, buffers, resized
     - 307, 42, 32
     - 347, 54, 44
   * - Hold endpoints, buffers
     - 13, none inserted (RSZ-0064, -0.030 ns)
     - 4, 4 inserted (+0.065 ns)
   * - Slow setup and fast hold in the repair's own view
     - +0.204 ns, -0.030 ns
     - +0.202 ns, +0.065 ns
   * - Cells new, resized or moved
     -
     - 469 (878 nets touched)

The long wires that the repair finds on the routed top are the router's detours: the wires were bounded at 900 um
at placement. With 100 congestion rounds the global route of the repaired top left 42 gcells one track over, all in
the spine (x 1,339 to 2,002 um, y 1,238 to 1,836 um): 35 vertical ones with no vertical track left and 7 horizontal
ones with 1 to 5 tracks, among nets of `u_registers` and `g_plane[1]` and the new repeaters. The stage stopped with
GRT-0116. With `-allow_congestion` (da228d2; its comment was corrected afterwards) it goes on with the same routes
(GRT-0115).

Final route
-----------

Bound at pass 2 (`TOP_ROUTE_LAST_PASS=2`), twelve threads, from 07:50 to 09:08, beside the partition's sign-off on
three:

.. code-block:: text

   pass         0        1        2
   violations   59,366   34,048   32,347
   minutes      31.9     25.1     19.3

After pass 2, by layer:

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 TopMetal1 TopVia2 TopMetal2
   Cut Spacing          0      0      0      0      0      0       5       0
   Metal Spacing     5165    320    757      0    519     31       0      32
   Recheck              2      0      0      0      0      0       0       0
   Short            11335   7004   3104      1   3996     60       0      16

The repaired top starts 6,650 violations higher than the first route (59,366 against 52,716) and ends 2,354 higher
(32,347 against 29,993); the shorts on Metal2, Metal3 and Metal5 in the spine stay the bulk, as in runs 16 to 18.
Total wire 5,001,314 um. Fill, the final report and the GDS followed (09:08 to 09:13); From global placement to
the GDS took 4 h 44 min by the machine's clock (04:29 to 09:13), with a restart of placement's repair at 04:37 (to
set the final route's bound), the first repair's 18 minutes to its stop, and 17 minutes until its second start.
`doc/images/swr_top_route.png` is drawn from this GDS.

Sign-off
--------

`signoff run signoff/swr_top.toml --record -j 12`, started at 09:13 on the GDS of the eco variant, with the
pending list of run 11's figures:

.. code-block:: text

   PASS  lock design size placement crossings grid structure bench equiv parasitics corners rtl coverage clocks
         constrained exceptions sdc gatesim power ir
   OPEN  slack        -7.254 ns setup at slow in func, 388 of 3,779 endpoints, TNS -1,224 ns; -1.984 ns at
                      typical (224 endpoints); hold met at every corner in both modes
   OPEN  electrical   83 pins over the slew limit at slow in func (worst 10.82 ns), 8 over the capacitance limit
                      (worst fanout7975/X 1,516 fF against 300)
   OPEN  routing      4 of 18 items passed: 15,665 violations over 14 rules
   OPEN  antenna      185 nets (antenna rounds after the router skipped)
   OPEN  lvs          1,140 shorts; 58 wires touching the partitions' inner Metal2 at their edges
   FAIL  macros       the partition's abstract in the layout differs from the views' LEF on six layers
   OPEN  mutants      25 of 30 over all modules (26 required), 16 of 20 in control: the draw and survivors of
                      the earlier runs on this RTL
   OPEN  drc          5,397 markers over 9 rules (3,867 of M2.b, 645 of M4.b, 440 of M5.b, 126 of M5.e,
                      31 of TM1.b, 27 of TM2.b, 12 of M2.a, 7 of TV2.b)
   OPEN  levels       the partition's report of this build (run eco 8) is OPEN
   FAIL  record       nothing failed under the pending row swr_top:record (row removed since)
   PASS  goals

The worst path runs from `u_group1/fwd_data[26]` through three `sg13g2_buf_8` repeaters into `g_plane[1]`, where
`fanout7975` (`sg13g2_buf_1` at x 1,338.7, y 1,311.7 um, inserted by the repair) drives eight loads between
y 1,298 and 1,756 um, at most 532 um from it, through 1,516 fF: 5.6 ns at slow. The spine's middle there is where
the repair's global route left its overflow, and after three passes the router's wires of such nets wind far
beyond their span. The repair's own view (+0.202 ns) held the global-route estimate of these nets.

`macros` shows why LVS also finds wires on the partitions' inner Metal2: the floorplan starts from
`1_synth.odb`, which this build kept from a synthesis made with the placed partition's views
(`build/swr_top/partition_views`, the abstract of `make top_partition_views`). That abstract obstructs x 10.08 to
1,242.24 um of each partition on Metal1 to TopMetal1; the routed partition's obstructs x 1.775 to 1,243.825 um.
The top's router used the strips between. Commit 16125e3 writes `1_synth.odb` again at every floorplan, from the
kept netlist and the LEF that the floorplan's stamp names.

Own scripts on this layout: `make scan_shift_top xcheck_top_netlist checks_area` passed (11 of 11 chains flush
0011; 2,450 samples with no unknown control output; hold buffers 0.05% of the top's cell area, channels 29.76 um
with no cell inside). `make checks_flat` (both levels flat, sign-off
parasitics of each, three threads) failed on setup at slow in func, -7.194 ns (TNS -1,214 ns), and met every
other mode and corner (hold +0.011 ns at fast); `make checks_clock` passed: insertion 2.864 ns, skew 0.422 ns, taps
within 24.0 ps at slow (1.344 ns, 0.296 ns, 13.1 ps at fast). `make checks_ir` passed: partition 0.131% (VDD) and 1.258% (VSS),
top 0.304% and 0.518%, 0.435% and 1.776% in all.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL swr_top (not signed off): 21 passed; failed: macros, record; open: mutants, routing, antenna,
   drc, lvs, slack, electrical, levels; not applicable: frozen, rebuilt, faults

Setup -7.254 ns and hold +0.069 ns are in runs/signoff.csv with the run's other 15 figures (--record). The run
took 49 minutes, most of it in DRC (2,902 s).
