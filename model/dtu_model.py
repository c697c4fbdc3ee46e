#!/usr/bin/env python3
"""Reference model of the Binnacle-DTU packet format and window ordering."""

import argparse
import os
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
    address: int = 0
    data: int = 0
    strobes: int = 0xFF
    access_type: int = 0


@dataclass
class Emitted:
    cycle: int                 # cycle in which C3 issues it
    core: int
    kind: str                  # record, late, overflow, sync
    key: int = None
    full_key: bool = False
    count: int = 0
    sequence: int = None


HELD = "held"
SKIP = "skip"
LOST = "lost"


@dataclass
class Waiting:
    key: int
    sequence: int
    taken: bool = False        # slot state when the record entered the bank buffer


def newer(first, second):
    """The newer of two keys of one cycle, as (key - other) mod 1024 decides."""
    return second if (second - first) % KEYS < 512 else first


class CoreWindow:
    """One core's window, cycle by cycle: C2 and C3 act on the state at the start of the cycle."""

    WINDOW = 256
    TOO_FAR_END = 512

    def __init__(self, core, timeout, sync_pending=True):
        self.core = core
        self.timeout = timeout
        self.head = None
        self.slots = {}                     # key bits 7:0 -> [state, key, sequence]
        self.buffer = None                  # one bank buffer shared by both banks
        self.late = None
        self.overrun = False
        self.full_key_pending = True
        self.count = 0                      # drops since the last overflow record
        self.last_key = None
        self.newest = None                  # newest written key
        self.checkpoints = [None] * 4
        self.sync_pending = sync_pending
        self.special_last = False
        self.dropped = []

    def state(self, key):
        entry = self.slots.get(key & 0xFF)
        return entry[0] if entry else None

    def record(self, number, key, full_key):
        state, written, sequence = self.slots[key & 0xFF]
        assert state == HELD and written == key, "slot %d holds key %d" % (key & 0xFF, written)
        return Emitted(number, self.core, "record", key, full_key, sequence=sequence)

    def cycle(self, number, accesses, allowance, tick=False):
        """One clock. accesses are this core's accesses at C2, one a pipe at most."""
        pipes = [None, None]
        for access in accesses:
            if pipes[access.pipe] is not None:
                raise ValueError("core %d pipe %d twice in cycle %d" % (self.core, access.pipe, number))
            pipes[access.pipe] = access
        present = [a for a in pipes if a is not None]
        buffered = self.buffer
        late_full = self.late is not None

        # CLASSIFICATION (C2)
        # Without a head the older access of the cycle gives it, and the other one is
        # classified against that key.
        base = self.head
        if base is None and len(present) == 2:
            base = pipes[0].key if newer(pipes[0].key, pipes[1].key) == pipes[1].key else pipes[1].key
        elif base is None and present:
            base = present[0].key
        classes = [None, None]
        for pipe, access in enumerate(pipes):
            if access is None:
                continue
            offset = (access.key - base) % KEYS
            if self.overrun or self.WINDOW <= offset < self.TOO_FAR_END:
                classes[pipe] = "far"
            elif offset < self.WINDOW:
                classes[pipe] = "window"
            else:
                classes[pipe] = "behind"

        buffer_in = buffer_late = buffer_far = False
        if buffered is not None:
            buffer_in = (buffered.key - self.head) % KEYS < self.WINDOW
            buffer_late = not buffer_in and not self.overrun
            buffer_far = not buffer_in and self.overrun

        # A slot is taken when it is not empty, or when the bank buffer or pipe 0 writes
        # or marks it in this cycle.
        slot = [a.key & 0xFF if a else None for a in pipes]
        bank = [a.key & 1 if a else None for a in pipes]
        taken = [False, False]
        for pipe in (0, 1):
            if pipes[pipe] is None:
                continue
            taken[pipe] = (slot[pipe] in self.slots
                           or (buffer_in and buffered.key & 0xFF == slot[pipe]))
        if pipes[1] is not None and classes[0] == "window" and slot[0] == slot[1]:
            taken[1] = True

        # BANK WRITE PORTS
        traced_in = [classes[p] == "window" and pipes[p].traced for p in (0, 1)]
        filtered_in = [classes[p] == "window" and not pipes[p].traced for p in (0, 1)]
        late_traced = [classes[p] == "behind" and pipes[p].traced for p in (0, 1)]
        busy = [buffered is not None and pipes[p] is not None and buffered.key & 1 == bank[p]
                for p in (0, 1)]
        pair = traced_in[0] and traced_in[1] and bank[0] == bank[1]
        direct = [traced_in[0] and not busy[0], traced_in[1] and not pair and not busy[1]]
        to_buffer = [traced_in[0] and busy[0], traced_in[1] and (not busy[1] if pair else busy[1])]
        overflow_drop = pair and busy[1]
        direct_write = [direct[p] and not taken[p] for p in (0, 1)]
        buffer_write = buffer_in and not buffered.taken

        # LATE REGISTER AND DROPS
        late_from_buffer = buffer_late and not late_full
        late_from_pipe = [late_traced[0] and not late_full and not buffer_late,
                          late_traced[1] and not late_full and not buffer_late and not late_traced[0]]

        drops = []
        for pipe in (0, 1):
            key = pipes[pipe].key if pipes[pipe] else None
            if classes[pipe] == "far":
                drops.append((key, "overrun" if self.overrun else "too far ahead"))
            elif direct[pipe] and taken[pipe]:
                drops.append((key, "slot occupied"))
            elif late_traced[pipe] and not late_from_pipe[pipe]:
                drops.append((key, "late register full"))
            elif pipe == 1 and overflow_drop:
                drops.append((key, "bank buffer full"))
        if buffer_far:
            drops.append((buffered.key, "overrun"))
        elif buffer_in and buffered.taken:
            drops.append((buffered.key, "slot occupied"))
        elif buffer_late and late_full:
            drops.append((buffered.key, "late register full"))

        # HEAD (C3)
        out = []
        held = sum(1 for entry in self.slots.values() if entry[0] == HELD)
        head_valid = self.head is not None
        here = ahead = None
        pending_here = pending_ahead = False
        release_distance = None
        if head_valid:
            here = self.state(self.head)
            ahead = self.state(self.head + 1)
            # An empty slot named by any access at C2, or held by the bank buffer, is never passed.
            touched = {a.key & 0xFF for a in present}
            if buffered is not None:
                touched.add(buffered.key & 0xFF)
            pending_here = self.head & 0xFF in touched
            pending_ahead = (self.head + 1) & 0xFF in touched
            target = self.checkpoints[3]
            if target is not None and self.timeout:
                release_distance = (target - self.head) % KEYS
        overrun_passing = self.overrun and held > 0
        force_here = overrun_passing or (release_distance is not None and release_distance != 0)
        force_ahead = overrun_passing or (release_distance is not None and release_distance >= 2)

        # A sync, late or overflow record takes the cycle alone. In the cycle after a late or
        # overflow record a held record at the head goes first, and an overflow record waits
        # while the window is overrun.
        window_turn = self.special_last and head_valid and here == HELD
        overflow_due = self.count != 0 and not self.overrun
        special_pending = self.sync_pending or ((late_full or overflow_due) and not window_turn)
        issue_sync = allowance != 0 and self.sync_pending
        issue_late = allowance != 0 and not self.sync_pending and late_full and not window_turn
        issue_overflow = (allowance != 0 and not self.sync_pending and not late_full and overflow_due
                          and not window_turn)
        window_credit = 0 if special_pending else allowance

        emit_here = head_valid and here == HELD and window_credit != 0
        pass_here = head_valid and (emit_here or here in (SKIP, LOST)
                                    or (here is None and force_here and not pending_here))
        emit_ahead = pass_here and ahead == HELD and (window_credit >= 2 if emit_here else window_credit != 0)
        pass_ahead = pass_here and (emit_ahead or ahead in (SKIP, LOST)
                                    or (ahead is None and force_ahead and not pending_ahead))
        lost_here = pass_here and not emit_here and here != SKIP
        lost_ahead = pass_ahead and not emit_ahead and ahead != SKIP
        full_key_ahead = False if emit_here else (lost_here or self.full_key_pending)
        full_key_after = False if emit_ahead else (lost_ahead or full_key_ahead)

        resync = head_valid and self.overrun and held == 0 and buffered is None and here is None
        if present:
            seen = present[0].key if len(present) == 1 else newer(pipes[0].key, pipes[1].key)
        else:
            seen = self.last_key

        if issue_sync:
            out.append(Emitted(number, self.core, "sync"))
        elif issue_late:
            out.append(Emitted(number, self.core, "late", self.late.key, True,
                               sequence=self.late.sequence))
        elif issue_overflow:
            out.append(Emitted(number, self.core, "overflow", count=self.count))
        if emit_here:
            out.append(self.record(number, self.head, self.full_key_pending))
        if emit_ahead:
            out.append(self.record(number, (self.head + 1) % KEYS, full_key_ahead))

        # NEWEST WRITTEN KEY
        newest_fresh = (self.newest is not None and head_valid
                        and (self.newest - self.head) % KEYS < self.WINDOW)
        writes = []
        if buffer_write:
            writes.append(buffered.key)
        writes += [pipes[p].key for p in (0, 1) if direct_write[p]]
        newest_next = self.newest
        if writes:
            best = max(writes, key=lambda k: (k - base) % KEYS)
            if not newest_fresh or (best - base) % KEYS > (self.newest - base) % KEYS:
                newest_next = best

        # UPDATES AT THE CLOCK EDGE
        live = [c if c is not None and head_valid and (c - self.head) % KEYS < self.WINDOW else None
                for c in self.checkpoints]
        if resync:
            self.checkpoints = [None] * 4
        elif tick:
            self.checkpoints = [self.newest if newest_fresh else None] + live[:3]
        else:
            self.checkpoints = live

        if resync:
            self.slots.clear()
        else:
            if pass_here:
                self.slots.pop(self.head & 0xFF, None)
            if pass_ahead:
                self.slots.pop((self.head + 1) & 0xFF, None)
            if buffer_write:
                self.slots[buffered.key & 0xFF] = [HELD, buffered.key, buffered.sequence]
            for pipe in (0, 1):
                access = pipes[pipe]
                if direct_write[pipe]:
                    self.slots[slot[pipe]] = [HELD, access.key, access.sequence]
            if filtered_in[0] and not taken[0]:
                self.slots[slot[0]] = [SKIP, pipes[0].key, None]
            if (filtered_in[1] or overflow_drop) and not taken[1]:
                self.slots[slot[1]] = [SKIP if filtered_in[1] else LOST, pipes[1].key, None]

        if to_buffer[0]:
            self.buffer = Waiting(pipes[0].key, pipes[0].sequence, taken[0])
        elif to_buffer[1]:
            self.buffer = Waiting(pipes[1].key, pipes[1].sequence, taken[1])
        else:
            self.buffer = None

        if late_from_buffer:
            self.late = Waiting(buffered.key, buffered.sequence)
        elif late_from_pipe[0] or late_from_pipe[1]:
            access = pipes[0] if late_from_pipe[0] else pipes[1]
            self.late = Waiting(access.key, access.sequence)
        elif issue_late:
            self.late = None

        for key, reason in drops:
            self.dropped.append((key, reason))
        self.count = len(drops) if issue_overflow else min(self.count + len(drops), 0xFFFF)
        self.special_last = issue_late or issue_overflow
        if issue_sync:
            self.sync_pending = False
        self.newest = None if resync else newest_next
        self.full_key_pending = not head_valid or resync or full_key_after
        self.overrun = not resync and (self.overrun or "far" in classes)
        if present:
            self.last_key = seen
        if not head_valid and present:
            self.head = base
        elif resync:
            self.head = (seen + 1) % KEYS
        elif pass_ahead:
            self.head = (self.head + 2) % KEYS
        elif pass_here:
            self.head = (self.head + 1) % KEYS
        return out


