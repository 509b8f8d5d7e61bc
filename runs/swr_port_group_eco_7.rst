swr_port_group eco 7: the partition built again on the RTL of df5c6f3
=====================================================================

This run is `make -k port_group_views signoff_group` in the clean checkout's build folder, on a tree whose RTL,
constraints and flow equal those of commit df5c6f3 (the discard after a cut by a disable, and port buffers on the
scan chains). Every stage ran again from synthesis, because the RTL and `scan_stitch.tcl` had changed. The flow is
that of run `swr_port_group_eco_6` with the repair margins of commit bb75cfe in its last round, which had not run
before. The detailed router ran on eight threads beside the top's run `swr_top_route_14` on seven.

Figures
-------

Slack at slow is setup in the functional mode, hold is at fast. "Extracted" is the slack on the extracted
parasitics of the routing before the round, "after" the slack on the round's own estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup, ns
     - Fast hold, ns
     - Router, first and last pass
     - Router time
   * - base route
     - 
     - 
     - 11,781 to 0
     - 1 h 06 min
   * - eco (extracted, after)
     - -1.348, +0.105
     - -0.016, +0.051
     - 11,627 to 0
     - 1 h 31 min
   * - eco2 (extracted, after)
     - -0.009, +0.033
     - +0.038, +0.051
     - 11,800 to 0
     - 1 h 02 min
   * - eco3 (extracted, after; 27 cells new, resized or moved)
     - -0.223, +0.102
     - +0.054, +0.054
     - 11,659 to 0
     - 1 h 03 min

The last round's detailed route ended with no violation, and fill, GDS and the three views followed.

Sign-off
--------

The `signoff run` of the same command read the testbench of that checkout, which still forgot the rest of a cut
packet, so `credit` failed in `bench` and `gatesim`, and `coverage` and `mutants` did not run. Every check of the
layout passed, except `electrical`, which is open on its pending row:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   OPEN  electrical   17 of 19 items passed
         capacitance/func/slow_1p08V_125C: 5 pins over; worst output920/X 316.3 fF (at most 300)
   PASS  routing, antenna, drc, lvs, ir, power, clocks, sdc, constrained, exceptions, equiv, rtl, record
   SIGNOFF FAIL swr_port_group (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; open: electrical

The checkout was then moved to commit c4939e0, whose RTL, constraints and partition flow are the same and whose
testbench finishes cut packets, and `--only lock,design,bench,coverage,mutants,gatesim --out
build/signoff/group_tb` ran on the same layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed (lines 97.0%, branches 95.5%)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco 6 (RTL of 913a5b5)
     - Run eco 7 (RTL of df5c6f3)
   * - Setup at slow
     - +0.059 ns
     - +0.163 ns
   * - Hold at fast
     - +0.044 ns
     - +0.044 ns
   * - Electrical
     - 3 pins over the slew limit, 1 over the capacitance limit
     - 0 over the slew limit, 5 over the capacitance limit (worst 316.3 fF)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Placed cells
     - 
     - 35,334

The margins of commit bb75cfe cleared the slew pins, and the capacitance pins moved to other nets. A whole
`signoff run signoff/swr_port_group.toml -j 10` on commit c4939e0, on the same layout, then gave:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
   SIGNOFF OPEN swr_port_group (not signed off): 28 passed; open: electrical
