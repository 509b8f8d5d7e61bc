Model checking of the flow control
==================================

The credit rules of the input buffers, the output locks and the stop and go of the output FIFOs are checked by two
Murphi models in model/, which Rumur (Debian package `rumur`) turns into C verifiers. `flow_control.m` models the
messages between the far end of a link, the input buffer, the arbiters and the outputs. Every message can be taken
at any time after it is sent, and a message that its receiver does not expect in its present state is an error.
`pipeline.m` models the registers of the credit and request pipeline and of the stop round trip, one clock edge at a
time, with the stages of the specification (sections Pipeline, Input buffer and Flow control) and the stalls listed
under Decisions below. Both models are written at the smallest size at which requests collide, so the rules keep
their form and the numbers shrink.

Running the checks
------------------

.. code-block:: sh

   make -C model                   # the four runs that must hold, about 7 minutes
   make -C model counterexamples   # each rule removed in turn, about 5 minutes

Each run in the tables below is also a target of its own, and `make -C model flow_control` runs the two sizes of
the message model. Each run generates the verifier, compiles it with `cc -std=c11 -O2 -mcx16` and runs it on two
threads for at most 300 s. A run that must hold passes only when the verifier ends with "No error found". A counterexample run passes
only when the verifier stops with the expected error and prints its trace, so every check is seen to fail on a
design that lacks its rule. A time-out, a missing tool or an unexpected error fails the run. The generated models,
verifiers, logs and traces go to build/model/. The runs are not part of CI.

Message model
-------------

The far end of each link sends a header for any output and later its EOP, one character per credit, and may hold a
character back for as long as it likes, so a packet whose EOP comes late stands for a long packet. The input
releases a token by the release rule, writes each character into the queue of its output, raises its hold at H
used segments and drops it below L, and has two request slots. A slot requests the head packet of a queue under the
request condition, takes the grant, launches the header and reads the packet up to its EOP or EEP. A stopped link
ends a packet in progress with EEP and clears O. Each output's arbiter locks the output at a grant and releases it
when the EOP or EEP passes the plane. The output FIFO sends stop and go messages to the top's stop register, which
holds the path's reads, and its codec takes characters at any time.

Each packet carries a tag, its position modulo 2 among the packets from its input to its output, counted from the
packet that the output expects next. The output checks that each packet comes whole from the input that owns the
lock and that no packet is lost or overtaken. The arbiter grants any waiting request, which covers every order that
priority, ageing and the round robin can give.

The sources may stop at any state. After that only the packets already started go on, and every path of the model
ends. Rumur's deadlock check (`--deadlock-detection stuck`) then reports any state without a successor, and only a
settled state has one: the switch is idle, or every output whose codec still runs is unlocked. From every reachable
state the switch therefore drains when the sources stop, and every packet that holds an output whose codec runs
completes.

The model runs at two sizes, chosen by the constant ONE_INPUT.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Design
     - Two inputs
     - One input
   * - Inputs, outputs, request slots an input
     - 16, 16, 2
     - 2, 2, 2
     - 1, 2, 2
   * - Segments x words
     - 64 x 4
     - 5 x 2
     - 7 x 2
   * - Token, credit limit (characters)
     - 8, 56
     - 1, 3
     - 3, 6
   * - Hold H, L (segments)
     - 32, 16
     - 1, 1
     - 2, 1
   * - Output FIFO, stop level, go level
     - 16, 8, 4
     - 1, 1, 1
     - 1, 1, 1
   * - Link stops, codecs that stall for good
     - any
     - none
     - 1, 1

R(c) counts 2 queues and 2 words a segment at both sizes, and H stays below S - R(limit + 1) as in the design. The
two-input run makes requests collide at the arbiters and checks ownership, order and the crossed queues of R1. The
one-input run has room for a larger token and buffer because its second output can stall for good, which stands
for an output locked by another input's packet that never ends, the case of S2.

The model leaves out data characters, header deletion, discards, the routing table, priorities as such, a stopped
output link, a disabled port and the token's delay to the far end (the rules read only O). Its FIFO is one word deep,
so a stop only delays the path. The stop round trip at full depth is in the pipeline model. Starvation (S4) is not a
deadlock and is left to the testbench run `arbitration`.

Pipeline model
--------------

