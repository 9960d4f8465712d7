# ---------------------------------------------------------------------
# test_model.py  Checks of the reference model and case files
# ---------------------------------------------------------------------

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sce_model import (  # noqa: E402
    KIND_DESCRIPTORS, KIND_DESCRIPTORS_ERROR, KIND_FILL, KIND_NOTICE, PACKET_CONFIG,
    PACKET_DESCRIPTORS, PACKET_FILL, REGISTER_COLUMN_BASE, REGISTER_CONTROL, TAG_END,
    TAG_END_ERROR, Lane, Top, beat_word, bytes_word, compare_words, descriptor_word,
    expect_text, header_word, read_expect)


# ---------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------

def filled_lane(banks=8, rows=4, aligned=False):
    lane = Lane(banks, aligned)
    for row in range(rows):
        data = bytes((row * 64 + index) & 0xFF for index in range(64))
        lane.beat(KIND_FILL, row, bytes_word(data), row == rows - 1)
    return lane


def one_row(lane, spans, kind=KIND_DESCRIPTORS):
    lane.beat(kind, 0x1, beat_word([descriptor_word(spans)]), True)
    return lane.columns[-1]


def egress_words(lane, seed):
    """Words that a correct lane could send, with free data word sizes and interleaving."""
    chooser = random.Random(seed)
    words = []
    for column in lane.columns:
        data_words = []
        position = 0
        while position < len(column.data):
            count = min(chooser.randint(1, 16), len(column.data) - position)
            data_words.append((0, False, False, count, bytes_word(column.data[position:position + count])))
            position += count

        entries = column.offsets()
        offsets_words = []
        for index in range(0, len(entries), 4):
            chunk = entries[index:index + 4]
            value = sum(entry << (32 * place) for place, entry in enumerate(chunk))
            closing = index + 4 >= len(entries)
            offsets_words.append((1, closing, closing and column.error, 4 * len(chunk), value))

        closing_word = offsets_words.pop()
        while data_words or offsets_words:
            pick = data_words if data_words and (not offsets_words or chooser.random() < 0.7) else offsets_words
            words.append(pick.pop(0))
        words.append(closing_word)
    return words


# ---------------------------------------------------------------------
# Lane examples
# ---------------------------------------------------------------------

def test_span_bytes_come_from_bank_row_and_offset():
    lane = filled_lane()
    column = one_row(lane, [(130, 3), (0, 0), (5, 2)])
    assert list(column.data) == [130, 131, 132, 5, 6]
    assert column.offsets() == [0, 5]
    assert not column.error


def test_offsets_wrap_modulo_two_to_the_32():
    lane = filled_lane()
    lane.config(0x0, 0xFFFFFFF0)
    rows = [[(0, 10)], [(10, 20)]]
    lane.beat(KIND_DESCRIPTORS, 0x3, beat_word([descriptor_word(spans) for spans in rows]), True)
    assert lane.columns[-1].offsets() == [0xFFFFFFF0, 0xFFFFFFFA, 0x0000000E]


@pytest.mark.parametrize("banks, size", [(8, 16384), (6, 12288)])
def test_span_past_buffer_is_empty_and_column_ends_with_error(banks, size):
    lane = filled_lane(banks, rows=256)
    inside = one_row(lane, [(size - 4, 4)])
    assert inside.offsets() == [0, 4] and not inside.error
    outside = one_row(lane, [(size - 4, 5), (0, 2)])
    assert outside.offsets() == [0, 2] and outside.error
    assert list(outside.data) == lane.buffer[0:2]


def test_fill_ignores_bytes_past_the_bank_row_with_six_banks():
    lane = Lane(6)
    lane.beat(KIND_FILL, 1, bytes_word(range(64)), True)
    assert lane.buffer[48:96] == list(range(48))
    assert lane.buffer[96] is None


def test_empty_mask_with_last_closes_column():
    lane = filled_lane()
    lane.config(0x0, 7)
    lane.beat(KIND_DESCRIPTORS, 0x0, 0, True)
    assert lane.expected() == [(2, 7), (TAG_END, 0), (0xFF, 0)]


def test_notice_marks_next_column_only():
    lane = filled_lane()
    lane.beat(KIND_NOTICE, 0, 0, True)
    lane.beat(KIND_NOTICE, 0, 0, True)
    first = one_row(lane, [(0, 1)])
    second = one_row(lane, [(0, 1)])
    third = one_row(lane, [(0, 1)], kind=KIND_DESCRIPTORS_ERROR)
    assert (first.error, second.error, third.error) == (True, False, True)


def test_configuration_applies_from_next_column():
    lane = filled_lane()
    lane.config(0x8, 0x1234)
    lane.config(0x1, 0)
    assert one_row(lane, [(0, 1)]).base == 0
    lane.config(0x0, 0x1234)
    assert one_row(lane, [(0, 1)]).base == 0x1234


