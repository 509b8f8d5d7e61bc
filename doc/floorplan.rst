Floorplan
=========

Port group partition
--------------------

`swr_port_group` is a square block of 1253.76 x 1258.74 um, placed as N below the spine and as FS above it. In the N
orientation its bottom edge faces the die edge and carries the link pins, and its top edge faces the spine and
carries every other pin. The link band of decoders, link registers and transmit registers lies along the bottom
edge, and the crossbar band of request, grant and character registers along the top edge. The five SRAMs sit
between the two bands.

.. image:: images/swr_port_group_place.png
   :width: 400

The picture shows the placed partition: cells in blue, SRAMs in yellow and their halos hatched in red.

Outline
~~~~~~~

`flow/swr_port_group/floorplan.py` sizes the outline before the floorplan step. It reads the synthesized netlist,
counts every flop at the area of its scan twin, leaves out the buffers that the flow removes, adds the SRAMs, and
divides by the utilization target of 52%. The core is made square, on the site grid, and the die adds a margin
of 10.08 um across and 11.34 um (three rows) up. The plan's first estimate of 1.14 mm was made for 15,000 cells.
The RTL synthesizes to about 26,500 logic cells, so the outline grew to 1.23 mm. The table gives the figures of
`floorplan.py` in run `swr_port_group_eco_11`.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Logic cells, clock gates and ties
     - 21,567
     - 196,661
   * - Flops, at the area of their scan twins
     - 4,954
     - 314,599
   * - SRAMs
     - 5
     - 279,571
   * - Core, 1233.60 x 1236.06 um
     -
     - 1,524,804
   * - Utilization at the start of placement
     -
     - 51.9%

Macros
~~~~~~

`flow/swr_port_group/macros.tcl` finds the SRAMs by their masters and orders the buffers by the port number in
their instance names. Every macro keeps a halo of 40 um, in which the rows are cut and placement is blocked, and
none is rotated. All signal pins of both SRAM types are on their bottom edge, so the orientation sets the side
that the pins face.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - Lower left (um)
     - Pins face
   * - Routing table, `u_table`
     - MX
     - 417.12, 11.34
     - up, to the four decoders in the link band
   * - Buffer of port 0
     - R0
     - 10.08, 468.72
     - down, to the link band that writes it
   * - Buffer of port 1
     - MX
     - 10.08, 646.38
     - up, to the crossbar band that reads it
   * - Buffer of port 2
     - MX
     - 821.28, 646.38
     - up, to the crossbar band that reads it
   * - Buffer of port 3
     - R0
     - 821.28, 468.72
     - down, to the link band that writes it

The table sits centred on the die edge. The buffers stand back to back in two columns against the side edges,
halfway up. The columns stand 391 um apart, which leaves a channel of 311 um outside the halos for the cells and
the vertical traffic between the bands.

Pins
~~~~

`flow/swr_port_group/pins.tcl` places the pins on Metal4 after the macros, by bus name.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - Bottom (die edge)
     - `rx_`, `tx_`, `link_running`, 96 pins
     - Ports 0 and 1 left of the table, 2 and 3 right of it, each port's pins together
   * - Top (spine edge)
     - `req_`, `grant_`, `fwd_`, `out_`, `stat_`, `cfg_port_enable`
     - By port, ports 0 and 1 in the left half and 2 and 3 in the right half
   * - Top (spine edge)
     - `rt_`, `cfg_output_enable`, `rst_n`, `test_mode`, `scan_en`, `scan_in`, `scan_out`
     - In the middle, on both sides of `clk`
   * - Top (spine edge)
     - `clk`
     - At the middle of the edge, where the top's H-tree tap reaches it

Layers and grid
~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails under the cells and TopMetal1 straps, 4 um wide at a
pitch of 45.6 um, which are also the partition's supply pins. The SRAMs' supply pins (`VDD!`, `VDDARRAY!` and
`VSS!`) run upright on Metal4, so a macro grid crosses each SRAM with Metal5 stripes, 2 um wide at a pitch of
12 um, and joins them to the TopMetal1 straps. The routing tracks of Metal1 to Metal5 lie on the cells' grid,
0.48 um across and 0.42 um up.

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin at the end of the floorplan step, before the grid is built, and its scan
enable joins `scan_en`. After global placement `flow/scan/scan_stitch.tcl` stitches two chains by location. It
cuts the flops into a left and a right half, and threads each half in stripes 20 um high from the die edge up to
the spine edge, so that each chain ends near its `scan_out` pin. It replaces the RTL's tie on `scan_out`. A
synchroniser's first stage is always followed in its chain by its own second stage, so no chain can end on it.
The partition has no synchroniser, but the top level uses the same script.

.. list-table::
   :header-rows: 1

   * - Chain
     - From
     - To
     - Flops
   * - 0
     - `scan_in[0]`
     - `scan_out[0]`
     - 2,469
   * - 1
     - `scan_in[1]`
     - `scan_out[1]`
     - 2,469

Port budgets
~~~~~~~~~~~~

