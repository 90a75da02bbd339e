#!/usr/bin/env python3
"""Abstract LEF with one pin moved to the west edge, for handoff-selftest"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_move_pin.py LEF PIN")
    path, pin = sys.argv[1], sys.argv[2]
    text = open(path).read()

    # Find the block height and the pin
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not size or not block:
        sys.exit(f"handoff_move_pin: no SIZE or no PIN {pin} in {path}")
    middle = float(size.group(2)) / 2

    # Put each of its rectangles against x = 0, halfway up the block
    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        width, height = x2 - x1, y2 - y1
        return f"RECT  0 {middle:.3f} {width:.3f} {middle + height:.3f} ;"

    moved, count = re.subn(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", move, block.group(0))
    if count == 0:
        sys.exit(f"handoff_move_pin: PIN {pin} has no RECT")
    sys.stdout.write(text[:block.start()] + moved + text[block.end():])
    print(f"handoff_move_pin: moved {count} shapes of {pin} to the west edge", file=sys.stderr)


if __name__ == "__main__":
    main()
