#!/usr/bin/env python3
import argparse
import sys
from collections import deque

# SIZES
KEYS = 1024
SLOTS = 256
RECORD_CHARGE = 19
WORD_BYTES = 16
FIFO_WORDS = 64

# PIPELINE, CYCLES AFTER THE C3 ISSUE
REFUND_DELAY = 4          # C7, the C6 refund from its register
PACKER_DELAY = 5          # C8, write into the packet buffer

EMPTY, HELD, SKIP, LOST = range(4)

FULL_KEY_EXTRA = 2        # kind 2 carries two key bytes instead of none
OVERFLOW_BYTES = 3


class ModelError(Exception):
    pass


class Window:

    def __init__(self, core, access_bytes, head=None):
        self.core = core
        self.access_bytes = access_bytes
        self.state = [EMPTY] * SLOTS
        self.key_of = [None] * SLOTS
        self.head = head
        self.overrun = False
        self.newest_seen = None
        self.drops_pending = 0
        self.drops_total = 0
        # A window that starts with a head has already sent a record, so the
        # compressor knows the previous key.
        self.full_key_next = head is None
        self.checkpoints = deque([None] * 4, maxlen=4)
        self.held = 0
        self.peak = 0
        self.emitted_keys = []

    def offset(self, key):
        return (key - self.head) % KEYS

    def newest_written(self):
        best = None
        for slot in range(SLOTS):
            if self.state[slot] == HELD:
                distance = self.offset(self.key_of[slot])
                if best is None or distance > best[0]:
                    best = (distance, self.key_of[slot])
        return None if best is None else best[1]

    def in_release(self):
        target = self.checkpoints[0]
        return target is not None and self.head is not None and self.offset(target) < SLOTS

    # C3 HEAD
    def advance(self, allowance, writing):
        records = []
        if self.head is None:
            return records

        if self.drops_pending:
            if allowance:
                records.append({"core": self.core, "kind": "overflow", "length": OVERFLOW_BYTES})
                self.drops_pending = 0
            return records

        release = self.in_release()
        passed = []
        for step in range(2):
            key = (self.head + step) % KEYS
            slot = key % SLOTS
            state = self.state[slot]
            if state == HELD:
                if len(records) == allowance:
                    break
                length = self.access_bytes + (FULL_KEY_EXTRA if self.full_key_next else 0)
                records.append({"core": self.core, "kind": "access", "key": key, "length": length})
                self.emitted_keys.append(key)
                self.full_key_next = False
                self.held -= 1
            elif state in (SKIP, LOST):
                pass
            elif release and slot not in writing:
                self.full_key_next = True
            else:
                break
            passed.append(slot)

        for slot in passed:
            self.state[slot] = EMPTY
            self.key_of[slot] = None
        if passed:
            self.head = (self.head + len(passed)) % KEYS
            return records

        # overrun resynchronization
        if self.overrun and self.held == 0 and not writing:
            self.head = (self.newest_seen + 1) % KEYS
            self.overrun = False
            self.full_key_next = True
        return records

    # C2 CLASSIFICATION
    # Uses the head as registered at the start of the cycle, not after this
    # cycle's advance, as the hardware does.
    def classify(self, accesses):
        head = self.head if self.head is not None else (accesses[0] if accesses else None)
        writes = []
        drops = 0
        overrun = False
        for key in accesses:
            distance = (key - head) % KEYS
            if distance < SLOTS:
                slot = key % SLOTS
                if self.state[slot] != EMPTY or slot in [w[0] for w in writes]:
                    drops += 1
                else:
                    writes.append((slot, key))
            elif distance < 512 or self.overrun:
                drops += 1
                overrun = True
            else:
                raise ModelError(f"core {self.core}: late key {key} in an in-order burst")
        return {"head": head, "writes": writes, "drops": drops, "overrun": overrun,
                "newest": accesses[-1] if accesses else None}

    def commit(self, c2):
        if self.head is None:
            self.head = c2["head"]
        for slot, key in c2["writes"]:
            if self.state[slot] != EMPTY:
                raise ModelError(f"core {self.core}: slot {slot} written while occupied")
            self.state[slot] = HELD
            self.key_of[slot] = key
            self.held += 1
        self.peak = max(self.peak, self.held)
        for _ in range(c2["drops"]):
            self.drop()
        if c2["overrun"]:
            self.overrun = True
        if c2["newest"] is not None:
            self.newest_seen = c2["newest"]

    def drop(self):
        self.drops_pending = min(self.drops_pending + 1, 0xFFFF)
        self.drops_total += 1


