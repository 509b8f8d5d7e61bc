Size at first synthesis and the choice of PLANES
================================================

The plan sizes the switch at about 74,000 cells: 15,000 in each partition and 14,000 of the top's own. `PLANES`
may be 2 or 3 and was to be set to come nearest that figure once both levels had been synthesized.

Counts
------

Both levels were synthesized with `PLANES` = 2 and mapped to the slow SG13G2 library. Logic cells exclude the
buffers that the flow removes.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Logic cells
     - Flops
     - Clock gates
     - Source
   * - `swr_port_group`, first synthesis in the flow
     - 15,000
     - 23,315
     - 4,778
     - 330
     - run `swr_port_group_synth_1`
   * - `swr_port_group`, after the input buffer was pipelined
     - 15,000
     - 26,412
     - 4,938
     - 458
     - run `swr_port_group_synth_2`
   * - `swr_top`, own logic with the partitions as black boxes, first synthesis in the flow
     - 14,000
     - 33,983
     - 1,376
     - 0
     - run `swr_top_synth_1`
   * - `swr_top`, latest synthesis in the flow
     - 14,000
     - 31,352
     - 1,344
     - 0
     - flow of run `swr_top_place_7`
   * - Switch, four partitions and the top
     - 74,000
     - 137,000
     -
     -
     - sum of the two latest rows

Choice
------

Both levels are above the plan already at the smaller value, so `PLANES` stays at 2, the value nearest the
planned size. A third plane adds a third crossbar multiplexer (about 3,200 cells), widens every arbiter to 48
requests and adds a request slot and a holding register to each input, so it would only move the count further
away.

The partition is larger than planned mainly because of the input buffer state: 64 segment links, 16 queue head
and tail pointers, the free map and the request slots come to about 750 flops in each of the four buffers. The
output FIFOs add 576 flops. In the top, the two crossbar planes (about 7,500 cells each), the 16 arbiters (about 660
each) and the registers (about 4,600) are most of it. The partition stays within its locked `cells` figure of
30,000. The top is above its figure of 28,000, and within the 1.5 times of it (42,000) that the size check of
`signoff` allows.
