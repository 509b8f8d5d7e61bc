swr_port_group ECO 3: repair with the parasitics of route 3, routed again
=========================================================================

The wires of route 3 were extracted (`eco_extract.tcl`, with the kit's OpenRCX rules) and read onto the globally
routed database of the same run, with their capacitance scaled to 1.12 at slow and 0.88 at fast. `eco.tcl` then
buffered the four chain ports, repaired slew and capacitance, setup with 0.2 ns of margin and hold, and handed the
placement to a second global and detailed routing in the flow variant `eco` (`make port_group_eco`).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Recovery, slow (ns)
     - Hold, fast (ns)
   * - Route 3, extracted, sign-off's RC
     - -0.719
     - -0.037
     - +0.007
   * - After the repair (changed nets at placement estimates)
     - +0.064
     - +0.140
     - +0.050
   * - Second global route (nominal estimates)
     - +0.005
     - +0.027
     - +0.051
   * - Second detailed route, extracted, slow view with 1.12 x C
     - -0.396 (48 endpoints, TNS -5.56)
     - +0.094
     - +0.039

The repair upsized 116 cells, added 36 buffers for setup, 5 for slew and capacitance, 16 hold buffers and 4 port
buffers. Global routing had no overflow (Metal2 62.6%, Metal3 48.9%). Detailed routing ended with no violation
after one antenna round and took 70 minutes on six threads; the partition holds 35,379 instances at 61.9%
utilization with the SRAMs.

Cause of the remaining miss
---------------------------

The repair could not reach its 0.2 ns margin (it stopped at +0.064), and nets that it changed were timed with the
platform's nominal wire capacitance. Every net was then routed afresh, so the wires of route 3 that the repair had
read were replaced. The worst paths moved from the queue offsets of `g_port[0]` to the request registers of
`g_port[3]`:

.. code-block:: text

   g_port[3].u_buffer.req_valid[0]$_DFF_PN0_/D                 8.940    9.336   -0.396 (VIOLATED)
   g_port[3].u_buffer.g_header[0].header[8]$_DFF_PN0_/D        8.879    9.245   -0.366 (VIOLATED)
   g_port[3].u_buffer.last_fetch_queue[3]$_DFFE_PN0P_/D        8.987    9.270   -0.283 (VIOLATED)

Next
----

A second round on this database with the changed nets' estimates scaled like the extracted ones, a larger setup
margin, and the global route's own repair at sign-off's wire loads.

Not checked here: the whole sign-off of this database runs separately.