def window_order(accesses, timeout=1024, cycles=None, allowance=None, sync_pending=True):
    """Items that leave C3, in order, for accesses given by their C2 cycle.

    allowance(cycle, core) gives the records the credit allows (0 to 2),
    two each cycle when omitted. Returns (emitted, dropped) where dropped
    lists (core, key, reason).
    """
    cores = [CoreWindow(0, timeout, sync_pending), CoreWindow(1, timeout, sync_pending)]
    last = max((a.cycle for a in accesses), default=0)
    cycles = cycles if cycles is not None else last + 4 * timeout + 300
    quarter = timeout // 4
    by_cycle = {}
    for access in sorted(accesses, key=lambda a: (a.cycle, a.pipe)):
        by_cycle.setdefault(access.cycle, []).append(access)
    emitted = []
    for cycle in range(cycles):
        tick = quarter > 0 and cycle % quarter == quarter - 1
        for window in cores:
            arriving = [a for a in by_cycle.get(cycle, []) if a.core == window.core]
            credit = 2 if allowance is None else allowance(cycle, window.core)
            emitted += window.cycle(cycle, arriving, credit, tick)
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

    # The bench reads its cases from files, which must be what the model writes now.
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    for name in BENCH_CASES:
        path = os.path.join(folder, name + ".txt")
        lines, _, _ = case_lines(name)
        try:
            with open(path) as handle:
                committed = handle.read().splitlines()
        except OSError as error:
            committed = str(error)
        if committed == lines:
            passes += 1
        else:
            failures += 1
            print("FAIL tests/cases/%s.txt is not what --case %s writes" % (name, name))

    print("%d passed, %d failed" % (passes, failures))
    return failures == 0


