#!/usr/bin/env python3
"""Top bump feed points"""

import argparse
import re
import sys

# Bump grid and M9 straps of the top's power grid
# The core stands two rows (0.54 um) inside the die, and each M9 strap is 2 um wide, so a strap stands only where
# it fits inside the core, and a feed point only where it lies on a strap inside the core.
CORE_MARGIN = 0.54
STRAP_WIDTH = 2.0
PITCH = 40.0
STRAP_OFFSETS = (-7.0, 0.0, 7.0)
FEED_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)
FIRST_BUMP = {"VDD": (30.54, 27.9), "VSS": (10.54, 7.9)}
LAYER = "M9"
PER_LINE = 5


def feed_points(rail, width, height):
    left = CORE_MARGIN
    right = width - CORE_MARGIN
    bottom = CORE_MARGIN
    top = height - CORE_MARGIN
    first_x, first_y = FIRST_BUMP[rail]
    points = []
    column = 0
    while first_x + column * PITCH + min(STRAP_OFFSETS) - STRAP_WIDTH / 2 <= right:
        centre_x = first_x + column * PITCH
        row = 0
        while first_y + row * PITCH + min(FEED_OFFSETS) <= top:
            centre_y = first_y + row * PITCH
            for strap in STRAP_OFFSETS:
                x = round(centre_x + strap, 3)
                if x - STRAP_WIDTH / 2 < left or x + STRAP_WIDTH / 2 > right:
                    continue
                for feed in FEED_OFFSETS:
                    y = round(centre_y + feed, 3)
                    if bottom <= y <= top:
                        points.append((x, y))
            row += 1
        column += 1
    return points


def number(value):
    return repr(round(value, 3))


def sources_block(width, height):
    lines = []
    for rail in ("VDD", "VSS"):
        points = feed_points(rail, width, height)
        lines.append(f"sources.{rail} = [")
        items = [f'["{LAYER}", {number(x)}, {number(y)}],' for x, y in points]
        for start in range(0, len(items), PER_LINE):
            lines.append("    " + " ".join(items[start:start + PER_LINE]))
        lines.append("]")
        print(f"bump_sources: {rail} {len(points)} feed points", file=sys.stderr)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump feed points for a die size.")
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    parser.add_argument("--write", metavar="TOML", help="replace the [power] sources of this configuration")
    args = parser.parse_args()
    print(f"bump_sources: die {args.width} by {args.height} um", file=sys.stderr)
    block = sources_block(args.width, args.height)
    if not args.write:
        sys.stdout.write(block)
        return 0

    # Replace the two lists and keep the rest of the file
    with open(args.write) as handle:
        text = handle.read()
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        print(f"bump_sources: FAIL {args.write} has no single pair of VDD and VSS source lists", file=sys.stderr)
        return 1
    with open(args.write, "w") as handle:
        handle.write(pattern.sub(lambda match: block, text))
    print(f"bump_sources: wrote {args.write}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
