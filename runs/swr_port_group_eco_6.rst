swr_port_group eco 6: the partition from a clean checkout
=========================================================

`make -k signoff` ran in a fresh clone of commit 7007d8d with `build/` linked to an empty folder, beside the top's
experiments of runs `swr_top_route_9` and `swr_top_route_10`. The partition's flow in 7007d8d is that of b95db16,
which made run `swr_port_group_eco_5`.

- 20:25 to 21:56: synthesis to the first detailed route (done 21:34) and the first repair round's global route. A
  command run beside the build to stop an experiment's router (`pkill -f "openroad.*5_2_route"`) stopped
  the partition's router too. `make -k` then gave up the top's targets, so the command was stopped and started
  again, the same command in the same checkout. It took up at the first repair round, since the content stamps
  of the earlier stages held.
- 21:58 to 01:14: the three repair rounds, fill, GDS (01:13) and the views for the top (01:14). Each detailed
  route took about 50 minutes on eight threads (the run records of b95db16 give about 20 minutes).
- 01:14 to 01:24: the top's synthesis, floorplan and placement. The command was stopped in the top's clock tree,
  since the top's routing, GDS and sign-off could not end in the time the machine had left.

`make` builds `signoff_top`'s prerequisites first, so the partition's `signoff run signoff/swr_port_group.toml -j
8` had not yet started; it was run by hand in the same checkout. Its figures repeat those of run
`swr_port_group_eco_5` exactly: setup at slow +0.0589 ns, hold at fast +0.0440 ns, and the same four electrical
pins (2.529 ns against 2.507 at `g_port[0].u_rx.lookup_path_output[1]` and its antenna diode, 319.1 fF against
300 on `port_enable[0]`).

The run took 32 minutes 46 seconds:

.. code-block:: text

   SIGNOFF OPEN swr_port_group (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt,
   levels, goals, faults
   OPEN  electrical   15 of 19 items passed, 151 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  lvs          11 of 11 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 1110 s
