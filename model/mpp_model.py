#!/usr/bin/env python3
# ============================================================================
# mpp_model.py    Reference model of the memory port
# ============================================================================

import math
import os
import random
import sys

ADDRESS_BITS   = 48
GRANULE_BITS   = 42
GRANULE_BYTES  = 64
BEATS          = 8
CHANNELS       = 4
BANKS          = 4
ROWS_PER_TAG   = 8
GROUP_LOG2_MAX = 7

MASK64 = (1 << 64) - 1
MIX    = 0x9E3779B97F4A7C15


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def fold(group):
    result = 0
    while group:
        result ^= group & 3
        group >>= 2
    return result


def granule_channel(granule, group_log2, linear):
    if not 0 <= granule < (1 << GRANULE_BITS):
        raise ValueError(f"granule address {granule:#x} is wider than 42 bits")
    if not 0 <= group_log2 <= GROUP_LOG2_MAX:
        raise ValueError(f"GROUP_LOG2 {group_log2} is outside 0..7")
    if linear:
        return granule & 3
    stripe = granule >> 2
    group = stripe >> group_log2
    return (granule & 3) ^ fold(group)


def channel(addr, group_log2, linear):
    if not 0 <= addr < (1 << ADDRESS_BITS):
        raise ValueError(f"address {addr:#x} is wider than 48 bits")
    return granule_channel(addr >> 6, group_log2, linear)


# ----------------------------------------------------------------------------
# Split and channel queue order
# ----------------------------------------------------------------------------

def granules(addr, length):
    if not 0 <= length <= 3:
        raise ValueError(f"xreq_len {length} is outside 0..3")
    first = addr >> 6
    return [(first + g) % (1 << GRANULE_BITS) for g in range(length + 1)]


def granule_channels(addr, length, group_log2, linear):
    return [granule_channel(g, group_log2, linear) for g in granules(addr, length)]


def stage_cycles(addr, length, group_log2, linear):
    # Each channel queue takes one granule a cycle, so the stage holds for as
    # many cycles as the busiest channel has granules (queues not full)
    targets = granule_channels(addr, length, group_log2, linear)
    return max(targets.count(c) for c in range(CHANNELS))


def queue_order(requests, group_log2, linear):
    order = {c: [] for c in range(CHANNELS)}
    for index, (addr, length) in enumerate(requests):
        for g, granule in enumerate(granules(addr, length)):
            target = granule_channel(granule, group_log2, linear)
            order[target].append((index, g, granule))
    return order


# ----------------------------------------------------------------------------
# Returned data and response rows
# ----------------------------------------------------------------------------

def beat_data(granule_addr, beat):
    """Data of one beat, as the testbench's channel models return it: ((granule << 3) | beat) * MIX mod 2**64.

    The multiplier is odd, so every (granule, beat) pair has its own word and
    a beat that lands in the wrong place is always seen.
    """
    if not 0 <= granule_addr < (1 << GRANULE_BITS):
        raise ValueError(f"granule address {granule_addr:#x} is wider than 42 bits")
    if not 0 <= beat < BEATS:
        raise ValueError(f"beat {beat} is outside 0..7")
    return (((granule_addr << 3) | beat) * MIX) & MASK64


def response_rows(addr, length):
    rows = []
    for granule in granules(addr, length):
        for half in range(2):
            row = 0
            for slot in range(4):
                row |= beat_data(granule, 4 * half + slot) << (64 * slot)
            rows.append(row)
    return rows


def row_location(tag, row):
    if not 0 <= row < ROWS_PER_TAG:
        raise ValueError(f"row {row} is outside 0..7")
    bank = (tag + row) % BANKS
    address = (tag << 1) | (row >> 2)
    return bank, address


# ----------------------------------------------------------------------------
# Column walk estimate
# ----------------------------------------------------------------------------

CORE_PERIOD_NS   = 0.888
FIRST_BEAT_NS    = 200.0
TARGET_BYTES     = 30.0
LANE_PEAK        = CHANNELS * 8
PORT_PEAK        = 32
ENTRIES          = 32

# Input register, hash, queue and lane register come before the first beat.
# The arrival follows the last beat by capture 2, synchronizer 3, staging 2,
# bank write 2 and arrival 1.
TO_LANE_CYCLES   = 4
MORE_BEAT_CYCLES = BEATS - 1
TO_RESPONSE_PLAN = 15
TO_RESPONSE_MAX  = 18
TO_ARRIVAL       = 10


