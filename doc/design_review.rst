Design review
=============

The plan was reviewed before design work, by reading it against the requirements and working concrete cases
through it. A second review of the plan added six cases (S1 to S6). A failing test after RTL freeze added case T1,
and a review of its fix, by working cases through the changed flow-control rules and reading the RTL without
simulation, added T2 and T3. T2 and T3 are fixed in RTL and have no test yet. Each row gives the failing case, its
severity, the fix and the test or run that covers it. The test names are runs of the testbench (`+test=NAME`) or runs of
the model check (doc/model_check.rst), in which the rule is removed and the counterexample must appear.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Inputs 0 and 1 queue packets for busy outputs 9 and 5 and stop credit at the high watermark. Their long
       packets to 5 and 9 are then granted, stop above the low watermark for want of credit, and never end.
     - high
     - The hold is suspended while the packet arriving at the link holds an output. H is 32 segments, below the
       38 at which the free-space rule stops credit.
     - `deadlock`, model run `no_hold_suspension`
   * - R2
     - After reset the free-space rule alone releases 32 tokens, against the 7 FCTs that SpaceWire allows
       outstanding.
     - high
     - A token is released only while the outstanding credit is at most 48 characters.
     - codec model in every run, `credit`, model run `no_credit_bound`
   * - R3
     - Four logical headers on one group in one cycle wait for the shared table port, and the last reaches `tx`
       after 17 to 19 cycles.
     - high
     - The path without table wait took 11 cycles, and 12 once the spine register on requests was added. Lookups go
       ahead of broadcast writes, and the header is launched at grant from a holding register.
     - `latency` (FIGURE header_latency_max)
   * - R4
     - An SRAM read (5.24 ns at the slow corner) and the crossing to the spine edge shared one cycle.
     - high
     - Every SRAM's read data is registered beside the macro and used in the next cycle.
     - placed timing of `swr_port_group`, `signoff run --early`
   * - R5
     - `rst_n` alone mid-packet left the codec with credit that the switch had cleared, and the cut packet's next
       character was decoded as a header.
     - high
     - The codecs' link reset includes `rst_n`. `link_running` tells the switch the link state. A falling
       `link_running` ends the cut packet with EEP, clears credit, and makes the output drop to the end of its packet.
     - `core_reset`, `link`
   * - R6
     - A one-cycle `hresetn` during a table read left the core half busy, and its late acknowledge completed the
       next transfer. A core reset reached the `hclk` half two cycles late.
     - medium
     - Each half is cleared by the other's reset through a synchroniser and raises no request until the other is
       idle. Core registers answer ERROR while the core is in reset.
     - `bus_reset`, `core_reset`
   * - R7
     - The scanned reset synchroniser cleared the core during shift, so every chain unloaded zeros.
     - medium
     - With `test_mode` at 1 the reset synchroniser passes its input through. The reset crossing entry is limited
       to `func`.
     - scan shift simulation (flush 0011)
   * - R8
     - One input requested output 13 on both planes, so its packet for idle output 5 waited about 6,700 cycles.
     - low
     - An input holds or requests at most one path to each output.
     - `arbitration`
   * - S1
     - Credit released while the codec is in ErrorReset is lost, and credit held back until Run deadlocks two
       switches in Connecting.
     - high
     - `link_running` is high in Connecting and Run. While it is low no token is released and the outstanding
       credit is zero. The codec keeps `tx_ready` low until Run.
     - `link`
   * - S2
     - A suspended hold releases the one free token, which the next packets use up, so two inputs still deadlock.
     - high
     - A packet still arriving requests an output only while F >= R(O + 9) free segments remain.
     - `deadlock`, model run `no_request_condition`
   * - S3
     - Credit counted in characters overflows the buffer when short packets to many outputs each open a segment.
     - high
     - Free space is counted in whole segments of 4 words, and the release rule reserves R(c) segments for the
       credited characters.
     - `credit`, model run `space_in_characters`
   * - S4
     - Low-priority requests that never win hold both planes of an input, so its urgent packet for an idle output is
       never requested.
     - high
     - A request that has lost 31 decisions of its output is aged and ranks above high priority.
     - `arbitration`
   * - S5
     - `hresetn` just before the core captures a table write clears the bridge's address and data as they are
       sampled, and a wrong entry is broadcast.
     - high
     - The bridge's address and data registers have no reset and hold until acknowledged. The core side completes
       every request it has seen and applies the other side's reset only when idle.
     - `bus_reset`
   * - S6
     - Routing table entries are random after power-up, so a packet to an unassigned logical address is forwarded.
     - medium
     - Each partition writes zero to all 256 entries after `rst_n`, and holds `rx_ready` and `rx_credit` low until
       it has done so.
     - `core_reset`
   * - T1
     - A port is disabled and enabled again around single headers while its codec holds credit and its buffer is
       held. Each cut stores a header and an EEP for one credited character, the free list runs empty and a
       buffered packet leaves with 12 of its 41 characters.
     - high
     - After a cut by a disable, `rx_ready` stays low, also once the port is enabled again, until the free-space
       test F >= R(O + 8 + 1) holds (commit 3d8d8c3). Replaced by the discard of T2, which keeps every cut
       EEP within the reserve.
     - `credit` (cut sequence)
   * - T2
     - With the fix of T1, input 0's arriving packet holds output 2, whose codec stops. The buffer fills under the
       suspended hold until O = 56 with F = 27. A disable cuts the packet (F = 26, which still covers the 56 credited
       characters) and the port is enabled again. The wait needs R(65) = 28 segments, so the link takes nothing,
       even characters for an idle output, for as long as output 2 is stopped.
     - medium
     - Fixed in RTL (commit df5c6f3). After a cut by a disable, the receive port discards what the link delivers
       up to and including the far end's next EOP or EEP. That end marker is credited and stores nothing, so it pays
       for the cut's EEP, and the wait of T1 is removed.
     - `cut`, which fails on the RTL with the wait
   * - T3
     - After a cut by a disable, the rest of the far end's packet is taken as a new packet, and its first data
       character is read as an address (0x03 sends the tail to output 2). This was so before T1's fix.
     - medium
     - Fixed in RTL (commit df5c6f3) by the discard of T2. The tail never reaches the decoder.
     - the last steps of `registers`, which fail on the RTL with the wait, and the cut sequence of `credit`
