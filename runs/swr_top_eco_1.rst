swr_top ECO 1: repair on the routed top's own extraction (trial on run 14)
=========================================================================

This trial ran `flow/swr_top/eco.tcl` by hand, through the flow's `run` target in the flow variant eco, on the
detailed route of run `swr_top_route_14` (`5_2_route.odb`, ten router passes, 3,288 violations left), with
ECO_SETUP_MARGIN = 0.2 on four threads. The detailed routes after it ran on eight threads, with the router's bound
at its fourth pass; both were stopped. The make targets `top_eco` and `top_eco_final` were written after the trial
and have not run yet.

Why
---

Run 14 met setup on the global-route estimate (+0.041 ns at slow) and missed it by 0.913 ns at sign-off
(`signoff run signoff/swr_top.toml --only slack,electrical`: 117 of 3,779 endpoints, TNS -27.75 ns; hold +0.021
ns; 48 pins over the slew limit and 36 over the capacitance limit at slow). The worst path runs from
`u_group0/fwd_valid[3]` through a sg13g2_nand2_2 that drives 225 fF of extracted wire (148 fF in the estimate) and a
sg13g2_nor2_2 that drives 321 fF, with slews of 1.1 and 2.1 ns.

Net by net, the estimate of the global route (`set_rc.tcl`, slow) and the sign-off extraction at slow compare as
follows (`flow/swr_top/net_caps.tcl` on `5_1_grt.odb` and on `6_final.odb` with sign-off's slow SPEF, then
`scripts/compare_net_caps.py`; 42,810 nets matched by name):

.. code-block:: text

   estimate_fF nets  sum_ratio median_ratio p90_ratio
   0-10        27924 0.49      0.45         0.83
   10-20       4513  0.74      0.73         0.95
   20-50       4313  0.89      0.86         1.05
   50-100      2664  1.15      1.01         1.80
   100-200     2907  1.14      1.06         1.63
   200-400     459   1.16      1.08         1.61
   400-inf     30    0.86      0.75         1.39
   all         42810 1.01

Over all nets the raised estimate matches the extraction (1.01), and the median of the long nets is within 8%, but
a tenth of the nets of 50 to 400 fF have 1.6 to 1.8 times the estimate. No single factor on the estimates can
cover that tail without oversizing the rest, so the repair has to see the extracted wires.

Repair
------

`eco.tcl` extracts the routed top with the kit's rules and sign-off's cut resistances, reads the SPEF at 1.12 and
0.88 times its capacitance, and repairs:

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup
     - Fast hold
     - Cells
   * - Own extraction, before the repair
     - -0.913 ns (same as sign-off)
     - +0.020 ns
     -
   * - repair_design (90% of the limits)
     -
     -
     - 74 buffers, 20 resized
   * - repair_timing -setup, margin 0.2 ns
     - +0.203 ns in the repair's view
     -
     - 57 buffers, 57 resized, 7 removed, 38 pin swaps
   * - repair_timing -hold
     -
     - +0.052 ns
     - 4 hold buffers

Legalised with the other cells locked, 209 cells were new, resized or moved, on 292 nets.

Routing the change
------------------

- With `global_route -start_incremental` ahead of the repair, repair_timing stopped in its first iteration with
  GRT-0703 (no segment of a net's route reaches a pin). `eco.tcl` therefore repairs on placement estimates for the
  changed nets and routes every net globally again afterwards (no overflow; every net has a guide).
- With only the 292 touched nets' wires dropped, the detailed router stopped ten minutes in with DRT-1010
  ("Unsupported non-orthogonal wire") on untouched nets, such as `tx_data[3]` at a die-edge pin, whose wires hold an
  extended point. 1,820 nets have one (dbWireDecoder POINT_EXT).
- With those 1,820 wires dropped as well, the router's first pass stood at 659,330 violations half way, and it was
  stopped. The partition's first ECO did the same (`swr_port_group_eco_1`).

So `eco.tcl` now drops every wire, as the partition's routed repair does, and the detailed router routes the whole
top again: about three hours at the top on fourteen threads. That repair has not been routed yet; whether the +0.203
ns of the repair's view holds once routed is not known.

Routing again from scratch
--------------------------

A second trial (flow variant eco2) ran `eco.tcl` as it now stands, dropping every wire, on the same input, with the
same repair (+0.203 ns in its own view), and then the detailed router on eight threads with its bound at pass 3,
beside run `swr_top_route_15`. Its first passes left 50,354, 27,603 and 26,763 violations, against 50,992, 30,013
and 28,948 for run 14's own first route, so the repaired top routes like the original one. The router was still in
its fourth pass when this record was written; the slack of the rerouted top is not known yet.
