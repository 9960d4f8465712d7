#!/usr/bin/env python3
# ---------------------------------------------------------------------
# gen_cases.py  Writes the lane and top test cases
# ---------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sce_model import (  # noqa: E402
    BANK_ROWS, CONTROL_ALIGN_ROWS, KIND_DESCRIPTORS, KIND_DESCRIPTORS_ERROR, KIND_FILL, KIND_NOTICE,
    LANES, PACKET_CONFIG, PACKET_DESCRIPTORS, PACKET_FILL, REGISTER_COLUMN_BASE, REGISTER_CONTROL,
    Lane, Top, beat_word, bytes_word, descriptor_word, expect_text, header_word)

ROOT = Path(__file__).resolve().parent.parent

OP_BEAT = 0
OP_CONFIG = 1
OP_WAIT_IDLE = 2
OP_WAIT = 3
OP_RESET = 4
OP_END = 7

# table sizes of the lane testbench
BENCH_MAX_OPS = 16384
BENCH_MAX_EXPECT = 262144
BENCH_MAX_ROWS = 32768
BENCH_MAX_COLUMNS = 8192


def check_limits(name, ops, expected, rows, columns):
    for what, count, limit in (("operations", ops, BENCH_MAX_OPS), ("expected lines", expected, BENCH_MAX_EXPECT),
                               ("rows", rows, BENCH_MAX_ROWS), ("columns", columns, BENCH_MAX_COLUMNS - 1)):
        if count >= limit:
            raise SystemExit(f"{name}: {count} {what}, the lane testbench holds {limit}")


# ---------------------------------------------------------------------
# Lane stimulus
# ---------------------------------------------------------------------

class LaneCase:
    """Dispatch list of one lane case, played on the model as it is built."""

    def __init__(self, banks, seed, aligned=False):
        self.model = Lane(banks, aligned)
        self.banks = banks
        self.row_bytes = 8 * banks
        self.size = self.model.size
        self.random = random.Random(seed)
        self.lines = []
        self.idle = True

    # raw operations
    def line(self, op, data=0, row=0, kind=0, last=False):
        word = data | (row << 512) | (kind << 520) | (int(last) << 522) | (op << 524)
        self.lines.append(f"{word:0132x}")

    def beat(self, kind, row, data, last):
        self.model.beat(kind, row, data, last)
        self.line(OP_BEAT, data, row, kind, last)
        self.idle = False

    def config(self, address, data, wait=True):
        if wait and not self.idle:
            self.wait_idle()
        self.model.config(address, data)
        self.line(OP_CONFIG, (address << 32) | (data << 64))

    def wait_idle(self):
        self.line(OP_WAIT_IDLE)
        self.idle = True

    def wait(self, cycles):
        if cycles > 0:
            self.line(OP_WAIT, cycles)

    def reset(self, cycles):
        """The core reset held for the given cycles, in a prelude only. The
        model starts again from reset values, and the buffer keeps its bytes."""
        buffer = self.model.buffer
        self.model = Lane(self.banks, self.model.aligned)
        self.model.buffer = buffer
        self.line(OP_RESET, cycles)
        self.idle = False

    def notice(self, garbage=False):
        data = self.random.getrandbits(512) if garbage else 0
        row = self.random.getrandbits(8) if garbage else 0
        self.beat(KIND_NOTICE, row, data, garbage or self.random.random() < 0.5)

    # fills
    def fill(self, row):
        self.beat(KIND_FILL, row, bytes_word(self.random.randbytes(64)), True)

    def fill_rows(self, first, count, pace=0.0):
        for row in range(first, first + count):
            self.beat(KIND_FILL, row, bytes_word(self.random.randbytes(64)), row == first + count - 1)
            if pace and self.random.random() < pace:
                self.wait(self.random.randint(1, 4))

    # descriptors
    def column(self, rows, error=False, pace=0.0, empty_close=False, garbage=True, ragged=False):
        """Rows are lists of (address, length) spans, four rows a beat unless ragged."""
        beats = []
        position = 0
        while position < len(rows):
            size = self.random.randint(1, 4) if ragged else 4
            beats.append(rows[position:position + size])
            position += size
        if empty_close or not beats:
            beats.append([])
        for index, chunk in enumerate(beats):
            last = index == len(beats) - 1
            descriptors = [descriptor_word(spans) for spans in chunk]
            if garbage:
                descriptors += [self.random.getrandbits(128) for _ in range(4 - len(chunk))]
            kind = KIND_DESCRIPTORS_ERROR if error and last else KIND_DESCRIPTORS
            self.beat(kind, (1 << len(chunk)) - 1, beat_word(descriptors), last)
            if last:
                break
            if pace and self.random.random() < pace:
                self.wait(self.random.randint(1, 6))

    def rows_beat(self, rows, kind=KIND_DESCRIPTORS, last=False):
        descriptors = [descriptor_word(spans) for spans in rows]
        self.beat(kind, (1 << len(rows)) - 1, beat_word(descriptors), last)

    # span helpers
    def random_span(self, length, limit=None):
        address = self.random.randrange(0, (limit or self.size) - length + 1)
        return (address, length)

    def random_row(self, low, high):
        """One to four spans, at times spread over the four slots with unused ones between."""
        count = self.random.randint(1, 4)
        row = []
        for _ in range(count):
            row.append(self.random_span(self.random.randint(low, high)))
        slots = [(0, 0)] * 4
        positions = sorted(self.random.sample(range(4), count))
        for position, span in zip(positions, row):
            slots[position] = span
        return slots if self.random.random() < 0.3 else row

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.line(OP_END)
        expected = self.model.expected()
        rows = sum(len(column.lengths) for column in self.model.columns)
        check_limits(folder.name, len(self.lines), len(expected), rows, len(self.model.columns))
        (folder / "dispatch.hex").write_text("\n".join(self.lines) + "\n")
        (folder / "expect.hex").write_text(expect_text(expected))


# ---------------------------------------------------------------------
# Lane cases
# ---------------------------------------------------------------------