def records_of(emitted, core=0):
    return [(e.key, e.full_key) for e in emitted if e.kind == "record" and e.core == core]


def items_of(emitted, core=0):
    """A core's items in stream order: (key, full key) for records, ("late", key), ("overflow", count)."""
    items = []
    for e in emitted:
        if e.core != core:
            continue
        if e.kind == "record":
            items.append((e.key, e.full_key))
        elif e.kind == "late":
            items.append(("late", e.key))
        elif e.kind == "overflow":
            items.append(("overflow", e.count))
        else:
            items.append(("sync",))
    return items


def window_cases():
    """Directed orderings, one per counterexample of the model check and per rule of the head."""

    def in_order():
        accesses = [Access(cycle=k // 2, core=0, key=(100 + k) % KEYS, pipe=k % 2) for k in range(8)]
        emitted, dropped = window_order(accesses, timeout=64)
        got = records_of(emitted)
        want = [((100 + k) % KEYS, k == 0) for k in range(8)]
        return None if got == want and not dropped else "got %s, dropped %s" % (got, dropped)

    def reversed_pair():
        accesses = [Access(0, 0, 11), Access(1, 0, 13), Access(2, 0, 12), Access(3, 0, 10)]
        emitted, dropped = window_order(accesses, timeout=64)
        got = records_of(emitted)
        # 11 takes the head, 10 is late and leaves with its full key
        want = [(11, True), (12, False), (13, False)]
        late = [(e.key, e.full_key) for e in emitted if e.kind == "late"]
        return None if got == want and late == [(10, True)] else "got %s, late %s" % (got, late)

    def gap_release():
        accesses = [Access(0, 0, 20), Access(1, 0, 22), Access(2, 0, 23)]
        emitted, _ = window_order(accesses, timeout=64)
        got = records_of(emitted)
        waited = [e.cycle for e in emitted if e.kind == "record" and e.key == 22]
        if got != [(20, True), (22, True), (23, False)]:
            return "got %s" % got
        return None if waited and waited[0] <= 2 + 64 + 2 else "key 22 left at %s" % waited

    def same_bank_pairs():
        # copy loop: 100 and 102, 104 and 106, 101 and 103, 105 and 107. The second
        # pair meets 102 in the bank buffer, the fourth meets 103, so 106 and 107 drop.
        accesses = [Access(0, 0, 100, 0), Access(0, 0, 102, 1), Access(1, 0, 104, 0),
                    Access(1, 0, 106, 1), Access(2, 0, 101, 0), Access(2, 0, 103, 1),
                    Access(3, 0, 105, 0), Access(3, 0, 107, 1)]
        emitted, dropped = window_order(accesses, timeout=64)
        reasons = [(key, reason) for _, key, reason in dropped]
        records = records_of(emitted)
        want = [(k, k == 100) for k in range(100, 106)]
        if reasons != [(106, "bank buffer full"), (107, "bank buffer full")]:
            return "dropped %s" % reasons
        return None if records == want else "got %s" % records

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
        # too far ahead, and keys 257 to 511, on the slots of keys 1 to 255, must follow
        # the jump with release off.
        accesses = ([Access(0, 0, 1023)] + [Access(k, 0, k, traced=False) for k in range(1, 256)]
                    + [Access(256, 0, 256)] + [Access(k + 8, 0, k, k % 2) for k in range(257, 512)])
        emitted, dropped = window_order(accesses, timeout=0)
        records = records_of(emitted)
        want = [(1023, True)] + [(k, k == 257) for k in range(257, 512)]
        if records != want:
            return "got %s ... %s" % (records[:3], records[-2:])
        return None if dropped == [(0, 256, "too far ahead")] else "dropped %s" % dropped[:4]

    def overrun_wrap():
        # Key 0 never comes and the keys run on past the wrap to key 320 of the next
        # lap while ATB stalls. From key 256 on every access drops, those in the window
        # again included. The overflow record waits until the head has emitted keys 1
        # to 255 and resynchronized to key 321, then counts all 1,089 drops at once.
        accesses = [Access(0, 0, 1023)] + [Access(i, 0, i % KEYS, i % 2) for i in range(1, 1024 + 321)]
        accesses += [Access(1600 + k // 2, 0, 321 + k, k % 2) for k in range(10)]
        emitted, dropped = window_order(accesses, timeout=2000, sync_pending=False,
                                        allowance=lambda cycle, core: 0 if 200 <= cycle < 1400 else 2)
        want = ([(1023, True), (1, True)] + [(k, False) for k in range(2, 256)] + [("overflow", 768 + 321)]
                + [(321, True)] + [(k, False) for k in range(322, 331)])
        items = items_of(emitted)
        if items != want:
            first = next((i for i, (a, b) in enumerate(zip(items, want)) if a != b), min(len(items), len(want)))
            return "item %d: got %s, expected %s" % (first, items[first:first + 2], want[first:first + 2])
        if len(dropped) != 768 + 321 or any(reason != "overrun" for _, key, reason in dropped[1:]):
            return "dropped %d, first %s" % (len(dropped), dropped[:2])
        return None

    def turns_after_drops():
        # Records are held behind key 1, then key 1 comes and every cycle repeats a
        # held key. An overflow record of the drops goes in every other cycle, and in
        # the cycles between, the held records at the head go two at a time.
        accesses = [Access(0, 0, 0)] + [Access(c, 0, c + 1) for c in range(1, 41)]
        accesses += [Access(41, 0, 1, 1)] + [Access(c, 0, c + 1) for c in range(41, 141)]
        accesses += [Access(c, 0, c - 19, 1) for c in range(42, 141)]
        emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
        kinds = {}
        for e in emitted:
            kinds.setdefault(e.cycle, set()).add(e.kind)
        for cycle in range(44, 142):
            if "overflow" in kinds.get(cycle, ()) and kinds.get(cycle) != {"overflow"}:
                return "cycle %d issues %s" % (cycle, sorted(kinds[cycle]))
            if "overflow" in kinds.get(cycle, ()) and kinds.get(cycle + 1) != {"record"}:
                return "cycle %d after an overflow record issues %s" % (cycle + 1, sorted(kinds.get(cycle + 1, ())))
        counts = [e.count for e in emitted if e.kind == "overflow"]
        records = records_of(emitted)
        if [key for key, _ in records] != list(range(0, 142)):
            return "records %s ... %s" % (records[:3], records[-3:])
        return None if sum(counts) == len(dropped) == 99 and max(counts) <= 2 else "overflow counts %s" % counts

    def late_every_cycle():
        # A late access in every cycle with records held: the late register is refilled
        # in every turn of the window, so late records and window records alternate and
        # the overflow record of the late register's drops waits until they stop.
        accesses = [Access(0, 0, 300)] + [Access(c, 0, 300 + c + 1) for c in range(1, 41)]
        accesses += [Access(41, 0, 301, 1)] + [Access(c, 0, 300 + c + 1) for c in range(41, 141)]
        accesses += [Access(c, 0, c, 1) for c in range(42, 141)]
        emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
        items = items_of(emitted)
        late = [item for item in items if item[0] == "late"]
        overflow = [item for item in items if item[0] == "overflow"]
        if len(late) + len(dropped) != 99 or overflow != [("overflow", len(dropped))]:
            return "%d late records, %d drops, overflow %s" % (len(late), len(dropped), overflow)
        last_late = max(i for i, item in enumerate(items) if item[0] == "late")
        return None if items.index(overflow[0]) > last_late else "overflow record before the last late record"

    def straggler_resync():
        # Key 410 overruns a window with nothing held and key 95, older than the head at
        # 100, is the next access. The head moves back to key 96.
        accesses = ([Access(c, 0, 90 + c) for c in range(10)] + [Access(20, 0, 410), Access(21, 0, 95)]
                    + [Access(30 + c, 0, 96 + c) for c in range(4)])
        emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
        items = items_of(emitted)
        want = ([(90, True)] + [(k, False) for k in range(91, 100)] + [("overflow", 2), (96, True)]
                + [(k, False) for k in range(97, 100)])
        return None if items == want else "got %s" % items[9:]

    return [("in order", in_order), ("reversed pair", reversed_pair),
            ("resync clears", resync_clears),
            ("resync after a lap of skip marks", resync_after_skip_lap),
            ("overrun across the key wrap", overrun_wrap),
            ("gap release", gap_release), ("same-bank pairs", same_bank_pairs),
            ("stall lap", stall_lap), ("window turns after drops", turns_after_drops),
            ("late access in every cycle", late_every_cycle),
            ("straggler before a resynchronization", straggler_resync)]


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


# BENCH CASES
# Each case gives the bench's accesses by valid cycle and the packets that the model
# expects of them. C2 is two cycles after the valid cycle, and the unit starts enabled,
# its synchronization records sent and both heads undefined.

TRACE_BASE = 0x0000_4000_0000
FILTERED_BASE = 0x0000_9000_0000


class CaseBuilder:
    def __init__(self, timeout):
        self.timeout = timeout
        self.accesses = []
        self.hot = [[0x0123_4567_89AB_CDEF ^ (core << 60) ^ (index * 0x1111_1111) for index in range(4)]
                    for core in range(2)]

    def address(self, core, position):
        return TRACE_BASE + 0x0100_0000 + core * 0x1000_0000 + 8 * position

    def add(self, cycle, core, pipe, key, position=None, traced=True, data=None, strobes=0xFF):
        """An access of key in valid cycle cycle. position sets its address, one word a key."""
        if position is None:
            position = key
        address = self.address(core, position) if traced else FILTERED_BASE + 8 * (key % KEYS)
        if data is None:
            data = self.hot[core][key % 4]
        self.accesses.append(Access(cycle + 2, core, key % KEYS, pipe, traced, len(self.accesses),
                                    address, data, strobes, (key % KEYS) & 1))

    def head(self, core, cycle):
        """The model's head of core at the start of valid cycle cycle's C2."""
        window = CoreWindow(core, self.timeout, sync_pending=False)
        by_cycle = {}
        for access in self.accesses:
            if access.core == core:
                by_cycle.setdefault(access.cycle, []).append(access)
        for number in range(cycle + 2):
            window.cycle(number, by_cycle.get(number, []), 2)
        return window.head


def steady_drops_case():
    # Forty records wait behind a missing key, which then comes. For 400 cycles each core
    # sends its next key on pipe 0, and on pipe 1 core 0 repeats a held key (a late key
    # every sixteenth cycle) and core 1 sends a late key. Both streams then run on alone.
    case = CaseBuilder(timeout=0)
    starts = [1000, 300]
    for core in range(2):
        start = starts[core]
        case.add(0, core, 0, start, 0)
        for cycle in range(1, 41):
            case.add(cycle, core, 0, start + cycle + 1, cycle + 1)
        case.add(41, core, 1, start + 1, 1)
        for cycle in range(41, 482):
            newest = cycle + 1
            case.add(cycle, core, 0, start + newest, newest)
            if not 42 <= cycle < 442:
                continue
            if core == 1 or cycle % 16 == 0:
                behind = newest - 200 - 3 * (cycle % 5)
                case.add(cycle, core, 1, start + behind, behind)
            else:
                repeat = newest - 20 - cycle % 3
                case.add(cycle, core, 1, start + repeat, repeat + 5000, data=0x5A5A_0000_0000 + cycle)
    return case


def resync_straggler_case():
    # Resynchronization when the last access before the jump is a straggler older than
    # the head. Core 0 and core 1 run the same steps with their own keys, core 1 eight
    # cycles later and with the pipes swapped.
    case = CaseBuilder(timeout=0)
    starts = [500, 20]
    for core in range(2):
        start = starts[core]
        shift = 8 * core
        pipe = core

        def send(cycle, key, position, traced=True, which=0):
            case.add(cycle + shift, core, pipe ^ which, start + key, position, traced)

        for n in range(10):
            send(n, n, n)

        # STRAGGLER IN THE JUMP CYCLE
        # Key 310 overruns the empty window, key 5 follows, and the head moves back to
        # key 6. Keys 311 on are then too far ahead once more until the next jump.
        send(50, 310, 310)
        send(51, 5, 5)
        for n in range(10):
            send(60 + n, 311 + n, 311 + n)

        # FILTERED STRAGGLER
        head = case.head(core, 100 + shift) - start
        send(100, head + 300, head + 300)
        send(101, head - 3, head - 3, traced=False)
        for n in range(10):
            send(110 + n, head - 2 + n, head - 2 + n)

        # STRAGGLER AFTER THE JUMP
        # The jump has gone forward before key head - 5 arrives, which is late.
        head = case.head(core, 150 + shift) - start
        send(150, head + 300, head + 300)
        send(152, head - 5, head - 5)
        for n in range(10):
            send(160 + n, head + 301 + n, head + 301 + n)

        # NEWER AND OLDER STRAGGLERS IN ONE CYCLE
        # With key head - 5 beside key head + 300 the far key is the newer one and the
        # head jumps ahead. With key head - 300 beside it, key head - 300 is the newer
        # one (600 keys on, modulo 1024), so the head moves back 299 keys and keys
        # head + 301 on look late.
        head = case.head(core, 200 + shift) - start
        send(200, head - 5, head - 5)
        send(200, head + 300, head + 300, which=1)
        for n in range(10):
            send(210 + n, head + 301 + n, head + 301 + n)
        head = case.head(core, 250 + shift) - start
        send(250, head + 300, head + 300)
        send(250, head - 300, head - 300, which=1)
        for n in range(10):
            send(260 + n, head + 301 + n, head + 301 + n)

        # STRAGGLER WHILE THE OVERRUN WINDOW DRAINS
        # Twenty records wait behind a missing key when key head + 300 overruns the
        # window. The head passes the gap and drains them, and key head - 3 comes
        # meanwhile, so the head moves back behind the records it has just sent.
        head = case.head(core, 300 + shift) - start
        for n in range(20):
            send(300 + n, head + 1 + n, head + 1 + n)
        send(330, head + 300, head + 300)
        send(333, head - 3, head - 3)
        for n in range(10):
            send(370 + n, head - 2 + n, head - 2 + n)
    return case


BENCH_CASES = {"steady_drops": steady_drops_case, "resync_straggler": resync_straggler_case}


def case_lines(name):
    case = BENCH_CASES[name]()
    emitted, dropped = window_order(case.accesses, timeout=case.timeout, sync_pending=False)
    accesses = case.accesses
    lines = ["# generated by python3 model/dtu_model.py --case %s tests/cases/%s.txt" % (name, name),
             "# timeout TIMEOUT | access CYCLE PORT KEY TRACED ADDRESS DATA STROBES TYPE, by valid cycle",
             "# record CORE KIND KEY ACCESS | overflow CORE COUNT, each core's packets in stream order",
             "timeout %d" % case.timeout]
    for access in sorted(accesses, key=lambda a: (a.cycle, a.core, a.pipe)):
        lines.append("access %d %d %d %d %012x %016x %02x %d" % (
            access.cycle - 2, 2 * access.core + access.pipe, access.key, int(access.traced),
            access.address, access.data, access.strobes, access.access_type))
    order = {a.sequence: n for n, a in enumerate(sorted(accesses, key=lambda a: (a.cycle, a.core, a.pipe)))}
    encoder = Encoder()
    for item in emitted:
        if item.kind == "overflow":
            lines.append("overflow %d %d" % (item.core, item.count))
            continue
        if item.kind == "sync":
            raise AssertionError("synchronization record in a bench case")
        access = accesses[item.sequence]
        record = Record(core=item.core, key=item.key, address=access.address, data=access.data,
                        strobes=access.strobes, access_type=access.access_type, pipe=access.pipe,
                        full_key=item.full_key)
        kind = encoder.encode(record)[0] >> 5
        lines.append("record %d %d %d %d" % (item.core, kind, item.key, order[item.sequence]))
    lines.append("end")
    return lines, emitted, dropped


def write_case(name, path):
    lines, _, _ = case_lines(name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--golden", metavar="FILE")
    parser.add_argument("--case", nargs=2, metavar=("NAME", "FILE"),
                        help="write a bench case, one of: " + ", ".join(BENCH_CASES))
    arguments = parser.parse_args()
    if arguments.golden:
        write_golden(arguments.golden)
    if arguments.case:
        write_case(*arguments.case)
    if arguments.self_test:
        return 0 if self_test() else 1
    if not (arguments.golden or arguments.case):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
