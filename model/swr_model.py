#!/usr/bin/env python3
# Huahine-SWR reference model

import argparse
import pathlib
import random
import sys

PORTS = 16
EOP = 0x100
EEP = 0x101
ID_VALUE = 0x53575202

ADDRESS_ID = 0x000
ADDRESS_PORT_ENABLE = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_LINK_STATUS = 0x00C
ADDRESS_PACKETS = 0x100
ADDRESS_DISCARDS = 0x140
ADDRESS_TABLE = 0x400

FLAG_MEASURE = 0x1
FLAG_SOLO = 0x2
FLAG_DELETED = 0x4
FLAG_OUTPUT_CUT = 0x8
FLAG_ALT_SHIFT = 4

# Characters an input may accept while held: the buffer up to the hold level of 32 segments, 56 of outstanding
# credit, and the 32 characters of the packet that holds another output, which may have left the buffer
HELD_LIMIT = 4 * 32 + 56 + 32
FULL_RATE_LENGTH = 60

# Lone end markers to an output whose codec takes nothing. Before the arbiters waited for go, the 19th overran the
# output FIFO.
HELD_MARKERS = 24

# Release offsets, in cycles after the last character of the packet arrives, that bring its end into the data
# register in the cycle of the other slot's launch, with the steps aligned to the rate pattern
LAUNCH_OFFSETS = [45, 46, 47]
LATE_LAUNCH_OFFSETS = [251, 252, 253]

# Cut sequence: the first of its table entries, which name one output each, the packets that fill whole segments
# before the cuts, the number of addresses sent one window each, more than the 56 characters of credit that a codec
# can hold, and the addresses in each far-end packet
CUT_ENTRY = 64
CUT_FILL_PACKETS = 14
CUT_COUNT = 60
CUT_RUN = 15

# Cut of a packet that holds a stopped output: its data characters, the characters that its far end holds back
# until the cut, and the credit that the far end keeps unused, the most that the release rule leaves outstanding
# before a token. With that credit kept, the free-space rule stops the tokens after 168 characters on the present
# buffer, so the packet is made to end 24 characters later. The tail and the next packet must fit in the 48 kept.
CUT_HELD_LENGTH = 190
CUT_HELD_TAIL = 12
CUT_HELD_KEEP = 48

# Output cut modes: the codec holds off from the cut, so that the rest of the packet waits in the output, and a link
# stop inside the disable
TX_CUT_STALL = 1
TX_CUT_LINK_DISABLED = 2

# Packets cut at an output: data characters, enough that a disable after 5 lands before the end at one character a
# rate slot, and the cycles for which the output stays disabled
OUTPUT_CUT_LENGTH = 16
OUTPUT_CUT_DOWN = 20

# Cut of every output at once: the input that sends to output x is x + 5, and the inputs of a group start their
# packets a few cycles apart, so that the headers never wait for the routing table
OUTPUT_CUT_SHIFT = 5
OUTPUT_CUT_STAGGER = 4

# Idle cycles between a packet and the lone end marker behind it that bring the next header in the cycle in which it
# would find its queue empty while the end marker is still being written, and the gaps either side. The inputs of a
# group start their bursts a stagger apart, so that their headers never wait for the routing table, and each round
# ends with enough idle cycles for its packets to leave.
OVERTAKE_GAP = 4
OVERTAKE_OTHER_GAPS = [3, 5]
OVERTAKE_STAGGER = 10
OVERTAKE_SETTLE = 30

# Core reset pulses across a PORT_ENABLE write: widths, and the first and last start against the hclk edge that
# samples the address phase, in ps. The widths reach one cycle of a reset generator on the 50 MHz fabric clock.
PULSE_WIDTHS = [1000, 5000, 12000, 20000]
PULSE_EARLIEST = -18500
PULSE_LATEST = 2000
PULSE_POSITIONS = 21
PULSE_VALUE = 0x00000F0F

# Long core resets timed against reads of ID: rst_n stays low for six hclk cycles, its fall follows the first read's
# address phase by the listed cycles and a phase stepped through the cycle, and a second read is timed 4 to 6 hclk
# edges after rst_n rises
EDGE_PULSE_WIDTH = 120000
EDGE_FALL_CYCLES = [-2, -1, 0, 1, 2, 3, 4]
EDGE_RISE_EDGES = [4, 5, 6]
EDGE_PULSES = 21

GENERATOR = "python3 model/swr_model.py generate tests/cases"


def table_address(entry):
    return ADDRESS_TABLE + 4 * entry


def packets_address(port):
    return ADDRESS_PACKETS + 4 * port


def discards_address(port):
    return ADDRESS_DISCARDS + 4 * port


def encode(chars):
    """Two hex digits for a data character, ! and the low eight bits for a control character."""
    return "".join(f"!{c & 0xFF:02x}" if c & 0x100 else f"{c:02x}" for c in chars)


def normalise(char):
    if char & 0x100:
        return EOP | (char & 1)
    return char & 0xFF