Every output of the partition comes from a register and every input goes to one, so each budget is the part of
the cycle that the top's path needs outside the partition. Budgets count from the mean clock arrival at the
registers. All minimum delays are 0 ns. Every input is driven by `sg13g2_buf_4` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Interface
     - Delay (ns)
     - Reason
   * - Link inputs: `rx_data`, `rx_valid`, `tx_ready`, `link_running`
     - input 4.0
     - The specification's 3.75 ns at the top's pins, and 0.25 ns for the top's edge strip buffer and the short
       wire to the partition's pin
   * - Link outputs: `rx_ready`, `rx_credit`, `tx_data`, `tx_valid`
     - output 4.0
     - As the link inputs
   * - Requests and characters: `req_`, `fwd_data`, `fwd_valid`, `fwd_plane`
     - output 5.5
     - The arbiter decides among 32 requests in one cycle (about 12 gate levels, 3.6 ns at the slow corner), and a
       plane selects among 16 inputs. With up to 1 ns of buffered spine wire to the far side and the register's
       setup, the top needs about 5 ns. The partition keeps 1.8 ns for its register and output buffer.
   * - Stops, table responses and counters: `out_stop`, `rt_ack`, `rt_rdata`, `rt_ready`, `stat_`
     - output 4.5
     - The top's stop register and registers unit capture them after up to 1 ns of spine wire and a short decode
   * - From the top's registers: `grant_valid`, `fwd_stop`, `out_data`, `out_valid`, `rt_valid`, `rt_write`,
       `rt_address`, `rt_wdata`, `cfg_`
     - input 3.5
     - The top's register (0.5 ns) and up to 2.3 mm of buffered spine wire (1 ns), with 2 ns of margin for the
       top. The partition registers each input near its pin.
   * - `rst_n`
     - input 3.5
     - Released by the top's reset synchroniser and carried like the other spine inputs. The partition's own reset
       tree to about 5,000 flops takes about 3 ns.
   * - `test_mode`, `scan_en`
     - input 3.5
     - As the spine inputs. Sign-off holds both by case analysis. The flow leaves `scan_en` free.
   * - Chain ports in functional mode: `scan_in`, `scan_out`
     - 4.75
     - The top gives its chain ports the link budget of 3.75 ns and joins them to the partition across the spine
       (1 ns)
   * - Chain ports in shift mode: `scan_in`, `scan_out`
     - 11.0
     - A quarter of the 40 ns shift period at the top's pins, and 1 ns across the spine

Both modes use 225 ps of setup and 50 ps of hold uncertainty and 5% early and late derates on cells, nets and the
SRAMs. In functional mode `test_mode` is held at 0, and `scan_en` too when the constraints are read in sign-off
(`SIGNOFF_MODE` set). The flow reads the same file without `SIGNOFF_MODE`, so that its repairs also cover the
shift paths into the scan inputs.

Building the partition
~~~~~~~~~~~~~~~~~~~~~~

`flow/swr_port_group/Makefile.inc` runs OpenROAD-flow-scripts stage by stage into `build/swr_port_group`. Run it
from the repository's root, with `FLOW_HOME` set:

.. code-block:: sh

   make -f flow/swr_port_group/Makefile.inc port_group_place

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - `port_group_synth`, `port_group_floorplan`, `port_group_global_place`, `port_group_place`
     - The flow up to that stage (`3_place.odb` at the end)
   * - `port_group_ci`
     - The checks that CI runs: `scripts/check_flow_log.py` on the logs and the database after global placement,
       and `scripts/check_floorplan.py` on the placed database (about 6 minutes from an empty build folder)
   * - `port_group_check_place`
     - Both checks on the placed database
   * - `port_group_timing`
     - Slow-corner timing of the placed database with the functional constraints as sign-off reads them
       (`reports/.../3_place_timing.rpt`)
   * - `port_group_image`
     - The picture above

Each stage runs again when the content of one of its inputs changes, not when only a date does. The SHA-256 sums
of a stage's inputs are kept in `build/swr_port_group/stamps/STAGE.sha256`, which is rewritten only when they
differ, and the stage depends on that file. The synthesis inputs include `flow/common.mk` and
`flow/swr_port_group/config.mk`, so a change of any setting runs the whole flow again. The plain ORFS call works
as well, with date-based rebuilds:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/swr_port_group/config.mk \
     WORK_HOME=$PWD/build/swr_port_group place

Both checks fail on the faulty inputs in `tests/cases`. The floorplan check finds 15 faults in a small DEF with a
rotated SRAM, a cell in its halo, a link pin on the spine edge, a pin on Metal5, a flop without scan, one chain
ending on a synchroniser's first stage and a wire on TopMetal1, read with settings of the wrong halo, utilization,
top layer and chain count. The flow check finds an unmatched port and unconstrained endpoints in a faulty SDC.

.. code-block:: sh

   P=$FLOW_HOME/platforms/ihp-sg13g2/lef
   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
   openroad -python scripts/check_floorplan.py --def tests/cases/swr_port_group_bad_floorplan.def \
     --lef $P/sg13g2_tech.lef --lef $P/sg13g2_stdcell.lef --lef $S/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --settings tests/cases/swr_port_group_bad_settings.mk
   scripts/check_flow_log.py --logs build/swr_port_group/logs/ihp-sg13g2/swr_port_group/base \
     --odb build/swr_port_group/results/ihp-sg13g2/swr_port_group/base/3_place.odb \
     --sdc tests/cases/swr_port_group_bad.func.sdc \
     --lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

Results at placement
~~~~~~~~~~~~~~~~~~~~

The figures below come from placement-estimated parasitics with ideal clocks. No clock tree, routing, hold repair
or drop analysis has been run yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without fill
     - 31,886 (4,775 buffers, 702 ties)
   * - Utilization after detailed placement
     - 54.7%
   * - Worst setup slack, functional mode, slow corner
     - -0.174 ns, against -0.375 ns (5% of the period) allowed before the clock tree
   * - Total negative slack, same
     - -4.83 ns over 92 endpoints

The worst paths run from `running[2]` (the registered `link_running`) into the credit reserve count
`reserved` of the input buffer, from the table's read data register `u_table.table_data` into the header holding
registers, and from `rst_n` through the reset tree (recovery, -0.11 ns). The runs are recorded in `runs/`.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

`flow/swr_port_group/backend.mk` and its hooks take the placed partition on to GDS. Leaves of the clock tree hold at
most 8 sinks, because of the library's fanout limit. After the tree, `cts.tcl` reads the constraints again with the
built tree, so that the port budgets count from the mean clock arrival, and repairs setup and hold at both corners.
It also lifts the case analysis on `test_mode` for one `repair_design`, because the resizer skips a constant net and
the net reaches all 458 clock gates. Global routing uses layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above (`grt_settings.tcl`), and repairs antennas. The views for the top are written by `views.tcl`, one corner
a session.

