swr_port_group ECO 1 and 2: repair on the routed database
=========================================================

Both runs started from the database of route 3 and tried to repair it in place: extract the routed wires, scale
their capacitance to the sign-off corners (1.12 at slow, 0.88 at fast), repair, place the changed cells, drop the
wires of the changed nets and route them again with `global_route -start_incremental` and `detailed_route`.

The extraction read the same slack as sign-off did on route 3, so the flow now sees the sign-off timer's wire
loads:

.. code-block:: text

   slow max_delay   clk            -0.719
   slow recovery    asynchronous   -0.037
   fast min_delay   clk             0.007

The repair itself met setup with 89 upsized cells and 28 pin swaps, and hold with 16 buffers:

.. code-block:: text

       0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -0.719 | -16.6 | -59.4 | 556 | g_port\[0\].u_buffer.g_queue\[5\].offset\[1\]$_DFF_PN0_/D
    final |  0 | 89 | 0 | 0 | 28 | +0.0% |  0.052 |  -5.7 |   0.0 |   0 | req_output[29]

The routing failed both times:

- ECO 1: the detailed router stopped with DRT-1010 ("Unsupported non-orthogonal wire") on 26 nets that the repair
  had not touched. Each of them has a wire with an extended point, which the router can't read back.
- ECO 2 dropped those 1,278 wires as well (1,831 nets in all). The router then rerouted every net over the kept
  wires, and its first iteration ended with 307,931 violations (93,874 shorts on Metal3). The run was stopped.

Decision
--------

The repair moved to the globally routed database of the same run (ECO 3): the extracted parasitics of route 3 are
read onto it, the same repair runs with 0.2 ns of setup margin, and the partition is routed again from global
routing. Nets that the repair changes are timed with placement estimates until they are routed.

Not checked: the ECO 1 repair was never extracted after routing.
