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

The spine is 300 um high, or taller if the top's cells would fill more than half of it. The table gives the
figures for the partition abstract of 1251.36 x 1254.96 um. The plan's first estimate assumed a partition of
1.14 mm, which gives 6.3 mm2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rule
   * - Partition outline
     - 1251.36 x 1254.96 um
     - From the partition's LEF
   * - Channel between the partitions
     - 29.76 um
     - Plain, at most the specification's 30 um, and a whole number of sites, so that the right column's pins
       stay on the vertical tracks
   * - Edge strips
     - 20 um
     - The top's port buffers along the top and bottom edges
   * - Spine
     - 302.40 um
     - 300 um, up to whole rows. The top's 337,574 um2 of synthesized cells fill 44%
   * - Left arm a x height H
     - 2532.48 x 2852.32 um
     - a = 2 x 1251.36 + 29.76, H = 2 x 1254.96 + 302.40 + 2 x 20
   * - Foot f
     - 300 um
     - Grid only
   * - Notch u
     - 982.08 um
     - u = aH / (3H - 4f), rounded up to the site, 25.00% of the bounding box
   * - Bounding box W x H
     - 3514.56 x 2852.32 um
     -
   * - Die area
     - 7.52 mm2
     - WH - u(H - f)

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
     - 1281.12, 20
     - N
   * - `u_group2`
     - 0, 1577.36
     - FS
   * - `u_group3`
     - 1281.12, 1577.36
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
placement region, a band along the partition's spine edge that is as high as the cells need at 55% density. The
rest of the spine is left to the registers, the request ages, the bus bridge and the shared plane logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Band (um)
     - Cells
   * - `spine_group0`
     - 0 to 1251.36 across, 1274.96 to 1350.56 up
     - 5,450
   * - `spine_group1`
     - 1281.12 to 2532.48 across, 1274.96 to 1350.56 up
     - 5,450
   * - `spine_group2`
     - 0 to 1251.36 across, 1501.76 to 1577.36 up
     - 5,486
   * - `spine_group3`
     - 1281.12 to 2532.48 across, 1501.76 to 1577.36 up
     - 5,498

628 cells serve several groups and are free. The regions are dropped before detailed placement, because this
OpenROAD's placement check and detailed improvement fail on a design with regions. Global placement has put the
cells in their bands by then, and legalisation moves them only locally.

Layers and grid
~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5 in the spine and the strips. TopMetal1 and TopMetal2 are left to the grid and to
the H-tree of a later step. `flow/swr_top/pdn.tcl` builds the grid:

- Metal1 rails under the rows;
- TopMetal1 straps, 2.2 um wide in VDD and VSS pairs 5 um apart, upright across the spine, the strips, the channels
  and the foot, with one pair centred in each channel;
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

Global placement follows wire length at a density of 0.72, because the top's cells fill about 60% of the spine and
strips with the placer's padding. Routability-driven placement is off: the router's estimate overflows in the
spine, where every request bus, character bus and lock runs its full length, and the routability loop then
inflated the arbiter regions until the placer diverged. After global placement the chains are stitched and the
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
settled before the receiving side can act on the level that it samples. `rst_n` and `hresetn` are bounded in the
same way to one period of their synchroniser's clock (7.5 ns and 20 ns). In shift mode every bound is one shift
period.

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

Open points
~~~~~~~~~~~

- The top's own logic is 31,352 cells without buffers at synthesis, above the specification's limit of 28,000 and
  more than twice the planned 14,000. The two planes take about 7,500 cells each, the 16 arbiters about 660 each
  and the registers about 4,600.
- The partition's link budget of 4.0 ns and the top's 3.75 ns leave 25 ps of the cycle for the edge strip after
  the 225 ps of uncertainty. Timed by budgets alone, the link paths fail by 0.1 to 0.4 ns. The partition's link
  budget needs about 4.25 ns on both sides.
- Congestion in the spine is not judged yet. The router's estimate at placement overflowed a third of the tiles
  with routability-driven placement, which is now off. A global route of the placed top at a layer adjustment of
  0.3, run outside the flow, still had overflow after its main passes and was stopped after 21 of its 50 extra
  passes (18 minutes).
- Hold, the clock tree and routing have not been run. The placed figures rest on views of the placed partition
  and are estimates.
