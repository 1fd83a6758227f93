#!/usr/bin/env python3
"""List of the spare cells of a placed or routed layout, one CSV row per cell.

The list of spares that an ECO uses is read here too, for the column use and for the checks.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

from flow_settings import SettingError, read_settings, spare_prefix, words

TURNED = {"W", "E", "FW", "FE"}
COLUMNS = ["cluster", "unit", "instance", "cell", "kind", "x_um", "y_um", "orientation"]
USED_COLUMNS = ["instance", "cell", "cluster", "use"]


class ListError(Exception):
    pass


# Cell sizes
def read_sizes(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")
    sizes = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise ListError(f"{path}: no cell sizes")
    return sizes


# Placed components
def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ListError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ListError(f"{path}: unreadable component: {' '.join(tokens[:6])}")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place is None:
            components.append((name, master, None, None, None, None))
            continue
        components.append((name, master, place.group(1), int(place.group(2)) / scale,
                           int(place.group(3)) / scale, place.group(4)))
    if len(components) != int(section.group(1)):
        raise ListError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def box(component, sizes):
    _, master, _, x, y, orientation = component
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def kind_of(master, settings):
    if master in words(settings["scan_twins"])[1::2]:
        return "flop"
    if master == "sg13g2_slgcp_1":
        return "clock gate"
    if master == settings["spare_tie_low"]:
        return "tie-low"
    if master == settings["spare_tie_high"]:
        return "tie-high"
    if master.startswith("sg13g2_antenna"):
        return "diode"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if master.startswith("sg13g2_buf_"):
        return "buffer"
    return "logic"


def spare_rows(components, sizes, settings, prefix):
    cluster_pattern = re.compile(r"^(%sc\d+)_" % re.escape(prefix))
    units = words(settings["spare_units"])
    # The unit rule of checks/spare_clusters.tcl, which the layout check applies
    reach = float(settings["spare_unit_reach"])

    # Clusters and their centres
    clusters = defaultdict(list)
    for component in components:
        name, master = component[0], component[1]
        if not name.startswith(prefix):
            continue
        match = cluster_pattern.match(name)
        if match is None:
            raise ListError(f"spare cell {name} follows no cluster's name")
        if component[3] is None:
            raise ListError(f"spare cell {name} is not placed")
        if master not in sizes:
            raise ListError(f"spare cell {name}: no size for {master}")
        clusters[match.group(1)].append(component)
    if not clusters:
        raise ListError(f"no spare cells ({prefix}*)")
    centres = {}
    for cluster, members in clusters.items():
        boxes = [box(member, sizes) for member in members]
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Unit cells within reach of each centre
    counts = defaultdict(Counter)
    for component in components:
        name, master = component[0], component[1]
        unit = name.split(".")[0]
        if unit not in units or component[3] is None or master not in sizes:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        for cluster, (cx, cy) in centres.items():
            if abs(x - cx) <= reach and abs(y - cy) <= reach and math.hypot(x - cx, y - cy) <= reach:
                counts[cluster][unit] += 1
    unit_of = {}
    for cluster in clusters:
        best, most = "none", 0
        for unit in units:
            if counts[cluster][unit] > most:
                best, most = unit, counts[cluster][unit]
        unit_of[cluster] = best

    rows = []
    for cluster in sorted(clusters):
        for name, master, _, x, y, orientation in sorted(clusters[cluster]):
            rows.append([cluster, unit_of[cluster], name, master, kind_of(master, settings),
                         f"{x:.2f}", f"{y:.2f}", orientation])
    return rows, unit_of


# Spares in use
def cluster_of(name, prefix):
    match = re.match(r"^(%sc\d+)_" % re.escape(prefix), name)
    return match.group(1) if match else ""


def read_spares_used(path, masters, prefix):
    """Spares that an ECO wired up, from its list: a dict of instance name to use.

    masters maps every instance of the layout to its cell. Without a path no
    spare is in use. A list that cannot stand for the layout raises ListError.
    """
    if path is None:
        return {}
    if not os.path.isfile(path):
        raise ListError(f"no list of spares in use at {path}")
    try:
        with open(path, newline="") as handle:
            lines = [(number, line) for number, line in enumerate(handle, 1)
                     if line.strip() and not line.lstrip().startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise ListError(f"cannot read {path}: {error}")
    if not lines:
        raise ListError(f"{path} is empty")
    header = next(csv.reader([lines[0][1]]))
    if [field.strip() for field in header] != USED_COLUMNS:
        raise ListError(f"{path}: header '{','.join(header)}', expected {','.join(USED_COLUMNS)}")
    used = {}
    for number, line in lines[1:]:
        row = next(csv.reader([line]))
        if len(row) < len(USED_COLUMNS):
            raise ListError(f"{path} line {number}: '{line.strip()}' has fewer than four fields")
        name, cell, cluster = (field.strip() for field in row[:3])
        use = ",".join(row[3:]).strip()
        if name not in masters:
            raise ListError(f"{path} line {number}: {name} is not in the layout")
        if not name.startswith(prefix):
            raise ListError(f"{path} line {number}: {name} is not a spare ({prefix}*)")
        if masters[name] != cell:
            raise ListError(f"{path} line {number}: {name} is a {masters[name]}, listed as {cell}")
        if cluster_of(name, prefix) != cluster:
            raise ListError(f"{path} line {number}: {name} belongs to {cluster_of(name, prefix)}, listed under {cluster}")
        if name in used:
            raise ListError(f"{path} line {number}: {name} is listed twice")
        used[name] = use
    if not used:
        raise ListError(f"{path} lists no spare")
    return used


def idle_spares(used, spares, prefix, tie_cells):
    """Problems of listed spares that are still idle.

    spares maps each spare to its cell and its pins' nets, as a netlist gives
    them. A spare is idle while each of its pins is on a net of a tie cell of
    its own cluster, since the netlist leaves open outputs out.
    """
    tie_nets = defaultdict(set)
    for name, (master, pins) in spares.items():
        if master in tie_cells:
            tie_nets[cluster_of(name, prefix)].update(pins.values())
    problems = []
    for name, use in used.items():
        _, pins = spares[name]
        if all(net in tie_nets[cluster_of(name, prefix)] for net in pins.values()):
            problems.append(f"{name} is listed as in use ({use}) but its inputs are tied and its outputs open")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells, for their sizes")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--spares-used", help="the ECO's list of spares in use, for a last column use")
    arguments = parser.parse_args()

    try:
        settings = read_settings()
        prefix = spare_prefix()
        for name in ("scan_twins", "spare_units", "spare_unit_reach", "spare_tie_low", "spare_tie_high"):
            if name not in settings:
                raise ListError(f"flow/common.tcl has no setting {name}")
        sizes = read_sizes(arguments.lef)
        components = read_components(arguments.def_file)
        rows, unit_of = spare_rows(components, sizes, settings, prefix)
        masters = {component[0]: component[1] for component in components}
        used = read_spares_used(arguments.spares_used, masters, prefix)
    except (ListError, SettingError) as error:
        print(f"SPARE LIST FAIL: {arguments.def_file}: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", newline="") as handle:
        source = arguments.def_file
        if arguments.spares_used:
            source += f", with the spares in use from {arguments.spares_used}"
        handle.write(f"# Generated by make spare-list (checks/spare_list.py) from {source}\n")
        reach = float(settings["spare_unit_reach"])
        handle.write(f"# A cluster's unit has the most cells within {reach:.0f} um of its centre,"
                     " and x_um and y_um give a cell's lower-left corner\n")
        writer = csv.writer(handle, lineterminator="\n")
        if arguments.spares_used:
            writer.writerow(COLUMNS + ["use"])
            writer.writerows(row + [used.get(row[2], "")] for row in rows)
        else:
            writer.writerow(COLUMNS)
            writer.writerows(rows)

    by_unit = Counter(unit_of.values())
    kinds = Counter(row[4] for row in rows)
    print(f"{len(rows)} spare cells in {len(unit_of)} clusters written to {arguments.out}")
    listed = words(settings["spare_units"]) + (["none"] if by_unit["none"] else [])
    print("clusters by unit: " + ", ".join(f"{unit} {by_unit[unit]}" for unit in listed))
    print("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if arguments.spares_used:
        clusters = sorted({cluster_of(name, prefix) for name in used})
        print(f"spares in use: {len(used)} in {len(clusters)} clusters ({', '.join(clusters)}),"
              f" {len(rows) - len(used)} unused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