def first_beat_cycles():
    return round(FIRST_BEAT_NS / CORE_PERIOD_NS)


def tag_lifetime(to_response=TO_RESPONSE_PLAN):
    return TO_LANE_CYCLES + first_beat_cycles() + MORE_BEAT_CYCLES + to_response


def entry_lifetime():
    return 1 + first_beat_cycles() + MORE_BEAT_CYCLES + TO_ARRIVAL


def tags_floor(to_response=TO_RESPONSE_PLAN):
    requests_per_cycle = TARGET_BYTES / GRANULE_BYTES
    return math.ceil(requests_per_cycle * tag_lifetime(to_response))


def bytes_per_cycle(tags, to_response=TO_RESPONSE_PLAN):
    limits = {
        "tags":        tags * GRANULE_BYTES / tag_lifetime(to_response),
        "scoreboards": CHANNELS * ENTRIES * GRANULE_BYTES / entry_lifetime(),
        "lanes":       LANE_PEAK,
        "response":    PORT_PEAK,
    }
    name = min(limits, key=limits.get)
    return limits[name], name


def estimate_lines():
    lines = []
    lines.append(f"first beat            {first_beat_cycles()} cycles")
    lines.append(f"tag lifetime          {tag_lifetime()} cycles (reassembly {TO_RESPONSE_PLAN}), "
                 f"{tag_lifetime(TO_RESPONSE_MAX)} cycles (reassembly {TO_RESPONSE_MAX})")
    lines.append(f"entry lifetime        {entry_lifetime()} cycles")
    lines.append(f"TAGS floor at {TARGET_BYTES:.0f} B    {tags_floor()} (reassembly {TO_RESPONSE_PLAN}), "
                 f"{tags_floor(TO_RESPONSE_MAX)} (reassembly {TO_RESPONSE_MAX})")
    for tags in (96, 120, 128):
        rate, limit = bytes_per_cycle(tags)
        cover_ns = tags / (TARGET_BYTES / GRANULE_BYTES) * CORE_PERIOD_NS
        lines.append(f"TAGS {tags:3d}              {rate:5.2f} B/cycle, limited by {limit}; "
                     f"covers {cover_ns:.0f} ns at {TARGET_BYTES:.0f} B/cycle")
    return lines


# ----------------------------------------------------------------------------
# Error counts and STATUS.ERROR
# ----------------------------------------------------------------------------

STATUS_WORD   = 0x008
ERR_WORD      = 0x030
WORD_SIZE     = 2
ERROR_BIT     = 5
FIELD_MAX     = 255
ERROR_KINDS   = ("stray", "order", "overflow", "excess")
STATUS_RESET  = 0x0000000C

# Rules of STATUS.ERROR. Each fault version of make model-rule-faults sets
# one of them to False, and the selftest must then fail.
CLEAR_NEEDS_BIT5     = True
EVENT_KEPT_AT_CLEAR  = True
SATURATED_EVENT_SETS = True
ERRN_WRITE_KEEPS     = True
WORD_WRITES_ONLY     = True
CORE_RESET_CLEARS    = True

ERROR_RULES = ("CLEAR_NEEDS_BIT5", "EVENT_KEPT_AT_CLEAR", "SATURATED_EVENT_SETS", "ERRN_WRITE_KEEPS",
               "WORD_WRITES_ONLY", "CORE_RESET_CLEARS")


def status_value(ready, open_, idle, drained, loaded, error):
    bits = (ready, open_, idle, drained, loaded, error)
    return sum((1 if bit else 0) << index for index, bit in enumerate(bits))


