#!/usr/bin/env python3
"""Reference model of the Binnacle-DTU packet format and window ordering."""

import argparse
import random
import sys
from dataclasses import dataclass, field

KEY_BITS = 10
KEYS = 1 << KEY_BITS
ADDRESS_MASK = (1 << 48) - 1
DATA_MASK = (1 << 64) - 1
VALUE_CACHE_ENTRIES = 4
LONGEST_PACKET = 19

KIND_NEXT = 0
KIND_STEP = 1
KIND_FULL_KEY = 2
KIND_OVERFLOW = 3
KIND_SYNC = 4


# RECORDS AND PACKETS

@dataclass
class Record:
    core: int
    key: int
    address: int = 0
    data: int = 0
    strobes: int = 0xFF
    access_type: int = 0
    pipe: int = 0
    full_key: bool = False

    def masked_data(self):
        return mask_data(self.data, self.strobes)


@dataclass
class Overflow:
    core: int
    count: int


@dataclass
class Sync:
    core: int


def mask_data(data, strobes):
    mask = 0
    for byte in range(8):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return data & mask


def delta_size(delta):
    """Smallest byte count whose sign-extension gives back the 48-bit delta."""
    if delta == 0:
        return 0
    signed = delta - (1 << 48) if delta >> 47 else delta
    for size in range(1, 7):
        low = -(1 << (8 * size - 1))
        high = (1 << (8 * size - 1)) - 1
        if low <= signed <= high:
            return size
    raise AssertionError("delta wider than 48 bits")


def sign_extend(value, size):
    if size == 0:
        return 0
    if value >> (8 * size - 1):
        value -= 1 << (8 * size)
    return value & ADDRESS_MASK


@dataclass
class History:
    entries: int = VALUE_CACHE_ENTRIES
    key_valid: bool = False
    key: int = 0
    address: int = 0
    cache: list = field(default_factory=list)
    pointer: int = 0

    def __post_init__(self):
        self.reset()

    def reset(self):
        self.key_valid = False
        self.key = 0
        self.address = 0
        self.cache = [0] * self.entries
        self.pointer = 0

    def lookup(self, value):
        for index, entry in enumerate(self.cache):
            if entry == value:
                return index
        return None

    def insert(self, value):
        index = self.pointer
        self.cache[index] = value
        self.pointer = (self.pointer + 1) % self.entries
        return index


def header(kind, core, pipe=0, access_type=0):
    return kind << 5 | (access_type & 7) << 2 | (pipe & 1) << 1 | (core & 1)


# ENCODER

class Encoder:
    def __init__(self, entries=VALUE_CACHE_ENTRIES):
        self.histories = [History(entries), History(entries)]

    def encode(self, item):
        if isinstance(item, Sync):
            self.histories[item.core].reset()
            return bytes([header(KIND_SYNC, item.core)])
        if isinstance(item, Overflow):
            count = min(item.count, 0xFFFF)
            return bytes([header(KIND_OVERFLOW, item.core), count & 0xFF, count >> 8])
        return self.encode_record(item)

    def encode_record(self, record):
        history = self.histories[record.core]
        step = (record.key - history.key) % KEYS
        if not history.key_valid or record.full_key or step == 0 or step > 255:
            kind = KIND_FULL_KEY
        elif step == 1:
            kind = KIND_NEXT
        else:
            kind = KIND_STEP

        delta = (record.address - history.address) & ADDRESS_MASK
        size = delta_size(delta)
        value = record.masked_data()
        index = history.lookup(value)
        literal = index is None
        if literal:
            history.insert(value)
            index = 0
        descriptor = index << 4 | int(literal) << 3 | size

        packet = [header(kind, record.core, record.pipe, record.access_type), descriptor]
        if kind == KIND_STEP:
            packet.append(step)
        elif kind == KIND_FULL_KEY:
            packet += [record.key & 0xFF, record.key >> 8 & 3]
        packet.append(record.strobes & 0xFF)
        packet += list(delta.to_bytes(6, "little")[:size])
        if literal:
            packet += list(value.to_bytes(8, "little"))

        history.key_valid = True
        history.key = record.key
        history.address = record.address & ADDRESS_MASK
        return bytes(packet)


