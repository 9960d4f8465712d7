# ---------------------------------------------------------------------
# sce_model.py  Reference model of the lane and the top
# ---------------------------------------------------------------------

from dataclasses import dataclass, field

# ---------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------

BANK_ROWS = 256
LANES = 8

KIND_FILL = 0
KIND_DESCRIPTORS = 1
KIND_DESCRIPTORS_ERROR = 2
KIND_NOTICE = 3

PACKET_FILL = 0
PACKET_DESCRIPTORS = 1
PACKET_CONFIG = 2

REGISTER_COLUMN_BASE = 0x0
REGISTER_CONTROL = 0x1

# CONTROL bits of the aligned-row revision (reserved in the base revision)
CONTROL_ALIGN_ROWS = 0x1
ROW_ALIGN = 4

TAG_BYTE = 0x01
TAG_OFFSET = 0x02
TAG_END = 0x03
TAG_END_ERROR = 0x04
TAG_LIST_END = 0xFF

MASK32 = 0xFFFFFFFF


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def span_word(address, length):
    return (length << 16) | address


def descriptor_word(spans):
    """Four (address, length) spans as one 128-bit descriptor."""
    spans = list(spans) + [(0, 0)] * (4 - len(spans))
    word = 0
    for index, (address, length) in enumerate(spans):
        word |= span_word(address, length) << (32 * index)
    return word


def beat_word(descriptors):
    """Up to four 128-bit descriptors as one 512-bit beat."""
    word = 0
    for index, descriptor in enumerate(descriptors):
        word |= descriptor << (128 * index)
    return word


def bytes_word(data):
    return int.from_bytes(bytes(data), "little")


@dataclass
class Column:
    base: int
    lengths: list = field(default_factory=list)
    data: bytearray = field(default_factory=bytearray)
    error: bool = False

    def offsets(self):
        entries = [self.base & MASK32]
        for length in self.lengths:
            entries.append((entries[-1] + length) & MASK32)
        return entries

    def expected(self):
        """Tagged entries of this column, offsets first."""
        lines = [(TAG_OFFSET, entry) for entry in self.offsets()]
        lines += [(TAG_BYTE, byte) for byte in self.data]
        lines.append((TAG_END_ERROR if self.error else TAG_END, 0))
        return lines


# ---------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------

class Lane:
    """Lane outcome for an ordered list of dispatch beats and writes.

    aligned selects the aligned-row revision, in which bit 0 of CONTROL is
    ALIGN_ROWS. In the base revision (the default) every bit of CONTROL is
    reserved and a write to it changes nothing.
    """

    def __init__(self, banks=8, aligned=False):
        self.banks = banks
        self.row_bytes = 8 * banks
        self.size = BANK_ROWS * self.row_bytes
        self.buffer = [None] * self.size
        self.aligned = aligned
        self.column_base = 0
        self.align_rows = False
        self.error_flag = False
        self.open_column = None
        self.columns = []

    # configuration
    def config(self, address, data):
        if self.open_column is not None:
            raise ValueError("configuration write inside an open column")
        if address == REGISTER_COLUMN_BASE:
            self.column_base = data & MASK32
        elif address == REGISTER_CONTROL and self.aligned:
            self.align_rows = bool(data & CONTROL_ALIGN_ROWS)

    # dispatch beats
    def beat(self, kind, row, data, last):
        if kind == KIND_FILL:
            self.fill(row, data)
        elif kind == KIND_NOTICE:
            self.error_flag = True
        else:
            self.descriptors(kind, row & 0xF, data, last)

    def fill(self, row, data):
        start = row * self.row_bytes
        for index in range(self.row_bytes):
            self.buffer[start + index] = field_of(data, 8 * index, 8)

    def descriptors(self, kind, mask, data, last):
        rows = bin(mask).count("1")
        if mask != (1 << rows) - 1:
            raise ValueError(f"descriptor mask {mask:04b} does not start at descriptor 0")
        if rows == 0 and not last:
            raise ValueError("empty descriptors beat without last")
        if kind == KIND_DESCRIPTORS_ERROR and not last:
            raise ValueError("kind 2 on a beat without last")

        if self.open_column is None:
            self.open_column = Column(self.column_base)
        column = self.open_column

        for index in range(rows):
            length, data_bytes, outside = self.decode(field_of(data, 128 * index, 128))
            if self.align_rows:
                # round the row up to a multiple of 4 and zero-fill the pad
                pad = -length % ROW_ALIGN
                length += pad
                data_bytes += bytes(pad)
            column.lengths.append(length)
            column.data += data_bytes
            column.error |= outside

        if last:
            column.error |= kind == KIND_DESCRIPTORS_ERROR or self.error_flag
            self.error_flag = False
            self.columns.append(column)
            self.open_column = None

    def decode(self, descriptor):
        """Row length, row bytes and whether a span lies outside the buffer."""
        length = 0
        data_bytes = bytearray()
        outside = False
        for index in range(4):
            address = field_of(descriptor, 32 * index, 16)
            span_length = field_of(descriptor, 32 * index + 16, 16)
            if span_length == 0:
                continue
            if address + span_length > self.size:
                outside = True
                continue
            chunk = self.buffer[address:address + span_length]
            if None in chunk:
                unwritten = address + chunk.index(None)
                raise ValueError(f"span reads byte {unwritten} before any fill wrote it")
            data_bytes += bytes(chunk)
            length += span_length
        return length, data_bytes, outside

    def expected(self):
        lines = []
        for column in self.columns:
            lines += column.expected()
        lines.append((TAG_LIST_END, 0))
        return lines