class ErrorSummary:
    """The ERRn fields of the four lanes and STATUS.ERROR, one core cycle a step."""

    def __init__(self):
        self.counts = [[0] * len(ERROR_KINDS) for _ in range(CHANNELS)]
        self.error = 0

    def err_value(self, lane):
        return sum(count << (8 * field) for field, count in enumerate(self.counts[lane]))

    def step(self, events=(), write=None, core_reset=False):
        """One core cycle. EVENTS holds the (lane, kind) pairs that the port
        counts in the cycle, WRITE the (byte address, hsize, data) of a write
        that the core performs in it, or None."""
        for lane, kind in events:
            if not 0 <= lane < CHANNELS or kind not in ERROR_KINDS:
                raise ValueError(f"no error event {kind} on lane {lane}")
        if core_reset:
            self.counts = [[0] * len(ERROR_KINDS) for _ in range(CHANNELS)]
            if CORE_RESET_CLEARS:
                self.error = 0
            return

        cleared_lane = None
        clearing = False
        if write is not None:
            address, size, data = write
            word = address & ~3
            if size == WORD_SIZE or not WORD_WRITES_ONLY:
                if word == STATUS_WORD and ((data >> ERROR_BIT) & 1 or not CLEAR_NEEDS_BIT5):
                    clearing = True
                if ERR_WORD <= word < ERR_WORD + 4 * CHANNELS:
                    cleared_lane = (word - ERR_WORD) // 4
                    clearing = clearing or not ERRN_WRITE_KEEPS

        sets = False
        if cleared_lane is not None:
            self.counts[cleared_lane] = [0] * len(ERROR_KINDS)
        for lane, kind in events:
            field = ERROR_KINDS.index(kind)
            if self.counts[lane][field] < FIELD_MAX or SATURATED_EVENT_SETS:
                sets = True
            self.counts[lane][field] = min(self.counts[lane][field] + 1, FIELD_MAX)

        if sets and (EVENT_KEPT_AT_CLEAR or not clearing):
            self.error = 1
        elif clearing:
            self.error = 0


def error_next(error, counted, write, core_reset):
    """STATUS.ERROR after one core cycle, from ERROR before it, COUNTED set
    if an ERRn field counts an event in it, WRITE as for ErrorSummary.step."""
    summary = ErrorSummary()
    summary.error = error
    summary.step([(0, "excess")] if counted else [], write, core_reset)
    return summary.error


# Writes of the table, each an address, hsize and data, None for no write
TABLE_WRITES = [
    None,
    (STATUS_WORD, 2, 0x00000020),
    (STATUS_WORD, 2, 0x00000000),
    (STATUS_WORD, 2, 0xFFFFFFDF),
    (STATUS_WORD, 2, 0xFFFFFFFF),
    (STATUS_WORD + 3, 2, 0x00000020),
    (STATUS_WORD, 1, 0x00000020),
    (STATUS_WORD, 0, 0x00000020),
    (STATUS_WORD, 3, 0xFFFFFFFF),
    (ERR_WORD, 2, 0xFFFFFFFF),
    (ERR_WORD + 12, 2, 0x00000020),
    (0x000, 2, 0x00000020),
    (0x00C, 2, 0x00000020),
    (0x028, 2, 0x00000020),
]


def error_table():
    rows = []
    for error in (0, 1):
        for counted in (0, 1):
            for write in TABLE_WRITES:
                for core_reset in (0, 1):
                    address, size, data = write if write else (0, WORD_SIZE, 0)
                    next_error = error_next(error, counted, write, core_reset)
                    rows.append((error, counted, int(write is not None), address, size, data, core_reset, next_error))
    return rows


# ----------------------------------------------------------------------------
# Generated test inputs
# ----------------------------------------------------------------------------

HEADER = "# Generated by model/mpp_model.py (vectors)."
WALK_PITCH    = 4096
WALK_REQUESTS = 1024
WALK_WINDOW   = 16


def hash_vectors():
    vectors = []

    # Column walk from zero and from an odd base
    for i in range(64):
        vectors.append((i * WALK_PITCH, 4, 0))
    for i in range(16):
        vectors.append((i * WALK_PITCH, 4, 1))
    for i in range(32):
        vectors.append((0x123456780000 + i * WALK_PITCH, 4, 0))

    # One address bit at a time
    for group_log2 in (0, 3, 7):
        for bit in range(6, ADDRESS_BITS):
            vectors.append((1 << bit, group_log2, 0))

    # Ends of the range
    for group_log2 in range(GROUP_LOG2_MAX + 1):
        vectors.append((0, group_log2, 0))
        vectors.append(((1 << ADDRESS_BITS) - 1, group_log2, 0))
        vectors.append(((1 << ADDRESS_BITS) - 1, group_log2, 1))

    # Random addresses, low six bits included
    generator = random.Random(20240602)
    for _ in range(160):
        addr = generator.getrandbits(ADDRESS_BITS)
        vectors.append((addr, generator.randrange(GROUP_LOG2_MAX + 1), generator.randrange(2)))

    return [(addr, group_log2, linear, channel(addr, group_log2, linear))
            for addr, group_log2, linear in vectors]


