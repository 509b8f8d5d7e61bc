swr_port_group place 3: placed partition
========================================

This run took the RTL after its input buffer and receive port had been reworked, through synthesis, floorplan,
scan, global placement, setup repair and detailed placement. Synthesis gave 26,412 logic cells without buffers
(4,938 flops and 458 clock gates) and 2,876 buffers that the floorplan step removes. The outline came to
1251.36 x 1254.96 um at 52.3% utilization at the start of placement. Two chains of 2,469 flops were stitched.
Every check of `scripts/check_flow_log.py` and `scripts/check_floorplan.py` passed.

The placed database was judged with the functional constraints as sign-off reads them (scan enable held at 0),
at the slow corner, with scan flops, clock gates, 5% derates and 225 ps of setup uncertainty, on
placement-estimated parasitics with ideal clocks:

.. code-block:: text

   worst slack max -0.174
   tns max -4.833

This is within the -0.375 ns allowed at placement. The flow's own repair, which sees both corners and leaves scan
enable free, ended here:

.. code-block:: text

   [INFO RSZ-0094] Found 10350 endpoints with setup violations.
       final |      14 |     306 |       92 |      0 |    57 |    +0.2% |   -0.207 |       -4.8 |      -21.7 |    240 | g_port\[3\].u_output.g_fifo\[11\].stored\[7\]$_DFF_PN0_/SCE
   Took 52 seconds: repair_timing -repair_tns 10 -match_cell_footprint -setup -verbose

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Note
   * - -0.174
     - `running[2]` (registered `link_running`)
     - `g_port[2].u_buffer.reserved[5]`
     - 13 gates, with 1.4 ns in one loaded `nand2` after two fanout buffers
   * - -0.110
     - `rst_n`
     - reset pins of `u_table.clear_address` and `g_port[1].u_buffer.g_link[41]` (recovery)
     - the reset tree, 8 levels of buffers
   * - -0.099
     - `u_table.table_data[0]`
     - `g_port[0].u_buffer.g_header[0].header[1]`
     - table read data to the header holding register, 24 gates across the partition

None of these needs pipelining at this stage. The clock tree, hold repair and routing will move them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 1
     - Place 3
   * - Worst setup slack, functional, slow (ns)
     - -8.361
     - -0.174
   * - Total negative slack (ns)
     - -12,100.7
     - -4.83
   * - Placed cells without fill
     - not placed in full
     - 31,886
   * - Cell area without macros (um2)
     -
     - 550,580

Open: the placed cell count, 31,886, is above the 30,000 cells of the partition's locked limits. Hold, the clock
tree, routing, drop and the shift mode were not run at this stage.
