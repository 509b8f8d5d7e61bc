Verification
============

The testbench `swr_tb` (tb/swr_tb.sv) checks `swr_top` from its ports only, against doc/interface.rst. Sixteen codec
models pace received characters at 200 Mbit/s, which is 3 characters every 20 cycles at 7.5 ns (derived from
`+period_ns`). They send only against credit and fail when the outstanding credit exceeds 56 characters. Their
transmit sides take characters at the same rate, or are held off in some runs, and each model restarts its link
whenever `rst_n` is asserted, as a codec whose link reset includes `rst_n` does.

A disable leaves the codec's link running, so its far end goes on with the packet that the disable cut once the
port is enabled again. The testbench records the cut when the disable is written, expects the packet at its output
with an EEP after the characters accepted so far, and expects its tail at no output. A falling `link_running`
abandons the packet instead, and the far end starts again with the next packet.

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
- `rx_ready` is high otherwise, apart from dips of at most 4 cycles while headers wait for the table. This holds
  after a cut by a disable as well.
- `tx_data` and `tx_valid` hold until taken, and `tx_data` holds the last transmitted character while `tx_valid`
  is low.
- Every packet at `tx` starts with a data character and ends with EOP (9'h100) or EEP (9'h101). A lone EOP or EEP
  is accepted only where the model expects one, from a packet of a header and an end marker whose header is deleted.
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
       reset (R2). Every input fills its buffer behind an output that another input holds and must stop accepting
       within 216 characters. Two buffered packets of each input leave at one character a cycle when their outputs
       take every character. A queued output is released at offsets that make the end of its packet meet the
       other slot's header launch. Last, input 0 fills its buffer behind held outputs and is disabled and enabled
       again around each of 64 single characters, so that the codec keeps its credit. The far end sends four
       packets of 15 logical addresses and an EOP. Each header is ended by an EEP and the rest of its packet must
       be discarded. A receive port that took the addresses for headers would store each of them with an EEP, and
       so empty the free list as the single headers of T1 did (see Results). A character must be
       accepted within 200 cycles of each enable. When the codec has no credit left, the outputs are released
       and the input is enabled so that it can release a token. Every packet must leave whole once the outputs
       run again. Then a packet of a header and an EOP, 4 idle cycles, a lone end marker (logical address 48+x
       with the header deleted, or path address 1+x) and a packet of a header and two data characters arrive at
       input i at one character a cycle, each taken in its planned cycle. All 16 inputs send at once, input i to
       output i + k (modulo 16), in 16 rounds k, so every input meets every output, its own included, and both
       address kinds. The inputs of a group start 10 cycles apart, so their headers never wait for the routing
       table. Two pairs repeat this with 3 and 5 idle cycles. The output must transmit the lone end marker before
       the next header.
   * - `deadlock`
     - The crossed queues of R1, long packets ahead of and behind queued packets (S2), and one input against a
       stalled output, each within a bound. Complete packets queued behind an arriving packet that may not request
       under the request condition must be delivered once their output runs again.
   * - `arbitration`
     - An idle output starts while a busy one is held (R8), and a low-priority request is served under high-priority
       overload (S4). Seven requests held on each output are granted in input order after the last grant, on both
       planes. An input that asks again for an output it was just granted, together with another input, follows that
       input. Low-priority requests of six inputs on both planes age under high-priority overload of twelve outputs.
       Every input is granted every output on plane 1 and then asks again with another input, which must go first.
   * - `link`
     - `link_running` falling mid-packet on an input (EEP) and on an output (rest dropped, next packet whole), and no
       credit while the link is down (S1). Every output link stops mid-packet with the next packet right behind. An
       output link stops while its codec holds off a character, and `tx_data` must return to the last character
       transmitted. Every output link stops while its codec holds off the first character of a packet.
   * - `core_reset`
     - `rst_n` alone mid-traffic (R5): quiet outputs, ERROR during reset, an access in the first cycle after, and
       every table entry cleared in all partitions (S6). The accesses during the reset are made with `test_mode`
       raised, whose bypass of the reset synchronisers must still hold the core in reset. Last, a reset comes
       while `PORT_ENABLE` is 0x6A95, which disables two ports of each group. After it `PORT_ENABLE` must read
       0x0000FFFF, every port must release its seven tokens, and every input must send to every output.
   * - `bus_reset`
     - `hresetn` during table reads and writes, then a read or write in the first cycle after (R6, S5). The entry
       must read old or new in all partitions, never a mixture. `rst_n` during a write's data phase, and in the last
       cycle of a read, so that it reaches the bus side just after the write behind the read is accepted. That write
       must end with ERROR. `hresetn` during a table read that waits for the clearing after a core reset, then a
       read of `ID` or a table write in the first cycle after it. Last, a word write of 0x0000_0F0F to
       `PORT_ENABLE` across an `rst_n` pulse of 1, 5, 12 or 20 ns, at 21 starts from 18.5 ns before to 2 ns after
       the `hclk` edge that samples its address phase. After an ERROR response `PORT_ENABLE` must read
       0x0000_FFFF, after OKAY 0x0000_0F0F. Reads of `ID` around pulses of 120 ns print the last `hclk` edges
       after each edge of `rst_n` at which a transfer gets the response of the other side.
   * - `registers`
     - Reset values, read-only and stored bits, ERROR cases, `PORT_ENABLE`, counter clears under traffic,
       `LINK_STATUS`. Path and logical addresses for three pairs of disabled ports from every enabled input, with
       counters. Packets of a header and an end marker alone, which leave as a lone EOP or EEP when the header is
       deleted, and one input granted two outputs in the same cycle with such a packet in its second request.
       Last, for T3, a disable cuts a packet of input 0 after its header, and another after three characters,
       while the far end pauses. The tails start with path address 3 and with a logical address of output 4.
       After the enable the tail of n characters must be accepted within 8 + 7n cycles (4 for the enable to act,
       4 of the ready rule, and a character every 7 cycles at the link rate). No character of it may leave any
       output, the next packet must leave through the output of its own header, and the counters must count
       each cut packet once.
   * - `cut`
     - T2. Output 2's codec stops while input 0's packet to it arrives, and the far end keeps 48 characters of
       credit unused, so the buffer fills until the free-space rule stops the tokens. The packet is cut there and
       the port is enabled again. With output 2 still stopped, `rx_ready` must follow the ordinary rules, the n
       characters of the tail must be accepted within 8 + 7n cycles of the enable, and the next packet of m
       characters, for idle output 9, must be delivered within a further 7(m + 2) + 15 cycles (its characters at
       the link rate, the latency limit of 15, and two transmit slots). The tail and the next packet must fit in
       the kept credit, or the testbench stops with a message of its own. Then output cuts. One `PORT_ENABLE` write
       disables all 16 outputs once each has transmitted at least 5 characters of a packet, which its input has
       already taken whole. Output 14 is disabled after 3 characters with the rest held in its FIFO. Each must
       transmit an EEP as its first character after the enable and then the next packet whole. A packet whose
       header the codec held off is lost whole, with no EEP, and so is the rest of a packet after a falling
       `link_running`, also when the link stops and starts again while the port is disabled. Last, all 16 ports
       are disabled and enabled again with no packet in progress, and every output must then transmit its next
       packet with no EEP before it.

