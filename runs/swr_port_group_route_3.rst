swr_port_group route 3: detailed route to GDS
=============================================

Detailed routing started from the global route of route 2 and ended clean after eight iterations, in 53 minutes on
6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11519.
   [INFO DRT-0199]   Number of violations = 3072.
   [INFO DRT-0199]   Number of violations = 2790.
   [INFO DRT-0199]   Number of violations = 176.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

The last markers were shorts on Metal2 at the roots of gated clock nets near the spine edge
(`clknet_0_g_port[1].u_buffer.g_queue[5].head_clk`). The antenna check after routing then found 4 violations, and
7 diodes were inserted. The router ran again (52, 1, 1 and 0 markers, 20 more minutes), after which
`check_antennas` found nothing. Fill, extraction, the drop estimate and the GDS followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Signal wire length (Metal2 / 3 / 4 / 5, um)
     - 2,010,652 (494,082 / 693,257 / 597,954 / 225,357)
   * - Vias
     - 274,790
   * - Instances without fill, SRAMs included
     - 35,259 (2,106 clock buffers, 5,268 repair buffers, 135 antenna diodes)
   * - Utilization of standard cells, macros included
     - 53.1%, 61.7%
   * - Flow's static drop, VDD / VSS, fed over all TopMetal1 straps
     - 3.4 mV / 6.0 mV

Timing
------

Setup was lost in routing. The flow's final report, with extracted parasitics and both corners, reads -0.231 ns
over 23 endpoints, against -0.016 ns at global route. A session with the slow corner alone and the functional
constraints as sign-off reads them gives the same figure:

.. code-block:: text

   worst slack max -0.231
   tns max -2.755

The worst paths run from `g_port[0].u_buffer.req_output` into the queue offsets `g_queue[*].offset[1]` of the same
input buffer, and from the same block into `g_port[2].u_buffer.g_queue[*].head[3]`. They are built from the
smallest cells, and the routed wires load them beyond what the global router had estimated. A `nor2_1` reaches a
1.09 ns slew and an `inv_1` drives 131 fF, and three `buf_1` fanout buffers add 1.7 ns. The capture clock arrives
170 ps before the launch clock on the worst path. Hold is met, at 0.019 ns at worst in the flow's report.

The path needs margin at global route, not new RTL: about 0.25 ns of `SETUP_SLACK_MARGIN` in the global-route
repair, or a repair round on the extracted parasitics of the routed database followed by an incremental route.
Neither was run.