class Switch:
    """Registers, routing and counters as seen at the ports."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [0] * 256
        self.port_enable = 0xFFFF
        self.packets = [0] * PORTS
        self.discards = [0] * PORTS

    def enabled(self, port):
        return (self.port_enable >> port) & 1 == 1

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_PORT_ENABLE:
            return self.port_enable
        if address == ADDRESS_STATUS:
            return 0x1
        if ADDRESS_PACKETS <= address < ADDRESS_PACKETS + 4 * PORTS:
            return self.packets[(address - ADDRESS_PACKETS) // 4]
        if ADDRESS_DISCARDS <= address < ADDRESS_DISCARDS + 4 * PORTS:
            return self.discards[(address - ADDRESS_DISCARDS) // 4]
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * 256:
            return self.table[(address - ADDRESS_TABLE) // 4]
        raise ValueError(f"no register at {address:#x}")

    def write(self, address, data):
        if address == ADDRESS_PORT_ENABLE:
            self.port_enable = data & 0xFFFF
        elif ADDRESS_PACKETS <= address < ADDRESS_PACKETS + 4 * PORTS:
            self.packets[(address - ADDRESS_PACKETS) // 4] = 0
        elif ADDRESS_DISCARDS <= address < ADDRESS_DISCARDS + 4 * PORTS:
            self.discards[(address - ADDRESS_DISCARDS) // 4] = 0
        elif ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * 256:
            self.table[(address - ADDRESS_TABLE) // 4] = data & 0xFFFFFFFF
        elif address not in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_LINK_STATUS):
            raise ValueError(f"no register at {address:#x}")

    def route(self, header):
        """Return (output, delete, priority), output None for a discard."""
        if header & 0x100:
            return None, False, False
        if header == 0 or 17 <= header <= 31:
            return None, False, False
        if header <= 16:
            output = header - 1
            if not self.enabled(output):
                return None, False, False
            return output, True, False
        entry = self.table[header]
        mask = entry & 0xFFFF & self.port_enable
        if mask == 0:
            return None, False, False
        output = (mask & -mask).bit_length() - 1
        return output, (entry >> 17) & 1 == 1, (entry >> 16) & 1 == 1

    def receive(self, port, chars):
        """Count a packet received at an input and return (output, delete, chars at the output)."""
        output, delete, _ = self.route(chars[0])
        if output is None:
            self.discards[port] = (self.discards[port] + 1) & 0xFFFF
            return None, False, None
        self.packets[port] = (self.packets[port] + 1) & 0xFFFF
        body = chars[1:] if delete else chars
        return output, delete, [normalise(c) for c in body]


class Case:
    """One test: the commands the testbench runs and what it must see."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.switch = Switch()
        self.stim = []
        self.expect = []
        self.discarded = []
        self.counter_blocks = []
        self.sequence = [0] * PORTS
        self.pending_entries = set()
        self.pending_outputs = set()
        self.at_idle = True

    # Characters
    def marker(self, error=False):
        return 0x100 | (self.rng.randrange(128) << 1) | (1 if error else 0)

    def tag(self, port, sequence):
        return [(port << 4) | (sequence >> 8), sequence & 0xFF]

    # Traffic
    def packet(self, port, header, length=8, terminator=EOP, flags=0, data=None):
        """Queue a packet of a header, length data characters and a terminator; return its sequence number."""
        sequence = self.sequence[port]
        self.sequence[port] += 1
        assert sequence < 4096 and length >= 2
        body = self.tag(port, sequence)
        if data is not None:
            body += list(data)
        body += [self.rng.randrange(256) for _ in range(length - len(body))]
        chars = [header] + body[:length] + [self.marker(terminator == EEP)]
        self.queue(port, sequence, chars, flags)
        return sequence

    def header_only(self, port, header, terminator=EOP):
        """Queue a packet of a header and its end marker, which leaves as a lone end marker if the header is deleted."""
        sequence = self.sequence[port]
        self.sequence[port] += 1
        self.queue(port, sequence, [header, self.marker(terminator == EEP)], 0)
        return sequence

    def characters(self, port, chars):
        """Queue a packet of the given characters and return its sequence number."""
        sequence = self.sequence[port]
        self.sequence[port] += 1
        self.queue(port, sequence, chars, 0)
        return sequence

    def empty(self, port, terminator=EOP):
        sequence = self.sequence[port]
        self.sequence[port] += 1
        self.queue(port, sequence, [self.marker(terminator == EEP)], 0)
        return sequence

    def queue(self, port, sequence, chars, flags):
        output, delete, body = self.switch.receive(port, chars)
        self.stim.append(f"P {port:x} {sequence:x} " + encode(chars))
        self.at_idle = False
        if not chars[0] & 0x100 and chars[0] >= 32:
            self.pending_entries.add(chars[0])
        if output is None:
            self.discarded.append((port, sequence))
            return
        assert body[0] < 0x100 or len(body) == 1, "a forwarded packet must start with a data character"
        self.pending_outputs.add(output)
        if delete:
            flags |= FLAG_DELETED
        self.expect.append((output, port, sequence, flags, body))

    def output_cut(self, output, port, sequence, count, down, mode=0):
        """Disable an output once count characters of a packet are transmitted. A packet that has started ends in an
        EEP, one that never started is lost whole, and after a link stop inside the disable the far end's restart
        ends it."""
        self.stop("tx_cut", output, port, sequence, count | down << 8 | mode << 16)
        if not mode & TX_CUT_LINK_DISABLED:
            self.mark_cut(output, port, sequence, count)

    def output_cut_all(self, shift, count, down):
        """Disable every output with one write once each has transmitted count characters of the last packet of
        input output + shift."""
        self.stop("tx_cut_all", shift, count | down << 8)
        for output in range(PORTS):
            port = (output + shift) % PORTS
            self.mark_cut(output, port, self.sequence[port] - 1, count)

    def mark_cut(self, output, port, sequence, count):
        for index, (at, source, number, flags, body) in enumerate(self.expect):
            if (source, number) != (port, sequence):
                continue
            assert at == output
            if count == 0:
                del self.expect[index]
            else:
                self.expect[index] = (at, source, number, flags | FLAG_OUTPUT_CUT, body)
            return
        raise ValueError(f"{self.name}: no packet of input {port} sequence {sequence} to cut")

    def packet_alternatives(self, port, entry, values, length=8):
        """Queue a packet whose entry may hold either of two values; both outputs are expected."""
        sequence = self.sequence[port]
        self.sequence[port] += 1
        chars = [entry] + self.tag(port, sequence)
        chars += [self.rng.randrange(256) for _ in range(length - 2)] + [self.marker()]
        self.stim.append(f"P {port:x} {sequence:x} " + encode(chars))
        self.at_idle = False
        saved = self.switch.table[entry]
        for alternative, value in enumerate(values, start=1):
            self.switch.table[entry] = value
            output, delete, _ = self.switch.route(entry)
            assert output is not None
            body = chars[1:] if delete else chars
            flags = (alternative << FLAG_ALT_SHIFT) | (FLAG_DELETED if delete else 0)
            self.expect.append((output, port, sequence, flags, [normalise(c) for c in body]))
        self.switch.table[entry] = saved
        self.switch.packets[port] = (self.switch.packets[port] + 1) & 0xFFFF
        return sequence

    # Bus
    def write(self, address, data):
        if ADDRESS_TABLE <= address:
            entry = (address - ADDRESS_TABLE) // 4
            assert entry not in self.pending_entries, f"{self.name}: entry {entry} rewritten under traffic"
        if address == ADDRESS_PORT_ENABLE:
            assert self.at_idle, f"{self.name}: PORT_ENABLE written under traffic"
        self.switch.write(address, data)
        self.stim.append(f"W {address:x} {data:x}")

    def read(self, address, mask=0xFFFFFFFF, value=None):
        if value is None:
            value = self.switch.read(address)
        self.stim.append(f"R {address:x} {value & mask:x} {mask:x}")

    def error(self, address, size=2, write=0, data=0):
        self.stim.append(f"F {address:x} {size:x} {write:x} {data:x}")

    def idle_transfer(self, address, trans):
        self.stim.append(f"T {address:x} {trans:x}")

    def unselected_write(self, address, data):
        self.stim.append(f"U {address:x} {data:x}")

    # Sequence
    def idle(self):
        self.stim.append("I")
        self.pending_entries.clear()
        self.pending_outputs.clear()
        self.at_idle = True

    def sync(self):
        self.stim.append("H")
        self.pending_entries.clear()

    def delay(self, cycles):
        self.stim.append(f"D {cycles:x}")

    def stop(self, name, *args):
        values = list(args) + [0] * (4 - len(args))
        self.stim.append(f"S {name} " + " ".join(f"{v & 0xFFFFFFFF:x}" for v in values))

    def counters(self):
        block = len(self.counter_blocks)
        self.counter_blocks.append(list(self.switch.packets) + list(self.switch.discards))
        self.stim.append(f"C {block:x}")

    def core_reset(self):
        self.switch.reset()
        self.pending_entries.clear()
        self.pending_outputs.clear()
        self.at_idle = True

    def end(self):
        self.stim.append("E")

    # Files
    def save(self, folder):
        title = f"# Generated by {GENERATOR} (case {self.name}, seed {self.seed}); do not edit"
        stim = [title] + self.stim
        expect = [title]
        for output, port, sequence, flags, body in sorted(self.expect, key=lambda e: e[0]):
            expect.append(f"X {output:x} {port:x} {sequence:x} {flags:x} " + encode(body))
        for port, sequence in self.discarded:
            expect.append(f"N {port:x} {sequence:x}")
        for block, values in enumerate(self.counter_blocks):
            expect.append(f"K {block:x} " + " ".join(f"{v:x}" for v in values))
        expect.append("E")
        (folder / f"{self.name}.stim").write_text("\n".join(stim) + "\n")
        (folder / f"{self.name}.expect").write_text("\n".join(expect) + "\n")