Before each global route, `global_route.tcl` puts an `sg13g2_antennanp` beside each SRAM input, just outside the
SRAM's 40 um halo on the side of the pin, beside each gate that an SRAM output drives, and beside each gate that a
partition input drives (`flow/antenna/block_diodes.tcl`). The flow's antenna check reads an SRAM, and the top reads
the partition, only by the LEF, so neither sees the SRAM's own metal and gates nor the parent's wires on the pins,
and a net across such an edge can break the technology LEF's antenna ratio in the GDS while `check_antennas` finds
nothing. A diode joined on the lowest metal beside the gate covers it on every layer, wherever the router puts the
wire. The procedure adds a diode only where a target has none on its net within reach (the halo and 16 um beside an
SRAM pin, 16 um beside a gate, 48 um beside a port's gate, where the port buffers crowd the edge), so it runs again
after legalisation and in every later round; `eco_route.tcl` runs it after the last round's repair. In run
`swr_port_group_eco_12` it placed 1,112 diodes before the first global route (865 beside SRAM inputs, 72 beside
gates that the SRAMs drive and 175 beside gates behind input ports; 9 SRAM inputs share a tie net with a diode in
reach), and the final layout holds 1,131 of them, 6,156 um2 of cells, beside 245 of the routers' antenna repair. `make checks_antenna_group` measures the ratios in the GDS with
the SRAMs' metal and gates, by a stricter copy of the kit's antenna deck in which a diode or driver counts for a layer
only when the metal up to that layer joins it (`scripts/check_antenna_gds.py`). It finds no gate over the ratio in
run eco 12's GDS, and two gates at 235.0 on Metal3 inside the SRAM of port 2 in the first detailed route of the flow
without these diodes (runs/swr_port_group_eco_12.rst). In run eco 13's GDS, whose last round routed every net again,
no gate is over 220 and two stand at 200.8 on Metal3 inside the SRAM of port 0, beside its A_DIN[8] pin
(runs/swr_port_group_eco_13.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - `port_group_cts`, `port_group_global_route`, `port_group_route`, `port_group_eco`, `port_group_final`
     - The flow up to that stage, with the same stamps as above
   * - `port_group_views`
     - Abstract LEF and slow, typical and fast Liberty in `build/swr_port_group/views`
   * - `port_group_route_image`
     - The picture below

.. image:: images/swr_port_group_route.png
   :width: 400

The routed partition from its GDS, run `swr_port_group_eco_13` (RTL of 5dd0ca9, with the block diodes).

The first routing (run `swr_port_group_route_3`) had no router violation, but sign-off times its slow corner with
1.12 times the extracted capacitance, which the flow's repairs did not see, so setup read -0.231 ns in the flow
and -0.719 ns in sign-off (run `swr_port_group_route_4`).

Timing repair with extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow therefore repairs the partition against the wires of its own routing, in rounds that each form a flow
variant of their own (`eco`, then `eco2`):

1. `eco_extract.tcl` extracts the routed database with the kit's OpenRCX rules.
2. `eco.tcl` reads those parasitics onto the globally routed database of the same run, scaled to 1.12 times the
   capacitance at slow and 0.88 times at fast, as the sign-off timer does. Nets that the repair changes are
   estimated with the platform's wire capacitance scaled the same way. It buffers the chain ports, then repairs
   slew, capacitance, setup (with a margin of 0.2 ns in the first round and 0.3 ns in the second) and hold.
3. Global routing runs again with the scaled wire capacitance and 0.1 ns of setup margin in its own repair, and
   detailed routing routes every net afresh.

A repair on the routed database itself, with an incremental route of the changed nets, failed in the detailed
router (runs `swr_port_group_eco_1` and `_2`). A last round (`eco3`, `eco_route.tcl`) therefore repairs the second
round's routed database and then drops every wire, so that the detailed router routes all nets again along their
kept global routes:

4. It reads the second round's extraction as above. A net that the repair changes is routed again globally and
   takes the estimate of that route. A placement estimate, which the first two rounds use, reads some long nets at
   half their routed wire: in run `swr_port_group_eco_12` the repair counted 176 ps or more on a path where the
   routing gave 78 ps, and sign-off missed setup by 22 ps there (runs/swr_port_group_eco_13.rst).
5. It repairs slew and capacitance to 90% and 80% of their limits, splits the loads of nets still over that
   target (`split_loads.tcl`), repairs setup with a margin of 0.05 ns and without pin swaps, and hold; adds the
   block diodes that the changed nets need; and legalises only new and resized cells.

`make port_group_eco` runs the three rounds and `make port_group_final` writes the GDS and the final netlist of the
last one. In run `swr_port_group_eco_13` the last round's repair read +0.076 ns and sign-off +0.127 ns.

.. list-table::
   :header-rows: 1

   * - Routing
     - Setup, slow, sign-off (ns)
     - Endpoints missing
     - Run
   * - First routing
     - -0.719
     - 336
     - `swr_port_group_route_4`
   * - After the first round
     - -0.396
     - 48
     - `swr_port_group_eco_3`
   * - After the second round
     - -0.074
     - 8
     - `swr_port_group_eco_4`

Each round reroutes every net, so the worst paths move between rounds. After the second round the partition holds
about 35,500 instances, its global route has no overflow, and detailed routing ends with no violation or antenna
violation. Five slew and four capacitance pins remain over their limits, all on nets that reach the partition's edge
or carry an antenna diode that the router added after the last repair.

Top level
---------

`swr_top` is an L: the four partitions stand in a 2 x 2 array around a horizontal spine that holds all of the top's
own logic, and the notch for the processor cluster is cut from the top right corner. Groups 0 and 1 are placed as
N below the spine and groups 2 and 3 as FS above it, so that every partition's crossbar edge faces the spine and
its link edge faces the die edge. No partition is rotated. A foot of 300 um runs under the notch and holds only
grid.

.. image:: images/swr_top_place.png
   :width: 500

The picture shows the placed top with the partitions in blue. The arbiter bands fill the spine along the partitions'
edges, the logic shared by all groups lies in the middle of the spine, and the bus, clock, reset and test pins sit
on the notch edge at the spine's east end.

Outline
~~~~~~~

`flow/swr_top/floorplan.py` computes the outline from the partition's LEF and from the top's synthesized cell area.
It writes the die and core polygons for the flow (`floorplan.mk`) and the positions that the Tcl hooks read
(`floorplan.tcl`) into `build/swr_top/floorplan`. The left arm is two partitions and one channel wide, and two
partitions, the spine and the two edge strips high. The notch width u follows from the arm's width a, the height H
and the foot's height f, so that the notch is a quarter of the bounding box:

   u = aH / (3H - 4f)

The spine is at least 300 um high, and tall enough for the buses that run its length on Metal3 and Metal5 to take
60% of those layers' tracks at its busiest cut. Routed in a spine of 521.64 um, they crossed the cut at x = 1,450 um
2,033 times, 82% of the tracks, and the detailed router left 9,030 of its 9,140 markers in the spine (run
`swr_top_route_21`, `flow/swr_top/studies/spine_crossings.py`). It is taller still if the top's cells would fill
more than half of it. The table gives the figures of `floorplan.py` for the routed partition's abstract (runs
`swr_port_group_eco_11` and `swr_top_route_25`). The plan's first estimate assumed a partition of 1.14 mm and a spine of 300 um, which gives
6.3 mm2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rule
   * - Partition outline
     - 1253.76 x 1258.74 um
     - From the partition's LEF
   * - Channel between the partitions
     - 29.76 um
     - Plain, at most the specification's 30 um, and a whole number of sites, so that the right column's pins
       stay on the vertical tracks
   * - Edge strips
     - 20 um
     - The top's port buffers along the top and bottom edges
   * - Spine
     - 714.42 um
     - 2,033 crossings on 4.76 horizontal tracks a micron, at 60% of them, up to whole rows. The top's
       348,060 um2 of synthesized cells fill 19.3%
   * - Left arm a x height H
     - 2537.28 x 3271.90 um
     - a = 2 x 1253.76 + 29.76, H = 2 x 1258.74 + 714.42 + 2 x 20
   * - Foot f
     - 300 um
     - Grid only
   * - Notch u
     - 963.84 um
     - u = aH / (3H - 4f), rounded up to the site, 25.01% of the bounding box
   * - Bounding box W x H
     - 3501.12 x 3271.90 um
     -
   * - Die area
     - 8.59 mm2
     - WH - u(H - f)

Run `swr_top_route_21` and those before it used the earlier rule, 1,860 nets across the middle at 75% of the
tracks, which gave a spine of 521.64 um and a die of 8.08 mm2.

Die and core
~~~~~~~~~~~~

This OpenROAD holds a non-rectangular die. The die is the L itself, given to `initialize_floorplan` as a polygon,
and rows, pins, the grid, placement and global routing all follow it. The core, which holds the rows, is the left
arm inset by 1 um. The foot has no rows. The core is kept rectangular because the global placer diverges on
placement regions (GPL-0305 and GPL-0307) when both the die and the core are L-shaped, and the arbiter regions
below need it. A rectangular die with a blocked notch was not needed.

Partitions, channels and strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`flow/swr_top/footprint.tcl` finds the partitions by their master and takes the group from the instance name.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - `u_group0`
     - 0, 20
     - N
   * - `u_group1`
     - 1282.08, 20
     - N
   * - `u_group2`
     - 0, 1989.38
     - FS
   * - `u_group3`
     - 1282.08, 1989.38
     - FS

The rows under the partitions are cut in the tapcell step. The channel rows stay through global placement and are
removed after it (`flow/swr_top/channels.tcl`), so that legalisation moves any cell out of the channels. They stay
that long because the global placer counts every gap between rows against each placement region, and the channel
gaps alone would fill the arbiter regions (GPL-0301). The edge strips hold four rows each for the buffers that the
flow puts on every port.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - Bottom
     - `rx_`, `tx_`, `link_running` of ports 0 to 7
     - On Metal4, at the x of the partition pin that the port reaches, so that the ports run left to right
   * - Top
     - `rx_`, `tx_`, `link_running` of ports 8 to 15
     - As the bottom edge, beside the mirrored partitions' link pins
   * - Notch edge at the spine's east end
     - `clk`
     - On Metal3, at the middle of the spine, where the H-tree trunk starts
   * - Notch edge, below `clk`
     - `rst_n`, `test_mode`, `scan_en`, `scan_in`, `scan_out`
     - On Metal3 at a pitch of 1.26 um
   * - Notch edge, above `clk`
     - `hclk`, `hresetn` and the AHB-Lite ports
     - As above

The script finds each link port's partition pin through the port's net, so the pins follow the partition abstract.
Every pin lies inside the die, with one end on the edge.

Arbiter regions
~~~~~~~~~~~~~~~

Each output's arbiter and plane multiplexers are placed on the spine opposite the partition that holds the output.
`flow/swr_top/regions.tcl` claims for group g the arbiters `g_arbiter[o].u_arbiter` of outputs 4g to 4g+3, the
plane output registers `out_data` and `out_valid` of those outputs in both planes with their combinational fan-in,
and the fan-in of the partition's `out_` pins. A cell claimed by two groups stays free. Each group's cells form a
placement region, a band along the partition's spine edge that is as high as the cells need at 32% density
(`SPINE_REGION_DENSITY`). The rest of the spine is left to the registers, the request ages, the bus bridge and the
shared plane logic. The figures are those of run `swr_top_route_25`.

.. list-table::
   :header-rows: 1

   * - Region
     - Band (um)
     - Cells
   * - `spine_group0`
     - 0 to 1253.76 across, 1278.74 to 1407.26 up
     - 5,490
   * - `spine_group1`
     - 1283.52 to 2537.28 across, 1278.74 to 1407.26 up
     - 5,471
   * - `spine_group2`
     - 0 to 1253.76 across, 1864.64 to 1993.16 up
     - 5,468
   * - `spine_group3`
     - 1283.52 to 2537.28 across, 1860.86 to 1993.16 up
     - 5,508

633 cells serve several groups and are free. The regions are dropped before detailed placement, because this
OpenROAD's placement check and detailed improvement fail on a design with regions. Global placement has put the
cells in their bands by then, and legalisation moves them only locally.

The bands were first sized at 55% density, 76 um high, and global placement ran at a target density of 0.72. The
placed cells then filled the bands to 60% to 84% of their area with 35 to 44 cell pins per 100 um2, while the
middle of the spine stayed below 40% full, and the detailed router's violations lay in those bands, 20 to 75 um
from the partitions' edges (run `swr_top_route_7`, `flow/swr_top/drc_map.py`). At 32% and a target density of
0.45 the bands are 128 um high and no 10 um strip of them is more than 50% full or holds more than 25 pins per
100 um2 (`make top_density`, `flow/swr_top/report_density.tcl`).

Layers and grid
~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5 in the spine and the strips. TopMetal1 and TopMetal2 are left to the grid and to
the H-tree of a later step. `flow/swr_top/pdn.tcl` builds the grid:

- Metal1 rails under the rows;
- TopMetal1 straps, 2.2 um wide in VDD and VSS pairs 5 um apart, upright across the spine, the strips, the channels
  and the foot, with one pair centred in each channel, joined to the rails by via arrays of at most two columns;
- TopMetal2 straps of the same size across the whole die, with one pair centred in each edge strip;
- vias from TopMetal2 to the partitions' TopMetal1 supply pins, by a macro grid that only connects.

While the grid is built, TopMetal1 blockages over the partitions keep the top's straps off them, whatever the
abstract declares there. They are removed again in `flow/swr_top/post_pdn.tcl`. Both supply nets pass
`check_power_grid` on the placed database.

Scan chains
~~~~~~~~~~~

Chains 0 to 7 pass straight through the partitions. The top's own flops are swapped for scan flops before the grid
is built, and `flow/scan/scan_stitch.tcl` stitches them after global placement into two `clk` chains (8 and 9) and
one `hclk` chain (10). No chain mixes the clocks, and a synchroniser's first stage is always followed by its own
second stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 8
     - `clk`
     - 623
   * - 9
     - `clk`
     - 621
   * - 10
     - `hclk`
     - 100

Placement
~~~~~~~~~

Global placement follows wire length at a density of 0.45, which spreads the arbiter bands as above.
Routability-driven placement is off: the router's estimate overflowed in the spine of runs before
`swr_top_route_8`, where every request bus, character bus and lock runs its full length, and the routability loop
then inflated the arbiter regions until the placer diverged. After global placement the chains are stitched and the
channel rows removed. `repair_design` and setup repair follow, at both corners. Setup repair can string 20 to 40
single-load `rebuffer` cells in a row on a path, which then fails by up to 1 ns after legalisation, so
`flow/swr_top/rebuffer_chains.tcl` takes every such string out and the repair runs again without inserting
buffers. The regions are dropped and detailed placement legalises and improves the placement.

Constraints
~~~~~~~~~~~

`constraints/swr_top.func.sdc` and `constraints/swr_top.shift.sdc` hold the two modes. Both give 225 ps of setup
and 50 ps of hold uncertainty, 5% early and late derates on cells and nets, `sg13g2_buf_4` on every input and
20 fF on every output. Port delays count from the mean clock arrival at the registers, and every minimum delay is
0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Functional mode
     - Shift mode
   * - Clocks
     - `clk` 7.5 ns, `hclk` 20 ns
     - Both 40 ns
   * - Link: `rx_`, `tx_`, `link_running`
     - 3.75 ns against `clk`
     - As in functional mode
   * - AHB-Lite: `h*`
     - 8 ns against `hclk`
     - As in functional mode
   * - Chain ports, chains 0 to 9 on `clk` and chain 10 on `hclk`
     - 2 ns
     - 10 ns, a quarter of the shift period
   * - `test_mode`, `scan_en`
     - Held at 0
     - Held at 1

The flow reads the functional file without `SIGNOFF_MODE`, which leaves `scan_en` free, so that timing repair also
sees the shift paths into the scan inputs. The specification's limits give budgets only to the link and bus ports
in functional mode, so sign-off needs `[[timing.port]]` entries of the values above for `scan_*` in both modes and
for the link and bus ports in shift mode.

Every crossing between `clk` and `hclk` is bounded by `set_max_delay -ignore_clock_latency` with
`set_false_path -hold`, and no clock groups are declared. The bridge holds its address, data and direction in
registers until the other side acknowledges, and only the request and acknowledge levels pass through two-flop
synchronisers. The bound is one period of the faster clock, 7.5 ns, in both directions, so the held data has
settled before the receiving side can act on the level that it samples. The paths from `rst_n` and `hresetn` into
their reset synchronisers are bounded in the same way to one period of the synchroniser's clock (7.5 ns and 20 ns).
`hresetn` also resets the slave's registers directly, so it is one of the AHB-Lite inputs above, and its recovery and
removal are checked at those registers. In shift mode every bound is one shift period.

Building the top
~~~~~~~~~~~~~~~~

`flow/swr_top/Makefile.inc` runs OpenROAD-flow-scripts stage by stage into `build/swr_top`. Run it from the
repository's root, with `FLOW_HOME` set, after the partition has been placed:

.. code-block:: sh

   make -f flow/swr_port_group/Makefile.inc port_group_place
   make -f flow/swr_top/Makefile.inc top_place top_timing top_image

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - `top_partition_views`
     - LEF and slow, typical and fast Liberty of the placed partition in `build/swr_top/partition_views`, one
       session for each corner, from constraints without input drivers
   * - `top_synth`, `top_floorplan`, `top_global_place`, `top_place`
     - The flow up to that stage (`3_place.odb` at the end). The floorplan stage runs `floorplan.py` first
   * - `top_timing`
     - Slow-corner timing of the placed database with the functional constraints as sign-off reads them
   * - `top_image`
     - The picture above

`TOP_VIEWS` names another folder of partition views, such as the partition's own abstract. Each stage runs again
when the content of one of its inputs changes, as for the partition: the SHA-256 sums of a stage's inputs are kept
in `build/swr_top/stamps/STAGE.sha256`, and the partition's views are inputs of the floorplan stage.

Results at placement
~~~~~~~~~~~~~~~~~~~~

The figures below come from placement-estimated parasitics with ideal clocks, with the partition timed by views
of its placed database. They are estimates. No clock tree, routing, hold repair or drop analysis has been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells at first synthesis
     - 35,945, of which 1,962 buffers that the flow removes, and 1,376 flops
   * - Top cells at the latest synthesis
     - 33,198, of which 1,846 buffers, and 1,344 flops
   * - Placed cells, without the partitions
     - 34,895, of which 3,471 buffers
   * - Cell area, share of the spine
     - 373,235 um2, 48.3%
   * - Worst setup slack, functional mode, slow corner
     - -0.062 ns, against -0.375 ns allowed before the clock tree
   * - Total negative slack, same
     - -0.147 ns over 6 endpoints
   * - Worst hold slack, fast corner, ideal clocks
     - 0.083 ns
   * - Shift mode: worst setup slack, slow, and hold slack, fast
     - 26.61 ns and 0.083 ns

The worst paths cross the spine from a partition's `fwd_` or `req_` pins to a plane output register or a request
age in another group's band, or run from a request age into an arbiter. None of them needs another pipeline stage.
The nets from the partitions' pins carry slews up to 2 ns, within the library's limit of 2.5 ns, because the
partition's timing model gives its pins no limit. A 1 ns limit was tried and cost 2,130 buffers and 0.1 ns of
slack. The constraints of both modes pass `signoff run --early` on the placed database (sdc, constrained and
exceptions) once the sign-off configuration has the port entries named under Constraints. The runs are recorded in
`runs/`.

Clock tree
~~~~~~~~~~

`clk` enters on the notch edge at the middle of the spine. `flow/swr_top/htree.tcl` builds its tree in the clock
tree step of every build. It finds the clock port, the four partitions' clock pins and the top's own sinks from the
net of the clock's source, and places the tree's buffers (`sg13g2_buf_16`):

- a root buffer at the clock pin, which drives the trunk along the spine's middle to its centre;
- a centre buffer halfway between the columns of partition clock pins, which drives the H's bar to both columns;
- a buffer at each end of the bar, which drives the legs up and down to the partition taps of its column;
- a tap buffer at each partition's clock pin, one row inside the spine.

The four partition taps sit at mirrored positions, each behind the same three buffers and the same lengths of wire,
so their balance is built in and needs no trimming. Each leg also feeds the delay lines of the top's registers in
the two quarters of the spine beside it, so that every leg carries the same load.

The top's own registers are shared among the four quarters of the spine. A quarter's delay line of
`sg13g2_buf_2` cells runs from its leg to a hub at the quarter's centre, and the hub drives one tap in each of six
slices of equal width. The tree builder then makes the local trees below the 24 taps, and hclk's stock tree, with
`clock_tree_synthesis -clk_nets` and the flow's own limits as flags (8 sinks a leaf, 60 um, a buffer every 100 um).
The partitions' views carry their own tree from the clock pin to their registers (1.63 to 2.07 ns at slow, 0.77 to
0.94 ns at fast), so `flow/swr_top/tap_delay.tcl` trims the lines once the local trees exist. A short line ahead of
each early tap brings it to the latest tap of its quarter, and the quarter's line puts that tap on the middle of the
partitions' registers at the slow corner.

