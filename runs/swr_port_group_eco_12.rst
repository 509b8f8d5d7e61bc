swr_port_group eco 12: antenna diodes at the SRAMs' edges and behind the partition's inputs
============================================================================================

This run is `make port_group_views PORT_GROUP_CORES=10` in an empty build folder, on the RTL of commit 5dd0ca9, with
the flow of commit 32138f5: before each global route, and after the last round's repair, `flow/antenna/block_diodes.tcl`
puts an `sg13g2_antennanp` beside each SRAM input, each gate that an SRAM output drives and each gate that a
partition input drives (doc/floorplan.rst, Clock tree and routing). It was followed by
`signoff run signoff/swr_port_group.toml --record -j 4`, `make checks_antenna_group CHECKS_THREADS=4`,
`make scan_shift_group xcheck_group port_group_route_image` and `scripts/check_area.py` on the partition alone.
Beside it ran, on four threads and at a lower priority, the flow of commit 358271d (no such diodes) to its first
detailed route, on the same RTL, for the comparison below.

Why
---

The GDS of the partition of 358271d breaks the technology LEF's antenna ratio at
`g_port[2].u_buffer.u_sram.u_macro/B_ADDR[0]`: 236 on Metal3 against 200, counting the metal and gates inside the
SRAM, which `check_antennas`, and so the sign-off command, does not see. The SRAM's LEF states a gate area of
0.20085 um2 and up to 8.77 um2 of its own Metal2 on that pin. A diode joined on the lowest metal beside each gate
that a hardened block's edge exposes covers it on every layer.

Figures
-------

The synthesis and floorplan are those of run eco 11 (the same RTL and floorplan scripts): a core of 1233.60 x
1236.06 um, a die of 1253.76 x 1258.74 um, 52.20% utilization at the start by `check_area.py`.

.. list-table::
   :header-rows: 1

   * - Stage
     - Router, by pass (the count after each antenna round's passes follows the 0)
     - Ended (machine's clock)
   * - synthesis to the clock tree
     -
     - 02:57 (from 02:47)
   * - base route
     - 11,244 / 3,031 / 2,728 / 168 / 17 / 15 / 15 / 0, then 223 / 18 / 7 / 0
     - 03:53
   * - eco
     - 11,038 / 3,054 / 2,594 / 137 / 10 / 1 / 0, then 214 / 13 / 10 / 0
     - 04:43
   * - eco2
     - 11,352 / 3,027 / 2,889 / 130 / 8 / 0, then 364 / 46 / 39 / 0, then 51 / 0
     - 05:40
   * - eco3 (split_loads.tcl)
     - 11,411 / 3,258 / 2,839 / 112 / 15 / 8 / 6 / 6 / 0, then 195 / 8 / 2 / 0
     - 06:28
   * - fill, GDS and the three views
     -
     - 06:34

The global route before the base route was restarted once at 03:05, after the first version of the procedure had
put the diodes of the input ports beside the pins, where legalisation moved them up to 44 um; the procedure now
puts them beside the port's gates. From synthesis to the views the flow took 3 h 47 min (run eco 11: 3 h 23 min),
beside the comparison run.

Diodes, from the base round's log: 1,112 placed before the first global route (865 beside SRAM inputs, 9 more SRAM
inputs already covered by a diode of a shared tie net within reach, 72 beside gates that the SRAMs drive, 175 beside
gates behind input ports); legalisation moved them up to 33.1 um, and a second call added 2 for gates whose diode had
moved beyond 16 um. Later rounds added those that their repairs needed (8, then 6, then 2 for gates behind input
ports). The final database holds 1,131 of these and 245 that the global and detailed routers' antenna repair added.

Slack in the flow, extracted, before and after each round's repair (slow setup; fast hold):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - eco
     - -0.838 ns
     - +0.042 ns
     - +0.030 ns
     - +0.050 ns
   * - eco2
     - +0.103 ns
     - +0.300 ns
     - +0.045 ns
     - +0.050 ns
   * - eco3
     - -0.100 ns
     - +0.076 ns
     - +0.040 ns
     - +0.051 ns

The views' sessions read +0.008 ns of setup at slow and +0.019 ns of hold at fast.

Strict antenna check
--------------------

`scripts/check_antenna_gds.py` on each GDS (the partition's, with the SRAMs' layout merged):

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates over the ratio
     - Time
   * - Flow of 358271d, first detailed route (no diodes of the procedure)
     - 2 gates, both 235.0 on Metal3, at (1019.375, 750.767) and (1019.375, 752.580) um, inside the SRAM of port 2
       (823.68 to 1243.63 um across), 2 um from the x of its B_ADDR[0] pin (1017.44 um)
     - 18 min
   * - This flow, first detailed route (the same diodes as the base round above)
     - none
     - 18 min
   * - This run's final GDS (eco3), `make checks_antenna_group CHECKS_THREADS=4`
     - none
     - 19 min

The first detailed route is not the final layout, since each later round routes every net again; the comparison
shows that without the diodes the first route already breaks the ratio inside the SRAM of port 2, at the metal
ratio and place of the reported pin, and that with them it does not.

Sign-off
--------

`signoff run signoff/swr_port_group.toml --record -j 4`, from 06:34 to 07:35 by the machine's clock:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1166 s
           fail setup/func/slow_1p08V_125C: -0.022044 ns (at least 0), g_port[0].u_buffer.write_index[2]$_DFF_PN0_/Q
           to g_port[0].u_buffer.g_queue[13].u_head_gate.u_cell/GATE; 1 of 10529 endpoints miss, by 0.02204 ns in all
   PASS  mutants      2 of 2 items passed, 3433 s
   SIGNOFF FAIL swr_port_group (not signed off): 27 passed; failed: slack; not applicable: frozen, rebuilt, levels,
   goals, faults, record
   figures: synth_cells=29402 cell_area_um2=6.6871e+05 setup_slack_ns=-0.022044 hold_slack_ns=0.018737 power_mw=32.778

Routing, antenna, DRC, LVS, IR drop, equivalence, gate-level simulation, bench (15 of 15), coverage (97.1% of lines,
95.4% of branches) and mutants (28 of 30, all 20 control mutants; the two survivors in the spare register) pass.
The one miss is a clock gating check: the path from `write_index[2]` to the enable of queue 13's head clock gate in
input 0's buffer ends behind two `sg13g2_nor2_2` that drive 154 and 167 fF at slews of 1.00 and 0.66 ns. The last
round's repair read +0.076 ns on its own extraction, and its views' session +0.008 ns. A repair of that path needs
another round, whose detailed route of every net took 46 minutes here, and another sign-off; it has not run. The
figures went to `runs/signoff.csv`.

Own checks on this layout: scan shift through both chains (`SCAN SHIFT PASS`), the four-state reset run of the
netlist (`XCHECK PASS`, no unknown), hold buffers 0.69% of the cell area (282 cells), 52.20% utilization at the
start. The picture `doc/images/swr_port_group_route.png` is of this run's GDS.
