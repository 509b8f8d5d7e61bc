swr_port_group eco 8: the partition from an empty build folder, last round to 80% of the capacitance limit
=========================================================================================================

This run is `make port_group_views` in an empty build folder at commit 70048bb (the RTL of df5c6f3), then
`signoff run signoff/swr_port_group.toml --record -j 12`. Against run `swr_port_group_eco_7` one thing changed:
the last repair round (`eco_route.tcl`) repairs to 80% of the capacitance limit instead of 90%. The flow ran on
eight threads from the clock tree on, beside the top's trials on seven (runs `swr_top_route_16` and `_17`) until
the second round's router.

Figures
-------

"Extracted" is the slack on the extracted parasitics of the routing before the round, "after" the slack in the
round's own view. Up to the last round's repair every figure equals run eco 7's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup, ns
     - Fast hold, ns
     - Router, first and last pass
     - Router time
   * - base route
     -
     -
     - 11,781 to 0
     - 54 min
   * - eco (extracted, after)
     - -1.348, +0.105
     - -0.016, +0.051
     - 11,627 to 0
     - 1 h 18 min
   * - eco2 (extracted, after)
     - -0.009, +0.033
     - +0.038, +0.051
     - 11,800 to 0
     - 49 min
   * - eco3 (extracted, after; 45 cells new, resized or moved)
     - -0.223, +0.102
     - +0.054, +0.054
     - 11,780 to 0
     - 46 min

The flow took 4 h 31 min from synthesis to the three views (21:56 to 02:27 by the machine's clock).

The last round's repair_design found 46 capacitance violations on the extracted wires and inserted 33 buffers in
53 nets, but in its own view four pins stayed over the limit: `output920/X` and the `entry_char` registers of
`g_port[0]` and `g_port[3]`'s output ports, at 300 to 310 fF. The margin doesn't reach them: repair_design leaves
them over even by its own count, and why was not found in this run.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         capacitance/func/slow_1p08V_125C: 3 pins over; worst g_port[0].u_output.entry_char[8]$_DFF_PN0_/Q
         308.3 fF (at most 300), output920/X 306.1 fF (at most 300)
   PASS  slack, corners, routing, antenna, drc, lvs, ir, power, clocks, sdc, constrained, exceptions, equiv,
         bench, coverage, gatesim, mutants and the rest
   SIGNOFF OPEN swr_port_group (not signed off): 27 passed; open: electrical; not applicable: frozen, rebuilt,
   levels, goals, faults, record

`record` is not applicable in a run with `--record`, which wrote the new figures to `runs/signoff.csv`. The run
took 30 minutes on 12 jobs, 26 of them in `drc`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco 7
     - Run eco 8
   * - Setup at slow (func)
     - +0.163 ns
     - +0.112 ns
   * - Hold at fast
     - +0.044 ns
     - +0.011 ns
   * - Pins over the capacitance limit at slow
     - 5 (worst 316.3 fF)
     - 3 (worst 308.3 fF)
   * - Cell area
     - 662,661 um2
     - 663,038 um2

The flow's own view of the last round read +0.054 ns of hold at fast; sign-off reads 43 ps less, so the hold
margin of 0.05 ns is nearly used up at this level. `make scan_shift_group xcheck_group` passed on this netlist:
both chains of 2,473 flops flush 0011, and no control output is unknown after reset (12 outputs, 4,800 samples).

Decision
--------

The margin of 80% took the capacitance pins from 5 to 3 and cost 51 ps of setup and 33 ps of hold at sign-off.
The three pins left need a change of the design around them (a stronger driver or a split load, chosen by hand),
since repair_design does not take them.