`flow/swr_top/report_clock.tcl` reports the figures at one corner in a session of its own, from the partition taps,
the partitions' views and the top's registers of `clk`. The figures below are from run `swr_top_route_3` with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Spread of the four partition taps (ps)
     - 120
     - 5
     - 3
   * - Insertion delay to the last register of either level (ns)
     - 5.1
     - 3.235
     - 1.904
   * - Skew over the registers of both levels (ns)
     - 0.6
     - 0.451
     - 0.410

Routing
~~~~~~~

Before global routing, `flow/swr_top/global_route.tcl` puts a buffer beside every partition output on the spine
edge, because those nets run up to 2.5 mm, and an `sg13g2_antennanp` beside every partition input and beside
every gate that a partition drives, because the partition's abstract states no antenna area. The spine's signals
route on Metal2 to Metal5. Every global route of the top takes its layers and shares from
`flow/swr_top/grt_layers.tcl`: the global router leaves 65% of Metal2 to the cells' pins, as the partition's does,
and holds back 20% of Metal3 and Metal4 and 15% of Metal5, the horizontal layers that carry the spine's buses. Clock nets that drive no register may also use TopMetal1 and TopMetal2. After the global router's own
repair and antenna repair, `flow/swr_top/post_global_route.tcl` repairs setup (with 0.3 ns of margin) and hold
again, and `flow/swr_top/htree_route.tcl` replaces the guides of the H's eight nets by a TopMetal2 run along the
driver's row and TopMetal1 columns to each pin, so that the detailed router puts the trunk, bar, legs and hub
nets on the two top metals. The H has not yet been routed to the end, so this is not verified. The detailed router's range is raised to TopMetal2 for them
(`flow/swr_top/detail_route.tcl`). Fill has no decap cells, and the GDS merges the partition's layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - `top_cts`, `top_global_route`, `top_route`, `top_final`
     - The flow up to that stage, on six threads, with SHA-256 stamps as above
   * - `top_clock_cts`, `top_clock_final`
     - The clock figures at slow and fast, after the tree and on the final database
   * - `top_route_image`
     - The picture of the routed top, once it is routed

