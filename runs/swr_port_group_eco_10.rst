swr_port_group eco 10: the partition again from an empty build folder
=====================================================================

This run is `make port_group_views PORT_GROUP_CORES=10` in an empty build folder at commit 89a0daa (the RTL of
df5c6f3, the partition's flow of run `swr_port_group_eco_9`), then
`signoff run signoff/swr_port_group.toml --record -j 6 --out build/signoff/group_eco10`. No input of the partition
changed since run eco 9; the flow ran on ten threads from the clock tree on (eco 9's last round ran on three and
its earlier rounds, from run eco 8, on eight), beside a trial of the top (runs/swr_top_trial_metal2.rst) on up to
eight.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Router, first and last pass
     - Ended
   * - synthesis to the clock tree
     -
     - 11:50 (from 11:43 by the machine's clock)
   * - base route
     - 11,781 to 0
     - 12:27
   * - eco
     - 11,627 to 0
     - 13:07
   * - eco2
     - 11,800 to 0
     - 13:31
   * - eco3 (split_loads.tcl)
     - 11,745 to 0
     - 13:57
   * - fill, GDS and the three views
     -
     - 14:00

The flow took 2 h 17 min from synthesis to the views (run eco 8, on eight threads: 4 h 31 min). The router's
first and last counts of every round equal those of runs eco 8 and eco 9.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS swr_port_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: synth_cells=29346 cell_area_um2=6.6325e+05 wire_length_um=2.0368e+06 power_mw=32.361
            setup_slack_ns=0.15524 hold_slack_ns=0.011176 timed_endpoints=31294

Its 16 figures equal the row of run eco 9 in `runs/signoff.csv`, so `--record` left the file unchanged. The run
took 22 minutes on six jobs (drc the longest). Mutants: 28 of 30 caught, the same two survivors in the spare
register. The partition's build from an empty folder thus gives the signed-off partition again, and the top's run
`swr_top_route_23` reads these views.

`make scan_shift_group xcheck_group` then passed on its netlist: both chains of 2,473 flops flush 0011, and no
control output is unknown after reset over 4,800 samples.
