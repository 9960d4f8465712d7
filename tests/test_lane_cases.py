# ---------------------------------------------------------------------
# test_lane_cases.py  Checks of the lane case contents
# ---------------------------------------------------------------------

from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

OP_BEAT = 0
OP_WAIT_IDLE = 2
OP_WAIT = 3
KIND_DESCRIPTORS = 1
BANK_BYTES = 8
BANKS = 8


def operations(case):
    for line in (ROOT / "tests" / "cases" / case / "dispatch.hex").read_text().split():
        word = int(line, 16)
        yield (word >> 524) & 0x7, word


def beat_rows(word):
    """Spans of each row a beat carries, unused slots dropped."""
    rows = []
    for row in range(4):
        if not (word >> (512 + row)) & 1:
            continue
        descriptor = (word >> (128 * row)) & ((1 << 128) - 1)
        spans = []
        for slot in range(4):
            span = (descriptor >> (32 * slot)) & 0xFFFFFFFF
            if span >> 16:
                spans.append((span & 0xFFFF, span >> 16))
        rows.append(spans)
    return rows


def is_tiny_span_beat(rows):
    if len(rows) != 4 or any(len(spans) != 4 for spans in rows):
        return False
    for spans in rows:
        banks = {(address // BANK_BYTES) % BANKS for address, _ in spans}
        if len(banks) != 4:
            return False
        for address, length in spans:
            if not 1 <= length <= 3 or address % BANK_BYTES + length > BANK_BYTES:
                return False
    return True


def test_short_rows_has_tiny_span_beats_after_idle_gaps():
    history = []
    after_gap = 0
    tiny = 0
    for op, word in operations("lane_short_rows"):
        if op == OP_BEAT and (word >> 520) & 0x3 == KIND_DESCRIPTORS and is_tiny_span_beat(beat_rows(word)):
            tiny += 1
            if history[-2:] == [OP_WAIT_IDLE, OP_WAIT]:
                after_gap += 1
        history.append(op)
    assert tiny >= 24
    assert after_gap >= 20
