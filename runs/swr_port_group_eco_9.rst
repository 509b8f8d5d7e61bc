swr_port_group eco 9: the last round splits the loads of nets over the capacitance target
=========================================================================================

This run starts from a copy of the build folder of run `swr_port_group_eco_8` (RTL of df5c6f3), in a work tree of
commit f132d4a. Only the last round's inputs changed: `eco_route.tcl` calls `split_loads.tcl` after repair_design,
so make ran the last round (`eco3`: extraction, repair, route, fill, GDS) again and kept every stage before it. The
round ran on three threads (`PORT_GROUP_CORES=3`, at the lowest priority, beside the top's run
`swr_top_route_20` on twelve), against eight in run eco 8; a run repeats exactly only at the same count. Then
`signoff run signoff/swr_port_group.toml --record -j 3` ran in that work tree.

Cause
-----

In run eco 8 the last round's repair_design found 46 capacitance violations on the extracted wires and inserted 33
buffers, but four drivers stayed over the limit in the round's own view of the extraction, and three of them at
sign-off (worst 308.3 fF against 300). Each drives 840 to 920 um of wire to loads on the far side of the partition:
`g_port[0].u_output.entry_char[8]` sits at y = 1,235 um beside the scan neighbour that its Q feeds, and its two
functional loads sit at y = 323 and 327 um; `output920` sits at y = 418 um and drives the port `out_stop[3]` at
y = 1,255 um. repair_design judges a net by its own estimate of the wire, which kept these nets under its target.

Change
------

After repair_design, `split_loads.tcl` takes every signal net that still carries its extracted parasitics and is
over 80% of its driver's limit at slow (the round's CAP_MARGIN), and inserts an `sg13g2_buf_2` halfway between the
driver and the centre of the loads that lie beyond half the farthest load's distance. The buffer drives those far
loads; the near ones (scan neighbours, antenna diodes) stay on the driver. The limits come from the kit's slow
Liberty, with its default for pins that state none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco 8
     - Run eco 9
   * - Extracted slow setup before the round
     - -0.223 ns
     - -0.223 ns
   * - Nets split (buffers)
     -
     - 19 (259.8 to 310.8 fF before; out_stop[0], [2] and [3], entry_char of g_port[0] and [3], among others)
   * - Cells new, resized or moved
     - 45
     - 64
   * - Slow setup and fast hold after the repair, own view
     - +0.102, +0.054 ns
     - +0.102, +0.054 ns
   * - Capacitance pins over the limit after the repair, own view
     - 4
     - 0
   * - Router, first pass to last
     - 11,780 to 0, 46 min on 8 threads
     - 11,745 to 0 after 9 passes, then 197 to 0 over the antenna rounds; 2 h 10 min on 3 threads

Sign-off
--------

`signoff run signoff/swr_port_group.toml --record -j 3` (08:01 to 09:02 by the machine's clock, beside the top's
router on twelve threads), with the row `swr_port_group:electrical` taken out of `signoff/pending` first (a first
run with the row kept failed `electrical` with "nothing fails under the pending row"):

.. code-block:: text

   SIGNOFF PASS swr_port_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco 8
     - Run eco 9
   * - Setup slack, slow
     - +0.112 ns
     - +0.155 ns
   * - Hold slack, fast
     - +0.011 ns
     - +0.011 ns
   * - Capacitance, worst pin at slow
     - 308.3 fF against 300 (3 pins over)
     - 55.7 fF against 64 at an SRAM output (none over)
   * - Worst slew at slow
     -
     - 0.413 ns against 0.595 at an SRAM input
   * - Cell area
     - 663,038 um2
     - 663,254 um2
   * - Wire length
     - 2,041,780 um
     - 2,036,790 um
   * - Power
     - 32.361 mW
     - 32.361 mW
   * - Mutants (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the same two survivors in the spare register)
   * - Verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 28 passed

`record` was not applicable, since this run wrote its 16 figures to `runs/signoff.csv`. The lock check compared
the project's copies with the locked limits. The partition's views for the top and its own scripts then ran in the
same work tree (below).

Views and own scripts
---------------------

`make port_group_views` then wrote the abstract and the three Liberty views from this GDS, one corner a session,
and `make scan_shift_group xcheck_group` passed on its netlist: both chains of 2,473 flops flush 0011, and no
control output is unknown after reset over 4,800 samples. No build of the top has yet read these views; run
`swr_top_route_20` ran on those of run eco 8.
