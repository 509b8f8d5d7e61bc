swr_top route 7: the top on the final partition views, through GDS with a bounded router
=========================================================================================

This run built the top from synthesis with `make top_global_route`, then `make top_grt_repair` and `make
top_route`, on the views of the partition's sign-off run (`swr_port_group_eco_5`) and with the buffer move of run
`swr_top_route_6` in `cts.tcl`. Placement ended at 0.000 ns with placement parasitics. After the tree, the slow
corner read -0.030 ns and hold at fast +0.051 ns, and the clock figures of `make top_clock_cts` were:

.. code-block:: text

   figure slow tap_spread_ps 7 (limit 120)
   figure slow insertion_ns 3.226 (limit 5.1)
   figure slow skew_ns 0.436 (limit 0.6)
   figure fast tap_spread_ps 4 (limit 120)
   figure fast insertion_ns 1.680 (limit 5.1)
   figure fast skew_ns 0.200 (limit 0.6)

Global route
------------

Global routing converged after 12 extra passes, with no overflow and 1% to 3% of TopMetal1 and TopMetal2 used by
the clock. The repair after it reached +0.001 ns, and the antenna repair added 1,783 diodes and 654 jumpers over
five rounds. The flow's second repair, with 0.3 ns of margin, reached +0.223 ns in its own view, but after its cells
were legalised and their nets routed again the slow corner read -4.79 ns:

.. code-block:: text

     8    0.177    2.145    6.608   10.230 ^ g_plane[1].u_plane/_08460_/Y (sg13g2_inv_2)
    13    0.318    2.000    1.830   12.059 ^ g_plane[1].u_plane/fanout2394/X (sg13g2_buf_1)
                                    -4.789   slack (VIOLATED)

An inverter of the crossbar plane drove a net of 800 um to eight loads. A new stage, `grt_repair.tcl`, repairs the
global-route database once more with 0.1 ns of margin and took the slow corner to -0.258 ns, with hold at fast
+0.089 ns. A second round, or a margin of 0.35 ns, did no better (-0.264 and -0.373 ns): the worst paths are
requests into the arbiters' lock registers, and each legalisation of the new cells costs what the repair gains.

Detailed route
--------------

The detailed router did not converge. Its first pass took 34 minutes on twelve threads and left 183,582
violations, most of them shorts on Metal2 and Metal3 where the request, character and grant buses cross the
spine, and the second pass had more at 30% of its work:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 183582.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1 To..a2 To..l2
   Metal Spacing        0      0  16576      0   1571      0   3858      0   4401      0    693      0    334
   Short                0     53  46938    183  54172    127  14166    132  25338    270   2628    406    633
       Completing 30% with 188175 violations.

The run was stopped there. The global router's estimate is 24% of all tracks and 37% on Metal3, so it does not
see the congestion that the detailed router meets. The flow now stops the detailed router after its pass
`TOP_ROUTE_LAST_PASS` (1, the second pass), without the antenna rounds, so that fill, GDS and sign-off run on a
routed top whose violations stay open.

Fill, GDS and sign-off
----------------------

The flow's final report stopped at the obstructions that hold the L outline, which OpenROAD marks as its own:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

`pre_final_report.tcl` marks them as ordinary obstructions before the report deletes every obstruction for the
final DEF, and the top then went through extraction and GDS. The clock on the final database with its extracted
parasitics (`make top_clock_final`):

.. code-block:: text

   figure slow tap_spread_ps 34 (limit 120)
   figure slow insertion_ns 2.954 (limit 5.1)
   figure slow skew_ns 0.463 (limit 0.6)
   figure fast tap_spread_ps 27 (limit 120)
   figure fast insertion_ns 1.417 (limit 5.1)
   figure fast skew_ns 0.262 (limit 0.6)

`signoff run signoff/swr_top.toml --record -j 10` took 21 minutes:

.. code-block:: text

   SIGNOFF FAIL swr_top (not signed off): 21 passed; failed: structure, antenna, drc, lvs, electrical, levels;
   open: mutants, routing, slack
   fail setup/func/slow_1p08V_125C: -3.2313 ns (at least 0), u_group0/fwd_data[19] to
        g_plane[0].u_plane/out_data[1]$_DFF_PN0_/D; 647 of 3779 endpoints miss, by 772 ns in all

Hold is met at both corners (+0.047 ns at fast), and the IR drop, gate-level simulation, equivalence, crossings,
clocks and coverage pass. DRC finds 24,991 markers, most of them Metal2 to Metal5 spacing, and LVS 609 shorts,
both from the unfinished route. 348 nets break the antenna rule, since the antenna rounds after detailed routing
are skipped. `structure` flagged the unread `htrans[0]`, which an AHB-Lite slave needs no more than `htrans[1]`
to tell a transfer, and the configuration now lists it with that reason. `levels` failed because the partition's
report still held its stale setup row at the time.

Own checks on these results: flat timing of both levels with the sign-off parasitics reads -3.186 ns of setup at
slow in the functional mode (TNS -798 ns) and meets every other mode and corner. Its first attempt read none of
the top's parasitics, because the top's SPEF divides names by `|` and the flat netlist's names hold `/`, and
`flat_timing.tcl` now escapes those before reading. The flat clock check passes (insertion 3.025 and 1.397 ns,
skew 0.468 and 0.281 ns, taps within 37.2 and 24.2 ps). IR drop is 0.648% on VDD and 1.117% on VSS at the top,
0.813% and 1.479% across both levels. Scan shift passes through the top's 11 chains on its final netlist.

After the configuration listed `htrans[0]` and the partition's sign-off was run again, `signoff run
signoff/swr_top.toml --only structure,levels --out build/signoff/top_structure` read `structure` as passed and
`levels` as open on the partition's electrical pins. `make handoff` then wrote the GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC of both levels.
