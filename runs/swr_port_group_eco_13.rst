swr_port_group eco 13: the last round's repair judges the nets it changes by their global routes
=================================================================================================

This run is `make port_group_views PORT_GROUP_CORES=8` on the build folder of run `swr_port_group_eco_12`, with
`flow/swr_port_group/eco_route.tcl` changed, so that only the last round (eco3) ran again: its repair on the
extraction of eco2's route, the detailed route of every net, fill, GDS and the three views. The RTL is that of
5dd0ca9, and every earlier stage, the diodes of `flow/antenna/block_diodes.tcl` included, is run eco 12's. Beside it
ran the top's run `swr_top_route_26` (six threads, fourteen in its detailed routes). It was followed by
`signoff run signoff/swr_port_group.toml --record -j 3`, `make checks_antenna_group CHECKS_THREADS=2` and
`make scan_shift_group xcheck_group`.

Why
---

Run eco 12's sign-off missed setup by 22 ps at `g_port[0].u_buffer.g_queue[13].u_head_gate.u_cell/GATE`, where its
last round's repair had read +0.076 ns. That path ends behind `_36062_` and `_36064_` (`sg13g2_nor2_2`, the largest
nor2 of the library). Timing the second round's route (the repair's input) in sessions of their own at slow, with
the flow's scaled capacitance:

.. list-table::
   :header-rows: 1

   * - Net `_12158_` (driver `_36062_`, seven loads)
     - Capacitance at slow
   * - placement estimate (what the repair gave a net it changed)
     - 78 fF
   * - estimate of its global route
     - 138 fF
   * - extracted from the detailed route
     - 159 fF

The repair swapped the inputs of two gates on the path and inserted one buffer; each move hands the nets it touches
to the placement estimate, which here is half the routed wire. In its view the endpoint went from -0.100 ns to
at least +0.076 ns (176 ps or more); once routed and extracted it gained 78 ps (sign-off: -0.022 ns; the same figure in a session of
its own on sign-off's SPEF). Over all nets of that route with two or more pins and at least 80 fF extracted (650), the
placement estimate reads 23 under 60% of the extraction, the global route's 6. The medians agree (placement 1.00,
global route 1.07 to 1.11 of the extraction for nets of four or more pins), so the fault lies in the few long nets
whose route detours or climbs, which are the ones a repair touches.

Change
------

`eco_route.tcl` starts the incremental global route before it reads the extraction and sets the parasitics to the
global route's estimates (`estimate_parasitics -global_routing`), so that a net the repair changes is routed again
globally and judged by that route, not by placement. Its setup repair runs without pin swaps: with the new estimates
and swaps allowed it swapped the two nor2 gates' inputs and found no further move, stopping at +0.017 ns against its
margin of 0.05 ns (a trial session on the same input); without them it buffered `_36064_`'s seven loads (+0.5 ns on
that path) and met its margin on every endpoint.

Figures
-------

The repair, in its own view (slow setup; fast hold):

.. code-block:: text

   before           -0.100 ns (9 endpoints, TNS -0.379 ns)    hold +0.040 ns
   repair_design    38 buffers in 43 nets (run eco 12: 28)
   split_loads.tcl  5 nets (run eco 12: 15)
   setup            4 buffers, no pin swap; worst +0.076 ns at write_first_address[6] (unchanged path)
   hold             5 buffers
   block diodes     2 added beside gates behind input ports
   after            +0.076 ns                                 hold +0.051 ns
   cells new, resized or moved: 54

The detailed route of every net along the kept global routes, eight threads, 51 min 49 s (run eco 12's eco3 on ten:
46 min):

.. code-block:: text

   pass         0        1       2       3     4    5
   violations   11,424   3,258   2,767   142   8    0      (run eco 12: 11,411 / 3,258 / 2,839 / 112 / 15 / 8 / 6 / 6 / 0)
   antenna round: 9 nets, 14 diodes; then 186 / 8 / 8 / 0

The three views' sessions read +0.127 ns of setup at slow (run eco 12: +0.008 ns) and +0.041 ns of hold at fast.
The abstract LEF differs from run eco 12's only in the left edge of its obstructions on six layers (x from 2.255 um
instead of 1.295 um), since the routed wires near that edge moved; the pins are the same.

Strict antenna check
--------------------

`make checks_antenna_group CHECKS_THREADS=2` on the final GDS: **PASS**, no gate over 220; two gates stand at 200.8
on Metal3, at (294.515, 482.690) and (294.515, 484.502) um, inside the SRAM of port 0 (`g_port[0].u_buffer.u_sram`),
0.4 um from its A_DIN[8] pin and beside A_BIST_DIN[8] and B_BIST_DIN[8]. Run eco 12 had none between 200 and 220.

Sign-off
--------

`signoff run signoff/swr_port_group.toml --record -j 3`, from 10:26 to 11:53 by the machine's clock, beside the top's
detailed route on fourteen threads. A first whole run from 10:00 was stopped at 10:26, after its slack check had
failed only on the pending row of run eco 12's miss, which no longer had anything under it; the row was removed and
the run started again:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 5179 s
   SIGNOFF PASS swr_port_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: synth_cells=29402 cell_area_um2=6.6889e+05 setup_slack_ns=0.12662 hold_slack_ns=0.032296 power_mw=32.773

Routing, antenna, DRC, LVS, IR drop, equivalence, gate-level simulation, bench (15 of 15), coverage (97.1% of lines,
95.4% of branches) and mutants (28 of 30, all 20 control mutants; the two survivors in the spare register) pass.
The figures went to `runs/signoff.csv`.

Own checks on this layout: scan shift through both chains (`SCAN SHIFT PASS`), the four-state reset run of the
netlist (`XCHECK PASS`, no unknown), hold buffers 0.69% of the cell area (282 cells) and 52.20% utilization at the
start (`scripts/check_area.py`). The picture `doc/images/swr_port_group_route.png` is of this run's GDS.
