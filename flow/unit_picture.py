"""Placement picture with each unit's cells in a colour of their own, and a cell-density table on a coarse grid."""

import argparse
import sys

import numpy

from spares_picture import FILL, read_def, read_sizes, write_png

UNITS = {
    "u_regress": (230, 80, 60),
    "u_search": (60, 140, 230),
    "u_feature": (80, 200, 90),
    "u_overlap": (240, 200, 40),
    "u_linebuf": (170, 90, 220),
    "u_order": (40, 210, 210),
    "u_regs": (240, 130, 200),
    "u_axil": (255, 255, 255),
}
OTHER = (120, 120, 120)
MACRO = (70, 70, 70)


def unit_of(name):
    return name.split(".")[0] if name.split(".")[0] in UNITS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--grid", type=float, default=100.0, help="density tile, um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    columns = int(numpy.ceil((x1 - x0) / args.grid))
    rows = int(numpy.ceil((y1 - y0) / args.grid))
    cell_area = numpy.zeros((rows, columns))
    macro_area = numpy.zeros((rows, columns))

    for macros_first in (True, False):
        for name, (master, x, y, orient) in cells.items():
            if FILL.match(master):
                continue
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_macro = w > 50
            if is_macro != macros_first:
                continue
            colour = MACRO if is_macro else UNITS.get(unit_of(name), OTHER)
            left = int((x - x0) * scale)
            right = max(int((x + w - x0) * scale), left + 1)
            bottom = int((y - y0) * scale)
            top = max(int((y + h - y0) * scale), bottom + 1)
            image[max(0, height - top):min(height, height - bottom), max(0, left):min(args.width, right)] = colour
            if is_macro:
                for row in range(int((y - y0) // args.grid), int(numpy.ceil((y + h - y0) / args.grid))):
                    for column in range(int((x - x0) // args.grid), int(numpy.ceil((x + w - x0) / args.grid))):
                        tile_x0, tile_y0 = x0 + column * args.grid, y0 + row * args.grid
                        overlap_w = min(x + w, tile_x0 + args.grid) - max(x, tile_x0)
                        overlap_h = min(y + h, tile_y0 + args.grid) - max(y, tile_y0)
                        if overlap_w > 0 and overlap_h > 0 and row < rows and column < columns:
                            macro_area[row, column] += overlap_w * overlap_h
            else:
                row = min(rows - 1, int((y + h / 2 - y0) // args.grid))
                column = min(columns - 1, int((x + w / 2 - x0) // args.grid))
                cell_area[row, column] += w * h

    write_png(args.picture, image)
    free = args.grid * args.grid - macro_area
    density = numpy.where(free > 0.25 * args.grid * args.grid, cell_area / numpy.maximum(free, 1.0), 0.0)
    print(f"cell density by {args.grid:g} um tile over the area not under macros, north row first (percent, '--' mostly macro)")
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            line.append(" --" if free[row, column] <= 0.25 * args.grid * args.grid else f"{100 * density[row, column]:3.0f}")
        print(f"{y0 + row * args.grid:6.0f} " + " ".join(line))
    print(f"picture {args.picture}: {len(cells)} cells")


if __name__ == "__main__":
    main()
