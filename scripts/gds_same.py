#!/usr/bin/env python3
# ============================================================================
# gds_same.py
# GDS files equal but for their time stamps
# ============================================================================

import sys

# Record types whose payload holds the modification and access times
TIMED = {0x01, 0x05}


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: bad record length at byte {position}")
        kind = data[position + 2]
        body = data[position + 4:position + length]
        yield kind, (b"" if kind in TIMED else body)
        position += length
    if position != len(data):
        raise ValueError(f"{path}: ends inside a record")


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds")
        return 2
    try:
        same = all(a == b for a, b in zip(records(sys.argv[1]), records(sys.argv[2]), strict=True))
    except (OSError, ValueError) as error:
        print(f"gds same: {error}")
        return 1
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
