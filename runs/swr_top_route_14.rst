swr_top route 14: wire capacitance of the estimates raised to the extracted
============================================================================

This run is `make top_grt_repair` and then `make top_final TOP_ROUTE_CORES=7` in a checkout of commit 75d9620 with
the changes below, on the final partition views of run `swr_port_group_eco_6` (RTL of 913a5b5 inside the partition,
the top's own RTL unchanged since). It is a trial of the top's flow while the partition is built again from the RTL
of df5c6f3.

Why
---

Run `swr_top_route_11` met setup on the global-route estimate (+0.227 ns) and missed it by 2.535 ns at sign-off.
Its placement estimate and the sign-off extraction of the same nets (40,047 nets, typical corner, names matched)
compare as follows:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Extracted over estimated, sum
     - Median
     - 90th percentile
   * - under 5 fF
     - 26,631
     - 1.13
     - 1.12
     - 1.63
   * - 5 to 20 fF
     - 6,458
     - 1.22
     - 1.22
     - 1.46
   * - 20 to 50 fF
     - 2,755
     - 1.25
     - 1.27
     - 1.45
   * - 50 to 100 fF
     - 1,861
     - 1.27
     - 1.30
     - 1.43
   * - 100 to 200 fF
     - 1,735
     - 1.22
     - 1.24
     - 1.41
   * - over 200 fF
     - 607
     - 1.19
     - 1.22
     - 1.39

Over all nets the extracted wire capacitance is 1.22 times the estimate, and the sign-off timer takes 1.12 times
the extracted value at slow. The extracted resistance of nets over 200 ohm is 0.67 times the estimate's (median
0.74). The flow read the platform's nominal values at both corners, and its via resistances are a tenth of the
extraction's.

Changes
-------

- `flow/swr_top/set_rc.tcl` (LAYER_PARASITICS_FILE): the platform's wire capacitance times 1.25, then 1.12 at slow
  and 0.88 at fast, with the extraction's via resistances. Resistance stays at the platform's values.
- SLEW_MARGIN and CAP_MARGIN of 10 for every repair_design.
- `flow/scan/scan_stitch.tcl` buffers the top's own scan ports (commit 75d9620).
- `flow/swr_top/cts.tcl` no longer takes out the rebuffer chains after the tree's repair. With the raised
  capacitance the repair strings rebuffers along the long nets as their repeaters. Taking out 653 of them took the
  slow corner from -0.012 to -3.655 ns, and repair by sizing alone came back only to -2.351 ns, so that first try
  was stopped during its second repair and the stage ran again without it.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - Slow corner after the tree's repair
     - -0.337 ns
     - -0.187 ns
   * - Slow corner after `grt_repair.tcl`, global-route estimate
     - +0.227 ns
     - +0.041 ns
   * - Hold at fast, same estimate
     - +0.090 ns
     - +0.070 ns
   * - Cells after `grt_repair.tcl`
     - 40,877
     - 43,581
   * - Metal2 and Metal3 used
     - 43.7%, 38.5%
     - 44.6%, 39.8%
   * - Global-route overflow
     - 0
     - 0

The raised capacitance costs 2,700 cells, most of them repair buffers. Three nets keep TopMetal1 guides over a
partition: the H-tree's two legs, which `htree_route.tcl` draws itself, and one net of plane 1.

Detailed route
--------------

.. code-block:: text

   pass       0       1       2       3       4      5      6      7
   violations 50,992  30,013  28,948  11,665  8,407  6,856  6,012  5,529

Every pass leaves more violations than run 11's (42,920, 22,784, 22,468, 5,415, 3,188, 2,430, 1,864, 1,660), on
the 2,700 more cells, and the count falls more slowly from the fourth pass on. The run was still in the router when this record was written, so its sign-off figures are not known yet.
