swr_top place 7: rebuffer chains after setup repair
===================================================

Two changes came before this run. The right column of partitions moved from x = 1281.36 to 1281.12 um, a whole
number of sites, so that its pins and the link ports beside them lie on the vertical tracks, and every port moved
half its length inside the die. The placement that followed failed on one path:

.. code-block:: text

   worst slack max -0.537
   u_group0/req_output[4] -> g_arbiter[6].u_arbiter/lock_valid

The path held 26 `sg13g2_buf_1` cells named `rebuffer*` in a row after the arbiter's ranking logic, each driving
the next, about 2.6 ns in all. Setup repair had left them while the path still met timing in its own view
(-0.229 ns at its end), and legalisation then moved the cells. Place 4 had shown the same pattern.

Fix
---

`flow/swr_top/rebuffer_chains.tcl` now runs after the first setup repair. It takes out every rebuffer whose single
load is another rebuffer or whose driver is one, joins its loads to its input net, and the repair runs once more
with the moves that insert no buffer (`unbuffer,sizeup,swap,clone,split`). It removed 137 rebuffers, and no
chain is left in the placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack after repair, flow's view (ns)
     - -0.229
     - -0.059
   * - Worst setup slack after legalisation, as sign-off reads it, slow (ns)
     - -0.537
     - -0.062
   * - Total negative slack, same (ns)
     - -0.537
     - -0.147
   * - Placed cells (buffers)
     - 35,032 (3,608)
     - 34,895 (3,471)

Hold at the fast corner with ideal clocks is 0.083 ns. Both supply nets pass `check_power_grid`. A global route of
this database at a layer adjustment of 0.3, run outside the flow as a probe, still had overflow after its main
passes and was stopped after 21 of its 50 extra passes (18 minutes), so congestion in the spine stays open. The clock
tree and hold repair are not checked.