Results
-------

The partition is tested where it stands, through the top's testbench, with all four copies. On the current RTL,
`signoff run signoff/NAME.toml --only lock,design,bench -j 4` passes every run at both levels, 15 of 15 bench
items for `swr_port_group` and 16 of 16 for `swr_top`, in 63 s of runs at the top. On the RTL of commit f931e5e, before the
fast path waited for the write stage, the output ended a cut packet and the core waited for the bus side's view of
its reset, `credit`, `cut` and `bus_reset` fail at both levels:

.. code-block:: text

   credit: output 9: unexpected packet (lost, duplicated, corrupted or reordered): 029 EOP / next expected from input 2 sequence 105 (1 characters: EOP)
   cut: output 3: unexpected packet ...: 043 060 000 045 0ad 0db ... EOP (10 characters) / next expected from input 6 sequence 0 (7 characters: 043 060 000 045 0ad 0db ... EEP)
   bus_reset: PORT_ENABLE is 00000f0f after a write of 00000f0f answered ERROR across a 1.0 ns core reset from -18.500 ns at its address phase, expected 0000ffff

Every write of the `rst_n` sweep is answered ERROR on the current RTL, so its check of the value after an OKAY
response is never exercised. The sweep reads `PORT_ENABLE` back with the first read that is answered OKAY, during
the clearing of the tables.