def encode_cycle(encoder, lane0, lane1):
    """Encode two lanes of one core in one cycle with the hardware's rule.

    Lane 1 is matched against the cache as it stood before the cycle, except
    that it never matches the entry lane 0 replaces, a value equal to lane 0's
    takes lane 0's index, and a lane 1 miss goes one entry after lane 0's.
    The result must equal sequential encoding.
    """
    history = encoder.histories[lane0.core]
    before = list(history.cache)
    pointer = history.pointer
    value0 = lane0.masked_data()
    value1 = lane1.masked_data()
    hit0 = next((i for i, v in enumerate(before) if v == value0), None)
    replaced = None if hit0 is not None else pointer
    if value1 == value0:
        index1 = hit0 if hit0 is not None else pointer
    else:
        index1 = next((i for i, v in enumerate(before) if v == value1 and i != replaced), None)
    miss_slot1 = (pointer + (1 if replaced is not None else 0)) % history.entries

    first = encoder.encode(lane0)
    second = encoder.encode(lane1)
    literal1 = bool(second[1] >> 3 & 1)
    if index1 is None:
        assert literal1 and history.cache[miss_slot1] == value1, "lane 1 miss slot"
    else:
        assert not literal1 and second[1] >> 4 == index1, "lane 1 index"
    return first, second


# DECODER

def packet_length(stream, position):
    """Length of the packet starting at position, read from its first bytes."""
    kind = stream[position] >> 5
    if kind == KIND_SYNC:
        return 1
    if kind == KIND_OVERFLOW:
        return 3
    if kind > KIND_SYNC:
        raise ValueError("kind %d at byte %d" % (kind, position))
    descriptor = stream[position + 1]
    size = descriptor & 7
    if size > 6:
        raise ValueError("delta size %d at byte %d" % (size, position))
    key_bytes = {KIND_NEXT: 0, KIND_STEP: 1, KIND_FULL_KEY: 2}[kind]
    literal = descriptor >> 3 & 1
    return 2 + key_bytes + 1 + size + 8 * literal


class Decoder:
    def __init__(self, entries=VALUE_CACHE_ENTRIES):
        self.histories = [History(entries), History(entries)]

    def decode(self, stream):
        items = []
        position = 0
        while position < len(stream):
            length = packet_length(stream, position)
            if position + length > len(stream):
                raise ValueError("packet cut at byte %d" % position)
            items.append(self.decode_packet(stream[position:position + length]))
            position += length
        return items

    def decode_packet(self, packet):
        first = packet[0]
        kind = first >> 5
        core = first & 1
        history = self.histories[core]
        if kind == KIND_SYNC:
            history.reset()
            return Sync(core)
        if kind == KIND_OVERFLOW:
            return Overflow(core, packet[1] | packet[2] << 8)

        descriptor = packet[1]
        size = descriptor & 7
        literal = descriptor >> 3 & 1
        index = descriptor >> 4
        cursor = 2
        if kind == KIND_FULL_KEY:
            key = packet[cursor] | (packet[cursor + 1] & 3) << 8
            cursor += 2
        else:
            if not history.key_valid:
                raise ValueError("key step without a previous key")
            step = 1
            if kind == KIND_STEP:
                step = packet[cursor]
                cursor += 1
            key = (history.key + step) % KEYS
        strobes = packet[cursor]
        cursor += 1
        delta = int.from_bytes(packet[cursor:cursor + size], "little")
        cursor += size
        address = (history.address + sign_extend(delta, size)) & ADDRESS_MASK
        if literal:
            data = int.from_bytes(packet[cursor:cursor + 8], "little")
            history.insert(data)
        else:
            if index >= history.entries:
                raise ValueError("cache index %d" % index)
            data = history.cache[index]
        history.key_valid = True
        history.key = key
        history.address = address
        return Record(core=core, key=key, address=address, data=data, strobes=strobes,
                      access_type=first >> 2 & 7, pipe=first >> 1 & 1,
                      full_key=(kind == KIND_FULL_KEY))


