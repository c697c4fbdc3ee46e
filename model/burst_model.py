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
CREDIT_RETURN_DELAY = 3   # C3 to C6
PACKER_DELAY = 5          # C3 to the C8 write

EMPTY, HELD, SKIP, LOST = range(4)

FULL_KEY_EXTRA = 2        # kind 2 carries two key bytes instead of none
OVERFLOW_BYTES = 3


class ModelError(Exception):
    pass


class Window:

    def __init__(self, core, access_bytes):
        self.core = core
        self.access_bytes = access_bytes
        self.state = [EMPTY] * SLOTS
        self.key_of = [None] * SLOTS
        self.head = None
        self.overrun = False
        self.newest_seen = None
        self.drops_pending = 0
        self.drops_total = 0
        self.full_key_next = True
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


def share(pool, backlog):
    allowed = min(4, pool // RECORD_CHARGE)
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


def simulate(pool_words, accesses, access_bytes=6, timeout=1024, limit=20000):
    pool_bytes = pool_words * WORD_BYTES
    pool = pool_bytes
    windows = [Window(0, access_bytes), Window(1, access_bytes)]

    in_flight = {}            # issue cycle -> records
    words = deque()           # packet buffer: [bytes, first cycle holding bytes, records ending here]
    fifo = deque()
    output = None
    peak_words = 0
    beats = []
    records_total = sum(len(keys) for cycle in accesses.values() for keys in cycle.values())
    overflow_records = 0
    finish = None

    for cycle in range(limit):

        # ATB TAKES THE OUTPUT REGISTER
        if output is not None:
            beats.append((cycle, output))
            output = None

        # C2 CLASSIFY
        arriving = accesses.get(cycle - 2, {})
        c2 = [window.classify(arriving.get(core, [])) for core, window in enumerate(windows)]

        # C3 HEAD AND CREDIT
        backlog = [w.held for w in windows]
        allowance = share(pool, backlog)
        issued = []
        for core, window in enumerate(windows):
            writing = {slot for slot, key in c2[core]["writes"]}
            records = window.advance(allowance[core], writing)
            if len(records) > allowance[core]:
                raise ModelError("allowance exceeded")
            issued.extend(records)
        overflow_records += sum(1 for r in issued if r["kind"] == "overflow")
        in_flight[cycle] = issued

        # C2 WRITE, SLOT HELD WITH THE WRITE
        for core, window in enumerate(windows):
            window.commit(c2[core])

        # PACKET BUFFER OUTPUT, ONE WORD A CYCLE
        released = 0
        if words:
            head_word = words[0]
            full = head_word[0] == WORD_BYTES
            aged = head_word[1] <= cycle - 1
            if (full or aged) and len(fifo) < FIFO_WORDS:
                words.popleft()
                released = head_word[0]
                if not fifo:
                    output = head_word
                else:
                    fifo.append(head_word)
        if output is None and fifo:
            output = fifo.popleft()

        # C8 WRITE INTO THE PACKET BUFFER
        for record in in_flight.get(cycle - PACKER_DELAY, []):
            remaining = record["length"]
            while remaining:
                if not words or words[-1][0] == WORD_BYTES:
                    words.append([0, cycle + 1, []])
                take = min(remaining, WORD_BYTES - words[-1][0])
                words[-1][0] += take
                remaining -= take
            words[-1][2].append(record)
        peak_words = max(peak_words, len(words))
        if len(words) > pool_words:
            raise ModelError(f"packet buffer overflow at cycle {cycle}: {len(words)} words")

        # CREDIT POOL
        returned = sum(RECORD_CHARGE - r["length"]
                       for r in in_flight.get(cycle - CREDIT_RETURN_DELAY, []))
        pool = pool - RECORD_CHARGE * len(issued) + returned + released
        if not 0 <= pool <= pool_bytes:
            raise ModelError(f"credit pool at {pool} bytes in cycle {cycle}")
        in_flight.pop(cycle - PACKER_DELAY - 1, None)

        # RELEASE CHECKPOINTS
        quarter = timeout >> 2
        if quarter and cycle % quarter == quarter - 1:
            for window in windows:
                window.checkpoints.append(window.newest_written())

        done = (cycle > max(accesses, default=0) + 2
                and all(w.held == 0 and w.drops_pending == 0 for w in windows)
                and not any(in_flight.values()) and not words and not fifo and output is None)
        if done:
            finish = cycle
            break

    if finish is None:
        raise ModelError(f"not drained after {limit} cycles")

    emitted = sum(len(w.emitted_keys) for w in windows)
    dropped = sum(w.drops_total for w in windows)
    if emitted + dropped != records_total:
        raise ModelError(f"{records_total} accesses, {emitted} emitted, {dropped} dropped")
    for window in windows:
        keys = window.emitted_keys
        for older, newer in zip(keys, keys[1:]):
            if not 0 < (newer - older) % KEYS < 512:
                raise ModelError(f"core {window.core}: key {newer} after {older}")

    return {
        "dropped": dropped,
        "overflow_records": overflow_records,
        "peak": [w.peak for w in windows],
        "peak_words": peak_words,
        "drained": finish,
        "beats": beats,
    }


def burst(cycles, starts):
    accesses = {}
    for cycle in range(cycles):
        accesses[cycle] = {core: [(start + 2 * cycle) % KEYS, (start + 2 * cycle + 1) % KEYS]
                           for core, start in enumerate(starts)}
    return accesses


def trickle_latency(pool_words, spacing, count):
    accesses = {spacing * n: {0: [n % KEYS]} for n in range(count)}
    result = simulate(pool_words, accesses)
    latency = 0
    for beat_cycle, word in result["beats"]:
        for record in word[2]:
            if record["kind"] == "access":
                valid_cycle = spacing * record["key"]
                latency = max(latency, beat_cycle - valid_cycle + 1)
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pool-words", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--bytes", type=int, default=6)
    parser.add_argument("--peak-limit", type=int, default=248)
    args = parser.parse_args()

    # core 1 starts near the top of the key space so that its keys wrap
    starts = (0, 700)

    try:
        print(f"burst: {args.cycles} cycles, 4 accesses a cycle, {args.bytes}-byte packets, "
              f"{RECORD_CHARGE} bytes charged at C3")
        print(f"{'pool words':>10} {'dropped':>8} {'overflow':>8} {'peak 0':>7} {'peak 1':>7} "
              f"{'buffer':>7} {'drained':>8}")
        chosen = None
        for words in sorted({20, 24, 32, args.pool_words}):
            result = simulate(words, burst(args.cycles, starts), args.bytes)
            print(f"{words:>10} {result['dropped']:>8} {result['overflow_records']:>8} "
                  f"{result['peak'][0]:>7} {result['peak'][1]:>7} {result['peak_words']:>7} "
                  f"{result['drained']:>8}")
            if words == args.pool_words:
                chosen = result

        lone = trickle_latency(args.pool_words, 1, 1)
        trickle = max(trickle_latency(args.pool_words, spacing, 8) for spacing in range(1, 9))
        print(f"latency: lone access {lone} cycles, trickle at spacings 1 to 8 at most {trickle} cycles")
    except ModelError as error:
        print(f"ERROR: {error}")
        return 2

    failed = chosen["overflow_records"] or chosen["dropped"] or max(chosen["peak"]) > args.peak_limit
    print(f"{args.pool_words} words: {'FAIL' if failed else 'PASS'} "
          f"(no drop, peak at most {args.peak_limit} slots a core)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