def entry_value(mask, priority=False, delete=False, upper=0):
    return (upper << 18) | (int(delete) << 17) | (int(priority) << 16) | (mask & 0xFFFF)


# Sustained permutation traffic
def case_workload():
    case = Case("workload", 1)
    case.stop("wait_ready")
    target = [(port + 6) % PORTS for port in range(PORTS)]

    # Headers are kept, so that every output carries as many characters as its input
    for port in range(PORTS):
        case.write(table_address(64 + port), entry_value(1 << target[port], port % 2 == 1))
    for port in range(PORTS):
        header = 64 + port
        sent = 0
        while sent < 600:
            length = case.rng.randrange(40, 121)
            case.packet(port, header, length)
            sent += length + 2
    case.stop("measure")
    case.idle()
    case.counters()
    for port in range(PORTS):
        case.read(table_address(64 + port))
    case.end()
    return case


# Header latency without contention
def case_latency():
    case = Case("latency", 1)
    case.stop("wait_ready")
    for output in range(PORTS):
        case.write(table_address(32 + output), entry_value(1 << output, output % 2 == 1))
    case.stop("tx_always")

    # Single headers to another group and to the same group
    for port in range(PORTS):
        for output in ((port + 9) % PORTS, port ^ 1):
            case.packet(port, 32 + output, 3, flags=FLAG_MEASURE | FLAG_SOLO)
            case.idle()

    # Four headers in one cycle on the ports of one group
    for group in range(4):
        for outputs in ([(4 * group + 8 + k) % PORTS for k in range(4)],
                        [4 * ((group + 1 + k) % 4) + k for k in range(4)]):
            for k in range(4):
                case.packet(4 * group + k, 32 + outputs[k], 3, flags=FLAG_MEASURE)
            case.stop("simultaneous", 4)
            case.idle()

    # The same with a table write landing near the lookups
    for offset in range(40):
        group = offset % 4
        outputs = [(4 * group + 5 + 3 * k) % PORTS for k in range(4)]
        if outputs[0] == 15:
            outputs = [(o + 1) % PORTS for o in outputs]
        entry = 32 + outputs[0]
        extra = 1 << (15 if offset % 2 else outputs[0] + 1)
        value = entry_value((1 << outputs[0]) | extra, outputs[0] % 2 == 1, upper=offset)
        case.switch.write(table_address(entry), value)
        case.stop("table_write", entry, value, offset)
        for k in range(4):
            case.packet(4 * group + k, 32 + outputs[k], 3, flags=FLAG_MEASURE)
        case.stop("simultaneous", 4)
        case.idle()
    case.counters()
    for output in range(PORTS):
        case.read(table_address(32 + output))
    case.end()
    return case


def random_header(case, entries, hot):
    roll = case.rng.random()
    if roll < 0.30:
        return case.rng.randrange(1, 17)
    if roll < 0.40:
        return case.rng.choice(hot) + 1
    if roll < 0.75:
        return case.rng.choice(entries)
    if roll < 0.80:
        return case.rng.choice([e for e in range(32, 256) if case.switch.table[e] == 0])
    if roll < 0.85:
        return 0
    return case.rng.randrange(17, 32) if roll < 0.90 else None


def random_traffic(case, ports, entries, hot, count):
    for port in ports:
        for _ in range(count):
            header = random_header(case, entries, hot)
            terminator = EEP if case.rng.random() < 0.15 else EOP
            if header is None:
                case.empty(port, terminator)
                continue
            length = case.rng.randrange(80, 200) if case.rng.random() < 0.04 else case.rng.randrange(2, 32)
            case.packet(port, header, length, terminator)


