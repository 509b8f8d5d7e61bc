Floorplan
=========

Port group partition
--------------------

`swr_port_group` is a square block of 1251.36 x 1254.96 um, placed as N below the spine and as FS above it. In the N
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
The RTL synthesizes to about 26,400 logic cells, so the outline grew to 1.23 mm.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Logic cells, clock gates and ties
     - 21,474
     - 194,909
   * - Flops, at the area of their scan twins
     - 4,938
     - 313,583
   * - SRAMs
     - 5
     - 279,571
   * - Core, 1231.20 x 1232.28 um
     -
     - 1,517,183
   * - Utilization at the start of placement
     -
     - 52.3%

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