`TOP_PARTITION_GDS` names the partition's layout for the merge, by default that of the partition's final flow
variant.

Open points
~~~~~~~~~~~

- The top's own logic is 31,352 cells without buffers at synthesis, above the specification's figure of 28,000
  (within the 1.5 times of it that the size check allows) and more than twice the planned 14,000. The two planes take about 7,500 cells each, the 16 arbiters about 660 each
  and the registers about 4,600.
- The partition's link budget of 4.0 ns and the top's 3.75 ns leave 25 ps of the cycle for the edge strip after
  the 225 ps of uncertainty. Timed by budgets alone, the link paths fail by 0.1 to 0.4 ns. The partition's link
  budget needs about 4.25 ns on both sides.
- The spine grew from 302.40 um to 521.64 um, because about 1,860 nets cross its middle and the global router did
  not converge at the smaller height (run `swr_top_route_1`). The die grew from 7.52 mm2 to 8.08 mm2 at that
  spine, and the notch's width to 972.00 um.
- Global routing of the top converges with no overflow once the clock nets may use TopMetal1 and TopMetal2 (run
  `swr_top_route_3`) and the local clock trees' buffers sit beside their loads (run `swr_top_route_6`). With the
  arbiter bands at 55% and a placement density of 0.72, the detailed router left 183,582 violations after its first
  pass and did not reduce them in its second (run `swr_top_route_7`). Its markers lay in the arbiter and plane bands,
  20 to 75 um from the partitions' edges, where the cells filled 60-84% of the rows with 35-44 pins per 100 um2;
  the spine's middle was 7-40% full. With the bands at 32% and a placement density of 0.45 (run
  `swr_top_route_8`), global routing takes 6 minutes instead of 31 and the first pass leaves 56,484 violations,
  the second 34,189 and the third 33,416.
