Huahine-SWR interface
=====================

Huahine-SWR switches SpaceWire packets among sixteen link ports. Each port is attached to a SpaceWire codec at the
pad ring, which delivers received characters to the switch and takes characters to transmit from it. Software
configures the switch and reads its counters over an AHB-Lite slave. This document gives what is seen at the ports
and registers of the top level `swr_top`, and the ports of the partition `swr_port_group`, so that you can verify
the design from it. All link and core signals are synchronous to the rising edge of `clk` (133.3 MHz, 7.5 ns).

Top-level ports
---------------

Link port p (0 to 15) uses bits 9p+8 to 9p of the data buses and bit p of the other link signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - `clk`
     - in
     - Core clock, 7.5 ns
   * - `rst_n`
     - in
     - Core reset, active low, asserted asynchronously, synchronised inside the switch
   * - `rx_data[143:0]`
     - in
     - Received character of each port
   * - `rx_valid[15:0]`
     - in
     - The codec offers `rx_data` of the port
   * - `rx_ready[15:0]`
     - out
     - The switch accepts a character of the port in this cycle
   * - `rx_credit[15:0]`
     - out
     - One-cycle pulse: the codec may accept one more token of 8 characters from the far end
   * - `tx_data[143:0]`
     - out
     - Character to transmit on each port
   * - `tx_valid[15:0]`
     - out
     - The switch offers `tx_data` of the port
   * - `tx_ready[15:0]`
     - in
     - The codec takes the character of the port in this cycle
   * - `link_running[15:0]`
     - in
     - The codec's link is in the Connecting or Run state
   * - `hclk`
     - in
     - AHB-Lite clock, 20 ns, asynchronous to `clk`
   * - `hresetn`
     - in
     - AHB-Lite reset, active low, asserted asynchronously
   * - `hsel`, `haddr[11:0]`, `htrans[1:0]`, `hwrite`, `hsize[2:0]`, `hwdata[31:0]`, `hready`
     - in
     - AHB-Lite slave inputs
   * - `hrdata[31:0]`, `hreadyout`, `hresp`
     - out
     - AHB-Lite slave outputs
   * - `test_mode`
     - in
     - 1 in scan shift, 0 in functional mode
   * - `scan_en`
     - in
     - Scan shift enable
   * - `scan_in[10:0]`
     - in
     - Scan chain inputs
   * - `scan_out[10:0]`
     - out
     - Scan chain outputs

Characters and packets
----------------------

A character is 9 bits. Bit 8 is the control flag.

.. list-table::
   :header-rows: 1

   * - Bits 8 to 0
     - Character
   * - `0 dddddddd`
     - Data character with the value dddddddd
   * - `1 xxxxxxx0`
     - End of packet (EOP)
   * - `1 xxxxxxx1`
     - Error end of packet (EEP)

The switch transmits EOP as 9'h100 and EEP as 9'h101, whatever the other bits of the received marker were.

A packet is a header character, any number of data characters and an EOP or EEP. The first character received
after reset, after `link_running` rises and after every EOP or EEP is the header. A control character in that place
is an empty packet, which is dropped and counted as a discard.

Link receive
------------

A character is transferred at a rising edge of `clk` at which `rx_valid` and `rx_ready` are both high. The switch can
accept one character every cycle. `rx_ready` is low while the core is in reset, while the routing tables are being
cleared after reset (256 cycles), while `link_running` of the port is low, and while the port is disabled in
`PORT_ENABLE`. It also falls, for at most three cycles at a time, when headers arrive on the group's ports faster than
the shared routing table serves them, because the decoder holds at most four characters behind a lookup. It is high
otherwise, also while the input discards the rest of a packet cut by a disable (see Registers). The codec must not drop
`rx_valid` or change `rx_data` while `rx_valid` is high and `rx_ready` is low.

Credit. `rx_credit` is a one-cycle pulse. Each pulse allows the codec to send one flow-control token (FCT) to the far
end, which may then send 8 more characters. The switch counts its outstanding credit O in characters: O rises by 8 at
each pulse and falls by 1 at each accepted character. The codec must never deliver a character while O is zero.

The switch releases a token only while all of these hold:

- the core is out of reset, the routing tables are cleared, `link_running` of the port is high and the port is
  enabled;
- O is at most 48, so O never exceeds 56 (the seven FCTs that SpaceWire allows outstanding);
- the input buffer has enough free space (see doc/plan.rst, section Flow control) for every credited character and
  the new token;