def walk_histogram(group_log2, linear):
    targets = [channel(i * WALK_PITCH, group_log2, linear) for i in range(WALK_REQUESTS)]
    counts = [targets.count(c) for c in range(CHANNELS)]
    window = 0
    for start in range(WALK_REQUESTS - WALK_WINDOW + 1):
        part = targets[start:start + WALK_WINDOW]
        window = max(window, max(part.count(c) for c in range(CHANNELS)))
    return counts, window


def write_vectors(folder):
    os.makedirs(folder, exist_ok=True)

    path = os.path.join(folder, "hash_vectors.txt")
    with open(path, "w") as out:
        out.write(f"{HEADER} Columns: addr_hex group_log2 linear channel\n")
        for addr, group_log2, linear, target in hash_vectors():
            out.write(f"{addr:012x} {group_log2} {linear} {target}\n")

    path = os.path.join(folder, "column_walk.txt")
    with open(path, "w") as out:
        out.write(f"{HEADER} Column walk of {WALK_REQUESTS} one-granule requests at "
                  f"{WALK_PITCH}-byte pitch from address 0.\n")
        out.write(f"# mode group_log2 ch0 ch1 ch2 ch3 busiest_in_{WALK_WINDOW}\n")
        for linear, mode in ((0, "hashed"), (1, "linear")):
            for group_log2 in range(GROUP_LOG2_MAX + 1):
                counts, window = walk_histogram(group_log2, linear)
                row = " ".join(f"{c:4d}" for c in counts)
                out.write(f"{mode} {group_log2} {row} {window:3d}\n")

    path = os.path.join(folder, "error_summary.txt")
    with open(path, "w") as out:
        out.write(f"{HEADER} STATUS.ERROR after one core cycle.\n")
        out.write("# error counted write addr_hex size data_hex core_reset next\n")
        for error, counted, write, address, size, data, core_reset, next_error in error_table():
            out.write(f"{error} {counted} {write} {address:03x} {size} {data:08x} {core_reset} {next_error}\n")


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def selftest():
    # Hash, worked by hand
    known = [
        (0x000000001000, 4, 0, 1),
        (0x000000003000, 4, 0, 3),
        (0x000000004000, 4, 0, 1),
        (0x000000005000, 4, 0, 0),
        (0x00000000103F, 4, 0, 1),
        (0x000000001000, 4, 1, 0),
        (0x0000000000C0, 0, 0, 3),
        (0x000000000140, 0, 0, 0),
        (0x000000000140, 0, 1, 1),
        (0xFFFFFFFFFFFF, 0, 0, 3),
        (0xFFFFFFFFFFFF, 1, 0, 1),
        (0xFFFFFFFFFFFF, 7, 0, 2),
        (0xFFFFFFFFFFFF, 7, 1, 3),
    ]
    for addr, group_log2, linear, expected in known:
        got = channel(addr, group_log2, linear)
        check(got == expected, f"channel({addr:#x}, {group_log2}, {linear}) = {got}, expected {expected}")

    # Column walk spreads over all four channels
    counts, window = walk_histogram(4, 0)
    check(counts == [256] * 4, f"column walk histogram {counts}")
    counts, window = walk_histogram(4, 1)
    check(counts == [1024, 0, 0, 0], f"linear column walk histogram {counts}")

    # Split, wrap and collisions
    check(granules(0xFFFFFFFFFFC0, 1) == [(1 << 42) - 1, 0], "42-bit granule wrap")
    check(granule_channels(0x380, 3, 0, 0) == [1, 0, 1, 0], "colliding request channels")
    check(stage_cycles(0x380, 3, 0, 0) == 2, "colliding request stage cycles")
    check(stage_cycles(0x380, 3, 0, 1) == 1, "linear request stage cycles")
    order = queue_order([(0x380, 3), (0x1000, 0)], 0, 0)
    check([(i, g) for i, g, _ in order[1]] == [(0, 0), (0, 2), (1, 0)], f"channel 1 order {order[1]}")
    check([(i, g) for i, g, _ in order[0]] == [(0, 1), (0, 3)], f"channel 0 order {order[0]}")

    # Beat data, pinned so that the bench copy can be compared
    check(beat_data(0, 1) == 0x9E3779B97F4A7C15, f"beat_data(0, 1) = {beat_data(0, 1):#x}")
    check(beat_data(1, 0) == 0xF1BBCDCBFA53E0A8, f"beat_data(1, 0) = {beat_data(1, 0):#x}")
    check(beat_data((1 << 42) - 1, 7) == 0xB14B264680B583EB,
          f"beat_data(max, 7) = {beat_data((1 << 42) - 1, 7):#x}")
    words = {beat_data(g, b) for g in range(4096) for b in range(BEATS)}
    check(len(words) == 4096 * BEATS, "beat_data repeats a word")

    # Response rows
    rows = response_rows(0x1040, 0)
    check(len(rows) == 2, "one granule gives two rows")
    check(rows[0] & MASK64 == beat_data(0x41, 0), "row 0 starts with beat 0")
    check(rows[0] >> 192 == beat_data(0x41, 3), "row 0 ends with beat 3")
    check(rows[1] & MASK64 == beat_data(0x41, 4), "row 1 starts with beat 4")
    check(len(response_rows(0, 3)) == 8, "four granules give eight rows")

    # Row map covers every bank row once
    check(row_location(0, 5) == (1, 1), "tag 0 row 5")
    check(row_location(3, 2) == (1, 6), "tag 3 row 2")
    check(row_location(127, 7) == (2, 255), "tag 127 row 7")
    places = {row_location(t, r) for t in range(128) for r in range(ROWS_PER_TAG)}
    check(len(places) == BANKS * 256, "row map is not one to one")

    # Column walk estimate
    check(first_beat_cycles() == 225, "first beat latency")
    check(tag_lifetime() == 251, "tag lifetime")
    check(tags_floor() == 118 and tags_floor(TO_RESPONSE_MAX) == 120, "TAGS floor")
    check(abs(bytes_per_cycle(96)[0] - 24.48) < 0.01, "throughput at 96 tags")
    check(bytes_per_cycle(120)[0] >= TARGET_BYTES, "throughput at 120 tags")
    check(bytes_per_cycle(128) == (32, "lanes"), "throughput at 128 tags")

    error_summary_selftest()

    # Bad inputs are refused
    for bad in (lambda: channel(1 << 48, 0, 0), lambda: channel(0, 8, 0),
                lambda: granules(0, 4), lambda: beat_data(0, 8),
                lambda: ErrorSummary().step([(4, "stray")]), lambda: ErrorSummary().step([(0, "late")])):
        try:
            bad()
        except ValueError:
            continue
        raise AssertionError("a bad input was accepted")


