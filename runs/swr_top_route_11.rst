swr_top route 11: ten passes of the detailed router on the final partition views
================================================================================

This run is `make -k signoff TOP_ROUTE_CORES=7` in a clean checkout of commit 8c18c60, in the build folder where
the same command had built the partition from an empty folder at commit 7007d8d (run `swr_port_group_eco_6`). The
partition's inputs did not change between the two commits, so its stages were kept, and the top ran again from
global placement, because `split_crossings.tcl` had joined its inputs. Its RTL is that of 913a5b5. Run
`swr_top_route_12` ran beside it.

Placement to global route
-------------------------

`split_crossings.tcl` copied 1,249 cells in its first pass after placement. After the tree's repair the slow corner
read -0.337 ns, and after `grt_repair.tcl` +0.227 ns, with hold at fast +0.090 ns, on the global-route estimates.
Global routing left no overflow, with Metal2 at 43.7%, Metal3 at 38.5% and Metal5 at 25.2% of their tracks. The
global router's antenna repair found 322 violations and left 2 after its fourth round.

Detailed route
--------------

The router ran its ten passes, 0 to 9, in 3 h 24 min on seven threads:

.. code-block:: text

   pass       0       1       2      3      4      5      6      7      8      9
   violations 42,920  22,784  22,468 5,415  3,188  2,430  1,864  1,660  1,396  1,097
   minutes    27      24      26     30     17     14     10     21     16     15

Runs `swr_top_route_8` and `swr_top_route_10` had stopped after the third pass, where the count had not fallen
since the second, and were read as not converging. The fourth pass takes it down by three quarters. After the
tenth:

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1 To..l2
   Metal Spacing       84      8     28      7     17      5
   Short              144     31     39     58    669      7

Of the 1,097, 686 are on TopMetal1. The report names 13 nets beside the partitions' supply pins and obstruction,
all of them `link_running` inputs, which run from their port buffers at the die edge to the partition and to the
register slave in the spine. Their global routes crossed the partitions on TopMetal1: the partition's abstract
obstructs TopMetal1 over its whole area, but the global router's resource table shows no reduction on TopMetal1
(653,650 tracks, 0.00%). Run `swr_top_route_13` keeps the global routes off TopMetal1 over the partitions. The
antenna rounds after the router were skipped by the bound, and `check_antennas` reports 231 nets.

Sign-off
--------

The partition's `signoff run` in the same command repeated run `swr_port_group_eco_6`: SIGNOFF OPEN with 28 checks
passed, open on the same four electrical pins. The top's:

.. code-block:: text

   OPEN  slack        37 of 39 items passed
         fail recovery/func/slow_1p08V_125C: -0.33013 ns, u_core_reset/second_stage to u_registers/discards[32]/RESET_B;
              56 of 1477 endpoints miss
         fail setup/func/slow_1p08V_125C: -2.5347 ns, u_group0/fwd_data[22] to g_plane[0].u_plane/out_data[13]/D;
              637 of 3779 endpoints miss, by 492.8 ns in all
   OPEN  electrical   10 of 19 items passed
         fail slew/func/slow_1p08V_125C: 207 pins over; worst g_plane[1].u_plane/_08301_/A1 3.376 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 96 pins over; worst u_registers/port_enable[15]/Q 454.8 fF (at most 300)
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[10], scan_in[8], scan_in[9], ...
   OPEN  antenna      0 of 1 items passed: 231 nets break an antenna rule
   OPEN  routing      4 of 17 items passed: Short/TopMetal1 882, Short/Metal2 134, Metal_Spacing/Metal2 71, ...
   OPEN  lvs          9 of 10 items passed: 42 shorts

   OPEN  mutants      1 of 2 items passed: all 83.333 % (at least 85), 25 of 30 caught
   OPEN  drc          3 of 9 items passed: M2.b 44, TM2.b 25, M4.b 20, M5.b 10, M3.b 6, TM1.b 1
   FAIL  record       16 of 19 items passed: setup_slack_ns -2.5347, recorded as -3.2313; wire_length_um and
                      excepted_endpoints moved too
   SIGNOFF FAIL swr_top (not signed off): 22 passed; failed: record; open: mutants, routing, antenna, drc, lvs,
                slack, electrical, levels

`levels` is open because the partition's report is OPEN. The top's `signoff run` took 50 minutes on eight threads,
most of it in DRC. `make -k signoff` then ended with exit 2, 5 h 26 min after it started, and did not run the own
checks, simulations and hand-off views, which were a recipe of `signoff` (now prerequisites).

The mutants are those of the RTL of 913a5b5. On the RTL of 3d8d8c3 the same check catches 26 of 30. Hold, clocks,
crossings, equivalence, bench, gate-level simulation, coverage, power and IR drop pass.

Wire capacitance
----------------

The worst setup path runs from a partition output through `sg13g2_buf_1` fanout buffers that drive 422, 252 and
268 fF at up to 2.15 ns of slew. The same nets of the final database, estimated from placement and read from the
sign-off SPEF, give these wire capacitances
at slow:

.. code-block:: text

   driver                               placement estimate   extracted (sign-off SPEF)
   fanout5263/X                         0.28 pF              0.41 pF
   fanout5262/X                         0.16 pF              0.23 pF
   g_plane[0].u_plane/_08725_/Y         0.19 pF              0.34 pF
   g_plane[0].u_plane/fanout2473/X      0.16 pF              0.25 pF
   u_core_reset/_7_/Y                   0.25 pF              0.34 pF
   fanout1674/X                         0.12 pF              0.18 pF

The extracted figure is 1.4 to 1.8 times the estimate, so the repairs before routing size these trees too small,
and the slow corner falls from +0.227 ns at global route to -2.535 ns. A repair on the routed top, with the
extracted parasitics, is the next step. A draft of one stopped in its incremental global route with GRT-0703 on
the database of run `swr_top_route_10` and was not taken into the flow.