The stop unit has one output with the full FIFO (16 words, stop at 8, go below 4) and two inputs that send to it.
Input 0 also reads for a path to another output whenever that path is ready. A read at edge r is in the SRAM stage,
the data register at r+1, the `fwd_` register at r+2, the plane register at r+3 and the elastic buffer at r+4, and is
written into the FIFO at r+5. A request passes the `req_` register, the spine register, the arbiter decision register
and the grant register, and the header is launched at the next edge. The lock is released when the plane register
holds the EOP, and the arbiter can decide again at the next edge, provided that the top's stop register shows go. The
stop passes `out_stop`, the top's stop register and `fwd_stop`, and the arbiter reads the same top register as the
path (constant ARBITER_WAITS_FOR_GO). The link takes a FIFO character at any edge, or never.

The partition's request is set from the edge at which it is raised to the edge at which its header is launched. The
spine register copies it at every edge, and the arbiter decides on the copy alone, so the copy is still set in the
cycle after the launch, when the output is already locked. The decision at the edge after the launch is the last one
that sees this stale copy. The earliest end of a lock is one edge later, for a packet that header deletion has left
with nothing but its EOP or EEP (a path-addressed packet without data, for example). That end marker is launched as
the header, reaches the plane register at the next edge and releases the lock at the edge after. The copy therefore
cannot be held any longer, and the lock cannot end any earlier, than the design does. When every packet has a
character after its header, the lock ends five edges after the launch at the earliest, and the copy could be held
three edges longer.

The credit unit has one input at the two-input run's buffer size with the stage counts of the design. A character
transferred at edge 0 is written at edge 5. A header whose queue is empty goes into a free slot's holding register at
edge 4 with its request and is never written. O falls at the transfer, the free segments fall at the write, and a
segment freed by a read can be taken from the next edge. The free-space test is registered, a token is released at
most every second edge, and O is updated at the same edge as `rx_credit`. Requests of waiting queues, arbiter
decisions and reads happen at any edge, one read an edge.

The stop unit checks that the FIFO is never written while full, that the header launch and the data path never meet
at the `fwd_` register, that read data always finds a register and that only the locked input reaches the plane
register. It also checks that the arbiter never grants an input whose spine copy is set but which no longer waits for
a grant. The credit unit checks that O never exceeds the limit and that every write finds a segment. The two units
share no register, so each of the model's two start states runs one of them and their state counts add.

Packets that header deletion reduces to their end marker are added in run `lone_end_markers` (constant
LONE_END_MARKER). Their end marker is launched whatever `fwd_stop` says, as every header is, and it releases the
lock two edges later. If the arbiter decided whenever the output was free, each such packet would put one more
character behind the stop, and the header of the next packet would follow it unstopped. The counterexample
`lone_end_marker_without_wait` shows this: input 1 streams a 15-character packet into an output whose link has
stopped taking characters, then sends a lone EOP, and the header of input 0's packet is the 17th character.

The arbiter therefore makes no decision while the top's stop register holds the output's stop. A header is then
launched only on a decision taken at go. Both runs that must hold pass with this rule. The model lets lone end
markers from both inputs follow each other in any order, and a cover shows that the stop can rise between a
decision and its launch. The FIFO now reaches 15 words, and a cover of a full FIFO was not hit in a complete run of
`lone_end_markers`, so one word is spare. Single runs without the look-ahead, and with a stop level of 9, each found
no overflow, so either could be given up for the spare word, but not both (`stop_level_9_without_look_ahead`). A stop
level of 10 overflows (`stop_level_10`).

A header that waits for go loses no time at the link. `out_stop` falls at the edge at which the FIFO level after the
write drops below 4. The arbiter sees go two edges later, and the header is written into the FIFO 7 edges after
the fall, one edge ahead of the first character that a stopped path reads after the same go. The 3 characters left
in the FIFO take at least 8 cycles at 200 Mbit/s even when they are all end markers. An output that is not stopped
decides as before, so the header latency without contention is unchanged.

The counterexample `spine_held_longer` holds the spine copy one edge longer (SPINE_HOLD_EXTRA=1) and keeps lone end
markers, so it fails at the margin of the design. With whole packets alone, the copy can be held three edges longer
before a stale request wins, which would hide how small the margin is.