- About 2,100 nets then crossed the spine's middle on Metal3 and Metal5, 85% of their 2,484 tracks there, and the
  supply's via stacks at each pair of TopMetal1 straps take about a quarter of those tracks (run
  `swr_top_route_9`). Most of the crossing nets belonged to the planes' buffer and inverter trees, each of which
  crossed up to five times. `split_crossings.tcl` now copies each buffer or inverter whose net has loads on both
  sides to the far side, so that each tree crosses once: 727 nets cross on Metal3 and 758 on Metal5, with the same
  slack, and the detailed router's three passes leave 41,933, 22,666 and 22,785 violations (run
  `swr_top_route_10`). Of these, 60% are on Metal2, spread over the spine, with a gathering just inside the
  arbiter bands' inner edges.
- The count falls from the router's fourth pass on. On the final partition views, ten passes left 42,920, 22,784,
  22,468, 5,415, 3,188 and, after the tenth, 1,097 violations (run `swr_top_route_11`). Of those, 686 were
  TopMetal1 shorts over the partitions, on 13 `link_running` nets from the die edge, whose global routes crossed
  the partitions on TopMetal1 because the global router took no resources off that layer for the partitions'
  obstruction. `grt_partitions.tcl` now keeps them off it, and the first pass then leaves 357 TopMetal1 shorts
  instead of 1,653 (run `swr_top_route_13`, not run further). A free site beside every cell took the pin density
  down by a sixth but not the router's count (run `swr_top_route_12`). The router stops after
  `TOP_ROUTE_LAST_PASS` so that a whole build ends, and its violations stay open.
