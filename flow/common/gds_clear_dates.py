#!/usr/bin/env python3
# ---------------------------------------------------------------------
# gds_clear_dates.py  Copy a GDS with its date fields cleared
# ---------------------------------------------------------------------
"""Copies a GDS stream and sets the dates of the library and of every
structure to zero, so that the same layout always gives the same bytes."""

import argparse
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24


def clear_dates(data):
    out = bytearray(data)
    offset = 0
    cleared = 0
    while offset + 4 <= len(out):
        length, record = struct.unpack_from(">HB", out, offset)
        if length < 4:
            break
        if record in (BGNLIB, BGNSTR):
            if length < 4 + DATE_BYTES:
                raise ValueError(f"short date record at byte {offset}")
            out[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            cleared += 1
        offset += length
    if cleared == 0:
        raise ValueError("no library or structure header found")
    return bytes(out), cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    try:
        data, cleared = clear_dates(args.source.read_bytes())
    except (OSError, ValueError) as error:
        sys.exit(f"gds_clear_dates.py: {args.source}: {error}")
    args.target.write_bytes(data)
    print(f"{args.target.name}: dates cleared in {cleared} headers")


if __name__ == "__main__":
    main()