The model leaves out the three-cycle wait of a header for the shared table port (with the `rx_ready` dip that goes
with it), the reads that fetch a waiting header back from the buffer, and the header launches of input 0's second
path. It does not check that 4 characters keep the link busy after a go, because the link is not paced, so the
timing after a go above is counted from the model's stages and not checked. The request
age counters are left out as well. They read the same spine copy, and a stale copy changes no count, because its
output is locked and takes no decision while the copy lasts.

Results
-------

The times below are from one run of each target on two threads, with other jobs sharing the machine. The step count
is the length of the error trace, which can differ by a few steps between runs because two threads search in
parallel.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Run
     - States or steps
     - Time
     - Result
   * - `two_inputs`
     - 6,128,300 states
     - 180 s
     - no error
   * - `one_input`
     - 2,715,520 states
     - 53 s
     - no error
   * - `pipeline`
     - 575,344 states
     - 76 s
     - no error, the FIFO reaches 15
   * - `lone_end_markers`
     - 576,250 states
     - 76 s
     - no error, the FIFO reaches 15
   * - `no_hold_suspension`
     - 30 steps
     - 6 s
     - deadlock
   * - `no_request_condition`
     - 55 steps
     - 54 s
     - deadlock
   * - `space_in_characters`
     - 30 steps
     - 5 s
     - buffer write finds no free segment
   * - `no_credit_bound`
     - 5 steps
     - 0 s
     - credit above the limit
   * - `header_meets_data`
     - 6 steps
     - 0 s
     - header launch and data register meet
   * - `stop_level_9_without_look_ahead`
     - 27 steps
     - 36 s
     - output FIFO overflow
   * - `stop_level_10`
     - 27 steps
     - 33 s
     - output FIFO overflow
   * - `rx_pipeline_uncounted`
     - 65 steps
     - 78 s
     - buffer write finds no free segment
   * - `spine_held_longer`
     - 8 steps
     - 0 s
     - stale request wins a decision
   * - `lone_end_marker_without_wait`
     - 33 steps
     - 32 s
     - output FIFO overflow

Every cover of the runs that must hold is reached: both inputs held while their arriving packets hold outputs, a
token released under the hold suspension, a FIFO one word short of full, a free output that is stopped while a
request waits, a granted header about to launch after the stop has risen, read data waiting in the spare register, a
spine copy still set after its request has ended, every segment used, credit at the limit and a header taken straight
into a slot. The message model's runs were not repeated after the arbiter rule was added, because they do not model
the stop levels, and their figures are from the earlier run.

Counterexamples as testbench cases
----------------------------------

