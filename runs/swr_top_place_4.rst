swr_top place 4: legalisation with regions, and timing against the budgets
==========================================================================

Global placement converged (overflow 0.099) and setup repair ended at -0.744 ns in the flow's view. Detailed
placement then stopped twice:

.. code-block:: text

   [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.
   Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 407) >= this->size() (which is 94)

The first came from detailed improvement, the second from `check_placement`. Both ran cleanly on the same database
once the regions were removed, so `flow/swr_top/pre_detail_place.tcl` drops them before legalisation. Global
placement has put the arbiters and multiplexers in their bands by then.

Timing against the partition's budgets
--------------------------------------

This run timed the partition by a provisional Liberty view built from the partition's port budgets: an output
with output delay D is valid 7.5 - D ns after the clock, an input with input delay D needs 7.5 - D ns of setup.
Read as sign-off reads it, at the slow corner:

.. code-block:: text

   worst slack max -1.076
   tns max -126.252

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - Path
   * - -1.076
     - 6
     - `g_arbiter[12].u_arbiter/lock_requester` to `g_plane[1].u_plane/out_data`
   * - -0.741
     - 8
     - `scan_in` to the partitions' `scan_in`
   * - -0.661
     - 3
     - `u_group0/req_output` to `g_arbiter[5].u_arbiter/lock_valid`
   * - -0.416
     - 208
     - partition link outputs to `tx_data`, `tx_valid`, `rx_ready`, `rx_credit`
   * - -0.344 to -0.098
     - 192
     - link inputs to the partitions' link pins
   * - -0.289
     - 128
     - `u_group0/req_output` to the request ages `g_age[*].u_age/age`

The worst path was not logic. Setup repair had strung 40 `sg13g2_buf_1` rebuffers in a row on the lock decode of
the plane, and the path from a partition pin into an arbiter held a similar chain. Taking the 480 chained
rebuffers out and repairing again without the buffer move left the worst slack unchanged and the total worse
(-123.5 against -100.1 ns), so the flow keeps the stock repair.

The chain ports had the link budget of 3.75 ns, which left nothing for the path across the spine to the
partition. They now have 2 ns in functional mode.

The link ports show that the budgets of the two levels do not add up. The top keeps the specification's 3.75 ns
outside its pins, and the partition's link budget of 4.0 ns leaves it 3.5 ns inside. Of the 7.5 ns period, 225 ps
of uncertainty then leave 25 ps for the edge strip's buffer and the 20 um of wire to the partition pin, which
take 0.1 to 0.4 ns. The partition's link budget needs about 4.25 ns on both sides.

With views of the placed partition (place 5), where the partition's real paths are shorter than its budgets,
none of these paths fails.