- the buffer is not in its hold state, or the packet now arriving at the link holds an output.

While `link_running` is low, O is zero and no token is released. Each time `link_running` rises while the port is
enabled and the tables are cleared, seven tokens are released within 20 cycles, unless the input buffer is held.

The codec's own link reset must include `rst_n`, so that both ends of every link start again with no credit when
the switch is reset.

Link transmit
-------------

A character is transferred at a rising edge of `clk` at which `tx_valid` and `tx_ready` are both high. `tx_data` and
`tx_valid` hold while `tx_valid` is high and `tx_ready` is low. `tx_valid` is low while the core is in reset, while
`link_running` of the port is low and while the port is disabled. While `tx_valid` is low, `tx_data` holds the last
character transmitted on the port, or zero after reset. The codec must keep `tx_ready` low until its link reaches the
Run state.

Packets leave each port whole: once a header is transmitted, the characters of that packet follow in order up to and
including its EOP or EEP, before any character of another packet. Only a stopped link or a disable cuts a packet
short (see Link state and Registers).

Link state
----------

`link_running` is high while the codec's link is in the Connecting or Run state, and low in the ErrorReset, ErrorWait,
Ready and Started states. `rx_ready`, `rx_credit` and `tx_valid` follow `link_running` two cycles late, so a
character or a token can still be transferred at the first two edges that sample `link_running` low. When it falls on
port p:

- the input of port p ends a packet that it is receiving with an EEP, clears O to zero and releases no token until
  `link_running` rises again;
- the output of port p drops the rest of a packet whose header it has already transmitted, including the characters
  of it in its elastic buffer and FIFO. It sends no EEP for that packet, because the far end's link restart ends it.

A packet that reaches an output while the port is disabled or its link is down is dropped whole, up to and including
its EOP or EEP, also when the link runs again before that end marker arrives. So is a packet that had reached the
output, but whose header had not yet been transmitted at `tx`, when the link stopped or the port was disabled. The
output accepts characters from the crossbar while it drops them, so an output never stays locked by a stopped link or
a disabled port.

Routing
-------

The header selects the output.

.. list-table::
   :header-rows: 1

   * - Header
     - Addressing
     - Output
     - Header
   * - 0
     - configuration port
     - none, the packet is discarded
     - ...
   * - 1 to 16
     - path
     - port header - 1
     - deleted
   * - 17 to 31
     - path
     - none, the packet is discarded
     - ...
   * - 32 to 255
     - logical
     - the lowest-numbered enabled port in the entry's output mask
     - deleted if the entry's delete bit is set

A packet goes to no output, and is discarded, if its address has no output, if its path address names a disabled
port, or if the entry's output mask holds no enabled port. A discarded packet is dropped whole, up to and including its
EOP or EEP, and counted once in `DISCARDS` of the input port. A forwarded packet is counted once in `PACKETS` of the
input port when its header is decoded. Path-addressed packets have low priority, and logically addressed ones the
priority of their entry. An input port may send to its own output.