On the RTL of the discard after a cut, `signoff run signoff/NAME.toml --only lock,design,bench -j 3` passes every run at both
levels: 15 of 15 bench items for `swr_port_group` (runs of 52 s) and 16 of 16 for `swr_top` (68 s). The table
below gives `signoff run signoff/NAME.toml --only lock,design,bench -j 4` at both levels, on the RTL of
the T1 fix below, which still holds `rx_ready` low after a cut and takes the tail for a new packet. Both levels
give `link_mbps_min` 200.0 and `header_latency_max` 15.

.. list-table::
   :header-rows: 1

   * - Runs
     - `swr_port_group`
     - `swr_top`
   * - `workload`, `latency`, `random` (2), `deadlock`, `arbitration`, `link`, `core_reset`, `bus_reset`
     - pass
     - pass
   * - `credit`, `registers`, `cut`
     - fail
     - fail

The three failures are those of T1's wait and of T2 and T3, the same at both levels:

.. code-block:: text

   [33106] ERROR credit: input 0: rx_ready low for 5 cycles with the link running and the port enabled (cut sequence, after an enable)
   [15668] ERROR registers: T3: output 2 transmitted the tail of the packet of input 0 sequence 18, which a disable cut after 1 characters: 0df 04c 009 0bb 042 04d ... EOP (7 characters)
   [2205] ERROR cut: input 0: rx_ready low for 5 cycles with the link running and the port enabled (T2: enabled again after a cut, output 2 stopped)

With the RTL before the T1 fix, `credit` fails when the outputs run again and a tail taken for a new packet
reaches output 6. A monitor on the free count of input 0, added to a copy of that RTL, showed the count reach
zero during the cut sequence, as it did with the single headers of the earlier sequence.

Design fault
------------

The cut sequence of `credit` showed that a disable could empty the free list of an input buffer. Disabling a port
keeps its outstanding credit O and ends the packet being received with an EEP that no token covered. The release
rule reserves one such EEP, F >= R(O + 8 + 1) (Huahine-SWR specification, section Flow control). A port that was
disabled and enabled again around single headers, while its codec held credit and its buffer was held, stored a
header and an EEP for each credited character. The free list of input 0 ran empty and a buffered packet left
corrupted:

.. code-block:: text

   [32208] credit: input 0 disabled with 49 characters of credit outstanding
   [35227] credit: input 0 enabled again with 53 characters of credit outstanding
   [35321] ERROR credit: output 2: unexpected packet (lost, duplicated, corrupted or reordered): 042 000 066 0ff 0f8 098 ... EEP (12 characters)

The first fix (commit 3d8d8c3) kept `rx_ready` low after a cut until the buffer's free-space test held again. A
review of that fix, made by working cases through the changed rules and reading the RTL, with no simulation, found
two more cases (doc/design_review.rst, T2 and T3). The wait could keep a re-enabled link from taking any character
while an output that its buffer's packets waited for was stopped. The rest of a packet that a disable cut was taken
as a new packet, whose first data character was read as an address. The testbench of the first fix did not see T3,
because its far end forgot a cut packet, which a real far end does not, since its link keeps running.