def linear_rows(case, count, lengths, start):
    """Rows that read the buffer in one sweep, in 8-byte pieces, never across its end."""
    rows = []
    address = start
    for _ in range(count):
        length = case.random.choice(lengths)
        pieces = min(case.random.randint(1, 4), length // 8)
        cuts = sorted(case.random.sample(range(1, length // 8), pieces - 1)) if pieces > 1 else []
        bounds = [0] + [cut * 8 for cut in cuts] + [length]
        row = []
        for low, high in zip(bounds, bounds[1:]):
            size = high - low
            if address + size > case.size:
                address = 0
            row.append((address, size))
            address += size
        rows.append(row)
    return rows, address


# Columns of 40 one-span rows (length, first address, stride) in which
# the last window of a row and the first window of the next never fit in
# 16 bytes together. The aligned revision adds 61-byte rows, 64 bytes
# with the pad.
UNEVEN_ROWS = [(64, 3, 77), (32, 5, 45), (16, 3, 29), (48, 7, 61)]
ALIGNED_UNEVEN_ROWS = UNEVEN_ROWS + [(61, 3, 77)]

# Columns of 40 rows in which every span starts an 8-byte word of its own
# and the next span lies in the next word, so no word is read twice and
# no two reads of a cycle meet on a bank. One-span rows of 4 to 8 bytes
# need the offsets path to take a pair in every cycle, and rows of
# several short spans need more than two spans a cycle. Each entry is
# the list of (offset, length) of a row's spans and the row's stride.
# The one-span rows run from 8 bytes down to 4, so that the 4-byte rows,
# which need the offsets path's full rate, follow rows that do not hold
# the offsets path behind a long column end.
SHORT_SPAN_ROWS = [([(0, length)], 8) for length in range(8, 3, -1)] + [
    ([(0, 20), (24, 4)], 32),
    ([(0, 9), (16, 9)], 32),
    ([(0, 4), (8, 4)], 16),
    ([(8 * span, 4) for span in range(4)], 32),
    ([(0, 5), (8, 1), (16, 7)], 24),
]


def lane_workload(case, uneven_rows=UNEVEN_ROWS, walk_rows=True):
    case.fill_rows(0, BANK_ROWS)

    # columns from idle for the first-byte figure
    address = 0
    for _ in range(6):
        case.wait_idle()
        case.wait(case.random.randint(4, 20))
        rows, address = linear_rows(case, case.random.randint(1, 8), [16, 32], address)
        case.column(rows, garbage=False)

    # sustained sweep, cut by the columns of uneven rows and of short
    # spans, by short columns of aligned 16-byte rows and by columns of
    # 64-byte rows 5 bytes past an 8-byte boundary. The testbench's 4,096-cycle window opens at the
    # 600th word, so the sweep ahead of the cuts is kept just long enough
    # to reach it, and the uneven rows come first. The last columns at
    # 5 + 72k fall past the window's end.
    case.config(REGISTER_COLUMN_BASE, 0x00100000)
    rows, address = linear_rows(case, 210, [16, 32, 48, 64], address)
    case.column(rows, garbage=False)
    for _ in range(3):
        for length, first, stride in uneven_rows:
            case.column([[(first + stride * row, length)] for row in range(40)], garbage=False)
    for spans, stride in SHORT_SPAN_ROWS:
        case.column([[(stride * row + offset, length) for offset, length in spans] for row in range(40)],
                    garbage=False)
    for count in [40] * 20 + [24] * 20:
        case.column([[(16 * row, 16)] for row in range(count)], garbage=False)
    for _ in range(60):
        case.column([[(5 + 72 * row, 64)] for row in range(8)], garbage=False)
    rows, address = linear_rows(case, 1900, [16, 32, 48, 64], address)
    case.column(rows, garbage=False)
    rows, address = linear_rows(case, 60, [16, 32], address)
    case.column(rows, garbage=False)

    # rows of two 1-byte spans
    # Each span sits alone in a word of the bank after the previous span's,
    # so the span walk sets the pace at two spans a cycle and a beat of
    # eight spans takes four cycles. A cycle lost between beats leaves the
    # packer without bytes, which shows as a short data word before the
    # column's last.
    if walk_rows:
        rows = [[(8 * (2 * row + span) + case.random.randrange(8), 1) for span in range(2)] for row in range(128)]
        case.column(rows, garbage=False)


def lane_conflicts(case):
    case.fill_rows(0, BANK_ROWS)
    stride = case.row_bytes

    for _ in range(40):
        rows = []
        for _ in range(case.random.randint(1, 12)):
            style = case.random.randrange(4)
            bank_offset = case.random.randrange(case.banks) * 8
            if style == 0:
                # every span of the row on one bank
                spans = []
                for _ in range(case.random.randint(2, 4)):
                    row = case.random.randrange(BANK_ROWS)
                    spans.append((row * stride + bank_offset + case.random.randrange(4), case.random.randint(1, 4)))
                rows.append(spans)
            elif style == 1:
                # long unaligned span whose words wrap round the banks
                rows.append([case.random_span(case.random.randint(stride, 3 * stride))])
            elif style == 2:
                # the same bank row read twice
                span = case.random_span(case.random.randint(8, 40))
                rows.append([span, span])
            else:
                rows.append(case.random_row(1, 24))
        case.column(rows)
        if case.random.random() < 0.3:
            case.wait(case.random.randint(1, 30))


def lane_backpressure(case):
    case.fill_rows(0, BANK_ROWS, pace=0.05)
    for index in range(30):
        rows = [case.random_row(0, case.random.choice([8, 40, 200])) for _ in range(case.random.randint(0, 14))]
        case.column(rows, pace=0.3, empty_close=case.random.random() < 0.1, ragged=index % 3 == 0)
        if index % 7 == 6:
            case.config(REGISTER_COLUMN_BASE, case.random.getrandbits(32))


def short_row_beat(case, count):
    """Short rows whose spans each sit inside one word of a distinct bank, so no read conflicts."""
    banks = case.random.sample(range(case.banks), case.banks)
    rows = []
    for _ in range(count):
        spans = []
        for _ in range(case.random.choice([0, 1, 1, 1, 2])):
            if not banks:
                break
            bank = banks.pop()
            length = case.random.randint(1, 7)
            row = case.random.randrange(BANK_ROWS)
            offset = case.random.randint(0, 8 - length)
            spans.append((row * case.row_bytes + bank * 8 + offset, length))
        rows.append(spans)
    return rows


def tiny_span_beat(case):
    """Four rows of four 1- to 3-byte spans, each inside one word, on banks
    taken in turn from a shuffled order."""
    banks = case.random.sample(range(case.banks), case.banks)
    rows = []
    for row_index in range(4):
        spans = []
        for span_index in range(4):
            bank = banks[(4 * row_index + span_index) % case.banks]
            length = case.random.randint(1, 3)
            row = case.random.randrange(BANK_ROWS)
            offset = case.random.randint(0, 8 - length)
            spans.append((row * case.row_bytes + bank * 8 + offset, length))
        rows.append(spans)
    return rows


def lane_short_rows(case):
    case.fill_rows(0, BANK_ROWS)
    for _ in range(80):
        case.wait_idle()
        case.wait(case.random.randint(0, 20))
        beats = case.random.randint(1, 3)
        for index in range(beats):
            last = index == beats - 1
            case.rows_beat(short_row_beat(case, case.random.randint(1, 4) if last else 4), last=last)
            if not last:
                case.wait(case.random.randint(8, 60))

    # full beats of tiny spans, the worst packing for the last row
    for _ in range(24):
        case.wait_idle()
        case.wait(case.random.randint(4, 20))
        beats = case.random.randint(1, 2)
        for index in range(beats):
            last = index == beats - 1
            case.rows_beat(tiny_span_beat(case), last=last)
            if not last:
                case.wait(case.random.randint(8, 60))


def lane_config(case):
    case.fill_rows(0, 64)
    limit = 64 * case.row_bytes

    def small():
        return [[case.random_span(case.random.randint(1, 30), limit)] for _ in range(case.random.randint(1, 9))]

    # reset value, then a write right after each column
    case.column(small())
    for base in (0x00000040, 0xFFFFFFF0, 0x7FFFFFFF, 0x00000000, 0xA5A5A5A5):
        case.config(REGISTER_COLUMN_BASE, base)
        case.column(small())

    # writes that leave COLUMN_BASE alone
    for address in (0x8, 0x2, 0xF, 0x4, 0x9, 0x1):
        data = 0 if address == REGISTER_CONTROL else case.random.getrandbits(32) | 1
        case.config(address, data)
        case.column(small())

    # back-to-back writes, the later one wins
    case.config(REGISTER_COLUMN_BASE, 0x12345678)
    case.config(REGISTER_COLUMN_BASE, 0x00ABCDEF, wait=False)
    case.column(small())
    case.column([])

    # wrap of the offsets past 2^32
    case.config(REGISTER_COLUMN_BASE, 0xFFFFFF00)
    rows = [[case.random_span(100, limit)] for _ in range(6)]
    case.column(rows)

    # base set while a column is still draining on the egress side
    case.column([[(0, 64 * case.row_bytes // 2)]])
    case.config(REGISTER_COLUMN_BASE, 0x00000100)
    case.column(small())
    case.column(small())


def lane_reset(case, prelude):
    # base, pending notice and open column, all cut by the reset
    limit = 32 * prelude.row_bytes
    prelude.fill_rows(0, 32)
    prelude.config(REGISTER_COLUMN_BASE, 0x55AA55AA)
    prelude.column([[prelude.random_span(20, limit)]])
    prelude.notice()
    for _ in range(6):
        prelude.rows_beat([[prelude.random_span(prelude.random.randint(30, 120), limit)] for _ in range(4)])

    # case after the reset expects reset values
    limit = 16 * case.row_bytes
    case.fill_rows(0, 16)
    for _ in range(6):
        count = case.random.randint(1, 7)
        case.column([[case.random_span(case.random.randint(1, 40), limit)] for _ in range(count)])
    case.config(REGISTER_COLUMN_BASE, 0x00000010)
    case.column([[case.random_span(33, limit)]])


def lane_errors(case):
    case.fill_rows(0, BANK_ROWS)

    def plain(count):
        return [case.random_row(1, 20) for _ in range(count)]

    # kind 2 on the last beat
    case.column(plain(5), error=True)
    case.column(plain(2))

    # notice while idle
    case.wait_idle()
    case.notice()
    case.column(plain(6))
    case.column(plain(2))

    # notice inside a column, between its beats
    case.wait_idle()
    case.rows_beat(plain(4))
    case.notice(garbage=True)
    case.rows_beat(plain(4), last=True)

    # column left open while the lane drains
    case.wait_idle()
    case.rows_beat(plain(3))
    case.wait(60)
    case.rows_beat(plain(2), last=True)
    case.rows_beat(plain(4))
    case.wait(60)
    case.notice()
    case.wait(20)
    case.rows_beat([], last=True)

    # notice right behind the last beat of a column goes to the next column
    case.column(plain(4))
    case.notice()
    case.column(plain(1))
    case.column(plain(1))

    # two notices, one column ends with error
    case.notice()
    case.notice(garbage=True)
    case.column(plain(3))
    case.column(plain(3))

    # notice, then an empty column
    case.notice()
    case.column([])
    case.column([])
    case.column([], error=True)
    case.column(plain(4), empty_close=True)
    case.column(plain(4), empty_close=True, error=True)

    # spans at and past the end of the buffer
    size = case.size
    edges = [
        [(size - 5, 5)],
        [(size - 5, 6)],
        [(size - 64, 64), (0, 3)],
        [(size, 1)],
        [(0xFFFF, 0xFFFF), (10, 4)],
        [(0xFFFF, 0), (20, 2)],
        [(0, size)],
    ]
    for spans in edges:
        case.column([case.random_row(1, 10), spans, case.random_row(1, 10)])

    # outside span in an early beat, closing beat clean
    rows = plain(9)
    rows[1] = [(size - 2, 40)]
    case.column(rows)
    case.column(plain(2))

    # outside span and notice together
    case.notice()
    case.column([[(size + 100, 8)]])
    case.column(plain(2))


def lane_odd_lengths(case):
    case.fill_rows(0, BANK_ROWS)
    for _ in range(24):
        rows = []
        for _ in range(case.random.randint(1, 14)):
            row = case.random_row(0, 23)
            if sum(length for _, length in row) % 4 == 0:
                row.append(case.random_span(case.random.choice([1, 2, 3, 5, 7])))
                row = row[-4:]
            rows.append(row)
        if case.random.random() < 0.2:
            rows.append([case.random_span(case.random.randint(300, 700)) for _ in range(2)])
        case.column(rows, pace=0.2)
    case.column([[(0, case.size)] * 4])


def lane_fill_order(case):
    case.fill_rows(0, BANK_ROWS)
    stride = case.row_bytes
    for _ in range(12):
        first = case.random.randrange(0, BANK_ROWS - 8)

        def region(length):
            return (first * stride + case.random.randrange(0, 8 * stride - length), length)

        # fill behind queued reads, then reads behind the fill
        rows = [[region(case.random.randint(20, 120)) for _ in range(case.random.randint(1, 3))] for _ in range(8)]
        case.column(rows)
        for row in range(first, first + 8):
            case.fill(row)
        rows = [[region(case.random.randint(8, 120))] for _ in range(8)]
        case.column(rows)

        # fill between two beats of one column
        case.rows_beat([[region(case.random.randint(4, 64))] for _ in range(4)])
        case.fill(first + case.random.randrange(8))
        case.rows_beat([[region(case.random.randint(4, 64))] for _ in range(4)], last=True)

        # single bank row rewritten under a long read
        case.column([[(first * stride, 8 * stride)]])
        case.fill(first + 3)
        case.column([[(first * stride, 8 * stride)]])

        if case.random.random() < 0.4:
            case.wait(case.random.randint(1, 40))


def lane_random(case):
    case.fill_rows(0, BANK_ROWS, pace=0.1)
    for _ in range(90):
        choice = case.random.random()
        if choice < 0.55:
            rows = [case.random_row(0, case.random.choice([6, 20, 64])) for _ in range(case.random.randint(0, 10))]
            if case.random.random() < 0.05:
                rows.insert(0, [(case.random.randrange(case.size), 0xFFFF)])
            case.column(rows, pace=0.3, error=case.random.random() < 0.1,
                        empty_close=case.random.random() < 0.1, ragged=case.random.random() < 0.3)
        elif choice < 0.75:
            first = case.random.randrange(BANK_ROWS - 4)
            for row in range(first, first + case.random.randint(1, 4)):
                case.fill(row)
        elif choice < 0.85:
            case.config(REGISTER_COLUMN_BASE, case.random.getrandbits(32))
        elif choice < 0.92:
            case.notice(garbage=case.random.random() < 0.5)
        else:
            case.wait(case.random.randint(1, 50))


def lane_joins(case):
    """Long spans whose first window shares a cycle with a short span ahead."""
    case.fill_rows(0, BANK_ROWS)
    stride = case.row_bytes

    def word_address(row, bank, offset):
        return row * stride + bank * 8 + offset

    # Row 1 sits on the short span's bank, so the short span starts afresh
    # and the long span behind it joins it with a window count over 512.
    rows = []
    for _ in range(8):
        low = case.random.randint(3, 7)
        short_bank = case.random.randrange(case.banks)
        lead_bank = (short_bank + case.random.randint(1, case.banks - 2)) % case.banks
        short_length = case.random.randint(1, low)
        length = case.random.randint(0x2080, min(0x3000, case.size - 4 * stride))
        clash_length = case.random.randint(1, 8)
        clash = (word_address(case.random.randrange(BANK_ROWS), short_bank, 8 - clash_length), clash_length)
        short = (word_address(case.random.randrange(BANK_ROWS), short_bank, 8 - short_length), short_length)
        long = (word_address(case.random.randrange((case.size - length) // stride - 1), lead_bank, low), length)
        rows += [case.random_row(1, 12), [clash], [short, long], case.random_row(1, 12)]
    case.column(rows)

    # the same pairs, one a column
    for index in range(0, len(rows), 4):
        case.column([rows[index + 2]])


LANE_CASES = {
    "workload": lane_workload,
    "conflicts": lane_conflicts,
    "backpressure": lane_backpressure,
    "short_rows": lane_short_rows,
    "config": lane_config,
    "errors": lane_errors,
    "odd_lengths": lane_odd_lengths,
    "fill_order": lane_fill_order,
    "random": lane_random,
    "joins": lane_joins,
}


def write_lane_cases(out, banks):
    for number, (name, build) in enumerate(LANE_CASES.items()):
        case = LaneCase(banks, seed=1000 + number)
        build(case)
        case.write(out / f"lane_{name}")

    case = LaneCase(banks, seed=2000)
    prelude = LaneCase(banks, seed=2001)
    lane_reset(case, prelude)
    case.write(out / "lane_reset")
    prelude.line(OP_END)
    (out / "lane_reset" / "prelude.hex").write_text("\n".join(prelude.lines) + "\n")


# ---------------------------------------------------------------------
# Top stimulus
# ---------------------------------------------------------------------

class TopCase:
    """Ingress list of one top case, played on the model as it is built."""

    def __init__(self, seed, aligned=False):
        self.model = Top(aligned=aligned)
        self.random = random.Random(seed)
        self.beats = []
        self.size = self.model.lanes[0].size
        self.row_bytes = self.model.lanes[0].row_bytes

    def packet(self, header, payload):
        beats = [header] + list(payload)
        pairs = [(data, index == len(beats) - 1) for index, data in enumerate(beats)]
        self.model.ingress(pairs)
        self.beats += pairs

    def raw(self, beats):
        """Beats as given, tlast where the list says. Used for malformed packets."""
        self.model.ingress(beats)
        self.beats += beats

    def fill(self, lane, row, count):
        payload = [self.random.getrandbits(512) for _ in range(count)]
        self.packet(header_word(PACKET_FILL, lane, row=row, count=count), payload)

    def config(self, lane, address, data):
        self.packet(header_word(PACKET_CONFIG, lane, address=address, data=data), [])

    def descriptors(self, lane, rows, count=None):
        count = len(rows) if count is None else count
        payload = []
        for index in range(0, len(rows), 4):
            chunk = [descriptor_word(spans) for spans in rows[index:index + 4]]
            chunk += [self.random.getrandbits(128) for _ in range(4 - len(chunk))]
            payload.append(beat_word(chunk))
        return header_word(PACKET_DESCRIPTORS, lane, count=count), payload

    def column(self, lane, rows):
        header, payload = self.descriptors(lane, rows)
        self.packet(header, payload)

    def random_row(self, low, high):
        row = []
        for _ in range(self.random.randint(1, 4)):
            length = self.random.randint(low, high)
            row.append((self.random.randrange(0, self.size - length + 1), length))
        return row

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{(int(last) << 512) | data:0130x}" for data, last in self.beats]
        lines.append(f"{1 << 516:0130x}")
        (folder / "ingress.hex").write_text("\n".join(lines) + "\n")
        for index, lane in enumerate(self.model.lanes):
            (folder / f"expect_lane{index}.hex").write_text(expect_text(lane.expected()))


# ---------------------------------------------------------------------
# Top cases
# ---------------------------------------------------------------------

def top_workload(case):
    for lane in range(LANES):
        case.fill(lane, 0, BANK_ROWS)

    # columns of 16 rows of 64 to 128 bytes, round robin, each lane sweeping its buffer
    addresses = [0] * LANES
    for _ in range(40):
        for lane in range(LANES):
            rows = []
            for _ in range(16):
                length = case.random.choice([64, 96, 128])
                if addresses[lane] + length > case.size:
                    addresses[lane] = 0
                pieces = case.random.choice([1, 2, 4])
                size = length // pieces
                rows.append([(addresses[lane] + piece * size, size) for piece in range(pieces)])
                addresses[lane] += length
            case.column(lane, rows)


def top_mixed(case):
    for lane in range(LANES):
        case.fill(lane, 0, 64)
    limit = 64 * case.row_bytes
    for _ in range(120):
        lane = case.random.randrange(LANES)
        choice = case.random.random()
        if choice < 0.6:
            rows = []
            for _ in range(case.random.randint(0, 12)):
                length = case.random.randint(0, 50)
                rows.append([(case.random.randrange(0, limit - length + 1), length)])
            case.column(lane, rows)
        elif choice < 0.8:
            first = case.random.randrange(0, 60)
            case.fill(lane, first, case.random.randint(1, 4))
        else:
            case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))


def top_malformed(case):
    for lane in range(LANES):
        case.fill(lane, 0, 32)
    limit = 32 * case.row_bytes

    def rows(count):
        return [[(case.random.randrange(0, limit - 16), case.random.randint(1, 16))] for _ in range(count)]

    def noise():
        return case.random.getrandbits(512)

    for lane in range(LANES):
        # descriptors with tlast before count rows, header alone, and one beat of three
        header, payload = case.descriptors(lane, rows(8), count=12)
        case.raw([(header, False)] + [(data, index == len(payload) - 1) for index, data in enumerate(payload)])
        case.column(lane, rows(2))
        header, _ = case.descriptors(lane, [], count=5)
        case.raw([(header, True)])

        # descriptors with beats past count rows, also for count 0
        header, payload = case.descriptors(lane, rows(6))
        case.raw([(header, False)] + [(data, False) for data in payload] + [(noise(), False), (noise(), True)])
        header, _ = case.descriptors(lane, [], count=0)
        case.raw([(header, False), (noise(), True)])
        case.column(lane, rows(3))

        # short and long fills
        fill = header_word(PACKET_FILL, lane, row=40, count=4)
        case.raw([(fill, False), (noise(), False), (noise(), True)])
        fill = header_word(PACKET_FILL, lane, row=44, count=2)
        case.raw([(fill, False), (noise(), False), (noise(), False), (noise(), True)])
        case.raw([(header_word(PACKET_FILL, lane, row=48, count=3), True)])
        case.column(lane, [[(40 * case.row_bytes, 64)], [(44 * case.row_bytes + 3, 100)]])

        # fills rejected at the header
        case.raw([(header_word(PACKET_FILL, lane, row=10, count=0), True)])
        case.raw([(header_word(PACKET_FILL, lane, row=250, count=10), False), (noise(), False), (noise(), True)])
        case.raw([(header_word(PACKET_FILL, lane, row=255, count=1), False), (noise(), True)])
        case.column(lane, [[(255 * case.row_bytes, 64)]])
        case.column(lane, rows(1))

        # configuration with payload, reserved kind
        config = header_word(PACKET_CONFIG, lane, address=REGISTER_COLUMN_BASE, data=0x1000 * (lane + 1))
        case.raw([(config, False), (noise(), True)])
        case.column(lane, rows(2))
        case.raw([(header_word(3, lane) | (noise() & ~0xF3), False), (noise(), True)])
        case.column(lane, rows(2))

        # spans outside the buffer
        case.column(lane, [[(case.size - 4, 8)], [(0, 4)]])

    # reserved kind in a header alone
    for lane in range(LANES):
        case.raw([(header_word(3, lane) | (noise() & ~0xF3), True)])
        case.column(lane, rows(2))


def top_config(case):
    for lane in range(LANES):
        case.fill(lane, 0, 16)
    limit = 16 * case.row_bytes
    for round_number in range(6):
        for lane in range(LANES):
            rows = [[(case.random.randrange(0, limit - 40), case.random.randint(1, 40))] for _ in range(case.random.randint(4, 40))]
            case.column(lane, rows)
            case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
            if round_number % 2:
                case.config(lane, REGISTER_CONTROL, 0)
                case.config(lane, 0x8, case.random.getrandbits(32))


def top_reset(case):
    for lane in range(LANES):
        case.fill(lane, 0, 8)
    limit = 8 * case.row_bytes
    for _ in range(3):
        for lane in range(LANES):
            rows = [[(case.random.randrange(0, limit - 30), case.random.randint(1, 30))] for _ in range(case.random.randint(1, 9))]
            case.column(lane, rows)


TOP_CASES = {
    "workload": top_workload,
    "mixed": top_mixed,
    "malformed": top_malformed,
    "config": top_config,
    "reset": top_reset,
}


# ---------------------------------------------------------------------
# Top testbench cases
# ---------------------------------------------------------------------

def random_row(case, limit):
    spans = []
    for _ in range(case.random.randint(1, 2)):
        length = case.random.randint(8, 40)
        spans.append((case.random.randrange(0, limit - length + 1), length))
    return spans


def reset_columns(case, row):
    # Four rounds of 28-row columns on every lane, COLUMN_BASE written
    # after the first; row(index, limit) gives each row's spans
    for lane in range(LANES):
        case.fill(lane, 0, 8)
    limit = 8 * case.row_bytes
    for round_number in range(4):
        if round_number == 1:
            for lane in range(LANES):
                case.config(lane, REGISTER_COLUMN_BASE, 0x100 * (lane + 1))
        for lane in range(LANES):
            case.column(lane, [row(index, limit) for index in range(28)])


def top_cases():
    """Cases that only the top testbench runs use, keyed by folder suffix."""

    def sustained(case):
        # Long conflict-free columns on every lane, round robin, with twelve
        # rounds of 64-byte rows at 3 + 77k halfway. Those columns keep
        # the case's 16 rows, because in columns of 40 rows two lanes fell
        # below one word a cycle even with rows at 5 + 72k, which a lane
        # alone sends at full rate.
        for lane in range(LANES):
            case.fill(lane, 0, 64)
        limit = 64 * case.row_bytes
        addresses = [0] * LANES
        for round_number in range(46):
            if round_number == 23:
                for _ in range(12):
                    for lane in range(LANES):
                        case.column(lane, [[(3 + 77 * row, 64)] for row in range(16)])
            for lane in range(LANES):
                rows = []
                for _ in range(16):
                    length = case.random.choice([64, 96, 128])
                    if addresses[lane] + length > limit:
                        addresses[lane] = 0
                    pieces = case.random.choice([1, 2, 4])
                    size = length // pieces
                    rows.append([(addresses[lane] + piece * size, size) for piece in range(pieces)])
                    addresses[lane] += length
                case.column(lane, rows)

    def config_after_last(case):
        # a long column, COLUMN_BASE right behind it, then a short column
        for lane in range(LANES):
            case.fill(lane, 0, 16)
        limit = 16 * case.row_bytes

        def rows(low, high):
            count = case.random.randint(low, high)
            return [[(case.random.randrange(0, limit - 48), case.random.randint(1, 48))] for _ in range(count)]

        for round_number in range(3):
            for lane in range(LANES):
                case.column(lane, rows(40, 64))
                case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
                case.column(lane, rows(0, 0) if (lane + round_number) % 4 == 0 else rows(1, 12))

    def reset_traffic(case):
        # columns of 28 rows, COLUMN_BASE written after the first round
        reset_columns(case, lambda index, limit: random_row(case, limit))

    def short_span_rows(case):
        # The lane workload's columns of short spans on every lane, each
        # lane's rows 8 bytes further on, in the buffer's lower and upper
        # half, then rows of one to four spans of 1 to 20 bytes, each
        # starting in the word after the previous span's end or up to two
        # words further, so that the walk takes up to four spans a cycle
        # and the scheduler joins up to three heads across all banks.
        upper = case.size // 2
        for lane in range(LANES):
            case.fill(lane, 0, 32)
            case.fill(lane, upper // case.row_bytes, 32)
        limit = 32 * case.row_bytes
        for base in (0, upper):
            for spans, stride in SHORT_SPAN_ROWS:
                for lane in range(LANES):
                    case.column(lane, [[(base + 8 * lane + stride * row + offset, length)
                                        for offset, length in spans] for row in range(20)])
        for _ in range(6):
            for lane in range(LANES):
                rows = []
                for _ in range(case.random.randint(8, 32)):
                    address = case.random.choice((0, upper)) + case.random.randrange(0, limit - 256)
                    spans = []
                    for _ in range(case.random.randint(1, 4)):
                        length = case.random.randint(1, 20)
                        spans.append((address, length))
                        end = address + length
                        address = 8 * ((end + 7) // 8 + case.random.randint(0, 2)) + case.random.randrange(8)
                    rows.append(spans)
                case.column(lane, rows)

    def unaligned_rows(case):
        # Spans of a row start within 8 bytes of one bank word, 0 to 3 bank rows
        # apart, so they meet on one bank. Row lengths are never a multiple of 4,
        # and COLUMN_BASE sits just below 2^32 so that offsets wrap. The short
        # span rows follow.
        for lane in range(LANES):
            case.fill(lane, 0, 32)
        limit = 32 * case.row_bytes
        stride = case.row_bytes
        for lane in range(LANES):
            case.config(lane, REGISTER_COLUMN_BASE, 0xFFFFFFFF - case.random.randrange(0, 600))
        for _ in range(3):
            for lane in range(LANES):
                rows = []
                for _ in range(case.random.randint(4, 24)):
                    first = case.random.randrange(0, limit - 5 * stride)
                    spans = []
                    for _ in range(case.random.randint(1, 4)):
                        address = first + case.random.randint(0, 3) * stride + case.random.randint(0, 7)
                        spans.append((address, case.random.randint(1, 21)))
                    if sum(length for _, length in spans) % 4 == 0:
                        spans[0] = (spans[0][0], spans[0][1] + 1)
                    rows.append(spans)
                case.column(lane, rows)
        short_span_rows(case)

    def dispatch_rate(case):
        # Packets of three descriptor beats, round robin, so that each lane
        # takes its beats back to back and the parser never waits
        for lane in range(LANES):
            case.fill(lane, 0, 8)
        limit = 8 * case.row_bytes
        for _ in range(100):
            for lane in range(LANES):
                rows = []
                for _ in range(12):
                    length = case.random.randint(0, 6)
                    rows.append([(case.random.randrange(0, limit - length + 1), length)])
                case.column(lane, rows)

    def config_wait(case):
        # Lane B takes a configuration write between one-row columns to
        # lanes R (8 bytes) and M (12 bytes). In the first of the two pairs
        # a fill to B moves just ahead of the write, and in the second the
        # fill goes to lane D. A long column on lane A moves a word in every
        # core cycle meanwhile, so egress beats count core cycles. A write
        # to A at the end waits for every lane to drain.
        for lane in range(LANES):
            case.fill(lane, 0, 48)
        for lane_b in range(LANES):
            lane_r, lane_m, lane_d, lane_a = ((lane_b + step) % LANES for step in (1, 2, 3, 4))
            case.column(lane_a, [[(256 * row, 256)] for row in range(12)])
            case.fill(lane_d, 0, 12)
            for fill_lane, filler_row in ((lane_b, 12), (lane_d, 13)):
                case.column(lane_r, [[(0, 8)]])
                case.fill(fill_lane, filler_row, 1)
                case.config(lane_b, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
                case.column(lane_m, [[(64, 12)]])
                case.fill(lane_d, 14, 20)
            case.config(lane_a, REGISTER_CONTROL, 0)

    return {
        "sustained": sustained,
        "config_after_last": config_after_last,
        "reset_traffic": reset_traffic,
        "unaligned_rows": unaligned_rows,
        "dispatch_rate": dispatch_rate,
        "config_wait": config_wait,
    }


TOP_CASES.update(top_cases())


def write_top_cases(out):
    for number, (name, build) in enumerate(TOP_CASES.items()):
        case = TopCase(seed=3000 + number)
        build(case)
        case.write(out / f"top_{name}")


# ---------------------------------------------------------------------
# Aligned-row revision
# ---------------------------------------------------------------------
# The testbenches of the aligned-row revision read these cases, which
# gen_cases.py --aligned writes outside the repository (build/aligned/cases
# by default) with the same folder names as the base cases. Each base case
# is played again with ALIGN_ROWS set before its first beat, a few are
# changed where the revision needs more (workload, reset, and the top's
# config_after_last and config), and the lane has one case of its own,
# lane_aligned.

ALIGN_WORD = CONTROL_ALIGN_ROWS


def lane_align(case, value=ALIGN_WORD, wait=True):
    """A CONTROL write while the lane is idle, as the top makes it."""
    if wait:
        case.wait_idle()
    case.config(REGISTER_CONTROL, value, wait=wait)


def aligned_lane_case(build):
    def played(case):
        lane_align(case)
        build(case)
    return played


def lane_aligned_workload(case):
    # The sustained workload with ALIGN_ROWS set, its uneven rows joined by
    # 61-byte rows that the pad brings to 64 bytes, then a sweep of rows
    # of every length modulo 4, checked but outside the measured window.
    lane_align(case)
    lane_workload(case, ALIGNED_UNEVEN_ROWS, walk_rows=False)
    rows = []
    address = 0
    for _ in range(400):
        spans = []
        for _ in range(case.random.randint(1, 4)):
            length = case.random.randint(1, 40)
            if address + length > case.size:
                address = 0
            spans.append((address, length))
            address += length
        rows.append(spans)
    case.column(rows, garbage=False)


RESET_WAITS = (4, 3, 3, 5)


def lane_aligned_reset(case, prelude):
    # The prelude runs with ALIGN_ROWS set and places its own resets. The
    # first cuts the base prelude's open column, the others each cut a
    # stream of spill rows started on an idle lane. Their waits put the
    # second and third resets on a cycle in which the scheduler holds a
    # pad piece, and the last on the issue of a piece that spills, whose
    # pad piece would otherwise follow the reset. The waits must be found
    # again after a change to the lane's timing or to these rows. After
    # the first two resets ALIGN_ROWS is written at the first idle cycle,
    # and after the others a beat is offered in the first cycle. The last
    # reset also clears a COLUMN_BASE write, a notice and the bit, so the
    # first columns after it are in the base format, then the bit is set
    # again.
    lane_align(prelude)
    lane_reset(case, prelude)
    limit = 32 * prelude.row_bytes
    prelude.wait(RESET_WAITS[0])
    prelude.reset(16)
    for number, cycles in enumerate(RESET_WAITS[1:], 1):
        if number == 3:
            prelude.fill(0)
            prelude.config(REGISTER_COLUMN_BASE, 0x55AA55AA)
            prelude.notice()
        lane_align(prelude)
        for _ in range(2):
            prelude.rows_beat([spill_row(prelude, limit) for _ in range(4)])
        prelude.wait(cycles)
        prelude.reset(16 + number)

    limit = 16 * case.row_bytes
    lane_align(case)
    for _ in range(6):
        count = case.random.randint(1, 7)
        case.column([[case.random_span(case.random.randint(1, 40), limit)] for _ in range(count)])


def split_row(case, total, spans):
    """A row of total bytes in the given number of spans, some of them empty."""
    cuts = sorted(case.random.randint(0, total) for _ in range(spans - 1))
    row = []
    for low, high in zip([0] + cuts, cuts + [total]):
        length = high - low
        row.append(case.random_span(length) if length else (case.random.randrange(case.size), 0))
    return row


# Spans placed by bank. The scheduler reads a span in pieces of 16 bytes
# from its first byte, so a span that starts afresh ends in a piece of
# its length modulo 16 (16 for a multiple of 16). Behind a lead span of
# 1 to 3 bytes in its own bank and row, which it cannot join, the span
# starts afresh at a phase of the lead's length. These are the lead
# lengths and last-piece lengths whose padded end passes 16 (a spill).
SPILL_ENDS = [(lead, end) for lead in range(1, 4) for end in range(14, 17)
              if end + (-(lead + end)) % 4 > 16]


def word_span(case, bank, low, length, limit=None):
    """A span of length bytes from byte low of a word in the given bank."""
    words = ((limit or case.size) - bank * 8 - low - length) // case.row_bytes + 1
    return (case.random.randrange(words) * case.row_bytes + bank * 8 + low, length)


def window_span(case, bank, low, windows, end, limit=None):
    """A span from byte low of a word whose last window, windows on from
    its first, ends at byte end of the window."""
    return word_span(case, bank, low, 16 * (windows - 1) + end + 1 - low, limit)


def spill_row(case, limit=None, bank=None):
    """A lead span, then a span of two pieces in the lead's bank whose
    last piece spills. The pad piece lies four banks on from the given
    bank."""
    lead, end = case.random.choice(SPILL_ENDS)
    bank = case.random.randrange(8) if bank is None else bank
    return [word_span(case, bank, case.random.randint(0, 8 - lead), lead, limit),
            word_span(case, bank, case.random.randrange(8), 16 + end, limit)]


def pad_rest(row):
    """Bytes of the pad piece that a spill row leaves."""
    lead, end = row[0][1], row[1][1] - 16
    return end + (-(lead + end)) % 4 - 16


def pad_join_bank(case, bank):
    """A bank two to five on from the pad piece of a spill row in the
    given bank, clear of the pad piece's words and of the banks' reach."""
    return (bank + 4 + case.random.randint(2, 5)) % 8


def short_span(case, apart_from, limit=None):
    """One to three bytes inside one word, in a bank three to five on from
    the given one, clear of both words of a window that starts there."""
    bank = (apart_from + case.random.randint(3, 5)) % 8
    return word_span(case, bank, case.random.randint(0, 5), case.random.randint(1, 3), limit)


def word_end_rows(case, count, limit=None):
    """Rows whose pads cross the end of an output word after a stall.

    A stall starts a new output word, while the row's phase runs on. Each
    first row holds a short span and a span of two or three windows in
    its bank, never joined. In rows of even index a stall between the two
    spans puts the last window's pad across the word's end, and in the
    others a stall ahead of the last window puts a spill's pad piece
    there. Each second row has 13 to 15 bytes in one window, padded to
    16, which a stall inside the row before leaves across the word's end.
    """
    rows = []
    for index in range(count):
        bank = case.random.randrange(8)
        windows = case.random.randint(2, 3)
        if index % 2 == 0:
            low = case.random.randint(3, 7)
            short, last = case.random.choice([(2, low - 1), (3, low - 1), (3, low - 2)])
        else:
            while True:
                short, low, last = case.random.randint(1, 3), case.random.randrange(8), case.random.randint(14, 15)
                if last + (low - short - last) % 4 > 16:
                    break
        lead = word_span(case, bank, case.random.randint(0, 8 - short), short, limit)
        rows.append([lead, window_span(case, bank, low, windows, last - 1, limit)])
        length = case.random.randint(13, 15)
        rows.append([word_span(case, case.random.randrange(8), case.random.randint(0, 16 - length), length, limit)])
    return rows


def join_rows(case, count, limit=None):
    """Pairs of rows whose first ends in a padded piece that the second
    row's first bytes, in other banks, could join in the base revision."""
    rows = []
    for index in range(count):
        bank = case.random.randrange(8)
        style = index % 5
        if style == 0:
            # joined behind the pad
            length = case.random.randint(5, 11)
            first = [word_span(case, bank, case.random.randint(0, 16 - length), length, limit)]
        elif style == 1:
            # 13 to 15 bytes padded to 16, so no join is tried
            length = case.random.randint(13, 15)
            first = [word_span(case, bank, case.random.randint(0, 16 - length), length, limit)]
        elif style in (2, 3):
            # spill, the next row joined behind the pad piece or refused
            first = spill_row(case, limit, bank)
        else:
            # padded piece, then the first bytes of a long span
            length = case.random.randint(3, 7)
            first = [word_span(case, bank, case.random.randint(0, 16 - length), length, limit)]

        if style == 2:
            second = word_span(case, pad_join_bank(case, bank), case.random.randint(0, 5), case.random.randint(1, 3), limit)
        elif style == 3:
            # The row fits the space behind the pad piece, and its own pad
            # takes it to 16 bytes, which does not.
            length = case.random.randint(13, 16 - pad_rest(first))
            second = word_span(case, pad_join_bank(case, bank), case.random.randint(0, 16 - length), length, limit)
        elif style == 4:
            second = word_span(case, (bank + 4) % 8, case.random.randint(0, 7), case.random.randint(20, 40), limit)
        else:
            second = short_span(case, bank, limit)
        rows += [first, [second]]
    return rows


def lane_aligned(case):
    case.fill_rows(0, BANK_ROWS)
    size = case.size

    def odd_rows(count):
        return [split_row(case, case.random.randint(1, 30), case.random.randint(1, 4)) for _ in range(count)]

    # reset value: the base format
    case.column(odd_rows(9))

    # ALIGN_ROWS with every reserved bit set as well
    lane_align(case, 0xFFFFFFFF)

    # every row length from 0 to 40 bytes in one to four spans, mixed
    rows = [split_row(case, total, spans) for total in range(41) for spans in range(1, 5)]
    case.random.shuffle(rows)
    for index in range(0, len(rows), 40):
        case.column(rows[index:index + 40], pace=0.2)

    # zero-length rows: no span, empty spans, between rows with bytes
    case.column([[], [(case.random.randrange(size), 0)] * 4, [case.random_span(3)], [], [], [case.random_span(5)], []])
    case.column([[]] * 4)
    case.column([])

    # a span's pad beyond its last piece, from every start in a word and
    # every last piece of 12 to 16 bytes, alone and behind a short span in
    # its bank, which it cannot join
    for pieces in (1, 2, 4):
        for low in range(8):
            for end in range(12, 17):
                bank = case.random.randrange(8)
                span = word_span(case, bank, low, 16 * (pieces - 1) + end)
                lead = word_span(case, bank, case.random.randint(0, 5), case.random.randint(1, 3))
                case.column([[span], [lead, span]] + odd_rows(2))

    # spans that end at the end of the buffer, the longest ones included
    edges = [
        [(1, size - 1)],
        [(5, size - 5)],
        [(0, size - 1)],
        [(size - 13, 13)],
        [(size - 3, 3)],
        [(0, 1), (size - 6, 6)],
        [(size - 7, 7), (0, 0), (size - 1, 1)],
    ]
    for spans in edges:
        case.column([case.random_row(1, 10), spans, case.random_row(1, 10)])

    # spans outside the buffer: the pad comes from the kept spans alone
    case.column([[(size - 2, 5), (0, 3)], odd_rows(1)[0], [(case.random_span(6)), (size, 2)]])
    case.column(odd_rows(3))

    # a kept span, a span outside the buffer and a kept span in the first
    # row of a column on an idle lane: the walk picks the first two as the
    # beat enters the empty queue, and the row's phase passes the outside
    # span on to the last span's pad
    for first in (6, 7):
        case.config(REGISTER_COLUMN_BASE, case.random.getrandbits(32))
        case.column([[case.random_span(first), (size, 2), case.random_span(3)], odd_rows(1)[0]])

    # the bit changed between columns as soon as the lane is idle, and
    # back to back with a COLUMN_BASE write
    for index in range(16):
        value = (index % 2) | (case.random.getrandbits(31) << 1 if index % 3 == 0 else 0)
        if index % 4 == 1:
            lane_align(case, value)
            case.config(REGISTER_COLUMN_BASE, case.random.getrandbits(32), wait=False)
        elif index % 4 == 3:
            case.config(REGISTER_COLUMN_BASE, case.random.getrandbits(32))
            lane_align(case, value, wait=False)
        else:
            lane_align(case, value)
        case.column(odd_rows(case.random.randint(1, 9)), ragged=index % 2 == 0)

    # pads across the end of an output word
    rows = word_end_rows(case, 96)
    for index in range(0, len(rows), 16):
        case.column(rows[index:index + 16])

    # the last row's pad at the column's end, in its last piece or, where
    # that piece spills, as a pad piece right before the column-end marker
    for index in range(18):
        case.column(odd_rows(index % 4) + ([spill_row(case)] if index % 3 else odd_rows(1)))

    # a row's end inside a chunk that the next row's first bytes could join
    rows = join_rows(case, 80)
    for index in range(0, len(rows), 16):
        case.column(rows[index:index + 16])

    # the bit changed at the first idle cycle, either way. A column with
    # the bit set ends in a pad piece, and every column starts with a row
    # of one short span, which the span queue hands straight to the
    # scheduler.
    for index in range(12):
        lane_align(case, index % 2)
        first = short_span(case, case.random.randrange(8))
        case.column([[first]] + odd_rows(case.random.randint(0, 3)) + [spill_row(case)])

    # the bit clear with reserved bits set, then clear: the base format
    lane_align(case, 0xFFFFFFFE)
    case.column(odd_rows(12))
    lane_align(case, 0)
    case.column(odd_rows(12))


ALIGNED_LANE_CASES = {name: aligned_lane_case(build) for name, build in LANE_CASES.items()}
ALIGNED_LANE_CASES["workload"] = lane_aligned_workload
ALIGNED_LANE_CASES["aligned"] = lane_aligned


def write_aligned_lane_cases(out, banks):
    for number, (name, build) in enumerate(ALIGNED_LANE_CASES.items()):
        case = LaneCase(banks, seed=5000 + number, aligned=True)
        build(case)
        case.write(out / f"lane_{name}")

    case = LaneCase(banks, seed=6000, aligned=True)
    prelude = LaneCase(banks, seed=6001, aligned=True)
    lane_aligned_reset(case, prelude)
    case.write(out / "lane_reset")
    prelude.line(OP_END)
    (out / "lane_reset" / "prelude.hex").write_text("\n".join(prelude.lines) + "\n")


def aligned_top_case(build):
    def played(case):
        for lane in range(LANES):
            case.config(lane, REGISTER_CONTROL, ALIGN_WORD)
        build(case)
    return played


def top_aligned_after_last(case):
    # A long column, then ALIGN_ROWS changed right behind its descriptors
    # packet, at times with COLUMN_BASE, then a short or empty column.
    for lane in range(LANES):
        case.fill(lane, 0, 16)
    limit = 16 * case.row_bytes

    def rows(low, high):
        count = case.random.randint(low, high)
        return [[(case.random.randrange(0, limit - 48), case.random.randint(1, 48))] for _ in range(count)]

    # The long column ends in a row whose last window spills, so that a
    # pad piece goes right before its column-end marker while the bit is
    # set, and the short column starts with a row of one short span.
    for round_number in range(4):
        for lane in range(LANES):
            case.column(lane, rows(40, 64) + [spill_row(case, limit)])
            case.config(lane, REGISTER_CONTROL, (round_number + lane + 1) % 2)
            if (lane + round_number) % 3 == 0:
                case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
            if (lane + round_number) % 4 == 0:
                case.column(lane, [])
            else:
                first = short_span(case, case.random.randrange(8), limit)
                case.column(lane, [[first]] + rows(0, 11))


def top_aligned_config(case):
    # Columns of one-span rows of 1 to 40 bytes, with ALIGN_ROWS set and
    # cleared in turn, reserved bits and other addresses written between.
    for lane in range(LANES):
        case.fill(lane, 0, 16)
    limit = 16 * case.row_bytes
    for round_number in range(6):
        for lane in range(LANES):
            rows = [[(case.random.randrange(0, limit - 40), case.random.randint(1, 40))] for _ in range(case.random.randint(4, 40))]
            case.column(lane, rows)
            case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
            case.config(lane, REGISTER_CONTROL, (round_number % 2) | (case.random.getrandbits(31) << 1))
            if round_number % 3 == 2:
                case.config(lane, 0x8, case.random.getrandbits(32))


def top_aligned_unaligned_rows(case):
    # The base case, then on every lane pairs that join a short span with
    # the first window of a long one whose trail word is on the short
    # span's bank, so the join must wait a cycle. The long span's length
    # is 32 and more with a short remainder.
    top_cases()["unaligned_rows"](case)
    stride = case.row_bytes
    for lane in range(LANES):
        rows = []
        for _ in range(12):
            bank = case.random.randrange(1, 8)
            short = (case.random.randrange(32) * stride + bank * 8, case.random.randint(1, 3))
            low = case.random.randint(short[1], 6)
            length = 32 * case.random.randint(1, 3) + case.random.randint(0, 8 - low)
            long = (case.random.randrange(29) * stride + (bank - 1) * 8 + low, length)
            rows += [[short], [long]] if case.random.random() < 0.5 else [[short, long]]
        case.column(lane, rows)
    # A row of a kept span, a span outside the buffer and a kept span, as
    # the first of a column on an idle lane: the first two are picked
    # together, and the phase that the outside span passes on sets the
    # last span's pad.
    limit = 32 * stride
    for lane in range(LANES):
        # a configuration write first, so that the lane is idle and the
        # column's first beat enters its empty queue
        case.config(lane, REGISTER_COLUMN_BASE, case.random.getrandbits(32))
        first = (case.random.randrange(limit - 64), 6 + lane % 2)
        last = (case.random.randrange(limit - 64), case.random.randint(1, 5))
        rows = [[first, (case.size, 2), last]]
        rows += [[(case.random.randrange(limit - 64), case.random.randint(1, 9))] for _ in range(3)]
        case.column(lane, rows)
    # pads across the end of an output word, row ends that the next row's
    # first bytes could join, and a pad piece right before the column end
    for lane in range(LANES):
        case.column(lane, word_end_rows(case, 6, limit) + join_rows(case, 10, limit) + [spill_row(case, limit)])


def top_aligned_reset_traffic(case):
    # The base case's columns of 28 rows, every other row one whose last
    # piece spills, so that the core and NoC resets are likely to find
    # lanes that hold a pad piece. The rows between keep to one span,
    # because with one or two reset_drain found no cycle with the ingress
    # stalled inside a packet and a long column open.
    def row(index, limit):
        return spill_row(case, limit) if index % 2 else random_row(case, limit)[:1]
    reset_columns(case, row)


ALIGNED_TOP_CASES = {name: aligned_top_case(build) for name, build in TOP_CASES.items()}
ALIGNED_TOP_CASES["config_after_last"] = aligned_top_case(top_aligned_after_last)
ALIGNED_TOP_CASES["config"] = aligned_top_case(top_aligned_config)
ALIGNED_TOP_CASES["unaligned_rows"] = aligned_top_case(top_aligned_unaligned_rows)
ALIGNED_TOP_CASES["reset_traffic"] = aligned_top_case(top_aligned_reset_traffic)


def write_aligned_top_cases(out):
    for number, (name, build) in enumerate(ALIGNED_TOP_CASES.items()):
        case = TopCase(seed=7000 + number, aligned=True)
        build(case)
        case.write(out / f"top_{name}")


# ---------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the lane and top test cases.")
    parser.add_argument("--out", type=Path, default=None)
    parser.add_argument("--banks", type=int, default=8, choices=(6, 7, 8))
    parser.add_argument("--lane-only", action="store_true")
    parser.add_argument("--aligned", action="store_true",
                        help="cases of the aligned-row revision, by default into build/aligned/cases")
    arguments = parser.parse_args()

    if arguments.aligned:
        out = arguments.out or ROOT / "build" / "aligned" / "cases"
        write_aligned_lane_cases(out, arguments.banks)
        if not arguments.lane_only:
            write_aligned_top_cases(out)
        return

    out = arguments.out or ROOT / "tests" / "cases"
    write_lane_cases(out, arguments.banks)
    if not arguments.lane_only:
        write_top_cases(out)


if __name__ == "__main__":
    main()
