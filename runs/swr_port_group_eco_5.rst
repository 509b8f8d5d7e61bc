swr_port_group ECO 5: the whole flow from a clean build, with the third repair round
=====================================================================================

This run built the partition from synthesis to GDS in an empty build folder with `make port_group_final`, on the
scripts of commit b95db16 (eight threads from the clock tree on), then wrote its views with `make port_group_views`
and ran `signoff run signoff/swr_port_group.toml --record -j 8`. The flow took 1 h 42 min from synthesis to GDS,
and each detailed route about 20 minutes.

The first three routings repeat the earlier rounds. The third round (`eco3`) repairs the routed database of the
second with its extracted parasitics, changes only the cells it must, keeps the global routes of every other net and
routes again (`eco_route.tcl`):

.. code-block:: text

   Cells new, resized or moved: 6
   Wires dropped: 35301
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Routed result of
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - First routing (extracted, 1.12 x C at slow)
     - -0.719
     - +0.007
   * - Round `eco`
     - -0.125
     - +0.048
   * - Round `eco2`
     - +0.062
     - +0.031
   * - Round `eco3`, sign-off
     - +0.059
     - +0.044

Sign-off
--------

26 checks pass, DRC, LVS, IR drop (0.048% on VDD), gate-level simulation, equivalence, mutants (29 of 30 and 20 of
20) and coverage (96.9% of lines, 95.4% of branches) among them. Setup at slow is met by 59 ps, worst from
`write_index` to a link clock gate of `g_port[3]`, and hold at fast by 44 ps. `slack` fails only because
signoff/pending still held the setup row, which was then removed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row swr_port_group:slack: remove the row

`electrical` stays open on four pins at slow, in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst g_port[0].u_rx.lookup_path_output[1]$_DFF_PN0_/D 2.529 ns
        (at most 2.507), ANTENNA_144/A 2.529 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst port_enable[0]$_DFF_PN0_/Q 319.1 fF (at most 300)

The slew pins share a net with an antenna diode that the router adds after the last repair, and `port_enable[0]`
drives a net that reaches several port units. Neither was repaired in this run.

The sign-off was run again with the setup row removed from signoff/pending:

.. code-block:: text

   SIGNOFF OPEN swr_port_group (not signed off): 27 passed; open: electrical