The receive port now discards what the link delivers after a cut by a disable, up to and including the far end's
next EOP or EEP (`cut_discard` in `swr_rx_port`, commit df5c6f3), and the wait is removed. The discarded end marker
is credited and stores nothing, so it pays for the EEP of the cut, and another cut needs a new header first. The
argument is in the specification (Flow control, Cut by a disable). The testbench now lets the far end finish every
packet that a disable cuts, expects its tail at no output, and no longer allows `rx_ready` low after a cut. Its new
cases were written from the specification, not from the RTL. They fail on the RTL with the wait:

.. code-block:: text

   [33106] ERROR credit: input 0: rx_ready low for 5 cycles with the link running and the port enabled (cut sequence, after an enable)
   [15668] ERROR registers: T3: output 2 transmitted the tail of the packet of input 0 sequence 18, which a disable cut after 1 characters: 0df 04c 009 0bb 042 04d ... EOP (7 characters)
   [2205] ERROR cut: input 0: rx_ready low for 5 cycles with the link running and the port enabled (T2: enabled again after a cut, output 2 stopped)

The cut sequence of `credit` now has 64 windows of one character over four far-end packets of 15 addresses and an
EOP. Run against the RTL from before the first fix, with a monitor on the free count added to a local copy, it took
the free count of input 0 to zero. That run fails first on a tail packet at output 6, not on a corrupted buffered
packet. The figures below come from `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4`
at each level on the RTL with the discard.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Coverage, lines and branches
     - Mutants, all modules and control
   * - `swr_top`
     - 16 of 16
     - 97.6% (889 of 911), 96.3% (362 of 376)
     - 25 of 30 (83.3%, below the limit of 85%), 16 of 20
   * - `swr_port_group`
     - 14 of 14
     - 97.0% (610 of 629), 95.5% (256 of 268)
     - 28 of 30, 20 of 20

The top's mutant figure fell from 26 of 30 on the RTL with the wait to 25 of 30. The survivors are the same
changes, except mutant 23 (`step_queue` of an input buffer never reset), which that run had set aside and this
one counts as a survivor. The top's mutant check therefore fails. The four-state reset simulation and the model
checks were not run on this RTL. The model checks leave out a disabled port (Model checking of the flow control,
section Message model), so the discard is covered by the argument in the specification and by the testbench
only.

Coverage
--------

The coverage check of `signoff` (`--only coverage`) measures line and branch coverage of the RTL over all runs of
the testbench, counting the instances of a module as one. It requires 90% of each. CI runs it at both levels
(`make bench`). The figures below come from `--only coverage` at both levels on the testbench of this commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - `swr_top`
     - 97.6% (889 of 911)
     - 96.3% (362 of 376)
   * - `swr_port_group`
     - 97.0% (610 of 629)
     - 95.5% (256 of 268)

The items that the runs leave out are thought to be unreachable from the ports with `PLANES` = 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason
   * - `swr_input_buffer`: the spare register, a fetch that waits for its read, a granted slot that waits for its
       launch, and a drain that lasts more than one cycle
     - With two request slots the slot that launches a header is the only other slot, and it did not read in the
       cycle before. A character waiting in the data register therefore never meets a read in flight, the read
       pipeline always has room, and two slots are never granted or draining behind each other. These paths serve
       a third plane.
   * - `swr_input_buffer`: the free list giving out its last segment, and a segment returned to an empty list
     - The release rule reserves a segment for each of up to 16 queues on its first character. Every packet brings
       at least two characters, so the credited characters open fewer segments than are reserved, and at least two
       stay free. The discard after a cut by a disable keeps at most one stored character without credit, and only
       until the discarded end marker.
   * - `swr_input_buffer`: the default item of the slot state
     - The state has seven values in three bits, and the eighth is never entered.
   * - `swr_output_port`: the second slot of the elastic buffer
     - With the stop level of 8 and the FIFO of 16 words the slot is never needed (Model checking of the flow
       control, section Decisions).
   * - `swr_registers`: the default item of the select for 0x010 to 0x0FC
     - The bus side answers these addresses with ERROR and never passes them to the core. Only the power-up value of
       the bridge registers, which have no reset, could select it.
   * - `swr_registers`: setting `table_mismatch`
     - Every table write is broadcast to all four tables and every reset clears all four, so the copies differ only
       after an SRAM fault.