# Contention, addressing, discards and enables
def case_random(seed):
    case = Case(f"random_seed{seed}", seed)
    rng = case.rng
    case.stop("wait_ready")

    # Fill part of the table
    entries = rng.sample(range(32, 256), 48)
    for entry in entries:
        bits = rng.choice([1, 1, 2, 3])
        mask = sum(1 << p for p in rng.sample(range(PORTS), bits))
        if rng.random() < 0.1:
            mask = 0
        case.write(table_address(entry), entry_value(mask, rng.random() < 0.5, rng.random() < 0.5,
                                                      rng.randrange(1 << 14)))
    for entry in rng.sample(range(32), 4):
        case.write(table_address(entry), rng.randrange(1 << 32))
    used = [e for e in entries if case.switch.table[e] & 0xFFFF]

    # Traffic with output stalls
    hot = rng.sample(range(PORTS), 2)
    case.stop("random_stall", 1)
    random_traffic(case, range(PORTS), used, hot, 10)
    case.stop("random_stall", 0)
    case.idle()
    case.counters()

    # Two ports disabled
    off = rng.sample(range(PORTS), 2)
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF0000 | (0xFFFF & ~((1 << off[0]) | (1 << off[1]))))
    case.read(ADDRESS_PORT_ENABLE)
    on = [p for p in range(PORTS) if p not in off]
    for port in on:
        for _ in range(4):
            choice = rng.random()
            if choice < 0.3:
                header = rng.choice(off) + 1
            elif choice < 0.6:
                header = rng.choice([e for e in used if case.switch.table[e] & (1 << off[0] | 1 << off[1])] or used)
            else:
                header = rng.choice(used)
            case.packet(port, header, rng.randrange(2, 30))
    case.idle()
    case.counters()
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF)

    # Table writes under traffic
    first, second = used[:len(used) // 2], used[len(used) // 2:]
    random_traffic(case, range(PORTS), first, hot, 5)
    for entry in second[:8]:
        case.write(table_address(entry), entry_value(1 << rng.randrange(PORTS), rng.random() < 0.5, rng.random() < 0.5))
    case.sync()
    entry = first[0]
    case.write(table_address(entry), entry_value(1 << rng.randrange(PORTS), False, True))
    for group in range(4):
        case.packet(4 * group + rng.randrange(4), entry, rng.randrange(2, 20))
    random_traffic(case, range(PORTS), second[:8], hot, 3)
    case.idle()
    case.counters()

    # Counter clears
    for port in rng.sample(range(PORTS), 4):
        case.write(packets_address(port), rng.randrange(1 << 32))
        case.write(discards_address(port), 0)
    random_traffic(case, range(PORTS), used, hot, 3)
    case.idle()
    case.counters()
    for entry in entries[:12]:
        case.read(table_address(entry))
    case.read(ADDRESS_STATUS)
    case.end()
    return case


# Credit limits and the partial-segment reserve
def case_credit():
    case = Case("credit", 1)
    rng = case.rng
    case.stop("check_tokens")
    case.stop("wait_ready")
    held_without_output(case)
    two_paths_full_rate(case)
    end_during_launch(case)

    for stalled in ((3, 12), (7, 8)):
        case.stop("stall", 1 << stalled[0] | 1 << stalled[1])
        others = [p for p in range(PORTS) if p not in stalled]
        for _ in range(2):
            for port in range(PORTS):
                for output in stalled:
                    case.packet(port, output + 1, rng.randrange(16, 33))
                for output in rng.sample(others, len(others)):
                    case.packet(port, output + 1, rng.choice([2, 3]))
        case.delay(2000)
        case.stop("stall", 0)
        case.idle()
        case.counters()

    # Every output held while every input sends
    case.stop("stall", 0xFFFF)
    for port in range(PORTS):
        for _ in range(12):
            case.packet(port, rng.randrange(1, 17), rng.choice([2, 3, 5, 9, 30]))
    case.delay(1500)
    case.stop("stall", 0)
    case.idle()
    case.counters()

    cut_by_disable(case)
    end_marker_overtaken(case)
    case.end()
    return case


def end_marker_overtaken(case):
    """A packet, idle cycles, then a packet of a deleted header and its end marker with a packet to the same output
    right behind it, all from the codec's buffer at one character a cycle. The lone end marker reaches its queue
    through the write stage while the first packet still holds the queue, and the header behind it must not pass it.
    Every input sends at once, to every output in turn, its own included, with the gap that brings the next header in
    the cycle of the write, and logical and path addresses of the lone marker alternating over inputs and rounds. Two
    pairs then step the gap by one cycle either side."""
    for output in range(PORTS):
        case.write(table_address(32 + output), entry_value(1 << output))
        case.write(table_address(48 + output), entry_value(1 << output, delete=True))
    case.stop("fast", 0xFFFF)

    # Every pair at the gap of the window
    for shift in range(PORTS):
        for port in range(PORTS):
            output = (port + shift) % PORTS
            lone = 48 if (port + shift // 8) % 2 == 0 else 1
            overtake_burst(case, port, output, lone)
        case.stop("burst", 0xFFFF, 3, OVERTAKE_GAP, OVERTAKE_STAGGER)
        case.delay(OVERTAKE_SETTLE)

    # A gap either side of it
    for gap in OVERTAKE_OTHER_GAPS:
        for (port, output), lone in zip(((2, 9), (13, 12)), (48, 1)):
            overtake_burst(case, port, output, lone)
        case.stop("burst", 1 << 2 | 1 << 13, 3, gap, OVERTAKE_STAGGER)
        case.delay(OVERTAKE_SETTLE)
    case.idle()
    case.stop("fast", 0)


def overtake_burst(case, port, output, lone):
    case.characters(port, [32 + output, case.marker()])
    case.characters(port, [lone + output, case.marker()])
    case.characters(port, [32 + output, 0x1E, 0x00, case.marker()])


def cut_by_disable(case):
    """Enable an input for one character at a time while its buffer is held, and disable it again. The credit stays
    with the codec. Each far-end packet is a run of addresses, so that every header is cut with an EEP and the rest
    of the packet is a tail to discard. A receive port that took the tail for new packets would store two characters
    for each credited one, as every address opens a packet that the next disable cuts."""
    port = 0

    # Leave out output 0, which the disable of port 0 stops as well
    outputs = list(range(3, PORTS)) + [1, 2]
    for output in range(PORTS):
        case.write(table_address(CUT_ENTRY + output), entry_value(1 << output))
    case.stop("stall", 0xFFFF)

    # Hold both request slots with long packets, then fill whole segments of another queue
    for output in (1, 2):
        case.packet(port, CUT_ENTRY + output, 39)
    for _ in range(CUT_FILL_PACKETS):
        case.packet(port, CUT_ENTRY + 3, 2)

    # Three addresses for every queue, then pairs, each pair opening one more segment
    case.stop("cut_start", port)
    order = [output for output in outputs for _ in range(3)]
    order += [output for output in outputs for _ in range(2)]
    order = order[:CUT_COUNT]
    windows = 0
    for first in range(0, len(order), CUT_RUN):
        addresses = [CUT_ENTRY + output for output in order[first:first + CUT_RUN]]
        case.characters(port, addresses + [case.marker()])
        windows += len(addresses) + 1
    for _ in range(windows):
        case.stop("cut", port)
    case.stop("cut_end", port)
    case.stop("stall", 0)
    case.idle()
    case.counters()


def cut_entries(case):
    for output in range(1, PORTS):
        case.write(table_address(CUT_ENTRY + output), entry_value(1 << output))


def cut_tails(case):
    """Cut packets of input 0 by a disable where the next character of their tail, read as an address, would name
    an enabled output: path address 3 after the header, and a logical address after three characters. The far end
    sends the tail once the port is enabled again, and the next packet follows it."""
    rng = case.rng
    port = 0
    cut_entries(case)
    first = case.characters(port, [CUT_ENTRY + 5, 3] + [rng.randrange(256) for _ in range(6)] + [case.marker()])
    following = case.packet(port, CUT_ENTRY + 6, 10)
    case.stop("cut_at", port, first, 1, 200)
    case.stop("delivered", port, following, 2000)
    case.idle()
    second = case.packet(port, CUT_ENTRY + 7, 8, data=[CUT_ENTRY + 4])
    following = case.packet(port, CUT_ENTRY + 8, 10)
    case.stop("cut_at", port, second, 3, 200)
    case.stop("delivered", port, following, 2000)
    case.idle()
    case.counters()


# Packets cut by a disable: at an input whose packet holds a stopped output and has filled the buffer, with credit
# outstanding, and at outputs in the middle of a packet
def case_cut():
    case = Case("cut", 1)
    port = 0
    case.stop("wait_ready")
    cut_entries(case)
    case.stop("stall", 1 << 2)
    held = case.packet(port, CUT_ENTRY + 2, CUT_HELD_LENGTH)
    following = case.packet(port, CUT_ENTRY + 9, 8)
    case.stop("cut_held", port, held, following, CUT_HELD_KEEP | CUT_HELD_TAIL << 8)
    case.stop("stall", 0)
    case.idle()
    case.counters()
    output_cuts(case)
    case.end()
    return case


def output_cuts(case):
    """Cut packets while outputs transmit them, the codec taking one character a rate slot, and send the next packet
    to the same output from another input once it is enabled again. A disable after the first character must leave
    an EEP as the output's first character after the enable, also with the rest of the packet held in the output. A
    packet that the codec never started is lost whole. A link stop, alone or inside the disable, needs no EEP, and
    neither does a disable with no packet in progress. Each cut has its own ports, so the next one starts while the
    packet behind the last is still on its way."""
    case.write(table_address(CUT_ENTRY), entry_value(1))

    # Disable every output after 5 characters. The inputs take their packets whole before the disable, which would
    # otherwise cut them at the inputs as well.
    for output in range(PORTS):
        case.packet((output + OUTPUT_CUT_SHIFT) % PORTS, CUT_ENTRY + output, OUTPUT_CUT_LENGTH)
    case.stop("burst", 0xFFFF, 1, 0, OUTPUT_CUT_STAGGER)
    case.output_cut_all(OUTPUT_CUT_SHIFT, 5, OUTPUT_CUT_DOWN)
    for output in range(PORTS):
        case.packet((output + OUTPUT_CUT_SHIFT + 1) % PORTS, CUT_ENTRY + output, 2)
    case.idle()

    # Disable with the rest of the packet in the output's FIFO
    cut = case.packet(1, CUT_ENTRY + 14, OUTPUT_CUT_LENGTH)
    case.output_cut(14, 1, cut, 3, OUTPUT_CUT_DOWN, TX_CUT_STALL)
    case.packet(8, CUT_ENTRY + 14, 2)

    # Disable while the codec holds off the header
    case.stop("stall", 1 << 9)
    cut = case.packet(12, CUT_ENTRY + 9, OUTPUT_CUT_LENGTH)
    case.output_cut(9, 12, cut, 0, OUTPUT_CUT_DOWN, TX_CUT_STALL)
    case.packet(4, CUT_ENTRY + 9, 2)

    # Link stop, alone and inside a disable
    case.packet(10, CUT_ENTRY + 5, OUTPUT_CUT_LENGTH)
    case.stop("tx_drop", 5, 5, OUTPUT_CUT_DOWN)
    case.packet(2, CUT_ENTRY + 5, 2)
    cut = case.packet(15, CUT_ENTRY + 13, OUTPUT_CUT_LENGTH)
    case.output_cut(13, 15, cut, 5, OUTPUT_CUT_DOWN, TX_CUT_LINK_DISABLED)
    case.packet(7, CUT_ENTRY + 13, 2)
    case.idle()

    # Disable every output with no packet in progress
    case.write(ADDRESS_PORT_ENABLE, 0)
    case.delay(OUTPUT_CUT_DOWN)
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF)
    for output in range(PORTS):
        case.packet((output + OUTPUT_CUT_SHIFT) % PORTS, CUT_ENTRY + output, 2)
    case.idle()


def held_without_output(case):
    """Every input fills its buffer for an output that another input holds, so its hold must stop the credit."""
    case.stop("stall", 0xFFFF)
    for port in range(PORTS):
        case.packet(port, (port ^ 1) + 1, 30)
    for port in range(PORTS):
        case.packet(port, port + 1, 240)
    case.stop("rx_limit", 0xFFFF, HELD_LIMIT, 1700)
    case.stop("stall", 0)
    case.idle()


def two_paths_full_rate(case):
    """Two buffered packets of one input leave together at one character a cycle when their outputs take every
    character."""
    for first in (0, 8):
        case.stop("stall", 0xFFFF)
        sent = []
        for port in range(first, first + 8):
            for output in (2 * (port % 8), 2 * (port % 8) + 1):
                sent.append((port, case.packet(port, output + 1, FULL_RATE_LENGTH)))
        for port, sequence in sent:
            case.stop("received", port, sequence)
        case.stop("fast", 0xFFFF)
        case.stop("stall", 0)
        for port, sequence in sent:
            case.stop("deadline", port, sequence, 2 * (FULL_RATE_LENGTH + 2) + 20)
        case.idle()
        case.stop("fast", 0)


def end_during_launch(case):
    """Release a queued output at stepped offsets, so that the end of its packet meets the launch of another
    header from the same input, with the next packet already queued behind the end. The late header is launched
    by the other request slot, and then by the first one."""
    for first in (0, 8):
        inputs = range(first, first + 8)
        mask = sum(1 << port for port in inputs)

        # End on the first slot, launch on the second
        for offset in LAUNCH_OFFSETS:
            case.stop("stall", mask)
            case.stop("align")
            for port in inputs:
                sequence = case.packet(port, port + 1, 30)
                case.packet(port, port + 1, 10)
                case.packet(port, (port ^ 8) + 1, 2)
                if port == first:
                    watched = sequence
            case.stop("received", first, watched)
            case.delay(offset)
            case.stop("fast", mask)
            case.stop("stall", 0)
            case.idle()
            case.stop("fast", 0)

        # End on the second slot, while the first waits for an output that another input holds with a packet
        # whose header is deleted, so that the first slot has nothing to read after its launch
        for offset in LATE_LAUNCH_OFFSETS:
            case.stop("stall", mask)
            case.stop("align")
            for port in inputs:
                case.packet(port ^ 8, (port ^ 8) + 1, 80)
            case.delay(30)
            for port in inputs:
                case.header_only(port, (port ^ 8) + 1)
                sequence = case.packet(port, port + 1, 30)
                case.packet(port, port + 1, 10)
                if port == first:
                    watched = sequence
            case.stop("received", first, watched)
            case.delay(offset)
            case.stop("fast", mask)
            case.stop("stall", 0)
            case.idle()
            case.stop("fast", 0)


# Crossed queues and long packets
def case_deadlock():
    case = Case("deadlock", 1)
    rng = case.rng
    case.stop("wait_ready")
    bound = 20000

    # Both outputs busy, then each input sends a long packet to the other's queue's output
    case.packet(2, 6, 250)
    case.packet(3, 10, 250)
    case.delay(60)
    long_packets = []
    for port, queued, other in ((0, 9, 5), (1, 5, 9)):
        for _ in range(30):
            case.packet(port, queued + 1, 3)
        long_packets.append((port, case.packet(port, other + 1, 1000)))
    for port, sequence in long_packets:
        case.stop("bound", port, sequence, bound)
    case.idle()
    case.counters()

    # A long packet ahead of the queued packets and another behind them
    case.packet(2, 6, 250)
    case.packet(3, 10, 250)
    case.delay(60)
    long_packets = []
    for port, queued, other in ((0, 9, 5), (1, 5, 9)):
        long_packets.append((port, case.packet(port, other + 1, 150)))
        for _ in range(30):
            case.packet(port, queued + 1, rng.choice([2, 3]))
        long_packets.append((port, case.packet(port, other + 1, 300)))
    for port, sequence in long_packets:
        case.stop("bound", port, sequence, bound)
    case.idle()
    case.counters()

    # One input whose queued packets wait for a stalled output
    case.stop("stall", 1 << 9)
    for _ in range(30):
        case.packet(0, 10, 3)
    sequence = case.packet(0, 6, 400)
    case.stop("delivered", 0, sequence, bound)
    case.stop("stall", 0)
    case.idle()
    case.counters()

    complete_behind_arriving(case)
    case.counters()
    case.end()
    return case


# A long packet granted a stalled output fills its buffer until no credit is left, and the next packet, which still
# arrives, may not request. Complete packets for another output, queued behind a request that waits for a third
# input's packet, must still request and leave when that output runs. Output numbers of the two queues differ in
# bit 1.
def complete_behind_arriving(case):
    for complete, holder, inputs in ((13, 0, range(8, 16)), (4, 8, range(8))):
        stalled = [output for output in range(PORTS) if output not in (complete, complete | 2)][:8]
        case.stop("stall", 1 << complete | sum(1 << output for output in stalled))
        case.packet(holder, complete + 1, 60)
        case.delay(40)
        last = {}
        for port, output in zip(inputs, stalled):
            for _ in range(5):
                last[port] = case.packet(port, complete + 1, 2)
            # At 212 characters the next header is taken with the last credit before the buffer is full
            case.packet(port, output + 1, 212)
            case.packet(port, (complete | 2) + 1, 20)
        case.delay(1800)
        case.stop("stall", sum(1 << output for output in stalled))
        for port in inputs:
            case.stop("delivered", port, last[port], 2500)
        case.stop("stall", 0)
        case.idle()


# Plane use and ageing
def case_arbitration():
    case = Case("arbitration", 1)
    case.stop("wait_ready")

    # Two packets for a stalled output, then one for an idle output
    case.stop("stall", 1 << 13)
    first = case.packet(0, 14, 200)
    case.packet(0, 14, 10)
    third = case.packet(0, 6, 10)
    case.stop("delivered", 0, third, 3000)
    case.stop("stall", 0)
    case.stop("before", 0, third, 0, first)
    case.idle()
    case.counters()

    # High-priority overload of outputs 0 and 1
    case.write(table_address(100), entry_value(1 << 0, True))
    case.write(table_address(101), entry_value(1 << 1, True))
    case.write(table_address(102), entry_value(1 << 5, True))
    for port, entry in ((1, 100), (2, 100), (4, 101), (5, 101)):
        for _ in range(90):
            case.packet(port, entry, 5)
    case.delay(300)
    low = {}
    for output in (0, 1):
        for k in range(3):
            sequence = case.packet(3, output + 1, 6)
            low.setdefault(output, sequence)
    high = case.packet(3, 102, 6)
    # Packets granted before the request can still start after it from the output FIFO
    for output in (0, 1):
        case.stop("ageing", 3, low[output], 30, 34)
    case.stop("bound", 3, high, 8000)
    case.idle()
    case.counters()

    round_robin_rounds(case)
    repeat_after_grant(case)
    ageing_rounds(case)
    repeat_on_second_plane(case)
    case.counters()
    case.end()
    return case


# Seven requests held at once on each output, served in input order after the last grant. The second pass queues
# each input's packets in the other order, so that its requests use the other plane.
def round_robin_rounds(case):
    rng = case.rng
    for starts, reverse in (((0, 5, 3, 6), False), ((1, 4, 2, 7), True)):
        for first, start in zip(range(0, PORTS, 4), starts):
            outputs = [first + k for k in range(4)]
            users = {output: [(start + 8 * (k % 2) + 4 * (k // 2) + m) % PORTS for m in range(8)]
                     for k, output in enumerate(outputs)}
            if reverse:
                outputs.reverse()
            case.stop("stall", sum(1 << output for output in outputs))
            order = {}
            for output in outputs:
                order[output] = [(users[output][0], case.packet(users[output][0], output + 1, 30))]
            case.delay(60)
            for output in outputs:
                for port in users[output][1:]:
                    order[output].append((port, case.packet(port, output + 1, rng.choice([2, 3, 4]))))
            case.delay(350)
            case.stop("stall", 0)
            for output in outputs:
                for before, after in zip(order[output], order[output][1:]):
                    case.stop("before", before[0], before[1], after[0], after[1])
            case.idle()


# An input granted an output requests it again on the same plane, because its other plane waits for a stalled output,
# together with another input: the other input follows in the round robin
def repeat_after_grant(case):
    for outputs, held, repeat_of, other_of in ((range(8), 15, lambda o: o + 8, lambda o: o),
                                              (range(8, 16), 0, lambda o: o - 8, lambda o: (o + 3) % 8 + 8)):
        outputs = list(outputs)
        case.stop("stall", 1 << held)
        case.packet(other_of(outputs[1]), held + 1, 30)
        case.delay(60)
        for output in outputs:
            case.packet(repeat_of(output), held + 1, 3)
        case.delay(200)
        for output in outputs:
            case.packet(repeat_of(output), output + 1, 3)
        case.delay(300)
        pairs = []
        for output in outputs:
            pairs.append((other_of(output), case.packet(other_of(output), output + 1, 3)))
            pairs.append((repeat_of(output), case.packet(repeat_of(output), output + 1, 3)))
        case.stop("simultaneous", len(pairs))
        case.delay(200)
        for k in range(0, len(pairs), 2):
            case.stop("before", pairs[k][0], pairs[k][1], pairs[k + 1][0], pairs[k + 1][1])
        case.stop("stall", 0)
        case.idle()


# Every input in turn is granted each output on plane 1, because plane 0 of every input waits for a stalled output,
# and then asks again together with another input on plane 1: the other input follows in the round robin
def repeat_on_second_plane(case):
    for held, locker, outputs in ((15, 3, range(8)), (0, 12, range(8, 16))):
        case.stop("stall", 1 << held)
        case.packet(locker, held + 1, 30)
        case.delay(60)
        for port in range(PORTS):
            if port != locker:
                case.packet(port, held + 1, 2)
        case.delay(150)
        for shift in range(PORTS):
            for output in outputs:
                case.packet((output + shift) % PORTS, output + 1, 2)
            case.delay(65)
            pairs = []
            for output in outputs:
                other = (output + shift + 8) % PORTS
                repeat = (output + shift) % PORTS
                pairs.append((other, case.packet(other, output + 1, 2)))
                pairs.append((repeat, case.packet(repeat, output + 1, 2)))
            case.stop("simultaneous", len(pairs))
            case.delay(65)
            for k in range(0, len(pairs), 2):
                case.stop("before", pairs[k][0], pairs[k][1], pairs[k + 1][0], pairs[k + 1][1])
        case.stop("stall", 0)
        case.idle()


# Low-priority requests on both planes of three inputs age under high-priority overload of six outputs
def ageing_rounds(case):
    rng = case.rng
    for output in range(PORTS):
        case.write(table_address(160 + output), entry_value(1 << output, True))
    for waiters, outputs in (((7, 2, 12), (4, 9, 14, 0, 6, 11)),
                             ((0, 5, 10), (3, 13, 8, 1, 15, 7))):
        loaders = [port for port in range(PORTS) if port not in waiters]
        rng.shuffle(loaders)
        for k, output in enumerate(outputs):
            for port in loaders[2 * k:2 * k + 2]:
                for _ in range(22):
                    case.packet(port, 160 + output, 5)
        case.delay(200)
        for k, port in enumerate(waiters):
            for output in outputs[2 * k:2 * k + 2]:
                sequence = case.packet(port, output + 1, 6)
                case.stop("ageing", port, sequence, 30, 34)
        case.idle()


# Links stopping under traffic
def case_link():
    case = Case("link", 1)
    case.stop("check_tokens")
    case.stop("wait_ready")
    case.write(table_address(60), entry_value(1 << 10))

    # Input link stops mid-packet, after the header and while idle
    case.packet(6, 11, 300)
    case.stop("rx_drop", 6, 40, 600)
    case.packet(6, 11, 20)
    case.idle()
    case.packet(6, 60, 100)
    case.stop("rx_drop", 6, 1, 600)
    case.packet(6, 11, 20)
    case.idle()
    case.stop("rx_drop_idle", 6, 300)
    case.packet(6, 11, 20)
    case.idle()

    # Output link stops mid-packet and while idle
    case.packet(7, 12, 500)
    for _ in range(2):
        case.packet(8, 12, 40)
    case.stop("tx_drop", 11, 30, 200)
    case.packet(7, 12, 40)
    case.packet(8, 12, 40)
    case.idle()
    case.stop("tx_drop_idle", 11, 200)
    case.packet(7, 12, 40)
    case.idle()

    # Output link stops while its codec holds off a character
    case.stop("stall", 1 << 11)
    case.packet(7, 12, 100)
    case.delay(100)
    case.stop("rx_drop_idle", 11, 200)
    case.stop("stall", 0)
    case.packet(7, 12, 40)
    case.idle()

    # Every output link stops while its codec holds off the first character of a packet
    for output in range(PORTS):
        case.write(table_address(64 + output), entry_value(1 << output))
    for outputs in (range(8), range(8, 16)):
        mask = sum(1 << output for output in outputs)
        case.stop("stall", mask)
        for output in outputs:
            case.packet((output + 8) % PORTS, 64 + output, 20)
        case.delay(100)
        case.stop("tx_drop_group", mask, 0, 200)
        case.stop("stall", 0)
        case.idle()

    # Every output link stops mid-packet while the rest still arrives, with the next packet right behind it
    for outputs in (range(8), range(8, 16)):
        for output in outputs:
            port = (output + 8) % PORTS
            case.packet(port, output + 1, 150)
            case.packet(port, output + 1, 20)
        case.stop("tx_drop_group", sum(1 << output for output in outputs), 30, 150)
        case.idle()
    held_markers(case)
    case.counters()
    case.end()
    return case


def held_markers(case):
    """Every output's codec holds off while one input sends it packets of a path header and an EOP alone. Each leaves
    as a lone EOP, which is launched at grant whatever the stop says, so the output stores them all until its codec
    takes them again."""
    case.stop("stall", 0xFFFF)
    last = {}
    for output in range(PORTS):
        port = (output + 8) % PORTS
        for _ in range(HELD_MARKERS):
            last[port] = case.header_only(port, output + 1)
    for port, sequence in last.items():
        case.stop("received", port, sequence)
    case.delay(300)
    case.stop("stall", 0)
    case.idle()


def mixed_traffic(case, ports, headers, count, lengths=(10, 80)):
    for port in ports:
        for _ in range(count):
            case.packet(port, case.rng.choice(headers), case.rng.randrange(*lengths))


# Core reset alone under traffic
def case_core_reset():
    case = Case("core_reset", 1)
    rng = case.rng
    case.stop("check_tokens")
    case.stop("wait_ready")
    case.write(table_address(50), entry_value(1 << 4, False, True))
    case.write(table_address(51), entry_value(1 << 13, True, False))
    headers = list(range(1, 17)) + [50, 51]

    for hold in (30, 4):
        mixed_traffic(case, range(PORTS), headers, 8, (10, 40))
        case.stop("core_reset", 700, hold)
        case.core_reset()
        case.stop("check_tokens")
        case.stop("wait_ready")
        for address in (ADDRESS_ID, ADDRESS_PORT_ENABLE, ADDRESS_STATUS):
            case.read(address)
        for port in range(PORTS):
            case.read(packets_address(port))
            case.read(discards_address(port))
        for entry in (50, 51, 200):
            case.read(table_address(entry))

        # Entries never written since the reset
        for port in (1, 13, 6):
            case.packet(port, 200, 10)
        case.packet(9, 50, 10)
        mixed_traffic(case, range(PORTS), list(range(1, 17)), 3)
        case.idle()
        case.counters()
        case.write(table_address(50), entry_value(1 << 9, False, True))
        for port in (0, 5, 10, 15):
            case.packet(port, 50, rng.randrange(5, 30))
        case.idle()
        case.counters()

    # Reset with half the ports disabled, then every port in both directions
    enable = 0x6A95
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF0000 | enable)
    case.read(ADDRESS_PORT_ENABLE)
    enabled = [port for port in range(PORTS) if (enable >> port) & 1]
    mixed_traffic(case, enabled, [port + 1 for port in enabled] + [50, 51], 8, (10, 40))
    case.stop("core_reset", 400, 12)
    case.core_reset()
    case.stop("check_tokens")
    case.stop("wait_ready")
    case.read(ADDRESS_PORT_ENABLE)
    for port in range(PORTS):
        case.packet(port, (port + 1) % PORTS + 1, rng.randrange(5, 30))
    mixed_traffic(case, range(PORTS), list(range(1, 17)), 2)
    case.idle()
    case.counters()
    case.end()
    return case


# Bus reset alone, and core reset during a bus write
def case_bus_reset():
    case = Case("bus_reset", 1)
    rng = case.rng
    case.stop("wait_ready")
    values = {entry: entry_value(1 << rng.randrange(PORTS), upper=rng.randrange(1 << 14)) for entry in range(70, 74)}
    for entry, value in values.items():
        case.write(table_address(entry), value)
    old = entry_value(1 << 2, False, True, 0x1234)
    new = entry_value(1 << 5, True, True, 0x2BCD)
    case.write(table_address(74), old)

    # Traffic that the bus resets must leave alone
    for port, output in ((1, 3), (6, 7), (11, 13), (14, 15)):
        for _ in range(16):
            case.packet(port, output + 1, rng.randrange(30, 60))

    # Bus reset during a table read, then a read or a write in the first cycle after it
    for wait in range(6):
        for delay in (0, 10):
            timing = wait | delay << 8
            case.stop("hreset_read", timing, 71, 72, values[72])
            value = entry_value(1 << rng.randrange(PORTS), upper=timing)
            case.switch.write(table_address(73), value)
            case.stop("hreset_read_write", timing, 71, 73, value)
    case.read(table_address(73))

    # Bus reset around the core's capture of a table write, in steps of a quarter cycle
    for wait in range(5):
        for delay in (0, 5, 10, 15):
            timing = wait | delay << 8
            case.stop("hreset_write", timing, 74, old, new)
            for port in (0, 4, 8, 12):
                case.packet_alternatives(port, 74, (old, new), rng.randrange(4, 12))
            case.idle()
            case.write(table_address(74), old)
    case.idle()
    case.counters()

    # Bus reset during a table access that waits for the clearing after a core reset, then a read or a write in the
    # first cycle after it
    for wait, entry, next_entry in ((2, 75, 0), (3, 76, 77)):
        case.idle()
        case.stop("hreset_clearing", wait, entry, next_entry, 0x0BAD_0000 | next_entry)
        case.core_reset()
        if next_entry:
            case.switch.write(table_address(next_entry), 0x0BAD_0000 | next_entry)
        case.stop("wait_ready")
        case.read(table_address(entry))
        case.read(table_address(next_entry))
        case.read(ADDRESS_ID)

    # Core reset during the data phase of a write, and around the end of a read that a write follows at once
    for wait, lead in ((0, 0), (1, 0), (3, 0), (4, 1), (5, 1)):
        case.stop("core_reset_write", wait, ADDRESS_PORT_ENABLE if wait % 2 else table_address(80), 0x5A5A, lead)
        case.core_reset()
        case.stop("wait_ready")
        case.read(ADDRESS_PORT_ENABLE)
        case.read(table_address(80))
        case.read(table_address(74))
        if not lead:
            mixed_traffic(case, range(0, PORTS, 3), list(range(1, 17)), 2)
            case.idle()
            case.counters()
    reset_pulses(case)
    case.end()
    return case


def reset_pulses(case):
    """Short core resets across a PORT_ENABLE write, which both sides must agree was performed or not, then long
    ones timed against reads of ID for the hclk cycles in which a transfer still gets the response of the other side
    of an rst_n edge."""
    for width in PULSE_WIDTHS:
        for position in range(PULSE_POSITIONS):
            offset = PULSE_EARLIEST + (PULSE_LATEST - PULSE_EARLIEST) * position // (PULSE_POSITIONS - 1)
            case.stop("pulse_write", width, offset, PULSE_VALUE, EDGE_RISE_EDGES[position % len(EDGE_RISE_EDGES)])
    for pulse in range(EDGE_PULSES):
        fall = EDGE_FALL_CYCLES[pulse % len(EDGE_FALL_CYCLES)]
        phase = 500 + (pulse * 7 % 20) * 950
        rise = EDGE_RISE_EDGES[pulse % len(EDGE_RISE_EDGES)]
        case.stop("pulse_read", fall, phase, rise, EDGE_PULSE_WIDTH)
    case.stop("pulse_figures")
    case.core_reset()
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF)
    case.stop("wait_ready")
    case.read(ADDRESS_PORT_ENABLE)
    case.read(ADDRESS_STATUS)


# Register map and bus responses
def case_registers():
    case = Case("registers", 1)
    rng = case.rng
    case.stop("early")
    case.stop("wait_ready")

    # Reset values
    case.read(ADDRESS_ID)
    case.read(ADDRESS_PORT_ENABLE)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_LINK_STATUS, value=0x0000FFFF)
    for port in range(PORTS):
        case.read(packets_address(port))
        case.read(discards_address(port))
    for entry in list(range(0, 256, 5)) + [255]:
        case.read(table_address(entry))

    # Read-only fields and stored bits
    case.write(ADDRESS_ID, 0xFFFFFFFF)
    case.read(ADDRESS_ID)
    case.write(ADDRESS_LINK_STATUS, 0)
    case.read(ADDRESS_LINK_STATUS, value=0x0000FFFF)
    case.write(ADDRESS_STATUS, 0xFFFFFFFF)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_PORT_ENABLE, 0xFFFFFFFF)
    case.read(ADDRESS_PORT_ENABLE)
    patterned = list(range(0, 32, 3)) + list(range(32, 256, 13))
    for entry in patterned:
        case.write(table_address(entry), rng.randrange(1 << 32))
    for entry in patterned:
        case.read(table_address(entry))

    # Wrong size, unlisted address, idle and unselected transfers
    case.error(ADDRESS_ID, size=0)
    case.error(ADDRESS_STATUS, size=1)
    case.error(ADDRESS_PORT_ENABLE, size=0, write=1, data=0)
    case.error(ADDRESS_PORT_ENABLE, size=1, write=1, data=0)
    case.error(table_address(1), size=3, write=1, data=0)
    for address in (0x010, 0x0FC, 0x180, 0x1FC, 0x200, 0x3FC, 0x800, 0xC00, 0xFFC):
        case.error(address)
        case.error(address, write=1, data=0xFFFFFFFF)
    case.idle_transfer(ADDRESS_PORT_ENABLE, 0)
    case.idle_transfer(ADDRESS_PORT_ENABLE, 1)
    case.unselected_write(ADDRESS_PORT_ENABLE, 0)
    case.unselected_write(table_address(1), 0)
    case.read(ADDRESS_PORT_ENABLE)
    case.read(table_address(1))

    # Effects of PORT_ENABLE
    case.write(table_address(80), entry_value(1 << 2 | 1 << 6, False, True))
    case.write(table_address(81), entry_value(1 << 9))
    case.write(table_address(82), entry_value(1 << 2))
    case.idle()
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF & ~(1 << 2 | 1 << 9))
    case.read(ADDRESS_LINK_STATUS, value=0x0000FFFF)
    for port in (0, 5, 10, 15):
        for header in (3, 10, 80, 81, 82, 7):
            case.packet(port, header, rng.randrange(3, 20))
    case.idle()
    case.counters()

    # Every input sends path and logical addresses for disabled ports
    for off in ((2, 9), (4, 13), (0, 15)):
        case.write(ADDRESS_PORT_ENABLE, 0xFFFF & ~(1 << off[0] | 1 << off[1]))
        case.write(table_address(83), entry_value(1 << off[0] | 1 << off[1]))
        for port in range(PORTS):
            if port in off:
                continue
            target = (port + 5) % PORTS if (port + 5) % PORTS not in off else (port + 6) % PORTS
            for header in (off[0] + 1, off[1] + 1, 83, target + 1):
                case.packet(port, header, rng.randrange(2, 6))
        case.idle()
    case.counters()
    case.write(ADDRESS_PORT_ENABLE, 0xFFFF)
    for port in (2, 9, 4):
        for header in (3, 10, 80, 81, 82):
            case.packet(port, header, rng.randrange(3, 20))
    case.idle()
    case.counters()

    # Counter clears racing counted packets
    for _ in range(60):
        case.packet(4, rng.randrange(1, 17), 3)
        case.packet(5, 0, 3)
    case.stop("clear_race", 4, 5)
    case.idle()
    case.write(packets_address(4), 0)
    case.write(discards_address(5), 0)
    case.counters()

    # Table writes under traffic
    case.write(table_address(90), entry_value(1 << 11))
    case.write(table_address(91), entry_value(1 << 12, True))
    for port in range(PORTS):
        for _ in range(3):
            case.packet(port, rng.choice([90, 91]), rng.randrange(4, 20))
    for entry in range(92, 100):
        case.write(table_address(entry), entry_value(1 << (entry - 92), upper=entry))
    case.sync()
    case.write(table_address(90), entry_value(1 << 14, False, True))
    for group in range(4):
        case.packet(4 * group + 1, 90, 8)
    case.idle()
    case.counters()
    for entry in range(90, 100):
        case.read(table_address(entry))

    header_only_packets(case)

    # Output lock and link state in LINK_STATUS
    case.stop("stall", 1 << 4)
    case.packet(0, 5, 100)
    case.stop("locked", 4)
    case.stop("stall", 0)
    case.idle()
    case.read(ADDRESS_LINK_STATUS, value=0x0000FFFF)
    case.stop("link_status_down", 3)
    case.read(ADDRESS_STATUS)
    case.counters()
    cut_tails(case)
    case.end()
    return case


