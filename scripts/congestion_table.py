#!/usr/bin/env python3
"""Bin a global router's congestion report into a table of overflow by region.

usage: congestion_table.py REPORT [--x-bin UM] [--y-bin UM]

REPORT is the file that `global_route -congestion_report_file` writes. The
table gives the overflow summed over each bin of x (columns) and y (rows),
for horizontal and vertical congestion apart, and the nets named most often.
A report with no entries, or with a line that is not understood, is an error.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs: ([^\n]*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer [^\n]*\n"
)


def parse(text):
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 80]!r}")
        kind, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
        entries.append((kind, sources.split(), int(capacity), int(overflow), float(x0), float(y0)))
        position = match.end()
    if position != len(text):
        raise ValueError(f"unparsed text at offset {position}: {text[position:position + 80]!r}")
    if not entries:
        raise ValueError("no congestion entries")
    return entries


def family(name):
    name = name.removeprefix("net:")
    name = re.sub(r"\\?\[\d+\\?\]", "[]", name)
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--x-bin", type=float, default=20.0)
    parser.add_argument("--y-bin", type=float, default=50.0)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            entries = parse(handle.read())
    except (OSError, ValueError) as error:
        print(f"congestion_table: {args.report}: {error}", file=sys.stderr)
        return 1

    for kind in ("Vertical", "Horizontal"):
        grid = collections.Counter()
        total = 0
        blocked = 0
        for entry_kind, _, capacity, overflow, x, y in entries:
            if entry_kind != kind:
                continue
            grid[(int(x // args.x_bin), int(y // args.y_bin))] += overflow
            total += overflow
            if capacity == 0:
                blocked += overflow
        print(f"{kind} overflow {total}, of which {blocked} in cells with no capacity")
        if not grid:
            continue
        columns = range(min(c for c, _ in grid), max(c for c, _ in grid) + 1)
        rows = range(max(r for _, r in grid), min(r for _, r in grid) - 1, -1)
        print("y \\ x um " + "".join(f"{c * args.x_bin:>7.0f}" for c in columns))
        for row in rows:
            print(f"{row * args.y_bin:>8.0f} " + "".join(f"{grid.get((c, row), 0):>7d}" for c in columns))
        print()

    names = collections.Counter()
    for _, sources, _, overflow, _, _ in entries:
        for source in sources:
            names[family(source)] += overflow
    print("nets by name family (N for any number), overflow summed:")
    for name, count in names.most_common(12):
        print(f"  {count:>7d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