# ---------------------------------------------------------------------
# Top parser examples
# ---------------------------------------------------------------------

def descriptors_packet(lane, rows, count):
    payload = []
    for index in range(0, len(rows), 4):
        payload.append(beat_word([descriptor_word(spans) for spans in rows[index:index + 4]]))
    return header_word(PACKET_DESCRIPTORS, lane, count=count), payload


def as_beats(header, payload, last_at=None):
    beats = [header] + payload
    last_at = len(beats) - 1 if last_at is None else last_at
    return [(data, index == last_at) for index, data in enumerate(beats)]


def test_fill_rejected_at_header_writes_nothing():
    top = Top()
    top.ingress(as_beats(header_word(PACKET_FILL, 2, row=250, count=10), [1] * 3))
    top.ingress(as_beats(header_word(PACKET_FILL, 2, row=0, count=0), []))
    assert top.notices == 2
    assert all(byte is None for byte in top.lanes[2].buffer)


def test_short_descriptors_packet_keeps_rows_received():
    top = Top()
    top.ingress(as_beats(header_word(PACKET_FILL, 1, row=0, count=1), [bytes_word(range(64))]))
    header, payload = descriptors_packet(1, [[(index, 1)] for index in range(4)], count=9)
    top.ingress(as_beats(header, payload))
    column = top.lanes[1].columns[-1]
    assert column.lengths == [1, 1, 1, 1] and column.error


def test_long_descriptors_packet_is_cut_at_count():
    top = Top()
    top.ingress(as_beats(header_word(PACKET_FILL, 0, row=0, count=1), [bytes_word(range(64))]))
    header, payload = descriptors_packet(0, [[(index, 2)] for index in range(8)], count=5)
    top.ingress(as_beats(header, payload + [0]))
    column = top.lanes[0].columns[-1]
    assert column.lengths == [2] * 5 and column.error
    assert list(column.data) == [0, 1, 1, 2, 2, 3, 3, 4, 4, 5]


def test_configuration_with_payload_writes_and_notifies():
    top = Top()
    header = header_word(PACKET_CONFIG, 5, address=0, data=0x40)
    top.ingress(as_beats(header, [0]))
    top.ingress(as_beats(header_word(PACKET_DESCRIPTORS, 5, count=0), []))
    assert top.lanes[5].expected() == [(2, 0x40), (TAG_END_ERROR, 0), (0xFF, 0)]


# ---------------------------------------------------------------------
# Case files and the stream comparison
# ---------------------------------------------------------------------

def test_committed_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True)
    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        names = sorted(path.name for path in folder.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, names, shallow=False)
        assert not mismatch and not errors, f"{folder.name}: {mismatch + errors} differ from the generator"


def test_comparison_passes_good_words_and_fails_corrupted_expected(tmp_path):
    lane = filled_lane(rows=16)
    for count in (5, 0, 9):
        rows = [[(17 * index, 3 + index)] for index in range(count)]
        for index in range(0, max(count, 1), 4):
            chunk = rows[index:index + 4]
            closing = index + 4 >= count
            lane.beat(KIND_DESCRIPTORS, (1 << len(chunk)) - 1,
                      beat_word([descriptor_word(spans) for spans in chunk]), closing)
    expected_file = tmp_path / "expect.hex"
    expected_file.write_text(expect_text(lane.expected()))

    for seed in range(4):
        assert compare_words(read_expect(expected_file.read_text()), egress_words(lane, seed)) == []

    lines = expected_file.read_text().split()
    target = next(index for index, line in enumerate(lines[20:], 20) if line.startswith("01"))
    lines[target] = f"01{int(lines[target], 16) & 0xFF ^ 0x40:08x}"
    expected_file.write_text("\n".join(lines) + "\n")
    problems = compare_words(read_expect(expected_file.read_text()), egress_words(lane, 0))
    assert problems and "expected" in problems[0]


# ---------------------------------------------------------------------
# Aligned-row revision
# ---------------------------------------------------------------------

def rows_column(lane, rows):
    """One column of the given rows, four a beat."""
    beats = [rows[index:index + 4] for index in range(0, len(rows), 4)] or [[]]
    for index, chunk in enumerate(beats):
        lane.beat(KIND_DESCRIPTORS, (1 << len(chunk)) - 1,
                  beat_word([descriptor_word(spans) for spans in chunk]), index == len(beats) - 1)
    return lane.columns[-1]


def test_base_revision_ignores_align_rows():
    lane = filled_lane()
    lane.config(REGISTER_CONTROL, 0xFFFFFFFF)
    column = one_row(lane, [(0, 5)])
    assert column.offsets() == [0, 5] and list(column.data) == list(range(5))


def test_align_rows_is_clear_after_reset():
    lane = filled_lane(aligned=True)
    assert one_row(lane, [(0, 5)]).offsets() == [0, 5]


