#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_content_hash.py : GDSII hash without library and cell dates
# ---------------------------------------------------------------------------

import hashlib
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Modification and access times, six 2-byte values each
DATE_BYTES = 24


def fail(message):
    print(f"gds_content_hash: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def content_hash(path):
    try:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    offset = 0
    while True:
        if offset == len(data):
            fail(f"{path}: ends at byte {offset} without ENDLIB")
        if offset + 4 > len(data):
            fail(f"{path}: truncated in a record header at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            fail(f"{path}: record length {length} at byte {offset}")
        if offset + length > len(data):
            fail(f"{path}: truncated in a record of {length} bytes at byte {offset}")
        if offset == 0 and kind != HEADER:
            fail(f"{path}: no HEADER record, not a GDSII stream")

        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                fail(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)

        offset += length
        if kind == ENDLIB:
            break

    # Padding after ENDLIB is hashed as it stands.
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_content_hash.py GDS...", file=sys.stderr)
        sys.exit(2)
    for path in sys.argv[1:]:
        print(f"{content_hash(path)}  {path}")


if __name__ == "__main__":
    main()
