Verification
============

The testbench `swr_tb` (tb/swr_tb.sv) checks `swr_top` from its ports only, against doc/interface.rst. Sixteen codec
models pace received characters at 200 Mbit/s, which is 3 characters every 20 cycles at 7.5 ns (derived from
`+period_ns`). They send only against credit and fail when the outstanding credit exceeds 56 characters. Their
transmit sides take characters at the same rate, or are held off in some runs, and each model restarts its link
whenever `rst_n` is asserted, as a codec whose link reset includes `rst_n` does.

Every packet carries its input port and a sequence number in its first two data characters. Each packet that
leaves an output must match the next expected packet from one input, so loss, duplication, corruption and
reordering between one input and one output are failures, while the order between inputs is free.

Stimulus and expected results come from the reference model, model/swr_model.py, which is written from the
specification. It decodes headers, applies the routing table, header deletion, discards and port enables, and
writes the traffic, bus commands, expected packets and expected counters of each run into tests/cases:

.. code-block:: sh

   python3 model/swr_model.py generate tests/cases

The files are generated and committed with their generator. Each one names the command in its first line.

Checks in every cycle
---------------------

- `rx_ready`, `rx_credit` and `tx_valid` are low during reset, table clearing, a stopped link and a disabled port.
- `rx_ready` is high otherwise, apart from dips of at most 4 cycles while headers wait for the table.
- `tx_data` and `tx_valid` hold until taken, and `tx_data` holds the last transmitted character while `tx_valid`
  is low.
- Every packet at `tx` starts with a data character and ends with EOP (9'h100) or EEP (9'h101).
- `hreadyout` is high and `hrdata` is zero while no bus transfer is in progress, and `hrdata` is zero except in the
  last cycle of an OKAY read. ERROR responses take two cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - `workload`
     - Permutation traffic on all sixteen links for 20 us. The slowest link's rate, over whole periods of the
       codecs' rate pattern, is printed as `FIGURE link_mbps_min`. This run gives the activity for power.
   * - `latency`
     - Single headers, and four simultaneous headers on each group with table writes at 40 offsets (R3).
       `FIGURE header_latency_max` must be at most 15.
   * - `random` (seeds 1 and 2)
     - Contention, priorities, path and logical addresses, header deletion, discards, EEP, empty packets, disabled
       ports, table writes under traffic, counters
   * - `credit`
     - Outputs held for long stretches while 4- and 5-character packets go to 14 outputs (S3), seven tokens after
       reset (R2)
   * - `deadlock`
     - The crossed queues of R1, long packets ahead of and behind queued packets (S2), and one input against a
       stalled output, each within a bound
   * - `arbitration`
     - An idle output starts while a busy one is held (R8), and a low-priority request is served under high-priority
       overload (S4). Seven requests held on each output are granted in input order after the last grant, on both
       planes. An input that asks again for an output it was just granted, together with another input, follows that
       input. Low-priority requests of six inputs on both planes age under high-priority overload of twelve outputs.
   * - `link`
     - `link_running` falling mid-packet on an input (EEP) and on an output (rest dropped, next packet whole), and no
       credit while the link is down (S1)
   * - `core_reset`
     - `rst_n` alone mid-traffic (R5): quiet outputs, ERROR during reset, an access in the first cycle after, and
       every table entry cleared in all partitions (S6)
   * - `bus_reset`
     - `hresetn` during table reads and writes, then a read or write in the first cycle after (R6, S5). The entry
       must read old or new in all partitions, never a mixture. `rst_n` during a write's data phase. `hresetn`
       during a table read that waits for the clearing after a core reset, then a read of `ID` or a table write in
       the first cycle after it.
   * - `registers`
     - Reset values, read-only and stored bits, ERROR cases, `PORT_ENABLE`, counter clears under traffic,
       `LINK_STATUS`. Path and logical addresses for three pairs of disabled ports from every enabled input, with
       counters.

Results
-------

`signoff run signoff/swr_top.toml --only lock,design,bench` passes all eleven runs (commit 1e67478 and later), with
`link_mbps_min` 200.0 and `header_latency_max` 14. The partition is tested where it stands, through the top's
testbench, with all four copies.

Not covered
-----------

- Counters wrapping at 16 bits.
- A counter clear and a count in exactly the same cycle. The testbench only checks that the result lies within the
  allowed bounds.
- Setting `table_mismatch`, which cannot be caused from the ports.
- A table write landing in exactly the same cycle as a lookup, which cannot be seen from the ports. Forty offsets
  are swept instead.
- The exact count of 31 lost decisions before a request is aged. Packets granted earlier can still leave from the
  output FIFO, so 30 to 34 packets are accepted.
- A path-addressed packet of only a header and an EOP, which leaves as a lone EOP. The model never generates one.
- Scan shift, which needs its own simulation of the scanned netlist. That simulation is not written yet.

Mutants
-------

The mutant check of `signoff` (`--only mutants` on `swr_top`, 14 minutes on 8 cores) catches 24 of 30 mutants over
all modules, against 26 required, and 15 of 20 in control logic (14 required). The survivors and what is known of
each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Status
   * - Round-robin comparator of one requester of output 13
     - Not caught. The order test covers one requester per output, and this fault needs a particular requester to
       be granted and ask again on its other plane. Covering all sixteen inputs per output does not fit the time
       budget of the bench.
   * - Lock release on an end marker without valid, output 7
     - Not caught. The plane output data is zero whenever its valid bit is low, so the fault is thought to be
       unobservable, but the proof did not finish.
   * - Request condition of a still-arriving packet, input 11
     - Not caught. The crossed-queue deadlock case on input 11 with four output pairs passed under this mutant.
       A test that reaches it is still missing.
   * - Second slot of the elastic buffer, output 10
     - Not caught. By the stop level of 8, at most 8 characters in flight and the FIFO of 16, the slot is thought
       never to be used, but this is not proved.
   * - `port_enable` of a partition without reset, and one further register without reset
     - Not caught. Both reload every cycle during reset, so they are thought to be unobservable.
   * - Control: an age counter's clear, a segment link's clock-gate enable, the output's drop logic after a link
       stop, the free-list push of one buffer, and one set aside in an earlier draw
     - Not caught. Link stops mid-packet on every output and repeated full fill and drain of every buffer are the
       tests still to add.
