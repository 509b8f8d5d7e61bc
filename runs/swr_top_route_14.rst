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

   pass       0       1       2       3       4      5      6      7      8      9
   violations 50,992  30,013  28,948  11,665  8,407  6,856  6,012  5,529  4,606  3,288

Every pass leaves more violations than run 11's (42,920, 22,784, 22,468, 5,415, 3,188, 2,430, 1,864, 1,660, and
1,097 after the tenth), on the 2,700 more cells, and the count falls more slowly from the fourth pass on. The ten
passes took 6 h 15 min on seven threads, beside the partition's flow on eight. Of the 3,288 left, 1,614 are on Metal2
(1,079 shorts, 535 spacing), 787 on Metal5, 473 on Metal4, 392 on Metal3 and 22 on the top metals. The
router's own antenna check found 178 nets; the antenna rounds after it are skipped while the router has a bound.

Sign-off
--------

`signoff run signoff/swr_top.toml --only slack,electrical` on its GDS and database:

- slack: -0.913 ns setup at slow in func (117 of 3,779 endpoints, TNS -27.75 ns), worst `u_group0/fwd_valid[3]`
  to `g_plane[0].u_plane/out_data[25]`; hold +0.021 ns. Run 11 read -2.535 ns (637 endpoints, TNS -492.8 ns).
- electrical: 48 pins over the slew limit (worst 3.165 ns against 2.507) and 36 over the capacitance limit (worst
  439.1 fF against 300 at `u_registers/port_enable[9]`) at slow; run 11 had 207 and 96.

The raised estimates took back 1.6 ns of the miss; the 0.95 ns between the global-route estimate and sign-off that
remains lies on the tenth of the long nets that the router makes far longer or more coupled than the estimate
(`runs/swr_top_eco_1.rst`), which only a repair on the extracted wires can see.
