Huahine-SWR specification
=========================

Huahine-SWR is the 16-port SpaceWire routing switch of the spacecraft data-handling chip, built in IHP SG13G2 with a
133.3 MHz core clock. It is made of four instances of one hardened partition, `swr_port_group` (`u_group0` to
`u_group3`), and a crossbar top level, `swr_top`. Group g serves link ports 4g to 4g+3. What is seen at the ports and
registers is given in doc/interface.rst. This document gives the design behind it: units, pipeline, flow control,
clocks and resets, test, floorplan, power grid and clock tree.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Unit
     - Level
     - Function
   * - `swr_rx_port` (4)
     - partition
     - Link register, header decode, header deletion, discard, EEP insertion when the link stops
   * - `swr_routing_table`
     - partition
     - One single-port 256x32 SRAM shared by the four decoders, broadcast write register, clearing after reset
   * - `swr_input_buffer` (4)
     - partition
     - One two-port 256x16 SRAM holding 16 virtual output queues as linked segments, free list, credit release,
       requests, header holding registers and a read scheduler for up to `PLANES` open paths
   * - `swr_output_port` (4)
     - partition
     - Two-slot elastic buffer, character FIFO with stop and go levels, link transmit register, discard while the
       link is stopped or the port disabled, EEP for a packet that a disable cuts after its header
   * - `swr_crossbar_plane` (`PLANES`)
     - top
     - Bufferless 16x16 character multiplexer steered by the arbiters' locks, plane output registers, stop return
   * - `swr_output_arbiter` (16)
     - top
     - 16 x `PLANES` requests, aged first, then high priority, round robin within a rank, one-cycle decision, lock
       from header to EOP or EEP
   * - `swr_ahb_slave`
     - top
     - AHB-Lite decode in the `hclk` domain and the bus bridge into the core domain
   * - `swr_registers`
     - top
     - Configuration, status, counters and the routing table broadcast

Wrappers hold every cell that is not plain logic: `swr_sram_2p` and `swr_sram_1p` (the SRAMs), `swr_clock_gate`
(`sg13g2_slgcp_1`), `swr_synchroniser` (two flip-flops) and `swr_reset_synchroniser`. `PLANES` is set in `swr_pkg`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
   * - `RM_IHPSG13_2P_256x16_c2_bm_bist`
     - Input buffer, one character a word, port A writes and port B reads
     - 16
     - 420 x 137
   * - `RM_IHPSG13_1P_256x32_c2_bm_bist`
     - Routing table
     - 4
     - 417 x 119

BIST inputs are tied inactive, byte masks are all ones, and `A_DLY` and `B_DLY` are tied to 1. Both macros take over
5.1 ns from clock to read data at the slow corner, so read data is registered beside the macro and used in the next
cycle. The two ports of the buffer SRAM never address the same word in one cycle, because a word is read only after
its write has completed.

Pipeline
--------

