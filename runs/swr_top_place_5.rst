swr_top place 5: placement with views of the placed partition
=============================================================

The partition's views were written from its placed database (`make -f flow/swr_top/Makefile.inc
top_partition_views`): LEF from `write_abstract_lef`, and Liberty at the slow, typical and fast corners from
`write_timing_model`, one session for each corner, with placement parasitics, an ideal clock and the partition's
functional constraints without input drivers. The partition measured 1251.36 x 1254.96 um, so the die grew to
3514.80 x 2852.32 um (7.52 mm2) with a notch of 982.08 um. The chain ports now have 2 ns outside the block in
functional mode. The whole top flow ran from an empty build folder through the make targets.

Read as sign-off reads it, at the slow corner:

.. code-block:: text

   worst slack max -0.041
   tns max -0.166

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - Path
   * - -0.041
     - 4
     - `u_group1/fwd_data` to the plane output register of output 0, `g_plane[0].u_plane/out_data`
   * - -0.038
     - 2
     - `u_group1/req_output` to the request age `g_age[27].u_age/age`
   * - -0.013
     - 1
     - `u_group2/fwd_valid` to `g_plane[1].u_plane/out_data`
   * - -0.006
     - 1
     - `link_running[4]` to the bus read data register `u_registers/bridge_rdata`

The worst path crosses the spine from group 1's spine edge to the band of group 0, about 1.3 mm, where the net
from the partition pin has a slew of 2.0 ns. No RTL path needs another pipeline stage at this figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 4 (budget views)
     - Place 5
   * - Worst setup slack, slow (ns)
     - -1.076
     - -0.041
   * - Total negative slack, slow (ns)
     - -126.252
     - -0.166
   * - Worst hold slack, fast, ideal clocks (ns)
     - not read
     - 0.086
   * - Placed cells (buffers)
     - 35,357 (buffers not counted)
     - 34,990 (3,566)
   * - Cell area (um2), share of the spine
     - not read
     - 373,752, 48.4%

Unchecked: hold with a clock tree, congestion (no global routing), and the partition's final views, which will
come from its routed database.
