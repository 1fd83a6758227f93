"""Tracks over the adjusted capacity, summed on a coarse grid, from the global router's congestion report."""

import argparse
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                   r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", type=float, default=100.0)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"{args.report}: read {len(entries)} of {text.count('violation type:')} entries")
    columns = int(-(-args.die[0] // args.grid))
    rows = int(-(-args.die[1] // args.grid))
    tiles = [[0] * columns for _ in range(rows)]
    totals = {}
    for direction, _, _, over, x0, y0, x1, y1 in entries:
        column = min(columns - 1, int((float(x0) + float(x1)) / 2 // args.grid))
        row = min(rows - 1, int((float(y0) + float(y1)) / 2 // args.grid))
        tiles[row][column] += int(over)
        edges, tracks = totals.get(direction, (0, 0))
        totals[direction] = (edges + 1, tracks + int(over))
    print(f"tracks over the adjusted capacity by {args.grid:g} um tile, north first")
    for row in range(rows - 1, -1, -1):
        print(f"{row * args.grid:6.0f} " + " ".join(f"{value:4d}" if value else "   ." for value in tiles[row]))
    for direction, (edges, tracks) in sorted(totals.items()):
        print(f"{direction}: {edges} gcell edges over by {tracks} tracks")
    print(f"total: {len(entries)} gcell edges over by {sum(int(entry[3]) for entry in entries)} tracks")


if __name__ == "__main__":
    main()
