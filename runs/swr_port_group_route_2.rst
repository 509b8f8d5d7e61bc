swr_port_group route 2: global route
====================================

Global routing ran on the database from route 1 with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5, set in `flow/swr_port_group/global_route.tcl` before the router starts. Placement keeps its
own setting of 0.3 on every layer. The router ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          101168         63324           62.59%             0 /  0 /  0
   Metal3          200327         97979           48.91%             0 /  0 /  0
   Metal4          251410         85781           34.12%             0 /  0 /  0
   Metal5          340375         32249            9.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2756613 um

On global-route parasitics the slow corner read -0.149 ns over 865 endpoints. The flow's repair on every failing
endpoint brought it to -0.016 ns with 69 buffers and 136 resized cells. Ten hold buffers followed. Antenna repair
inserted 10 diodes, after which `check_antennas` found no violation. Two nets then drive more than 8 pins, but only
because of the diodes on them (9 and 1), which the fanout limit leaves out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Worst setup slack, slow (ns)
     - -0.149
     - -0.016
   * - Total negative setup slack (ns)
     -
     - -0.028
   * - Worst hold slack, slow / fast (ns)
     -
     - 0.195 / 0.052
   * - Worst recovery slack, slow (ns)
     -
     - 0.030
   * - Overflow
     - 0
     - 0
   * - Utilization, macros included
     -
     - 62%

The setup miss of 16 ps was taken as nearly met, because extracted parasitics usually read better than the global
router's estimate, so detailed routing was started. The stage took 9 minutes 50 seconds on 6 threads.