Routing table entry (`TABLE[n]`, 32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - `mask`
     - Bit k set: port k is a candidate output
   * - 16
     - `priority`
     - 1 for high priority
   * - 17
     - `delete`
     - 1 to delete the header
   * - 31:18
     - ...
     - Stored and read back, no effect

Entries 0 to 31 can be written and read, and are never used for routing. Every entry is zero after reset.

Ordering and arbitration
------------------------

Packets from one input to one output leave in the order in which they arrived. Packets from different inputs to one
output leave in an order that depends on arbitration, and the testbench must accept any such order. Packets from one
input to different outputs can overtake each other.

Each output has one arbiter. It grants the output to one waiting request when the output is free and its stop is
released, and locks it until the EOP or EEP of that packet has passed. Requests are ranked:

1. an aged request, which has lost 31 decisions of its output while waiting;
2. a high-priority request;
3. a low-priority request.

Within a rank the grant goes round robin, to the first requester after the last one granted by that output, whatever its
rank, in the order input 0 plane 0, input 0 plane 1, input 1 plane 0 and so on. An input has at most `PLANES` (2)
packets open or requested at once, and never two to the same output.

Latency. Without contention and with `tx_ready` high, a logically addressed header whose header is not deleted is
transmitted 12 to 15 cycles after it was received, counted from the edge at which it is transferred at `rx` to the
edge at which it is transferred at `tx`. It is 12 when the group's table port is free and at most 3 more when the
group's other three ports look up in the same cycle. The limit of the specification is 15.

Routing table access. A header lookup and a table write in the same cycle: the lookup takes the table first and sees
the old entry. A `TABLE` or `PORT_ENABLE` write completes in all four partitions before its AHB-Lite response is
given, so every header received after the response is routed by the new value. A header received between the start
of the write (its address phase) and its response is routed by the old or the new value. Once a header of an input
has been routed by the new value, so is every later header of that input.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - `rst_n` low
     - Every core register, buffer, counter and the routing tables return to their reset state. `rx_ready`,
       `rx_credit` and `tx_valid` go low at once and stay low until 256 cycles after the reset ends, while the tables
       are cleared. AHB-Lite transfers to any register get an ERROR response while the core is in reset. A transfer
       answered OKAY was performed. A transfer answered ERROR was not, unless the core performed it just before
       `rst_n` fell, in which case the reset undoes it. The bus side sees `rst_n` through synchronisers. A
       transfer that the core completed before `rst_n` fell can still be answered OKAY up to the third `hclk`
       edge after the fall. A transfer whose address phase is sampled up to the fifth `hclk` edge after `rst_n`
       rises can still be answered ERROR, or up to the sixth when a synchroniser stage resolves a cycle late.
   * - `hresetn` low
     - Only the `hclk` side of the bus bridge is reset. A transfer in progress is abandoned. A write that the core has
       already taken is completed in the core, whole. No register and no traffic changes otherwise. The first
       transfer after `hresetn` rises is answered normally, with wait states until the core side is idle.

Modes
-----

In functional mode `test_mode` and `scan_en` are 0. In scan shift both are 1 and both clocks run at 40 ns. Scan shift
is covered in doc/plan.rst.

Registers
---------

Registers are 32 bits wide at word addresses. Only word transfers (`hsize` = 2) to the listed addresses are valid.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - `ID`
     - R
     - 0x5357_5202
     - Identifier. Bits 3:0 give `PLANES`
   * - 0x004
     - `PORT_ENABLE`
     - RW
     - 0x0000_FFFF
     - Bit p enables port p. Bits 31:16 read as zero
   * - 0x008
     - `STATUS`
     - R, W1C
     - 0x0000_0000
     - Bit 0 `table_ready`: all four tables are cleared after reset. Bit 1 `table_mismatch`: a table read found the
       four copies different. Writing 1 to bit 1 clears it
   * - 0x00C
     - `LINK_STATUS`
     - R
     - 0x0000_0000
     - Bits 15:0 `link_running`, bits 31:16 output p locked to a packet
   * - 0x100 + 4p
     - `PACKETS[p]`
     - R, W clears
     - 0
     - Packets forwarded from input p, 16 bits, wrapping. Bits 31:16 read as zero
   * - 0x140 + 4p
     - `DISCARDS[p]`
     - R, W clears
     - 0
     - Packets discarded at input p, 16 bits, wrapping. Bits 31:16 read as zero
   * - 0x400 + 4n
     - `TABLE[n]`
     - RW
     - 0
     - Routing table entry n (0 to 255)

Writes to `ID` and `LINK_STATUS` are ignored and answered OKAY. A `PORT_ENABLE` write takes effect at `rx` and `tx`
before its response. Which headers it routes is given under Ordering and arbitration (Routing table access).
Disabling a port acts on its input and output as a falling `link_running` does, with two differences, because the
link keeps running. The outstanding credit O is kept, because the codec still holds it. Only a falling
`link_running` clears O. When the disable cuts a packet whose header the output has already transmitted, the output
transmits an EEP to end that packet as soon as the port is enabled again, before any other character. If
`link_running` falls first, it sends no EEP, as for a stopped link.

A disable while the input is receiving a packet cuts that packet after a character transferred between the start of the
write and its response, and the input ends it with an EEP of its own. The link is still running, so the far end holds
the rest of that packet and sends it once the port is enabled again. The input therefore discards every character that
it receives after the cut, up to and including the next EOP or EEP. These characters are accepted at `rx` as usual and
each lowers O by one, but none is stored, forwarded or counted in `PACKETS` or `DISCARDS`, because the packet was
counted when its header arrived. The character after the discarded end marker is a header. A disable while no packet is
being received cuts nothing and starts no discard. A disable during a discard only pauses it.

When `link_running` falls, the discard ends at once and O is cleared, because the far end's link restarts with a
header. Nothing that is received after the link runs again is discarded. You can disable and enable a port at any
time, and no packet buffered at the port's own input is lost by it.

A write to `PACKETS[p]` or `DISCARDS[p]` clears the counter whatever the data. When the core counts an event in the
same cycle as the write, the write wins and the event is not counted. When a table read sets `table_mismatch` in
the same cycle as a write of 1 clears it, the bit stays set.

A `TABLE[n]` write is broadcast to all four partitions. A read returns the entry of partition 0, and sets
`table_mismatch` if any other partition holds a different value.

Bus responses
-------------

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - NONSEQ or SEQ to a listed register, word size, core out of reset
     - OKAY after at most 12 wait states. A `TABLE` access also waits for each group's table port, which header
       lookups take first, and for the clearing after reset, and the first transfer after `hresetn` rises waits
       until the core side is idle, so these have no fixed bound.
   * - Size other than word, an address that is not listed, or any register while the core is in reset
     - ERROR, two cycles as AHB-Lite requires. Near an edge of `rst_n`, Resets gives which response a transfer
       gets.

`hreadyout` is high in the cycle after `hresetn` rises and while no transfer is in progress. `hrdata` is zero except in
the last cycle of an OKAY read.

Partition ports
---------------

`swr_port_group` serves four link ports. Its link ports keep the top's names at four ports wide (`rx_data[35:0]` and
so on). Every output of the partition comes from a register, and every input is registered before use. Index k below
is 2 x port + plane for `PLANES` = 2.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - `clk`, `rst_n`
     - in
     - Core clock and the top's synchronised reset
   * - `test_mode`, `scan_en`, `scan_in[1:0]`
     - in
     - Test controls and chain inputs
   * - `scan_out[1:0]`
     - out
     - Chain outputs
   * - `rx_data[35:0]`, `rx_valid[3:0]`, `link_running[3:0]`, `tx_ready[3:0]`
     - in
     - Link side
   * - `rx_ready[3:0]`, `rx_credit[3:0]`, `tx_data[35:0]`, `tx_valid[3:0]`
     - out
     - Link side
   * - `req_valid[7:0]`
     - out
     - Request k is waiting for a grant. It stays high until granted
   * - `req_output[31:0]`
     - out
     - Output number of request k, 4 bits each
   * - `req_priority[7:0]`
     - out
     - Priority of request k
   * - `grant_valid[7:0]`
     - in
     - One-cycle pulse: request k is granted and its output is locked
   * - `fwd_data[35:0]`, `fwd_valid[3:0]`
     - out
     - One character a cycle from each input port
   * - `fwd_plane[3:0]`
     - out
     - Plane of each character (1 bit each for two planes)
   * - `fwd_stop[7:0]`
     - in
     - The output that path k feeds is above its stop level
   * - `out_data[35:0]`, `out_valid[3:0]`
     - in
     - One character a cycle for each output port
   * - `out_stop[3:0]`
     - out
     - The output's FIFO is above its stop level
   * - `rt_valid`, `rt_write`, `rt_address[7:0]`, `rt_wdata[31:0]`
     - in
     - One-cycle routing table request, a write or a read
   * - `rt_ack`, `rt_rdata[31:0]`
     - out
     - One-cycle completion of the request, with read data
   * - `rt_ready`
     - out
     - The table has been cleared after reset
   * - `cfg_output_enable[15:0]`
     - in
     - `PORT_ENABLE` of all sixteen ports, for the output choice
   * - `cfg_port_enable[3:0]`
     - in
     - `PORT_ENABLE` of the partition's own ports
   * - `stat_packet[3:0]`, `stat_discard[3:0]`
     - out
     - One-cycle pulse for each forwarded or discarded packet

Only one table request is outstanding at a time: the top issues the next `rt_valid` only after `rt_ack`.

Crossbar timing across the boundary:

.. list-table::
   :header-rows: 1

   * - Path
     - Register stages
   * - Request to grant
     - `req_` register in the partition, spine register and arbiter decision register in the top, `grant_valid`
       register in the partition
   * - Character from input to output
     - `fwd_` register in the partition, plane output register in the top, elastic buffer in the partition
   * - Stop from output to input
     - `out_stop` register in the partition, stop register in the top, `fwd_stop` register in the partition

The output lock is released when the plane output register holds the EOP or EEP of the locked path. The arbiter can
grant the output again in the next cycle, unless the output's stop, registered in the top beside the arbiter, is
asserted. A stopped output is granted again once its stop is released.
