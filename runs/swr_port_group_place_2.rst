swr_port_group place 2: supplies and halos
==========================================

The flow checks were first run on the globally placed partition. Two findings showed.

.. code-block:: text

   FAIL  supply pins: 708 unconnected input705/VSS
   FAIL  halo g_port\[0\].u_buffer.u_sram.u_macro: 154 cells within 40 um, such as _22925_
   FAIL  halo u_table.u_sram.u_macro: 113 cells within 40 um, such as g_port\[1\].u_output.tx_data\[8\]$_DFFE_PN0P_

Cause
-----

Global placement buffers every port (354 buffers), and ORFS joins no supply before its final report, so the port
buffers had open `VDD` and `VSS` pins. This was a fault of the flow.

The cells in the halos were mostly tie cells, about 700 of which tie the SRAMs' BIST inputs and `A_DLY`. Global
placement pulls each one onto the pin that it ties, at the SRAM's pin edge, and the cut rows keep cells out of a
halo only at legalisation. Blocking the halos for global placement as well left about as many cells there (136 of
150 at one buffer touch its edge), so this is how global placement treats single-pin nets, and legalisation moves
them out.

Fix
---

`global_connect` now runs after the chains are stitched and after setup repair. The halos are blocked for global
placement as well as cut from the rows. The halo check is made on the detailed placement, where CI runs it too.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Unconnected supply pins after global placement
     - 708
     - 0
   * - Cells within 40 um of an SRAM after global placement
     - 113 to 155 an SRAM
     - 110 to 157 an SRAM
   * - Cells within 40 um of an SRAM after detailed placement
     - not measured
     - 0