# WINDOW ORDERING

@dataclass
class Access:
    cycle: int                 # cycle in which the access is in C2
    core: int
    key: int
    pipe: int = 0
    traced: bool = True
    sequence: int = None       # program-order number, for checks only


@dataclass
class Emitted:
    cycle: int                 # cycle in which C3 issues it
    core: int
    kind: str                  # record, late, overflow, sync
    key: int = None
    full_key: bool = False
    count: int = 0
    sequence: int = None


class CoreWindow:
    """One core's window at full size, with the decisions of the model check."""

    WINDOW = 256
    TOO_FAR_END = 512

    def __init__(self, core, timeout):
        self.core = core
        self.timeout = timeout
        self.head = None
        self.slots = {}                     # key -> held, skip or lost
        self.sequences = {}                 # key -> program-order number
        self.buffers = [None, None]         # waiting key per bank
        self.late = None
        self.overrun = False
        self.full_key_next = False
        self.drops = 0
        self.last_seen = None
        self.checkpoints = [None] * 4
        self.sync_pending = True
        self.dropped = []

    def offset(self, key):
        return (key - self.head) % KEYS

    def drop(self, key, reason):
        self.drops += 1
        self.dropped.append((key, reason))

    def write_cycle(self, accesses):
        """C2: bank buffers first, then accesses in pipe order."""
        written = set()
        if self.head is None and accesses:
            self.head = accesses[0].key
        port_busy = [False, False]
        for bank in (0, 1):
            if self.buffers[bank] is None:
                continue
            key, sequence = self.buffers[bank]
            self.buffers[bank] = None
            port_busy[bank] = True
            if self.offset(key) < self.WINDOW:
                if key in self.slots:
                    self.drop(key, "slot occupied")
                else:
                    self.slots[key] = "held"
                    self.sequences[key] = sequence
                    written.add(key)
            elif self.late is None:
                self.late = (key, sequence)
            else:
                self.drop(key, "late register full")
        for access in accesses:
            key = access.key
            offset = self.offset(key)
            if self.overrun or self.WINDOW <= offset < self.TOO_FAR_END:
                self.last_seen = key
            if self.overrun:
                self.drop(key, "overrun")
                continue
            if offset < self.WINDOW:
                bank = key & 1
                if not access.traced:
                    if key not in self.slots:
                        self.slots[key] = "skip"
                        written.add(key)
                elif not port_busy[bank]:
                    port_busy[bank] = True
                    if key in self.slots:
                        self.drop(key, "slot occupied")
                    else:
                        self.slots[key] = "held"
                        self.sequences[key] = access.sequence
                        written.add(key)
                elif self.buffers[bank] is None:
                    self.buffers[bank] = (key, access.sequence)
                else:
                    self.drop(key, "bank buffer full")
                    if key not in self.slots:
                        self.slots[key] = "lost"
                        written.add(key)
            elif offset < self.TOO_FAR_END:
                self.drop(key, "too far ahead")
                self.overrun = True
            elif access.traced:
                if self.late is None:
                    self.late = (key, access.sequence)
                else:
                    self.drop(key, "late register full")
        return written

    def head_cycle(self, cycle, allowance, late_before, drops_before, written):
        """C3: one of sync, late, overflow, or up to two window records."""
        out = []
        if self.head is None or allowance == 0:
            return out
        # A sync, late or overflow record takes the first lane and one credit,
        # and the window may still issue one record beside it.
        if self.sync_pending:
            self.sync_pending = False
            out.append(Emitted(cycle, self.core, "sync"))
        elif late_before is not None:
            if self.late == late_before:
                self.late = None
            out.append(Emitted(cycle, self.core, "late", late_before[0], True,
                               sequence=late_before[1]))
        elif drops_before:
            self.drops -= drops_before
            out.append(Emitted(cycle, self.core, "overflow", count=min(drops_before, 0xFFFF)))
        target = self.checkpoints[3]
        for _ in range(2):
            key = self.head
            if key in written or any(b is not None and b[0] == key for b in self.buffers):
                break
            state = self.slots.get(key)
            releasing = target is not None and self.offset(target) < self.WINDOW
            if state == "held":
                if len(out) == allowance:
                    break
                out.append(Emitted(cycle, self.core, "record", key, self.full_key_next,
                                   sequence=self.sequences.pop(key, None)))
                self.full_key_next = False
            elif state == "lost":
                self.full_key_next = True
            elif state is None:
                if releasing:
                    self.full_key_next = True
                elif self.overrun and "held" not in self.slots.values() and not any(
                        b is not None for b in self.buffers):
                    self.head = (self.last_seen + 1) % KEYS
                    self.slots.clear()
                    self.checkpoints = [None] * 4
                    self.overrun = False
                    self.last_seen = None
                    self.full_key_next = True
                    break
                else:
                    break
            self.slots.pop(key, None)
            self.head = (key + 1) % KEYS
        self.checkpoints = [c if c is not None and self.offset(c) < self.WINDOW else None
                            for c in self.checkpoints]
        return out

    def tick(self):
        held = [k for k, s in self.slots.items() if s == "held"]
        newest = max(held, key=self.offset) if held else None
        self.checkpoints = [newest] + self.checkpoints[:3]