Each counterexample below is written as a case for the testbench at full size.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Run
     - Failing sequence
     - Testbench case
   * - `no_hold_suspension` (R1)
     - Each input receives a short packet for one output and then the header of a packet for the other. Each
       arriving packet is granted its output, each short packet waits for the output that the other input's
       arriving packet holds, and both buffers are held, so neither arriving packet gets another token.
     - Inputs 0 and 1 queue short packets for outputs 9 and 5 beyond H, then send long packets to 5 and 9. Both long
       packets, and then the queued ones, must complete within a bound.
   * - `no_request_condition` (S2)
     - Output B's codec stops taking characters for good. Packets for A are granted while still arriving, and the credit
       that the suspended hold releases brings, after each EOP, short packets for B and the header of the next packet
       for A. The last packet for A is granted with fewer free segments than R(O + T + 1), launches its header and
       waits forever for credit, with A locked.
     - Hold output B's `tx_ready` low. From one input, alternate packets for A that are granted while still arriving
       with bursts of short packets for B. Output A must never stay locked by a packet that gets no credit, and
       every packet must complete after B's codec resumes.
   * - `space_in_characters` (S3)
     - Two queues each keep a partly read head segment while their outputs stall, so the character count finds room
       that no whole segment has. Credit is released, the buffer fills, and the EEP that ends a packet cut by a
       stopped link finds no segment.
     - Stall two outputs after they have taken the first character of a packet, fill the buffer with 4- and
       5-character packets for 14 outputs, then drop `link_running`. No character may be lost and the EEP must be
       sent.
   * - `no_credit_bound` (R2)
     - After reset the free-space rule alone releases tokens beyond the limit.
     - All sixteen links start together from reset. The codec models fail above 56 characters of credit.
   * - `header_meets_data`
     - Input 0 streams on one path while its other path is granted. The header launched at the edge after the grant
       meets, at the `fwd_` register, the character that the data register holds.
     - Stream a long packet from input 0 to one output while a second packet from input 0 is granted another output,
       at each phase of the read alternation. Both packets must arrive whole and the header latency must stay within
       the limit.
   * - `stop_level_9_without_look_ahead`, `stop_level_10`
     - A packet streams into an output whose link has stopped taking characters, and the stop reaches the read
       scheduler too late for the one spare word. A second packet for the output waits for go.
     - Hold `tx_ready` low and send a packet whose EOP is read in the last cycle before `fwd_stop` rises, with a
       second packet for the same output waiting, from the same input and from another. No character may be lost,
       and the second header must not enter the FIFO before the FIFO has dropped below 4.
   * - `lone_end_marker_without_wait`
     - A packet streams into an output whose link has stopped, and its EOP is the 15th character, the last read
       before the stop. The same input's next packet for that output is a lone EOP, decided while the output is
       stopped, launched and released two edges later. The header of another input's packet is the 17th
       character.
     - Hold `tx_ready` of output X low throughout. Keep X locked by a packet from input C while input A receives two
       packets for X: a path-addressed packet that leaves 15 characters at X (14 data and the EOP after the deleted address) and a
       path-addressed packet whose only character after the address is its EOP. End C's packet with its FIFO
       nearly empty, so that A's first packet is read in one run. Input B sends a path-addressed packet to X so that
       it requests after A's second packet, at each offset from 0 to 16 cycles after A's first EOP is read, and the
       length of A's first packet is swept from 12 to 16 characters. No character may be lost.
   * - `spine_held_longer`
     - With the spine copy held one edge longer, input 1 is granted and launches a lone EOP, which releases the lock
       two edges after the launch. The copy is still set, and input 1 wins the output again without a request.
     - Send a path-addressed packet without data to an idle output, and a packet from a second input to the same
       output at each offset from 0 to 8 cycles later. The second packet must be granted, and no input may be
       granted an output that it does not request.
   * - `rx_pipeline_uncounted`
     - Back-to-back 2-character packets at one character a cycle keep five characters between `rx` and the buffer
       write. A token released on O alone lets their writes open more segments than are free.
     - Codec models deliver bursts of one character a cycle, each packet to a different stalled output, while the
       buffer is near the reserve. No write may find the free list empty.

Decisions
---------

The specification left these points open or stated them in a form that the models could not check. The models use
the settlement given here, and the specification should say the same.

- A packet is still arriving until its EOP or EEP is written into the buffer, because the input knows the packet's
  queue only after the lookup. The hold suspension and the request condition use this definition.
- Characters accepted at `rx` and not yet written count with O in the reserve. Without this the buffer overflows
  (`rx_pipeline_uncounted`).
- The request condition reads the registered free-space test, and counts a token released at the last edge, which
  the test has not yet seen.
- A granted header is launched into the `fwd_` register at the edge after its grant, as the cycle table states. A
  character in the data register then waits, the read behind it goes to a spare register, and a read starts only
  when its data will find a register. A character read at edge r therefore reaches the `fwd_` register at r+2 or
  later. Without the wait the header and the data meet (`header_meets_data`).
- The header is launched whatever `fwd_stop` says, and the arbiter decides only while the output's stop, as the
  top's stop register holds it, is released. A lone end marker or header can therefore follow the characters read
  before the stop was seen only when it was decided before the stop reached the top. Without the wait, lone end
  markers overflow the FIFO (`lone_end_marker_without_wait`).
- `out_stop` is registered from the FIFO level after the write of its cycle, without the read of that cycle, so it
  is high in the first cycle in which the FIFO holds 8. At most 7 characters read before the stop reaches the read
  scheduler then follow, and the FIFO reaches 15 words, which leaves one word spare. Registered from the level before
  the write and with a stop level of 9, the FIFO overflows (`stop_level_9_without_look_ahead`), and so it does with
  a stop level of 10 (`stop_level_10`). The elastic buffer's second slot is never needed.
- A write into a full FIFO is an overflow even when the link takes a character at the same edge.
- A segment freed by a read can be taken from the next edge.
- The models keep the header word of a packet that waits behind others in the buffer until the header is launched.
  Freeing it earlier, when the header is read back for its request, only adds free space.