Not covered
-----------

- Counters wrapping at 16 bits.
- A counter clear and a count in exactly the same cycle. The testbench only checks that the result lies within the
  allowed bounds.
- Setting `table_mismatch`, which cannot be caused from the ports (see Coverage).
- A table write landing in exactly the same cycle as a lookup, which cannot be seen from the ports. Forty offsets
  are swept instead.
- The exact count of 31 lost decisions before a request is aged. Packets granted earlier can still leave from the
  output FIFO, so 30 to 34 packets are accepted.
- Scan shift. It is simulated on the netlists instead (`make scan_shift_group scan_shift_top`,
  scripts/scan_shift.py): every chain shifts 0011 with a latency equal to its flop count. `make xcheck_top
  xcheck_group xcheck_top_netlist` (scripts/xcheck.py) runs a four-state reset in Icarus and fails on any unknown
  control output.

Mutants
-------

The mutant check of `signoff` runs at both levels. At the partition (`signoff run signoff/swr_port_group.toml
--only mutants`, 13 minutes on 3 cores) it catches 28 of 30 mutants over all modules (26 required) and 20 of
20 in control logic (14 required), also on the RTL of 5dd0ca9. Directed tests were added for each survivor that a
port can show:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Test
   * - Transmit register keeps the held character as the last one sent
     - `link`: every output link stops while its codec holds off the first character of a packet
   * - A read in flight on one request slot blocks the other
     - `credit`: two buffered packets of every input leave through outputs that take a character every cycle,
       each within 2n + 20 cycles
   * - The end of a packet is not seen while a header launch keeps it in the data register
     - `credit`: a queued output is released at offsets that bring its end marker to the data register in the
       cycle of the other slot's launch, on either slot, with the next packet queued behind it
   * - Input 2's buffer does not see a character of queue 3 in the write stage (RTL of 5dd0ca9)
     - `credit`: the end-marker section on every input and output pair
   * - Control: the hold is suspended for a request slot that is not granted
     - `credit`: every input fills its buffer behind an output that another input holds, and may accept at most
       216 characters (the hold level, 56 of credit and the 32 characters of the packet that holds the other
       output)

The two partition survivors left are equivalent with `PLANES` = 2:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - `take_spare` stuck at 0, and a bit of `spare_char` stuck at 0
     - The spare register is loaded only when a launch holds a character in the data register while a read is
       in flight. The launching slot is the only other slot and did not read in the cycle before, so the spare
       register is never loaded and `spare_char` reaches no output. The proof did not finish in its time limit,
       and the proof `spare_register` of `make mutant_proofs`, described for the top below, shows that
       `spare_valid` is never set.

The release offsets of the end-marker test are tuned to the pipeline and the 7.5 ns rate pattern. A change of
either needs new offsets, which the testbench does not detect by itself. The bench now takes about 77 s on a loaded
machine, over the 40 s that sign-off recommends, which slows its gate-level and mutant checks.