def test_align_rows_rounds_each_row_and_zero_fills_the_pad():
    lane = filled_lane(aligned=True)
    lane.config(REGISTER_COLUMN_BASE, 0x100)
    lane.config(REGISTER_CONTROL, 1)
    column = rows_column(lane, [[(10, length)] for length in range(9)])
    assert column.lengths == [0, 4, 4, 4, 4, 8, 8, 8, 8]
    assert column.offsets() == [0x100, 0x100, 0x104, 0x108, 0x10C, 0x110, 0x118, 0x120, 0x128, 0x130]
    expected = bytearray()
    for length in range(9):
        expected += bytes(range(10, 10 + length)) + bytes(-length % 4)
    assert column.data == expected


def test_align_rows_pads_after_the_row_not_after_each_span():
    lane = filled_lane(aligned=True)
    lane.config(REGISTER_CONTROL, 1)
    column = one_row(lane, [(0, 1), (0, 0), (20, 2), (40, 2)])
    assert column.offsets() == [0, 8]
    assert list(column.data) == [0, 20, 21, 40, 41, 0, 0, 0]


def test_align_rows_takes_bit_0_and_ignores_reserved_bits():
    lane = filled_lane(aligned=True)
    lane.config(REGISTER_CONTROL, 0xFFFFFFFE)
    assert one_row(lane, [(0, 3)]).offsets() == [0, 3]
    lane.config(REGISTER_CONTROL, 0x80000001)
    assert one_row(lane, [(0, 3)]).offsets() == [0, 4]
    lane.config(REGISTER_CONTROL, 0)
    assert one_row(lane, [(0, 3)]).offsets() == [0, 3]


def test_align_rows_counts_only_kept_spans():
    lane = filled_lane(banks=8, rows=256, aligned=True)
    lane.config(REGISTER_CONTROL, 1)
    column = one_row(lane, [(16384 - 2, 5), (0, 3)])
    assert column.error and column.offsets() == [0, 4]
    assert list(column.data) == lane.buffer[0:3] + [0]


def test_align_rows_is_constant_within_a_column():
    lane = filled_lane(aligned=True)
    lane.beat(KIND_DESCRIPTORS, 0x1, beat_word([descriptor_word([(0, 1)])]), False)
    with pytest.raises(ValueError):
        lane.config(REGISTER_CONTROL, 1)


def test_aligned_top_forwards_control_to_its_lane():
    top = Top(aligned=True)
    top.ingress(as_beats(header_word(PACKET_FILL, 3, row=0, count=1), [bytes_word(range(64))]))
    top.ingress(as_beats(header_word(PACKET_CONFIG, 3, address=REGISTER_CONTROL, data=1), []))
    header, payload = descriptors_packet(3, [[(0, 5)], [(8, 2)]], count=2)
    top.ingress(as_beats(header, payload))
    assert top.lanes[3].columns[-1].offsets() == [0, 8, 12]
    assert top.lanes[3].columns[-1].data == bytes(range(5)) + bytes(3) + bytes([8, 9, 0, 0])
    assert not any(lane.align_rows for index, lane in enumerate(top.lanes) if index != 3)


def test_comparison_checks_pad_bytes():
    lane = filled_lane(rows=16, aligned=True)
    lane.config(REGISTER_CONTROL, 1)
    rows_column(lane, [[(17 * index + 1, 1 + index)] for index in range(7)])
    expected = lane.expected()
    for seed in range(4):
        assert compare_words(expected, egress_words(lane, seed)) == []
    words = egress_words(lane, 0)
    pad_at = 1  # row 0 is one byte long, so byte 1 of the data is pad
    kind, last, error, count, data = next(word for word in words if word[0] == 0)
    assert count > pad_at and (data >> (8 * pad_at)) & 0xFF == 0
    words[words.index((kind, last, error, count, data))] = (kind, last, error, count, data | (0x5A << (8 * pad_at)))
    assert compare_words(expected, words)


def test_aligned_cases_are_written_with_the_base_names(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--aligned", "--out", str(tmp_path)],
                   check=True)
    base = sorted(path.name for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir())
    aligned = sorted(path.name for path in tmp_path.iterdir())
    assert aligned == sorted(base + ["lane_aligned"])
    # every lane case but lane_aligned, which starts at the reset value,
    # sets ALIGN_ROWS ahead of its first beat
    for folder in tmp_path.glob("lane_*"):
        if folder.name == "lane_aligned":
            continue
        first = (folder / ("prelude.hex" if folder.name == "lane_reset" else "dispatch.hex")).read_text().split()
        ops = [(int(line, 16) >> 524) & 7 for line in first]
        config = ops.index(1)
        assert 0 not in ops[:config], folder.name
        assert (int(first[config], 16) >> 32) & 0xF == REGISTER_CONTROL