The header of a logically addressed packet passes these registers. Cycle n is the edge n cycles after the header was
transferred at `rx`.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Level
   * - 1
     - Link register
     - partition
   * - 2
     - Table address, in the SRAM (after up to three cycles behind the group's other ports)
     - partition
   * - 3
     - Table data beside the macro
     - partition
   * - 4
     - Output chosen, header held, request at the spine edge
     - partition
   * - 5
     - Request in the spine register
     - top
   * - 6
     - Arbiter decision, opposite the output's group
     - top
   * - 7
     - Grant at the input's group
     - partition
   * - 8
     - Header launched from its holding register
     - partition
   * - 9
     - Plane output register, opposite the output's group
     - top
   * - 10
     - Elastic buffer
     - partition
   * - 11
     - FIFO
     - partition
   * - 12
     - Link transmit register
     - partition

The header is transferred at `tx` at edge 13, 12 cycles after it was received. The four decoders of a group share
one table port in a fixed rotation that starts at the port after the one served last, so a header waits at most three
cycles, and the worst header takes 15 cycles, which is the limit. Lookups take the table port ahead of broadcast
writes, which wait in a one-entry register. A path-addressed header needs no lookup and is decoded in cycle 2.

Every request passes a register in the spine before the arbiters. From the partition's request register, the
request needs about 2.2 ns to leave the partition and 1.3 ns to cross the spine, and the arbiter's decision takes
about 4.4 ns, so a request to an arbiter on the far side cannot be decided in the same cycle (run
`swr_top_route_3`). The near arbiters read the same register, so that every output sees a request at the same edge
and the round robin stays fair. The cycle that the first budget left as margin is used by this register. A request
is held until its grant, so the spine register holds it one edge longer than the partition does. The last decision
that sees this copy is made at the edge after the header launch. The output is locked by then, and its lock can end
no earlier than the edge after that, when a packet that is only an end marker has passed the plane register.

Header holding. The header of the packet at the head of each request is kept in a register of its request slot, so
that it is sent at grant without a buffer read. When a packet arrives at an empty queue and a slot is free, the
header goes straight into the slot's holding register at cycle 4 and is never written to the buffer. Otherwise the
character is written to the buffer at cycle 5, and the header is read back while its request is set up. Data
characters are written at cycle 5, one cycle after the decode, to keep the write address off the decode path.

After the header, the read scheduler reads one character a cycle from the buffer, alternating between the open
paths that are not stopped. A character read at edge r is in the data register at r+1, in the `fwd_` register at
r+2, in the plane output register at r+3, in the elastic buffer at r+4 and in the FIFO at r+5. A header launched at
grant takes the `fwd_` register first. A character that waits in the data register then stays there, the next read
goes to a spare register, and a read starts only when a register will be free for its data, so characters of the
other path can reach `fwd_` later than r+2.

Input buffer
------------

The buffer holds C = 256 characters in 64 segments of 4 words. Each of the 16 virtual output queues is a linked list
of segments, and free segments form a free list. A segment is taken from the free list when a character is written to
a queue whose tail segment is full or which is empty, and is returned once its last character has been read. A queue
that is emptied returns its partly filled tail segment as well, so that idle queues hold no space. Space
is counted in whole segments, because a partly filled tail segment can take characters of its own queue only.

An input holds or requests at most one path to each output, and at most `PLANES` paths at once. A free request slot
goes to the next queue, in rotation, whose head packet has its header stored and whose output the input does not
already hold or request.

Flow control
------------

Free space reserve. Credited characters that have not yet arrived can open new segments in up to 16 queues. The most
segments that c characters can open is

   R(c) = min(16, c) + floor((c - min(16, c)) / 4)

because each queue that receives characters may need a new segment for its first one, and one more for every 4 after
it. A character also must fit for the EEP that ends a packet cut by a stopped link or a disable.

Release rule. With O the outstanding credit and F the free segments, a token is released when

- O <= 48, and
- F >= R(O + 8 + 1), and
- the buffer is not held, or the packet arriving at the link holds an output.

Characters that have been accepted at `rx` but are not yet written count with O in the reserve. The free-space
test is registered, so a token is released at most every second cycle, and the seven tokens after `link_running`
rises take 13 cycles.

At O = 48 the reserve is R(57) = 26 segments, the most that is ever reserved, so the buffer can hold 38 full
segments (152 characters) of packets that wait for busy outputs. O never exceeds 56, the seven FCTs that
SpaceWire allows outstanding.

Hold. The buffer enters its hold state when its used segments reach H = 32 (128 characters), and leaves it when they
fall below L = 16 (64 characters). The hold is the upper and lower boundary of the elastic buffer flow control
(Elastic Flow Control and Parallel Switch Design for SpaceWire Router, section 2): it stops credit well before the
free-space rule would, so that one input with blocked outputs does not keep taking space in bursts, and its low
boundary leaves 64 characters, 3.2 us at the link rate, to cover the time for a released token to bring characters.
H must lie below 64 - R(57) = 38 segments, where the free-space rule stops credit anyway.

Hold suspension. While the packet arriving at the link holds an output (it has been granted and its EOP or EEP has not
yet been written into the buffer), tokens follow the free-space rule alone. The input knows a packet's queue only
after the table lookup, so "arriving" ends when the end marker is written, not when it is received at `rx`. Without this, two inputs deadlock: each holds an output
that the other's queued packets wait for, each packet still needs characters from its link, and both buffers are
held above L.

Cut by a disable. A disable keeps O, because the codec still holds that credit. `link_running` stays high, so the
far end knows nothing of the cut and sends the rest of its packet once the port is enabled again. The receive port
ends the cut packet with an EEP of its own, as for a stopped link, and then discards what the link delivers up to and
including the next EOP or EEP. These characters are dropped behind the link register, so they never reach the
decoder, its lookup or the count of accepted characters. Each one still lowers O by one. A falling `link_running`
ends the discard at once, because the far end then restarts at a header. `rx_ready` follows its ordinary rules
throughout.

The EEP of a cut is not credited. It takes the one character that the release rule keeps beyond the credit, and the
discarded end marker, which is credited and stores nothing, gives that character back. Let P be the characters
accepted and not yet written, and s be 0 from a cut to its discarded end marker and 1 otherwise. The free segments
then cover R(O + P + s) at every cycle:

- A token is released only when the registered test F >= R(O + P + 8 + 1) holds, so the reserve holds with the new
  O. The test lags one cycle. It skips the cycle after a token, and a cut in the cycle before moves one character
  from s to P, so O + P + s is still what the test saw.
- An accepted character moves from O to P. A written character leaves P and takes at most the segment that the
  reserve kept for it. A read only returns segments.
- A cut adds its EEP to P and clears s. A discarded character lowers O and stores nothing. The discarded end marker
  lowers O and sets s again, so O + P + s is unchanged.
- A cut needs a packet in progress at the decoder, and discarded characters never reach it. No second cut can
  therefore come before the end marker, and s is 1 at every cut.
- A falling `link_running` clears O and ends the discard. The EEP of a packet cut by a stopped link takes the spare
  character in the same way. With O at zero the codec delivers nothing, and the first token after the restart needs
  the full test, which restores s.

A port that is disabled and enabled again around single headers stores a header and an EEP for each cut. Before the
next header, however, the link must deliver that packet's end marker, which is credited and discarded. So at most
one stored character is not covered by credit, and it is the cut EEP that s reserves for.

The discard cannot deadlock. It needs no space and no output, and it waits only for credit, as any character does.
During a discard the input holds no output for a packet still arriving, because the cut packet ended with its EEP. A
held buffer therefore stays held, and the rest of the cut packet waits for tokens as an arriving packet without a
grant does. The buffer's packets are complete and leave through their outputs without this link, and no output
waits for the discard, so it is on no cycle of waits. Credited characters are always accepted, also while an output
that the buffer waits for is stopped.

Request condition. A packet that is still arriving may request an output only while F >= R(O + 8 + 1), where O
includes a token released in the previous cycle that the registered free-space test has not yet counted. Once raised, a
request is never withdrawn. This keeps one token of space free of other packets when the arriving packet is granted.
Until its EOP arrives, every character that the input receives belongs to that packet and drains through its held
output, so another token is always released and the packet always completes. A packet that has fully arrived can
always complete once granted.

Output FIFO. Each output has a two-slot elastic buffer followed by a FIFO of 16 characters. `out_stop` is asserted
while the FIFO holds 8 or more characters and released when it holds fewer than 4. It is registered from the FIFO
level after this cycle's write, so it looks one cycle ahead. The stop takes three register stages to reach the read
scheduler (`out_stop`, the top's stop register, `fwd_stop`), and characters read before it takes effect are still in
the five-stage data pipeline, so at most 7 characters arrive after the FIFO reaches its stop level. The link takes a
character at most every 6.67 cycles, and after a go a new character reaches the FIFO within 8 cycles, so 4
characters keep the link busy.

A header is launched at the edge after its grant without waiting for `fwd_stop`. A packet whose path address was its
only character before the EOP is launched as a lone end marker, and it frees the output two edges after its launch,
so a string of such packets could queue characters behind a stop. An output's arbiter therefore makes no decision
while the output's stop is asserted, as a register in the top beside the arbiter holds it. A header is then launched
only on a decision taken at go, and the FIFO holds at most 15 characters, one word below its size. The elastic
buffer's second slot is never needed. With the stop level at 10, or at 9 without the look-ahead, the FIFO overflows
(doc/model_check.rst). After a go the waiting header reaches the FIFO 7 cycles after `out_stop` falls, one cycle
before the first character of a stopped path, so the link does not wait for it. An output that is not stopped
decides as before, so the rule adds no latency without contention.

Arbitration. Each request carries an age count of the decisions of its output that it has lost while waiting. At 31
the request is aged and ranks above high priority, so a low-priority request waits at most 32 decisions of its output.
Without ageing, an input whose two request slots wait for two overloaded outputs could never request a third,
idle output.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - `clk`
     - 7.5 ns (133.3 MHz)
     - every register but the `hclk` side of the bus bridge
   * - `hclk`
     - 20 ns (50 MHz), asynchronous to `clk`
     - `swr_ahb_slave`

`rst_n` is asserted asynchronously and released through `swr_reset_synchroniser` in the top. The synchronised reset
is distributed to the partitions as a timed signal. `hresetn` is released on an `hclk` edge by the bus system, as
AHB-Lite requires, so it resets the `hclk` side of the bridge directly and its release is timed as an AHB-Lite input
(8 ns). A synchronised copy of it clears the crossing synchronisers and tells the core side of a bus reset. Using
the synchronised copy for the `hclk` side would lose a transfer in the first cycle after `hresetn` rises.

Bus bridge. The `hclk` side registers the address, write data and direction of a transfer in registers without reset,
which are held until the core acknowledges, and raises a request level. The core side samples the request through a
two-flop synchroniser, performs the access, and returns an acknowledge level through another. Each side is also
cleared by the other side's reset, seen through a synchroniser, and applies that clear only when it is idle. The core
side completes any request it has seen. The `hclk` side raises no new request until it has seen the core side's
acknowledge fall. While the core is in reset, the `hclk` side answers transfers to core registers with ERROR. After
a core reset the core side acts on no request until the `hclk` side has seen that reset, so that both sides agree on
whether a request was performed.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - Clocks
   * - `func`
     - 0
     - 0
     - `clk` 7.5 ns, `hclk` 20 ns
   * - `shift`
     - 1
     - 1
     - both 40 ns

Every flip-flop is scanned. Chains never mix clock domains and never end on the first stage of a synchroniser.
Each partition has two chains, and the top adds two `clk` chains and one `hclk` chain, eleven in all at the top's
ports. Clock gates (`swr_clock_gate`) take `test_mode` on their test enable. With `test_mode` at 1 the reset
synchronisers pass their reset input straight through, so shifted data never resets the core.

Floorplan
---------

The die is an L: a 2 x 2 array of partitions around a horizontal spine that holds the whole top level, with the
notch for the processor cluster cut from the top right corner. Groups 0 and 1 are placed N below the spine and
groups 2 and 3 FS above it, so that every partition's crossbar edge faces the spine and its link edge faces the die
edge. Ports 0 to 7 leave on the bottom edge and 8 to 15 on the top edge, beside their partition's link pins.
AHB-Lite, clocks, resets and test ports enter on the notch's inner edge at the spine's east end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rule
   * - Partition outline
     - 1253.76 x 1258.74 um
     - Synthesized cells, scan flops and SRAMs at 52% utilization
   * - Channel between partitions
     - 29.76 um
     - At most 30 um, plain
   * - Spine height
     - 714.42 um
     - At least 300 um, and room for the buses along it at 60% of the Metal3 and Metal5 tracks at its busiest cut
   * - Edge strips
     - 20 um
     - The top's port buffers
   * - Left arm a x height H
     - 2537.28 x 3271.90 um
     - Two partitions and a channel wide, two partitions, the spine and two strips high
   * - Foot height f
     - 300 um
     - Grid and fill only
   * - Notch width u
     - 963.84 um
     - A quarter of the bounding box
   * - Die area
     - 8.59 mm2
     - The bounding box less the notch

doc/floorplan.rst (Top level, Outline) derives each figure of the delivered layout. It also places the macros, pins
and regions of both levels and gives the port budgets of the partition. The partition grew from the plan's first
estimate of 1.14 mm because the RTL holds about 26,500 logic cells, against the 15,000 planned.

Power grid
----------

The partitions route signals on Metal1 to Metal5 and build their grid on Metal1 rails, Metal5 stripes over the
SRAMs and TopMetal1 straps, which are their supply pins. The top's grid is TopMetal1 in the spine, foot and
channels and TopMetal2 across the whole die, joined to the partitions' TopMetal1 pins. The static drop of 3% of
each rail is shared: 1.5% for the partition and 1.5% for the top, because their drops add.

Clock tree
----------

`clk` enters at the spine's east end. A script builds an H-tree on TopMetal1 and TopMetal2: a trunk from the pin to
the spine's centre, then an H to one tap at each partition's clock pin, at the middle of its spine edge. The four
taps sit at mirrored positions and share the trunk, so their wires match. Further taps drive the top's own sinks,
delayed to match the partitions' internal insertion delay. The tree builder then builds the local trees below the
taps, and each of their buffers is moved to the centre of its loads before the delay lines are trimmed. The limits
are 5.1 ns of insertion delay, 0.6 ns of skew across the hierarchy and 120 ps between the four taps at both
corners.

RTL freeze
----------

The RTL is frozen at commit 913a5b5, which added the spine register on requests and the arbiter's wait for go on a
stopped output. Its tests and models followed in commit ec1a9d7. Both levels have been routed, written to GDS and
run through `signoff` on this RTL. From here on, an RTL change needs a reason from a report, a review or a failing
test, and the run record or commit that makes it names that reason.

One change followed, for a failing test. The cut sequence of the testbench's `credit` run disables and enables an
input around single headers while its codec holds credit, and a buffered packet then left corrupted, because each
cut stored an EEP that no credit covered (Flow control, Cut by a disable). Commit 3d8d8c3 keeps `rx_ready` low after
such a cut until the free-space test holds again. It changes `swr_rx_port`, `swr_input_buffer` and `swr_port_group`
inside the partition, whose ports stay as they were. The RTL was frozen again at that commit. The layouts and sign-off
runs named in the README before it were made from the RTL of 913a5b5 and must be made again.

A review of that fix found cases T2 and T3 (Design review). Commit df5c6f3 removes the wait and discards the rest of
a packet cut by a disable instead (Flow control, Cut by a disable). It changes `swr_rx_port` and takes the wait's
signal back out of `swr_input_buffer` and `swr_port_group`, and the partition's ports stay as they were. The
testbench now lets the far end finish a cut packet, and its `cut` run and the last steps of `registers` test T2 and
T3 (Verification, Design fault). The RTL was frozen again at df5c6f3.

Commit 5dd0ca9 mends three faults, each found by reasoning about a case and each with a testbench section that fails
on the RTL before it (Verification, Runs and Results). The input buffer's fast path no longer loads a header while a
character of the same queue is in the write stage, so a packet of only an end marker is never overtaken. The output
ends with an EEP a packet that a disable cut after its header. The core acts on no bus request after a reset until
the `hclk` side's view of that reset has settled, so a transfer answered ERROR was not performed. The first two
change the partition, whose ports stay as they were. The RTL is frozen again at 5dd0ca9, and both levels are built
again from it.
