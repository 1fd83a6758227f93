"""Layout picture with the spare cells bright, and a close view of one cluster."""

import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (0, 0, 0)
MACRO = (90, 90, 90)
CELL = (40, 60, 150)
SPARE = (255, 210, 0)
FILL = re.compile(r"sg13g2_(fill|decap)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells = None, None, {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    if not cells:
        sys.exit(f"{path}: no placed component")
    return die, cells


def draw(die, cells, spares, sizes, area, width):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    # other cells first, then the spares on top and at least three pixels wide
    for layer in (False, True):
        for name, (master, x, y, orient) in cells.items():
            if (name in spares) != layer or FILL.match(master):
                continue
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            colour = SPARE if layer else (MACRO if w > 50 else CELL)
            left = int((x - x0) * scale)
            right = max(int((x + w - x0) * scale), left + (3 if layer else 1))
            bottom = int((y - y0) * scale)
            top = max(int((y + h - y0) * scale), bottom + (3 if layer else 1))
            if right < 0 or left >= width or top < 0 or bottom >= height:
                continue
            rows = slice(max(0, height - top), min(height, height - bottom))
            columns = slice(max(0, left), min(width, right))
            image[rows, columns] = colour
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--close", required=True)
    parser.add_argument("--cluster", default="c00")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    spares = {name for name in cells if name.startswith(args.prefix)}
    if not spares:
        sys.exit(f"{args.def_file}: no cell named {args.prefix}*")
    write_png(args.picture, draw(die, cells, spares, sizes, die, args.width))

    cluster = [cells[name] for name in spares if name.startswith(f"{args.prefix}{args.cluster}_")]
    if not cluster:
        sys.exit(f"no cell of cluster {args.prefix}{args.cluster}")
    xs = [x for _, x, _, _ in cluster]
    ys = [y for _, _, y, _ in cluster]
    margin = 30.0
    area = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    write_png(args.close, draw(die, cells, spares, sizes, area, args.width))
    print(f"picture: {len(spares)} spare cells of {len(cells)}; close view of {args.prefix}{args.cluster}, "
          f"{area[2] - area[0]:.0f} x {area[3] - area[1]:.0f} um")


if __name__ == "__main__":
    main()