# ---------------------------------------------------------------------
# Top parser
# ---------------------------------------------------------------------

class Top:
    """Parser outcome of ingress packets, played on eight lane models."""

    def __init__(self, banks=8, aligned=False):
        self.lanes = [Lane(banks, aligned) for _ in range(LANES)]
        self.notices = 0

    def ingress(self, beats):
        """Beats are (tdata, tlast) pairs. Every packet must end with tlast."""
        position = 0
        while position < len(beats):
            header, last = beats[position]
            position += 1
            payload = []
            while not last:
                if position == len(beats):
                    raise ValueError("ingress list ends inside a packet")
                data, last = beats[position]
                position += 1
                payload.append(data)
            self.packet(header, payload)

    def packet(self, header, payload):
        kind = field_of(header, 0, 2)
        lane = self.lanes[field_of(header, 4, 3)]
        row = field_of(header, 8, 8)
        count = field_of(header, 16, 16)

        if kind == PACKET_FILL:
            self.fill(lane, row, count, payload)
        elif kind == PACKET_DESCRIPTORS:
            self.descriptors(lane, count, payload)
        elif kind == PACKET_CONFIG:
            lane.config(field_of(header, 32, 4), field_of(header, 64, 32))
            if payload:
                self.notice(lane)
        else:
            self.notice(lane)

    def notice(self, lane):
        self.notices += 1
        lane.beat(KIND_NOTICE, 0, 0, True)

    def fill(self, lane, row, count, payload):
        if count == 0 or row + count > BANK_ROWS:
            self.notice(lane)
            return
        written = payload[:count]
        for index, data in enumerate(written):
            lane.beat(KIND_FILL, row + index, data, index == len(written) - 1)
        if len(payload) != count:
            self.notice(lane)

    def descriptors(self, lane, count, payload):
        needed = (count + 3) // 4
        if len(payload) < needed:
            # short packet: every beat received is full, the column closes with error
            for index, data in enumerate(payload):
                closing = index == len(payload) - 1
                kind = KIND_DESCRIPTORS_ERROR if closing else KIND_DESCRIPTORS
                lane.beat(kind, 0xF, data, closing)
            if not payload:
                lane.beat(KIND_DESCRIPTORS_ERROR, 0, 0, True)
            return

        long_packet = len(payload) > needed
        if needed == 0:
            kind = KIND_DESCRIPTORS_ERROR if long_packet else KIND_DESCRIPTORS
            lane.beat(kind, 0, 0, True)
            return
        for index in range(needed):
            rows = min(4, count - 4 * index)
            closing = index == needed - 1
            kind = KIND_DESCRIPTORS_ERROR if closing and long_packet else KIND_DESCRIPTORS
            lane.beat(kind, (1 << rows) - 1, payload[index], closing)


def header_word(kind, lane, row=0, count=0, address=0, data=0):
    return (kind & 3) | (lane << 4) | (row << 8) | (count << 16) | (address << 32) | (data << 64)


# ---------------------------------------------------------------------
# Expected files
# ---------------------------------------------------------------------

def expect_text(lines):
    return "".join(f"{tag:02x}{value & MASK32:08x}\n" for tag, value in lines)


def read_expect(text):
    lines = []
    for line in text.split():
        value = int(line, 16)
        lines.append((value >> 32, value & MASK32))
    return lines


def split_streams(lines):
    """The data stream and the offsets stream, each with every end tag."""
    data, offsets = [], []
    for tag, value in lines:
        if tag in (TAG_BYTE, TAG_END, TAG_END_ERROR, TAG_LIST_END):
            data.append((tag, value))
        if tag in (TAG_OFFSET, TAG_END, TAG_END_ERROR, TAG_LIST_END):
            offsets.append((tag, value))
    return data, offsets


def compare_words(expected_lines, words):
    """Match egress words against an expected list, as the testbenches do.

    Words are (kind, last, error, count, data) tuples. Returns a list of
    mismatch messages, empty when the words carry exactly the expected list.
    """
    data_stream, offsets_stream = split_streams(expected_lines)
    data_position = 0
    offsets_position = 0
    problems = []

    for number, (kind, last, error, count, data) in enumerate(words):
        if kind == 0:
            for index in range(count):
                byte = field_of(data, 8 * index, 8)
                want = data_stream[data_position]
                if want != (TAG_BYTE, byte):
                    problems.append(f"word {number} byte {index}: expected {want}, seen {byte:02x}")
                    return problems
                data_position += 1
            continue

        for index in range(count // 4):
            entry = field_of(data, 32 * index, 32)
            want = offsets_stream[offsets_position]
            if want != (TAG_OFFSET, entry):
                problems.append(f"word {number} entry {index}: expected {want}, seen {entry:08x}")
                return problems
            offsets_position += 1
        if last:
            seen_end = TAG_END_ERROR if error else TAG_END
            for name, stream, position in (("offsets", offsets_stream, offsets_position),
                                           ("data", data_stream, data_position)):
                if stream[position][0] != seen_end:
                    problems.append(f"word {number}: {name} stream expects {stream[position]}, seen end tag {seen_end:02x}")
                    return problems
            offsets_position += 1
            data_position += 1

    for name, stream, position in (("data", data_stream, data_position),
                                   ("offsets", offsets_stream, offsets_position)):
        if stream[position][0] != TAG_LIST_END:
            problems.append(f"{name} stream not consumed, next {stream[position]}")
    return problems
