swr_port_group place 1: first placement
=======================================

The first placement of the partition took the RTL as it first elaborated, with every flop scanned and two chains
stitched. Synthesis gave 23,315 logic cells without buffers (4,778 flops and 330 clock gates), 2,637 buffers that
the floorplan step removes, and the five SRAMs. Global placement completed. After `repair_design` the functional
constraints, read as sign-off reads them, gave this at the slow corner:

.. code-block:: text

   worst slack max -8.361
   tns max -12100.680
   violating endpoints 6068

Cause
-----

The failing paths were logic depth, not placement. The worst ran through about 40 gates from the registered
`cfg_output_enable` (`output_enable`) into the free-segment count of an input buffer:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Endpoints
     - Endpoint registers
     - Start
   * - -8.361
     - 28
     - `g_port[*].u_buffer.free_count`
     - `output_enable`
   * - -7.473
     - 384
     - segment registers of `u_buffer`
     - `g_port[*].u_buffer.data_fetch`
   * - -7.268
     - 256
     - `g_port[*].u_buffer.g_link[*].u_link_gate` (clock gate enables)
     - `g_port[*].u_buffer.data_fetch`
   * - -7.159
     - 256
     - `g_port[*].u_buffer.free_map`
     - `output_enable`
   * - -5.197
     - 144
     - `g_port[*].u_rx.wait_char`
     - `g_port[*].u_rx.link_valid`
   * - -1.520
     - 3,878
     - every reset pin (recovery)
     - `rst_n`, through an unsized buffer tree

Setup repair started from -8.36 ns on 10,050 failing endpoints in the flow's view and had reached -5.0 ns after
140 passes, when the run was stopped. These paths needed pipelining in the RTL, since no repair recovers 8 ns.

Fix
---

The RTL of the input buffer and the receive port was reworked before the next run. To bound the run time,
placement repair now works on the worst tenth of the failing endpoints (`TNS_END_PERCENT = 10`).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Place 3
   * - Worst setup slack, slow corner (ns)
     - -8.361
     - -0.174
   * - Total negative slack (ns)
     - -12,100.7
     - -4.83

Not checked: hold, clock tree, routing. The slack above was taken before timing repair.