- With the estimates' wire capacitance raised to the extraction's (`set_rc.tcl`), the top reads +0.041 ns at
  global route and -0.913 ns at sign-off (run `swr_top_route_14`). Over all nets the estimate now matches the
  extraction (1.01 times), but a tenth of the nets of 50 to 400 fF have 1.6 to 1.8 times it. `eco.tcl`
  (`make top_eco`) extracts the routed top, repairs slew, capacitance, setup with 0.2 ns of margin and hold on it,
  routes every net globally again and drops every wire for a second detailed route. On run 14 the repair reached
  +0.203 ns in its own view with 209 cells changed (`swr_top_eco_1`). Routing only the changed nets over the kept
  wires failed (GRT-0703 in the incremental global route, DRT-1010 on wires with extended points, then a first
  pass that stood at 659,330 violations). The first detailed route now stops after three passes
  (`TOP_FIRST_ROUTE_LAST_PASS`) and serves only as the repair's extraction; the repair's variant `eco` routes to the
  end and holds the top's final results (`top_final`). On run 16 that extraction read -0.711 ns from -0.089 ns at
  global route, and the repair +0.204 ns in its own view. The second detailed route has not run through to GDS.
- After run 20's three final passes, 4,356 of the 16,803 markers in the spine lay inside a pair of TopMetal1 straps,
  which covers 12.6% of the spine's width, so the markers are 2.4 times as dense under the via stacks from Metal1 to
  TopMetal1 as away from them (`drc_map.py`, run `swr_top_route_21`). The arrays from Metal1 to Metal5 had five
  columns, 1.93 um wide. With two (0.61 um on Metal2), the first two passes on run 21's repaired database left
  57,627 and 28,983 violations against 60,516 and 32,227, with fewer on every layer, and the top's static VSS drop
  estimate rose from 0.513% to 0.541% (runs/swr_top_via_columns.rst). The grid now uses two columns; no build has
  yet routed with them from its floorplan.