At the top (`make bench_top`, which runs `--only lock,design,bench,coverage,mutants` on `swr_top`, 33 minutes on
3 cores for the mutants on a loaded machine) the check catches 25 of 30 mutants over all modules (26 required)
and 16 of 20 in control logic (14 required), and proves two more control mutants equivalent. The draw changed with
the discard after a cut, so the check now fails by one mutant. On the RTL of 5dd0ca9 the draw first left a sixth
survivor, `tx_open` inverted in output 6, which the output-cut section of `cut` now reaches on every output; with
it the check again catches 25 of 30 and 16 of 20, with the same five survivors. The mutants are drawn from the RTL, so the draw
changes with every RTL change. Directed tests were added for each earlier survivor that a port can show: the
round robin after a plane-1 grant on every input and output, complete packets behind an arriving packet that may
not request, output links stopping mid-packet, and lone end markers held behind a stopped output. For this draw
the last round of `core_reset` was added, a reset while ports are disabled. It does not catch the mutant of
`port_enable` that it was written for.

None of the five survivors of the draw over all modules changes a port with `PLANES` = 2, a FIFO of 16 words and a
stop level of 8, so no test can catch them. A reset in mid-run does not help either, because each of the two lost
resets is on a register that is used only while another register, which is reset, is set. The proof of `signoff`
gives each mutant 20 CPU seconds on the miter of the whole top and settled none of the five, so they still count
as survivors and the top's mutant check still fails at 25 of 30. Four of them are proved on their own module
instead, by the property checks of `make mutant_proofs` described below. For the fifth, the argument below counts
cycles, and a copy of the RTL with monitors ran the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Reason
     - Check
   * - `port_enable` of partition 0 without reset
     - `port_enable` acts only through `link_up`, together with the link state register `running`. That register is
       reset and is loaded at the same edge as `port_enable`, so in every cycle in which `running` is 1 both hold
       values loaded after the reset.
     - The proof `port_enable` on `swr_port_group` shows that `link_up` always equals `running` and a copy of
       `port_enable` without reset. The last round of `core_reset` also passes with the mutant applied to a copy
       of the RTL.
   * - Lock release on an end marker without valid, output 7
     - Each plane masks an input's character with its valid bit and registers data and valid from the same lock.
       The merged output is the OR of the planes, so its bit 8 is never set while its valid bit is low.
     - The proof `plane_end_marker` shows it on both planes of `swr_crossbar_plane` for every output. The
       monitor saw no such cycle.
   * - `step_queue` of an input buffer without reset
     - `step_queue` is used only while `step_pending` is set. That register is reset and is loaded at the same
       edge, so every use sees a value loaded after the reset.
     - The proof `step_queue` on `swr_input_buffer` shows that `step_queue` equals a copy without reset while
       `step_pending` is set.
   * - The spare register of an input buffer never loaded, and control: `take_spare` stuck at 0
     - The spare register is loaded when a launch holds a character of one slot in the data register while a read
       is in flight. The launching slot is the other one. In the cycle before it was free, waited for its fetched
       header or waited for its grant, and none of these reads. The slot that owns the character did not
       read either. Its character was read the cycle before, or was held there by an earlier launch, which left no
       slot to launch now.
     - The proof `spare_register` on `swr_input_buffer` shows that `spare_valid` is never set, so `take_spare`
       is always 0. With `PLANES` = 3 the proof fails, as it should. The same check of `data_stays`, run once outside
       `make mutant_proofs`, fails in step 19, so a launch that holds the data register is reached. The monitor
       counted no load in the twelve runs.
   * - Second slot of the elastic buffer, output 10
     - A character is written into the FIFO six edges after its SRAM read, or four edges after its launch from a
       header register. The read needs the input's `fwd_stop` register low, which is two registers behind
       `out_stop`. The launch comes two or three cycles after a decision, which needs the top's copy of `out_stop`
       low. Either way `out_stop` was low, and the FIFO held at most 7 words, in a cycle that ends at most eight
       edges before the write, counting the write's own edge. At most one word is written an edge, so the FIFO
       never holds more than 15 of its 16 words, `fifo_room` never falls while the link is up, and the second slot
       is never loaded.
     - The monitor saw at most 11 FIFO words in use (`credit`), and no load of the slot, over the twelve runs.
   * - Control: the clear of an age counter when its request drops
     - The grant clears the count a cycle before the request drops, and requests are never withdrawn, so no port
       event is known to reach it.
     -
   * - Control: the clock gate of the link of segment 62, and the free-list push at a free count of zero
     - Free segments are handed out lowest first and the credit rule keeps segments free, so the last segments
       never get a successor and the free list is never empty. Only the design fault emptied it. With the discard
       the runs do not reach a free count of zero (see Coverage).
     -