def window_order(accesses, timeout=1024, cycles=None, allowance=None):
    """Records that leave C3, in order, for accesses given by their C2 cycle.

    allowance(cycle, core) gives the records the credit allows (0 to 2),
    two each cycle when omitted. Returns (emitted, dropped) where dropped
    lists (core, key, reason).
    """
    cores = [CoreWindow(0, timeout), CoreWindow(1, timeout)]
    last = max((a.cycle for a in accesses), default=0)
    cycles = cycles if cycles is not None else last + 4 * timeout + 300
    quarter = max(timeout // 4, 1)
    by_cycle = {}
    for access in sorted(accesses, key=lambda a: (a.cycle, a.pipe)):
        by_cycle.setdefault(access.cycle, []).append(access)
    emitted = []
    for cycle in range(cycles):
        for window in cores:
            arriving = [a for a in by_cycle.get(cycle, []) if a.core == window.core]
            late_before = window.late
            drops_before = window.drops
            written = window.write_cycle(arriving)
            credit = 2 if allowance is None else allowance(cycle, window.core)
            emitted += window.head_cycle(cycle, credit, late_before, drops_before, written)
            if timeout and cycle % quarter == quarter - 1:
                window.tick()
    dropped = [(w.core, key, reason) for w in cores for key, reason in w.dropped]
    return emitted, dropped


# SELF-TEST

def hand_worked_packets():
    """Packets worked by hand from the packet format tables."""
    encoder = Encoder()
    cases = []
    cases.append(("synchronization, core 1", Sync(1), bytes([0x81])))
    cases.append(("overflow of 0x1234, core 0", Overflow(0, 0x1234), bytes([0x60, 0x34, 0x12])))
    # first record after synchronization: full key, delta from 0, literal data
    record = Record(core=0, key=0x305, address=0x1000, data=0x1122334455667788,
                    strobes=0x0F, access_type=1, pipe=1)
    expected = bytes([0x46, 0x0A, 0x05, 0x03, 0x0F, 0x00, 0x10,
                      0x88, 0x77, 0x66, 0x55, 0, 0, 0, 0])
    cases.append(("full key, 2-byte delta, literal", record, expected))
    # next key, address +8, same masked data: index 0
    record = Record(core=0, key=0x306, address=0x1008, data=0xAAAAAAAA55667788,
                    strobes=0x0F, access_type=0, pipe=0)
    cases.append(("next key, 1-byte delta, cache hit", record, bytes([0x00, 0x01, 0x0F, 0x08])))
    # step of 3, address -16, zero delta size not used, new value
    record = Record(core=0, key=0x309, address=0x0FF8, data=0x01, strobes=0x01)
    cases.append(("step 3, negative delta, literal", record,
                  bytes([0x20, 0x09, 0x03, 0x01, 0xF0, 0x01, 0, 0, 0, 0, 0, 0, 0])))
    # step of 0 (repeated key) forces the full key, zero delta
    record = Record(core=0, key=0x309, address=0x0FF8, data=0x01, strobes=0x01)
    cases.append(("repeated key, zero delta, hit at 1", record,
                  bytes([0x40, 0x10, 0x09, 0x03, 0x01])))
    results = []
    for name, item, expected in cases:
        packet = encoder.encode(item)
        results.append((name, item, packet, expected))
    return results


def random_record(rng, core, key):
    return Record(core=core, key=key,
                  address=rng.choice([rng.getrandbits(48), rng.getrandbits(12), 0x7FFF_FFFF_FFFF]),
                  data=rng.choice([rng.getrandbits(64), rng.getrandbits(8), 0]),
                  strobes=rng.choice([0xFF, 0x0F, 0x01, rng.getrandbits(8)]),
                  access_type=rng.randrange(6), pipe=rng.randrange(2),
                  full_key=rng.random() < 0.1)


def self_test(seed=1, count=20000):
    failures = 0
    passes = 0

    for name, item, packet, expected in hand_worked_packets():
        if packet == expected:
            passes += 1
        else:
            failures += 1
            print("FAIL %s: got %s, expected %s" % (name, packet.hex(" "), expected.hex(" ")))

    rng = random.Random(seed)
    for entries in (4, 8, 12):
        encoder = Encoder(entries)
        decoder = Decoder(entries)
        stream = bytearray()
        sent = []
        keys = [rng.randrange(KEYS), rng.randrange(KEYS)]
        pool = [rng.getrandbits(64) for _ in range(entries + 2)]
        for number in range(count):
            core = rng.randrange(2)
            roll = rng.random()
            if roll < 0.01:
                item = Sync(core)
            elif roll < 0.02:
                item = Overflow(core, rng.randrange(1 << 17))
            else:
                keys[core] = (keys[core] + rng.choice([1, 1, 1, 2, 7, 255, 256, 0, 700])) % KEYS
                item = random_record(rng, core, keys[core])
                if rng.random() < 0.5:
                    item.data = rng.choice(pool)
            if isinstance(item, Record) and rng.random() < 0.3:
                partner = random_record(rng, item.core, (item.key + 1) % KEYS)
                partner.data = rng.choice([item.data, rng.choice(pool),
                                           encoder.histories[item.core].cache[
                                               encoder.histories[item.core].pointer]])
                packets = encode_cycle(encoder, item, partner)
                items = [item, partner]
            else:
                packets = [encoder.encode(item)]
                items = [item]
            for packet, original in zip(packets, items):
                length = len(packet)
                if isinstance(original, Record) and not 3 <= length <= LONGEST_PACKET:
                    failures += 1
                    print("FAIL packet length %d" % length)
                stream += packet
                if isinstance(original, Overflow):
                    original = Overflow(original.core, min(original.count, 0xFFFF))
                sent.append(original)
        decoded = Decoder(entries).decode(bytes(stream))
        mismatches = 0
        for original, back in zip(sent, decoded):
            if isinstance(original, Record):
                same = (isinstance(back, Record) and back.core == original.core
                        and back.key == original.key
                        and back.address == original.address & ADDRESS_MASK
                        and back.data == original.masked_data()
                        and back.strobes == original.strobes
                        and back.access_type == original.access_type
                        and back.pipe == original.pipe)
            else:
                same = back == original
            mismatches += not same
        if mismatches or len(decoded) != len(sent):
            failures += 1
            print("FAIL round trip with %d entries: %d of %d differ" % (entries, mismatches, len(sent)))
        else:
            passes += 1
        del decoder

    # a decoder must reject a cut stream and an unknown kind
    for bad in (bytes([0x40, 0x08]), bytes([0xA0])):
        try:
            Decoder().decode(bad)
            failures += 1
            print("FAIL decoder accepted %s" % bad.hex(" "))
        except (ValueError, IndexError):
            passes += 1

    for name, check in window_cases():
        problem = check()
        if problem:
            failures += 1
            print("FAIL window %s: %s" % (name, problem))
        else:
            passes += 1

    print("%d passed, %d failed" % (passes, failures))
    return failures == 0


def records_of(emitted, core=0):
    return [(e.key, e.full_key) for e in emitted if e.kind == "record" and e.core == core]


def window_cases():
    """Directed orderings, one per counterexample of the model check."""

    def in_order():
        accesses = [Access(cycle=k // 2, core=0, key=(100 + k) % KEYS, pipe=k % 2) for k in range(8)]
        emitted, dropped = window_order(accesses, timeout=64)
        got = records_of(emitted)
        want = [((100 + k) % KEYS, False) for k in range(8)]
        return None if got == want and not dropped else "got %s, dropped %s" % (got, dropped)

    def reversed_pair():
        accesses = [Access(0, 0, 11), Access(1, 0, 13), Access(2, 0, 12), Access(3, 0, 10)]
        emitted, dropped = window_order(accesses, timeout=64)
        got = records_of(emitted)
        # 11 takes the head, 10 is late and leaves with its full key
        want = [(11, False), (12, False), (13, False)]
        late = [(e.key, e.full_key) for e in emitted if e.kind == "late"]
        return None if got == want and late == [(10, True)] else "got %s, late %s" % (got, late)

    def gap_release():
        accesses = [Access(0, 0, 20), Access(1, 0, 22), Access(2, 0, 23)]
        emitted, _ = window_order(accesses, timeout=64)
        got = records_of(emitted)
        waited = [e.cycle for e in emitted if e.kind == "record" and e.key == 22]
        if got != [(20, False), (22, True), (23, False)]:
            return "got %s" % got
        return None if waited and waited[0] <= 2 + 64 + 2 else "key 22 left at %s" % waited

    def same_bank_pairs():
        # copy loop: 100 and 102, then 104 and 106 in the next cycle
        accesses = [Access(0, 0, 100, 0), Access(0, 0, 102, 1), Access(1, 0, 104, 0),
                    Access(1, 0, 106, 1), Access(1, 0, 101, 0)]
        emitted, dropped = window_order(accesses, timeout=64)
        reasons = [(key, reason) for _, key, reason in dropped]
        return None if (106, "bank buffer full") in reasons else "dropped %s" % reasons

    def stall_lap():
        # An ATB stall holds the head while the core streams on, then a partial
        # drain leaves empty slots that keys 1024 later could alias.
        accesses = [Access(k // 2, 0, k % KEYS, k % 2, sequence=k) for k in range(1500)]
        emitted, dropped = window_order(accesses, timeout=4096,
                                        allowance=lambda cycle, core: 0 if cycle < 400 else
                                        (2 if cycle < 450 else 0) if cycle < 900 else 2)
        drained = [e for e in emitted if e.kind == "record" and 401 <= e.cycle < 450]
        if len(drained) < 49:
            return "only %d window records left while overflow records were due" % len(drained)
        previous = None
        for item in emitted:
            if item.kind != "record":
                continue
            if previous is not None and not item.full_key:
                step = (item.key - previous.key) % KEYS
                if item.sequence - previous.sequence != step:
                    return "key %d (access %d) follows key %d (access %d) without its full key" % (
                        item.key, item.sequence, previous.key, previous.sequence)
            previous = item
        return None

    def resync_clears():
        accesses = [Access(0, 0, 0, traced=False), Access(1, 0, 2, traced=False),
                    Access(2, 0, 300)] + [Access(10 + k // 2, 0, 301 + k, k % 2)
                                          for k in range(220)]
        emitted, dropped = window_order(accesses, timeout=64)
        keys = [key for key, _ in records_of(emitted)]
        return None if keys == [300 + 1 + k for k in range(220)] else "dropped %s" % dropped[:4]

    def resync_after_skip_lap():
        # The head waits at key 0 while keys 1 to 255 mark their slots skip. Key 256 is
        # too far ahead, and keys 257 to 511 must follow the jump with release off. The
        # model keeps slots by full key, so it cannot show a stale mark on a reused slot.
        accesses = ([Access(0, 0, 1023)] + [Access(k, 0, k, traced=False) for k in range(1, 256)]
                    + [Access(256, 0, 256)] + [Access(k + 8, 0, k, k % 2) for k in range(257, 512)])
        emitted, dropped = window_order(accesses, timeout=0)
        records = records_of(emitted)
        want = [(1023, False)] + [(k, k == 257) for k in range(257, 512)]
        if records != want:
            return "got %s ... %s" % (records[:3], records[-2:])
        return None if dropped == [(0, 256, "too far ahead")] else "dropped %s" % dropped[:4]

    def overrun_wrap():
        # Key 0 never comes and the keys run on past the wrap to key 320 of the next
        # lap. From key 256 on every access drops, those in the window again included.
        accesses = [Access(0, 0, 1023)] + [Access(i, 0, i % KEYS, i % 2) for i in range(1, 1024 + 321)]
        emitted, dropped = window_order(accesses, timeout=2000)
        records = records_of(emitted)
        want = [(1023, False)] + [(k, k == 1) for k in range(1, 256)]
        counts = [e.count for e in emitted if e.kind == "overflow"]
        if records != want:
            return "got %s ... %s" % (records[:3], records[-2:])
        if len(dropped) != 768 + 321 or any(reason != "overrun" for _, key, reason in dropped[1:]):
            return "dropped %d, first %s" % (len(dropped), dropped[:2])
        # The model does not hold overflow records back while the window is overrun, so
        # only their sum is compared.
        return None if sum(counts) == 768 + 321 else "overflow records count %d" % sum(counts)

    return [("in order", in_order), ("reversed pair", reversed_pair),
            ("resync clears", resync_clears),
            ("resync after a lap of skip marks", resync_after_skip_lap),
            ("overrun across the key wrap", overrun_wrap),
            ("gap release", gap_release), ("same-bank pairs", same_bank_pairs),
            ("stall lap", stall_lap)]


# GOLDEN PACKETS

def golden_items():
    rng = random.Random(7)
    items = [Sync(0), Sync(1)]
    keys = [1020, 40]
    addresses = [0x0000_8000_0000, 0x0000_0001_0000]
    values = [0x0123_4567_89AB_CDEF, 0, 0xFFFF_FFFF_FFFF_FFFF]
    for number in range(40):
        core = number % 2
        step = [1, 1, 2, 255, 256, 0, 1, 3][number % 8]
        keys[core] = (keys[core] + step) % KEYS
        addresses[core] = (addresses[core] + [8, -8, 0, 0x100, -0x1_0000, 0x7FFF_FFFF_FFFF, 64, 1][number % 8]) & ADDRESS_MASK
        data = values[number % 3] if number % 4 else rng.getrandbits(64)
        items.append(Record(core=core, key=keys[core], address=addresses[core], data=data,
                            strobes=[0xFF, 0x0F, 0x01, 0xF0, 0x3C][number % 5],
                            access_type=number % 6, pipe=(number // 2) % 2,
                            full_key=(number % 13 == 12)))
        if number == 20:
            items.append(Overflow(core, 3))
        if number == 30:
            items.append(Sync(core))
    return items


def write_golden(path):
    encoder = Encoder()
    lines = ["# generated by python3 model/dtu_model.py --golden tests/cases/packets.txt",
             "# VALUE_CACHE_ENTRIES %d, packets in stream order, bytes in hex, packet byte 0 first" % VALUE_CACHE_ENTRIES,
             "# sync CORE | overflow CORE COUNT | record CORE PIPE TYPE KEY FULL_KEY ADDRESS DATA STROBES, then : BYTES"]
    for item in golden_items():
        packet = encoder.encode(item)
        if isinstance(item, Sync):
            left = "sync %d" % item.core
        elif isinstance(item, Overflow):
            left = "overflow %d %d" % (item.core, item.count)
        else:
            left = "record %d %d %d %d %d %012x %016x %02x" % (
                item.core, item.pipe, item.access_type, item.key, int(item.full_key),
                item.address, item.data, item.strobes)
        lines.append("%s : %s" % (left, packet.hex(" ")))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--golden", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.golden:
        write_golden(arguments.golden)
    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.golden:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
