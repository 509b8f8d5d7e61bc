Integration notes
=================

Huahine-SWR is delivered as the top level `swr_top`, an L-shaped block of 8.59 mm2 that fits around the processor
cluster, with four instances of the hardened partition `swr_port_group` inside it. This page lists what the chip
needs to know to place and connect it. The ports and registers are specified in doc/interface.rst, and the
floorplan, with the derivation of the outline, in doc/floorplan.rst (Top level, Outline).

Placement and pins
------------------

The notch of the L is cut from the top right corner of the bounding box and is a quarter of it. The link ports of
ports 0 to 7 lie on the bottom edge and those of 8 to 15 on the top edge, each port's pins together and in port
order, so that the codecs at the pad ring can sit beside them. `clk`, `rst_n`, `hclk`, `hresetn`, the AHB-Lite
ports and the test ports lie on the notch's inner edge at the spine's east end, which faces the processor cluster.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - `clk`
     - 133.3 MHz. Driven by the equivalent of `sg13g2_buf_4`
   * - `hclk`
     - 50 MHz, asynchronous to `clk`
   * - `rst_n`
     - Asserted asynchronously, released at any time. The codecs' link reset must include `rst_n`
   * - `hresetn`
     - Asserted asynchronously and released on an `hclk` edge, as AHB-Lite requires, within the AHB-Lite budget
   * - `test_mode`, `scan_en`
     - 0 in functional mode, 1 in scan shift, where both clocks run at 40 ns

Timing budgets
--------------

Link inputs and outputs have 3.75 ns and AHB-Lite ports 8 ns outside the block, counted from the mean clock
arrival at the registers. The release of `hresetn` is an AHB-Lite input too, and its recovery and removal are
checked at the registers that it resets. Every input is driven by the equivalent of `sg13g2_buf_4`, and every output
drives 20 fF.

Hand-off views
--------------

`make handoff` collects the views of both levels in `build/handoff/`, one folder a level, with a SHA-256 list:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - `LEVEL.gds`
     - Merged GDS, with the SRAMs and, at the top, the partitions
   * - `LEVEL.lef`
     - Abstract LEF, with the occupied layers blocked
   * - `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib`
     - Timing views, each written in a session with one corner loaded and its parasitics scaled to that corner
   * - `LEVEL.v`
     - Final netlist without physical cells
   * - `LEVEL.spef`
     - Extracted parasitics at nominal RC
   * - `LEVEL.func.sdc`, `LEVEL.shift.sdc`
     - The committed constraints of each mode

The partition's views come from its last repair round (flow variant `eco3`). The top's views are written from its
final database by `make handoff`, which has not yet completed on a routed top. See the README for what is closed.