# C7 TO C9
class Packer:

    def __init__(self, words, late_release):
        self.words = words
        self.late_release = late_release
        self.content = {}          # word index: [bytes, records ending in it]
        self.write_word = 0
        self.write_offset = 0
        self.read_word = 0
        self.due = False
        self.word_valid = False
        self.word = None
        self.released = 0          # registered release, one cycle after the word leaves
        self.peak_words = 0

    def fill(self):
        return self.write_word - self.read_word + (self.write_offset != 0)

    def step(self, records, word_ready):
        load_ready = not self.word_valid or word_ready
        close = self.due and load_ready
        head_full = self.read_word != self.write_word
        load = load_ready and (head_full or self.due)

        leaving = 0
        word = None
        if load:
            word = self.content.pop(self.read_word)
            leaving = WORD_BYTES if head_full else self.write_offset
            if word[0] != leaving:
                raise ModelError(f"word {self.read_word} leaves with {word[0]} bytes, counted {leaving}")

        # C8 write, with the due word closed first
        position = self.write_word + close
        offset = 0 if close else self.write_offset
        for record in records:
            remaining = record["length"]
            while remaining:
                take = min(remaining, WORD_BYTES - offset)
                entry = self.content.setdefault(position, [0, []])
                entry[0] += take
                offset += take
                remaining -= take
                if not remaining:
                    entry[1].append(record)
                if offset == WORD_BYTES:
                    position += 1
                    offset = 0

        read_next = self.read_word + load
        self.due = position == self.write_word and self.write_offset != 0 and read_next == self.write_word
        self.write_word = position
        self.write_offset = offset
        self.read_word = read_next
        self.word_valid = load or (self.word_valid and not word_ready)
        if load:
            self.word = word

        if self.fill() > self.words:
            raise ModelError(f"packet buffer overflow: {self.fill()} words")
        self.peak_words = max(self.peak_words, self.fill())

        released = self.released if self.late_release else leaving
        self.released = leaving
        return released

    def empty(self):
        return not self.content and not self.word_valid and self.write_offset == 0


# C10 AND C11
class TraceFifo:

    def __init__(self):
        self.macro = deque()
        self.read_pending = None   # word read last cycle, at the macro outputs
        self.word_ready = True
        self.skid = deque()
        self.atb_valid = False
        self.output = None

    def step(self, word_valid, word, atb_ready):
        taken = self.output if self.atb_valid and atb_ready else None

        accept = word_valid and self.word_ready
        bypass_open = not self.macro and self.read_pending is None and len(self.skid) != 2
        bypass = accept and bypass_open
        write = accept and not bypass_open
        read = bool(self.macro) and (not self.skid or (len(self.skid) == 1 and self.read_pending is None))

        arrival = self.read_pending if self.read_pending is not None else (word if bypass else None)
        if self.read_pending is not None and bypass:
            raise ModelError("bypass word meets a read word")
        if arrival is not None and len(self.skid) == 2:
            raise ModelError("word arrives at a full skid register")

        output_free = not self.atb_valid or atb_ready
        load = output_free and (self.skid or arrival is not None)
        if load:
            if self.skid:
                self.output = self.skid.popleft()
                if arrival is not None:
                    self.skid.append(arrival)
            else:
                self.output = arrival
        elif arrival is not None:
            self.skid.append(arrival)
        self.atb_valid = load or not output_free

        self.read_pending = self.macro.popleft() if read else None
        if write:
            if len(self.macro) == FIFO_WORDS:
                raise ModelError("write into a full FIFO")
            self.macro.append(word)
        self.word_ready = len(self.macro) != FIFO_WORDS
        return taken

    def empty(self):
        return not self.macro and self.read_pending is None and not self.skid and not self.atb_valid