def error_summary_selftest():
    def set_summary(lane=0, kind="excess"):
        summary = ErrorSummary()
        summary.step([(lane, kind)])
        check(summary.error == 1, "error summary setup: an event leaves ERROR at 0")
        return summary

    clear = (STATUS_WORD, WORD_SIZE, 0x00000020)

    # a: every kind on every lane sets the bit, from a clear
    for lane in range(CHANNELS):
        for kind in ERROR_KINDS:
            summary = ErrorSummary()
            summary.step([(lane, kind)])
            field = ERROR_KINDS.index(kind)
            check(summary.error == 1 and summary.err_value(lane) == 1 << (8 * field),
                  f"error summary case a: {kind} on lane {lane} gives ERROR {summary.error}, "
                  f"ERR{lane} {summary.err_value(lane):#010x}")

    # b: the clearing write
    summary = set_summary()
    summary.step(write=clear)
    check(summary.error == 0, "error summary case b: a word write of 0x20 leaves ERROR at 1")
    summary = set_summary()
    summary.step(write=(STATUS_WORD + 2, WORD_SIZE, 0xFFFFFFFF))
    check(summary.error == 0, "error summary case b: a word write of all ones at byte offset 2 leaves ERROR at 1")

    # c: an event in the cycle of the clearing write keeps it, one a cycle
    # earlier is cleared
    summary = set_summary()
    summary.step([(2, "excess")], write=clear)
    check(summary.error == 1, "error summary case c: a clear in the cycle of an event leaves ERROR at 0")
    summary = ErrorSummary()
    summary.step([(2, "excess")], write=clear)
    check(summary.error == 1, "error summary case c: a clear in the cycle of the first event leaves ERROR at 0")
    summary = ErrorSummary()
    summary.step([(2, "excess")])
    summary.step(write=clear)
    check(summary.error == 0, "error summary case c: an event the cycle before the clear survives it")

    # d: word writes with bit 5 at 0
    for data in (0x00000000, 0xFFFFFFDF, 0x0000001F):
        summary = set_summary()
        summary.step(write=(STATUS_WORD, WORD_SIZE, data))
        check(summary.error == 1, f"error summary case d: a word write of {data:#010x} clears ERROR")

    # e: writes other than words
    for size in (0, 1, 3):
        summary = set_summary()
        summary.step(write=(STATUS_WORD, size, 0xFFFFFFFF))
        check(summary.error == 1, f"error summary case e: a write of hsize {size} clears ERROR")

    # f: a write to ERRn clears that lane's counts only
    summary = ErrorSummary()
    for lane in range(CHANNELS):
        summary.step([(lane, "stray")])
    summary.step(write=(ERR_WORD + 4, WORD_SIZE, 0xFFFFFFFF))
    check(summary.error == 1, "error summary case f: a write to ERR1 clears ERROR")
    check([summary.err_value(lane) for lane in range(CHANNELS)] == [1, 0, 1, 1],
          "error summary case f: a write to ERR1 does not clear ERR1 alone")
    summary.step([(1, "order")], write=(ERR_WORD + 4, WORD_SIZE, 0))
    check(summary.err_value(1) == 1 << 8, "error summary case f: an event in the cycle of an ERR1 clear is lost")

    # g: an event on a field at 255
    summary = ErrorSummary()
    for _ in range(FIELD_MAX + 5):
        summary.step([(3, "overflow")])
    check(summary.counts[3][2] == FIELD_MAX, "error summary case g: OVERFLOW does not saturate at 255")
    summary.step(write=clear)
    check(summary.error == 0, "error summary case g: the clear leaves ERROR at 1")
    summary.step([(3, "overflow")])
    check(summary.error == 1 and summary.counts[3][2] == FIELD_MAX,
          "error summary case g: an event on a saturated field leaves ERROR at 0")

    # h: the core reset clears it. An AHB reset is no step of the core, and a
    # clearing write that it cuts is either performed or not.
    summary = set_summary(1, "stray")
    summary.step(core_reset=True)
    check(summary.error == 0 and summary.err_value(1) == 0, "error summary case h: the core reset leaves ERROR at 1")
    check(status_value(0, 0, 1, 1, 0, summary.error) == STATUS_RESET,
          f"error summary case h: STATUS reads {status_value(0, 0, 1, 1, 0, summary.error):#010x} after a core reset")
    outcomes = set()
    for performed in (False, True):
        summary = set_summary(0, "order")
        summary.step(write=clear if performed else None)
        check(summary.err_value(0) == 1 << 8, "error summary case h: a cut clearing write changes ERR0")
        outcomes.add(summary.error)
    check(outcomes == {0, 1}, f"error summary case h: a cut clearing write gives ERROR {sorted(outcomes)}")

    # i: bits 4:0 come from the port state alone
    for error in (0, 1):
        check(status_value(1, 1, 1, 1, 1, error) & 0x1F == 0x1F and status_value(1, 0, 1, 1, 0, error) >> 5 == error,
              "error summary case i: STATUS bits 4:0 depend on ERROR")

    # The table that the bench holds its own rule against: without a core
    # reset, 28 rows with an event and the 11 rows with ERROR at 1 and no
    # clearing write end at 1
    rows = error_table()
    check(len(rows) == 112, f"error summary table of {len(rows)} rows")
    check(sum(row[-1] for row in rows) == 39, f"error summary table with {sum(row[-1] for row in rows)} rows at 1")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

USAGE = "usage: mpp_model.py selftest [--fault RULE] | vectors FOLDER | estimate"


def main(arguments):
    if len(arguments) == 3 and arguments[:2] == ["selftest", "--fault"] and arguments[2] in ERROR_RULES:
        globals()[arguments[2]] = False
        arguments = ["selftest"]
    if arguments == ["selftest"]:
        try:
            selftest()
        except AssertionError as failure:
            print(f"selftest FAILED: {failure}")
            return 1
        print("selftest passed")
        return 0
    if len(arguments) == 2 and arguments[0] == "vectors":
        write_vectors(arguments[1])
        return 0
    if arguments == ["estimate"]:
        print("\n".join(estimate_lines()))
        return 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