- In run 21's final layout, the wires on Metal3, Metal5 and TopMetal2 crossed the spine's busiest cut, at
  x = 1,450 um just east of the channel, 2,033 times, 82% of the 2,484 tracks of Metal3 and Metal5 there, and more
  than 75% over 800 um of the spine's length (`flow/swr_top/studies/spine_crossings.py`). The global router held
  back 5% of Metal3 and none of Metal5. The spine is now sized for 60% of the tracks at that count (714.42 um), and the global router holds back 20% of Metal3 and 15% of Metal5. On that floorplan, with the
  two-column via stacks, the first route's two passes leave 34,188 and 17,739 violations and the final route's first
  six 41,250, 18,315, 17,226, 5,868, 4,090 and 3,556, 32 to 63% fewer than run 21's at each pass, and Metal2 holds
  half of those left (run `swr_top_route_22`).
- With 65% of Metal2 held back instead of 50%, a trial's first route left 10,255 violations after two passes
  against run 22's 17,739, and 4,542 on Metal2 against 11,618; Metal4 and Metal5 shorts rose by 11% and 25%
  (runs/swr_top_trial_metal2.rst, on the partition's clock-tree views). Its repair after global routing stopped with
  an edge usage underflow (GRT-0228) in an incremental route started on the routes read from the database, and ran
  through once `grt_repair.tcl` routed every net again in its own session first. Both are in the flow from 0721efb.
  On the routed partition's views (run `swr_top_route_23`) the first route's two passes left 28,491 and 9,576
  violations and the final route's six 1,225, in 1 h 07 min on 14 threads; sign-off counted 1,123 routing
  violations, 214 DRC markers and 49 LVS shorts, and setup missed by 1.626 ns on 19 endpoints, most of it on two nets
  of plane 0 that the global route took 630 um east and back across the spine's middle. `drive_loads.tcl` now puts
  a buffer at the driver of each net whose extracted capacitance stays over the repair's target (90d2125).
- The vertical nets beside the planes had gone 300 to 480 um sideways for tracks, with 20% of Metal4 held back
  (runs/swr_top_trial_detours.rst). With 5% (ba80dbb), run `swr_top_route_25` has 94 nets more than 100 um beyond
  their pins instead of 261, -0.202 ns after the repair at global route and -0.484 ns on the first route's
  extraction (run 23: -1.177 and -1.699 ns). Its final route's ten passes left 125 violations (2,150 after the
  fourth), and sign-off counted 118 routing violations, 12 DRC markers and 10 LVS shorts at about twenty places, and
  setup -0.230 ns on 5 endpoints. Passes beyond the bound do not clear them (117 after seven more,
  runs/swr_top_trial_route_end.rst). They are of three kinds. One register net from a buffer below partition 0 to
  the spine (`u_registers/net8633`, from `link_running[0]`) runs up the die's first column of global-route cells on
  TopMetal1, where the partition's abstract leaves 1.295 um free, and the detailed router puts it over the
  partition's supply pins: the global router took that column's track in spite of `grt_partitions.tcl`. A cluster of
  plane 0 at 1,040 to 1,105 by 1,935 to 1,970 um is placed at 90% with 0.29 signal pins a square micron (61% and
  0.13 elsewhere in the spine). And Metal2 next to three of the spine's clock buffers is shorted to the clock
  net. The antenna rounds that the bounded route skips are a stage of their own on the bounded route
  (`route_antenna.tcl`); two rounds took run 25's antenna nets from 239 to none and the router's violations from
  125 to 384, so the flow runs none by default until the route is clean. The repair on the routed extraction
  (`eco.tcl`) now puts the router's antenna diodes in before the final route instead (514 in run
  `swr_top_route_26`, for the nets over the ratio less 30% on the first route's wires).
- Run `swr_top_route_26`, on the partition with the block diodes (placed on the views of run
  `swr_port_group_eco_12`), falls more slowly in its final route than run 25: 759 violations after nine passes
  against 170. After the sixth, 782 of its 958 lay in 150 x 100 um of plane 0 (x 1,000 to 1,150, y 1,900 to
  2,000 um), the cluster above, whose cells cover 75% of that box after the first route, and the passes used two
  to three of the fourteen threads (runs/swr_top_route_26.rst). The cluster needs a lower density at placement
  before the top can route clean.
- The resizer bounds no wire length unless asked. One die-edge input of run 15 drove 581 to 644 fF of wire to a
  single gate (2.1 to 2.4 ns at slow). `repair_timing.tcl` now puts repeaters on every wire over the resizer's own
  least-delay length (1,245 um), and the top reads -0.089 ns at global route instead of -0.441 ns (run
  `swr_top_route_16`, on the partition's clock-tree views). On the routed views that left -0.244 ns (run
  `swr_top_route_18`), since the resizer's last segment at the driver ran 1,415 um; a bound of 900 um reads
  -0.057 ns (run `swr_top_route_19`) and is now the flow's. Signals on TopMetal1 and TopMetal2 won a further
  0.16 ns at global route but took little demand off the lower layers (run `swr_top_route_17`).
- pdngen keeps the top's TopMetal1 straps 3.28 um away from the partitions, so the Metal1 rail beside each
  partition edge met no strap and was fed along more than a millimetre of Metal1 (about 20% of static drop at the
  top). `channels.tcl` now removes those rows, and the row pieces that reach into a channel, after global
  placement. The estimate on the clock-tree database is then 0.85% on VDD and 0.47% on VSS.
- The partition meets setup and hold at sign-off after three repair rounds (run `swr_port_group_eco_5`). Three
  pins are 22 ps over the slew limit and one net is 19 fF over the capacitance limit.