Two of these point at logic that serves no function at the chosen sizes: the spare register of each input buffer
and the second slot of each elastic buffer. The argument for the spare register rests on two planes, and with a
third plane, which the specification accepts, it no longer holds. The second slot would take a character only if
the stop level or the FIFO changed. Both are listed as a weakness of the design. They were not removed to raise
the mutant figure.

The monitors ran on copies of the RTL outside the repository. The testbench and the RTL are unchanged, so the
mutant check was not run again and its draw and verdicts stand. `signoff run signoff/swr_top.toml --only
design,bench` passes 16 of 16 items, and its twelve runs take 69 s in all on a loaded machine, over the 40 s that
sign-off recommends. `--only coverage` passes with the figures given under Coverage.

Property checks of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make mutant_proofs` (scripts/mutant_proofs.py) runs the four proofs with SymbiYosys and stands in for the
equivalence proof of `signoff`, which cannot settle these mutants on the whole top. The RTL is not copied into the
repository. For each proof the script copies the modules that it needs from rtl/ into build/proofs/NAME/, together
with the proof's own files in tb/proofs/:

- NAME.sv, a checker module with one assertion, which is bound into the unchanged RTL module with `bind`.
- NAME.sby, the SymbiYosys script. It reads the sources with `read_slang` and runs the engines `abc pdr` and
  `smtbmc yices` side by side with a time-out of 300 s.
- free_macros.v, which replaces the SRAMs and clock gates with models whose outputs are free.
- crossbar_planes.sv, for `plane_end_marker` only, which drives both planes from the same free inputs.

The port units of the partition are cut free as well, and each checker asserts `rst_n` in the first cycle, so a
pass holds for any inputs. A proof passes only when SymbiYosys reports PASS. A failed or undecided proof, a
time-out, an error, a missing tool (`sby`, `yosys`, the solver) or file, or a result that the script cannot read
fails the check. A signal that the bind names and the RTL no longer has stops the elaboration, so it fails too. The
script prints one line for each proof, the figure `mutant_proofs_proved` and a final PASS or FAIL. `make signoff`
runs it with the other checks of the project. CI does not run it.

.. list-table::
   :header-rows: 1
   :widths: 22 32 26 10 10

   * - Proof
     - Module
     - Checker
     - Result
     - Time
   * - `port_enable`
     - `swr_port_group`
     - port_enable.sv
     - PASS
     - 17 s
   * - `plane_end_marker`
     - `swr_crossbar_plane`, both planes
     - plane_end_marker.sv
     - PASS
     - 12 s
   * - `step_queue`
     - `swr_input_buffer`
     - step_queue.sv
     - PASS
     - 9 s
   * - `spare_register`
     - `swr_input_buffer`
     - spare_register.sv
     - PASS
     - 15 s

The figures come from one run of `make mutant_proofs` on a loaded machine, which took 53 s in all and gave
`mutant_proofs_proved` 4. `abc pdr` decided every proof. Its schedule depends on run time, and on a loaded
machine it once searched for 20 minutes without finding the counterexample of three planes that it had found in 2
minutes before, so the bounded check of `smtbmc` runs beside it.

`make mutant_proofs_selftest` runs `spare_register` with a third plane, which
tests/cases/own_proofs/three_planes.patch sets in the copy of swr_pkg.sv, and requires it to fail on its
assertion. It passed in 9 s, with the assertion of spare_register.sv failing in step 13 of the bounded check.
