swr_top place 6: a 1 ns slew limit
==================================

Place 5 left the nets from the partitions' pins across the spine unbuffered, with slews up to 2.0 ns, because the
partition's timing model gives its pins no limit and the library's own limit is 2.5 ns. This run added
`set_max_transition 1.0 [current_design]` to both modes.

.. code-block:: text

   [INFO RSZ-0034] Found 1447 slew violations.
   [INFO RSZ-0038] Inserted 5018 buffers in 1760 nets.
   worst slack max -0.142
   tns max -0.727

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 5
     - Place 6
   * - Buffers from `repair_design`
     - 2,888
     - 5,018
   * - Worst setup slack, slow (ns)
     - -0.041
     - -0.142
   * - Total negative slack, slow (ns)
     - -0.166
     - -0.727

The limit cost 2,130 buffers, on a top whose own cell count is already above its limit, and 0.1 ns of slack after
legalisation. It was taken out again. The slews stay within the library's limit. They are to be looked at again
with the clock tree, where `repair_design` runs once more.