# Packets of a header and an end marker alone. A deleted header leaves a lone EOP or EEP, which is forwarded and
# counted. Inputs 1 and 5 then end packets on outputs 2 and 6 in the same cycle, so that input 9 is granted both
# outputs at once and launches the lone EOP of its second request a cycle after the header of its first.
def header_only_packets(case):
    case.write(table_address(84), entry_value(1 << 12, False, True))
    case.write(table_address(85), entry_value(1 << 13))
    for port, header, terminator in ((3, 9, EOP), (10, 1, EEP), (14, 84, EOP), (7, 85, EEP)):
        case.header_only(port, header, terminator)
    case.idle()
    for port, output in ((1, 2), (5, 6)):
        case.packet(port, output + 1, 60)
    case.stop("simultaneous", 2)
    case.delay(40)
    case.packet(9, 3, 4)
    case.header_only(9, 7)
    case.idle()
    case.counters()


CASES = [case_workload, case_latency, lambda: case_random(1), lambda: case_random(2), case_credit,
         case_deadlock, case_arbitration, case_link, case_core_reset, case_bus_reset, case_registers, case_cut]


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        case.save(folder)
        forwarded = len(case.expect)
        print(f"{case.name}: {len(case.stim)} commands, {forwarded} expected packets, "
              f"{len(case.discarded)} discards")


def main():
    parser = argparse.ArgumentParser(description="Huahine-SWR reference model and test case generator")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="write the testbench's case files")
    command.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
