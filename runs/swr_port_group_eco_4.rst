swr_port_group ECO 4: second repair round, routed again
=======================================================

The second round (flow variant `eco2`) repeated the repair of ECO 3 on its routed database, with three changes:
the nets that the repair changes are estimated with the platform's wire capacitance scaled to 1.12 at slow and 0.88
at fast, the setup margin is 0.3 ns, and the second global route repairs at the same scaled wire loads with 0.1 ns
of setup margin (`eco_global_route.tcl`). It ran as `make -o build/swr_port_group/stamps/eco_route.done
port_group_eco`, on the results of ECO 3, which had been made by the scripts of commit 64398a3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Recovery, slow (ns)
     - Hold, fast (ns)
   * - ECO 3, extracted, sign-off's RC
     - -0.396
     - +0.097
     - +0.036
   * - After the repair
     - +0.174
     - +0.262
     - +0.051
   * - Global route, scaled estimates
     - -0.049
     - +0.101
     - +0.046
   * - Detailed route, sign-off (`signoff run signoff/swr_port_group.toml --record`)
     - -0.074 (8 endpoints, TNS -0.353)
     - met
     - met

The repair upsized 132 cells and added 45 buffers for setup, 3 for slew and capacitance and 7 hold buffers. Global
routing had no overflow, and detailed routing ended with no violation and no antenna violation after one repair
round, in 81 minutes on six threads.

What is left
------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.073809 ns, g_port[0].u_buffer.write_index[3]$_DFF_PN0_/Q to
        g_port[0].u_buffer.g_link[54].u_link_gate.u_cell/GATE; 8 of 10505 endpoints miss, by 0.3534 ns in all
   fail slew/func/slow_1p08V_125C: 5 pins over; worst g_port[0].u_rx.lookup_path_output[1]$_DFF_PN0_/D 2.559 ns
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst g_port[0].u_output.entry_valid$_DFF_PN0_/Q 360.4 fF,
        output917/X 359.4 fF (at most 300)

The slew and capacitance misses are on nets that reach the partition's edge or carry an antenna diode, which the
router adds after the last repair. Each round of repair and routing moved the worst paths to other endpoints, so a
third full round is unlikely to converge by itself; a repair of the last few nets without a full detailed route is
the next step.

Not checked: the ECO 3 results in the `eco` folder were later partly overwritten by an unintended start of the
first round with the new scripts, which was stopped; ECO 4's own inputs had been copied before.