def share(pool, charged, backlog):
    allowed = min(4, max(0, pool // RECORD_CHARGE - charged))
    first = 0 if backlog[0] >= backlog[1] else 1
    allowance = [0, 0]
    if allowed == 4:
        allowance = [2, 2]
    elif allowed == 2:
        allowance = [1, 1]
    elif allowed in (1, 3):
        allowance[first] = (allowed + 1) // 2
        allowance[1 - first] = allowed // 2
    return allowance


def simulate(pool_words, accesses, access_bytes=6, timeout=1024, heads=(None, None),
             early_return=False, late_release=False, trace=None, limit=20000):
    pool_bytes = pool_words * WORD_BYTES
    pool = pool_bytes
    windows = [Window(core, access_bytes, heads[core]) for core in range(2)]
    packer = Packer(pool_words, late_release)
    fifo = TraceFifo()
    refund_delay = REFUND_DELAY - early_return

    issued_at = {}            # issue cycle: records
    beats = []
    records_total = sum(len(keys) for cycle in accesses.values() for keys in cycle.values())
    overflow_records = 0
    finish = None

    for cycle in range(limit):

        held = [w.held for w in windows]

        # C2 CLASSIFY
        arriving = accesses.get(cycle - 2, {})
        c2 = [window.classify(arriving.get(core, [])) for core, window in enumerate(windows)]

        # C3 HEAD
        # The pool register has not yet seen last cycle's issue, which the
        # allowance takes off.
        charged = len(issued_at.get(cycle - 1, []))
        allowance = share(pool, charged, [w.held for w in windows])
        issued = []
        for core, window in enumerate(windows):
            writing = {slot for slot, key in c2[core]["writes"]}
            records = window.advance(allowance[core], writing)
            if len(records) > allowance[core]:
                raise ModelError("allowance exceeded")
            issued.extend(records)
        overflow_records += sum(1 for r in issued if r["kind"] == "overflow")
        issued_at[cycle] = issued

        # C2 WRITE, SLOT HELD WITH THE WRITE
        for core, window in enumerate(windows):
            window.commit(c2[core])

        # C8 TO C11
        word_valid, word = packer.word_valid, packer.word
        released = packer.step(issued_at.get(cycle - PACKER_DELAY, []), fifo.word_ready)
        taken = fifo.step(word_valid, word, True)
        if taken is not None:
            beats.append((cycle, taken))

        # CREDIT POOL
        refund = sum(RECORD_CHARGE - r["length"] for r in issued_at.get(cycle - refund_delay, []))
        if trace is not None:
            trace.append((cycle, pool, charged, refund, released, held[0], held[1]))
        pool += refund + released - RECORD_CHARGE * charged
        if not 0 <= pool <= pool_bytes:
            raise ModelError(f"credit pool at {pool} bytes in cycle {cycle}")
        issued_at.pop(cycle - PACKER_DELAY - 1, None)

        # RELEASE CHECKPOINTS
        quarter = timeout >> 2
        if quarter and cycle % quarter == quarter - 1:
            for window in windows:
                window.checkpoints.append(window.newest_written())

        done = (cycle > max(accesses, default=0) + 2
                and all(w.held == 0 and w.drops_pending == 0 for w in windows)
                and not any(issued_at.values()) and packer.empty() and fifo.empty())
        if done:
            finish = cycle
            break

    if finish is None:
        raise ModelError(f"not drained after {limit} cycles")
    if pool != pool_bytes:
        raise ModelError(f"credit pool ends at {pool} of {pool_bytes} bytes")

    emitted = sum(len(w.emitted_keys) for w in windows)
    dropped = sum(w.drops_total for w in windows)
    if emitted + dropped != records_total:
        raise ModelError(f"{records_total} accesses, {emitted} emitted, {dropped} dropped")
    sent = sum(r["length"] for c, word in beats for r in word[1])
    if sent != sum(word[0] for c, word in beats):
        raise ModelError("beats and packet lengths disagree")
    for window in windows:
        keys = window.emitted_keys
        for older, newer in zip(keys, keys[1:]):
            if not 0 < (newer - older) % KEYS < 512:
                raise ModelError(f"core {window.core}: key {newer} after {older}")

    return {
        "dropped": dropped,
        "overflow_records": overflow_records,
        "peak": [w.peak for w in windows],
        "peak_words": packer.peak_words,
        "drained": finish,
        "drain_rate": drain_rate(beats),
        "beats": beats,
    }


def drain_rate(beats):
    # From the first beat to the first cycle without one, leaving out a last
    # partial beat, as the testbench measures it.
    run = []
    for index, (cycle, word) in enumerate(beats):
        if cycle != beats[0][0] + index:
            break
        run.append(word[0])
    if run and run[-1] < WORD_BYTES:
        run.pop()
    return sum(run) / len(run) if run else 0.0


def burst(cycles, starts):
    accesses = {}
    for cycle in range(cycles):
        accesses[cycle] = {core: [(start + 2 * cycle) % KEYS, (start + 2 * cycle + 1) % KEYS]
                           for core, start in enumerate(starts)}
    return accesses


def trickle_latency(pool_words, spacing, count, **pipeline):
    accesses = {spacing * n: {0: [n % KEYS]} for n in range(count)}
    result = simulate(pool_words, accesses, **pipeline)
    latency = 0
    for beat_cycle, word in result["beats"]:
        for record in word[1]:
            if record["kind"] == "access":
                valid_cycle = spacing * record["key"]
                latency = max(latency, beat_cycle - valid_cycle + 1)
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pool-words", type=int, default=40)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--bytes", type=int, default=6)
    parser.add_argument("--peak-limit", type=int, default=248)
    parser.add_argument("--early-return", action="store_true",
                        help="C6 refund reaches the pool without its register")
    parser.add_argument("--late-release", action="store_true",
                        help="packet buffer release reaches the pool one cycle after the word leaves")
    parser.add_argument("--trace", action="store_true",
                        help="print the pool and its inputs each cycle of the chosen burst")
    args = parser.parse_args()
    pipeline = {"early_return": args.early_return, "late_release": args.late_release}

    # Keys of the testbench's burst. The heads already stand there after a
    # warm-up, and core 1 runs half the key space away from core 0.
    starts = (0, 512)

    try:
        print(f"burst: {args.cycles} cycles, 4 accesses a cycle, {args.bytes}-byte packets, "
              f"{RECORD_CHARGE} bytes charged at C3")
        print(f"{'pool words':>10} {'dropped':>8} {'overflow':>8} {'peak 0':>7} {'peak 1':>7} "
              f"{'buffer':>7} {'drained':>8} {'drain':>6}")
        chosen = None
        trace = []
        for words in sorted({24, 32, 40, args.pool_words}):
            result = simulate(words, burst(args.cycles, starts), args.bytes, heads=starts,
                              trace=trace if words == args.pool_words else None, **pipeline)
            print(f"{words:>10} {result['dropped']:>8} {result['overflow_records']:>8} "
                  f"{result['peak'][0]:>7} {result['peak'][1]:>7} {result['peak_words']:>7} "
                  f"{result['drained']:>8} {result['drain_rate']:>6.2f}")
            if words == args.pool_words:
                chosen = result

        lone = trickle_latency(args.pool_words, 1, 1, **pipeline)
        trickle = max(trickle_latency(args.pool_words, spacing, 8, **pipeline) for spacing in range(1, 9))
        print(f"latency: lone access {lone} cycles, trickle at spacings 1 to 8 at most {trickle} cycles")
        if args.trace:
            print(f"{'cycle':>6} {'pool':>5} {'charged':>7} {'refund':>6} {'release':>7} {'held 0':>6} {'held 1':>6}")
            for row in trace:
                print(" ".join(f"{value:>{width}}" for value, width in zip(row, (6, 5, 7, 6, 7, 6, 6))))
    except ModelError as error:
        print(f"ERROR: {error}")
        return 2

    failed = chosen["overflow_records"] or chosen["dropped"] or max(chosen["peak"]) > args.peak_limit
    print(f"{args.pool_words} words: {'FAIL' if failed else 'PASS'} "
          f"(no drop, peak at most {args.peak_limit} slots a core)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
