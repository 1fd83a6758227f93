#!/usr/bin/env python3
"""Outline, pins by edge and supply straps of the LEF abstract, as reStructuredText tables."""

import argparse
import sys

from ports_check import ParseError, natural, read_lef, split_bit

EDGES = ("west", "north", "east", "south")


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 == 0.0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0.0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return None, None


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        macros = read_lef(arguments.lef)
        if arguments.top not in macros:
            raise ParseError(f"{arguments.lef}: no macro {arguments.top}")
        macro = macros[arguments.top]
        if macro.size is None:
            raise ParseError(f"{arguments.lef}: {arguments.top} has no SIZE")
        width, height = macro.size

        # Signal pins, a row for each port or bus
        ports = {}
        straps = {}
        for pin in macro.pins.values():
            if not pin.shapes:
                raise ParseError(f"{arguments.lef}: pin {pin.name} has no shape")
            if pin.use in ("power", "ground"):
                straps[pin.name] = pin.shapes
                continue
            layer, rect = pin.shapes[0]
            edge, position = edge_of(rect, width, height)
            if edge is None:
                raise ParseError(f"{arguments.lef}: pin {pin.name} is not on an edge")
            base, index = split_bit(pin.name)
            entry = ports.setdefault(base, {"edge": edge, "layers": set(), "positions": [], "indices": [],
                                            "direction": pin.direction})
            if entry["edge"] != edge:
                entry["edge"] = "split"
            entry["layers"].add(layer)
            entry["positions"].append(position)
            if index is not None:
                entry["indices"].append(index)
    except ParseError as error:
        sys.exit(f"pin table: {error}")

    print(f"Outline {width:.2f} x {height:.2f} um, origin at the lower left corner.\n")
    rows = []
    order = {edge: number for number, edge in enumerate(EDGES + ("split",))}
    for name, entry in sorted(ports.items(), key=lambda item: (order[item[1]["edge"]], min(item[1]["positions"]))):
        label = f"``{name}``"
        if entry["indices"]:
            label = f"``{name}[{max(entry['indices'])}:{min(entry['indices'])}]``"
        low, high = min(entry["positions"]), max(entry["positions"])
        axis = "y" if entry["edge"] in ("west", "east") else "x"
        span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        rows.append([entry["edge"], label, entry["direction"], ", ".join(sorted(entry["layers"], key=natural)),
                     f"{axis} = {span}"])
    print(list_table(["Edge", "Port", "Direction", "Layer", "Pin centres, um"], rows))
    print()

    # Supply straps
    rows = []
    for name in sorted(straps):
        layers = sorted({layer for layer, _ in straps[name]})
        rects = sorted(rect for _, rect in straps[name])
        vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
        centres = sorted(((rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2) for rect in rects)
        widths = sorted({round((rect[2] - rect[0]) if vertical else (rect[3] - rect[1]), 3) for rect in rects})
        gaps = sorted({round(second - first, 2) for first, second in zip(centres, centres[1:])})
        spans = sorted({(rect[1], rect[3]) if vertical else (rect[0], rect[2]) for rect in rects})
        rows.append([f"``{name}``", ", ".join(layers), f"{len(rects)} {'vertical' if vertical else 'horizontal'}",
                     ", ".join(f"{value:g}" for value in widths), ", ".join(f"{value:g}" for value in gaps),
                     f"{'x' if vertical else 'y'} = {centres[0]:.2f} to {centres[-1]:.2f}",
                     "; ".join(f"{'y' if vertical else 'x'} = {low:.2f} to {high:.2f}" for low, high in spans)])
    header = ["Pin", "Layer", "Straps", "Width, um", "Pitch, um", "Strap centres, um", "Strap ends, um"]
    print(list_table(header, rows))


if __name__ == "__main__":
    main()
