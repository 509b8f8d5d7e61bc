swr_port_group route 1: clock tree and the test_mode net
========================================================

This run took the partition from its placed database through the clock tree. The placed database was made again
first, because the input buffer's RTL had changed since the last placement. Synthesis gave 29,568 cells, and the
flow's own repair at placement ended at -0.269 ns (both corners, scan enable free).

The tree was built with clusters of 8 sinks at most, a cluster diameter of 60 um and buffers every 100 um, so that
every clock net keeps the fanout limit of 8. After the tree `flow/swr_port_group/cts.tcl` reads the functional
constraints again with `::clock_tree_built` set, so that the port budgets count from the mean clock arrival at the
registers, and then repairs setup and hold at both corners.

Cause
-----

The placed database broke the electrical limits on 465 pins. Almost all of them were the clock gates' `SCE` pins
on the `test_mode` net, which the port drives unbuffered into all 458 clock gates:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   test_mode                               2.51    3.59   -1.08 (VIOLATED)
   g_port[3].u_buffer.u_sram.u_macro/B_ADDR[0]    0.60    0.78   -0.19 (VIOLATED)
   g_port[0].u_buffer.u_sram.u_macro/B_DOUT[9]    0.06    0.09   -0.02 (VIOLATED)

The constraints hold `test_mode` at 0, and the resizer leaves a constant net alone, so neither `buffer_ports` nor
`repair_design` had touched it. Sign-off still holds that net to the slew and fanout limits.

Fix
---

The hook lifts the case analysis on `test_mode`, runs `repair_design`, and sets it again before timing repair.
That inserted 87 buffers in 7 nets and cleared the slew, capacitance and fanout misses, the three SRAM pins
included.

.. code-block:: text

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 87 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 341 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and repair
   * - Worst setup slack, slow (ns)
     - -0.184 (ideal clock)
     - -0.004
   * - Total negative setup slack (ns)
     - -14.93
     - -0.004
   * - Worst hold slack, slow / fast (ns)
     - -0.359 / -0.157 (ideal clock)
     - 0.158 / 0.051
   * - Worst recovery slack, slow (ns)
     - -0.158
     - 0.018
   * - Slew, capacitance and fanout misses
     - 465
     - 0

The figures come from placement parasitics in the flow's session, with both corners loaded. The first two attempts
stopped in the hook on script faults (an unexported variable, and `report_worst_slack -corner`, which this OpenSTA
no longer takes) and are not recorded separately.
