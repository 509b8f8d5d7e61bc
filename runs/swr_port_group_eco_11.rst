swr_port_group eco 11: the partition laid out again for the output's EEP and the fast path's write stage
========================================================================================================

This run is `make port_group_views PORT_GROUP_CORES=10` in an empty build folder, on the RTL of commit 5dd0ca9,
with the partition's flow unchanged since run eco 10, then `signoff run signoff/swr_port_group.toml --record -j 4`.
Two of that commit's RTL repairs change the partition: the input buffer's fast path no longer loads a header into a
holding register while a character of the same queue is in the write stage, and the output port ends with an EEP a
packet that a disable cut after its header, for which it keeps two flops a port. The flow ran beside a trial of the
top on up to eleven threads (runs/swr_top_trial_detours.rst) and the testbench's new sections, so its rounds took
longer than run eco 10's.

Floorplan
---------

The netlist grew by 93 logic cells and 16 flops, and `floorplan.py` gave a core of 1233.60 x 1236.06 um (run eco 10:
1231.20 x 1232.28 um), a die of 1253.76 x 1258.74 um and 51.9% utilization at the start of placement. The top's
outline follows the partition's LEF (doc/floorplan.rst, Top level, Outline).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Router, first and last pass
     - Ended
   * - synthesis to the clock tree
     -
     - 00:43 (from 00:34 by the machine's clock)
   * - base route
     - 11,065 to 0
     - 01:31
   * - eco
     - 11,274 to 0
     - 02:22
   * - eco2
     - 11,185 to 0
     - 03:09
   * - eco3 (split_loads.tcl)
     - 11,027 to 0
     - 03:52
   * - fill, GDS and the three views
     -
     - 03:57

Each round's detailed route took 40 to 42 minutes (run eco 10: 24 to 40), and the flow 3 h 23 min from synthesis to
the views. The three views were written one corner to a session; the slow view's session reads +0.053 ns of setup
and the fast one +0.020 ns of hold.

Sign-off
--------

`signoff run signoff/swr_port_group.toml --record -j 4`, from 03:58 to 04:47 by the machine's clock, beside the top's
flow:

.. code-block:: text

   SIGNOFF PASS swr_port_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: synth_cells=29402 logic_cells=26519 registers=4954 die_area_um2=1.5782e+06 cell_area_um2=6.6273e+05
            setup_slack_ns=0.05321 hold_slack_ns=0.019602 clock_skew_ns=0.328 power_mw=32.739 timed_endpoints=31342

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco 10
     - Run eco 11
   * - Setup at slow, func
     - +0.155 ns
     - +0.053 ns
   * - Hold at fast
     - +0.011 ns
     - +0.020 ns
   * - Synthesized cells
     - 29,346
     - 29,402
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30 (90%), 100% of control
   * - Bench runs
     - 52 s
     - 67 s

The three survivors: `take_spare` stuck at 0 and a bit of `spare_char` stuck at 0 in the spare register (as in run
eco 10), and bit 3 of `queue_writing` stuck at 0 in input 2's buffer, which only input 2 sending to output 3 can show
and which the end-marker section of the `credit` run, on two input and output pairs, does not reach. The check
passes at 90% (at least 85%). The testbench's end-marker section then learnt to cover every input and output pair
(commit 77ad713), and `signoff run signoff/swr_port_group.toml --only lock,design,bench,coverage,mutants -j 2` on it
caught 28 of 30 (93.3%), the two survivors in the spare register alone; bench 15 of 15 and coverage 97.1% of lines
and 95.4% of branches, as before. The layout's sign-off above was made with the testbench before that commit. The setup margin fell from 155 ps to 53 ps with the larger netlist and core; the worst
path was not compared with run eco 10's. The 20 figures went to `runs/signoff.csv`.
