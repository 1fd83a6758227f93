#!/usr/bin/env python3
"""Setup, hold and output delays of the Liberty models at each interface, beside the port budgets."""

import argparse
import bisect
import fnmatch
import os
import sys
import tomllib

from ports_check import ParseError, liberty_cell, read_liberty, split_bit
from pin_table import list_table

INTERFACES = (("Pixel", "pix_*"), ("Detail", "det_*"), ("AXI4-Lite", "cfg_*"))


def interpolate(axis, values, point):
    """Linear interpolation along one index; outside the index the end segment is carried on."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Model:
    def __init__(self, path, top):
        self.path = path
        library = read_liberty(path)
        self.cell = liberty_cell(library, path, top)
        self.templates = {group.name(): group for group in library.find("lu_table_template")}
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins[group.name()] = group
            elif group.kind == "bus":
                for member in group.find("pin"):
                    self.pins[member.name()] = member

    def table(self, table, slews):
        """Value of a lookup table at the given transitions (ns) and load (pF)."""
        values = [numbers(row) for row in table.complex.get("values", [[]])[0]]
        if not values or not values[0]:
            raise ParseError(f"{self.path}: a {table.kind} table has no values")
        template = table.name()
        if template == "scalar":
            return values[0][0]
        if template not in self.templates:
            raise ParseError(f"{self.path}: no template {template}")
        points = []
        for number in (1, 2):
            variable = self.templates[template].attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.complex.get(f"index_{number}") or self.templates[template].complex.get(f"index_{number}")
            if not index or variable not in slews:
                raise ParseError(f"{self.path}: table {template} on {variable} cannot be read")
            points.append((numbers(",".join(index[0])), slews[variable]))
        if len(points) == 1:
            row = values[0] if len(values) == 1 else [row[0] for row in values]
            return interpolate(points[0][0], row, points[0][1])
        (first_axis, first), (second_axis, second) = points
        rows = [interpolate(second_axis, row, second) for row in values]
        return interpolate(first_axis, rows, first)

    def arcs(self, pin, kind, related, early=None):
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("timing_type") != kind or timing.attributes.get("related_pin") != related:
                continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def worst(self, pins, kind, related, tables, slews, pick, early=None):
        """The worst value over the pins' arcs of one kind, and its pin."""
        best = None
        for pin in pins:
            for timing in self.arcs(pin, kind, related, early):
                for group in timing.groups:
                    if group.kind in tables:
                        value = self.table(group, slews)
                        if best is None or pick(value, best[0]) != best[0]:
                            best = (value, pin)
        if best is None:
            raise ParseError(f"{self.path}: no {kind} arc from {related} at {', '.join(pins[:3])}")
        return best

    def insertion(self, clock, slew):
        """Earliest and latest clock arrival at the registers, from the port."""
        values = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timings = [timing for timing in self.pins[clock].find("timing")
                       if timing.attributes.get("timing_type") == kind]
            tables = [group for timing in timings for group in timing.groups if group.kind == "cell_rise"]
            if len(tables) != 1:
                raise ParseError(f"{self.path}: {clock} has no single {kind} arc")
            values.append(self.table(tables[0], {"input_net_transition": slew}))
        return tuple(values)


def budgets(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock["modes"]:
            for name in clock["name"]:
                periods[name] = clock["period_ns"]
    ports = {}
    for port in limits["timing"]["port"]:
        if "input_ns" in port:
            for pattern in port["name"]:
                ports[pattern] = port
    return periods, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, with the port budgets")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--slew", type=float, default=0.1, help="transition at the clock and data ports, ns")
    arguments = parser.parse_args()

    try:
        periods, port_budgets = budgets(arguments.limits)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port timing: cannot read the budgets in {arguments.limits}: {error}")
    corners = []
    try:
        for item in arguments.liberty:
            corner, _, path = item.partition("=")
            if not path:
                raise ParseError(f"name a corner for {item}")
            corners.append((corner, Model(path, arguments.top)))
    except ParseError as error:
        sys.exit(f"port timing: {error}")

    slews = {"related_pin_transition": arguments.slew, "constrained_pin_transition": arguments.slew,
             "input_net_transition": arguments.slew}
    rows = []
    try:
        for label, pattern in INTERFACES:
            if pattern not in port_budgets:
                raise ParseError(f"{arguments.limits}: no budget for {pattern}")
            budget = port_budgets[pattern]
            if not all(key in budget for key in ("input_ns", "output_ns", "load_ff")):
                raise ParseError(f"{arguments.limits}: the budget of {pattern} lacks a delay or load")
            load = budget["load_ff"] / 1000.0
            model = corners[0][1]
            names = sorted(pin for pin in model.pins if fnmatch.fnmatch(split_bit(pin)[0], pattern))
            inputs = [pin for pin in names if model.pins[pin].attributes.get("direction") == "input"]
            outputs = [pin for pin in names if model.pins[pin].attributes.get("direction") == "output"]
            clocks = {timing.attributes.get("related_pin") for pin in names
                      for timing in model.pins[pin].find("timing")} & set(periods)
            if len(clocks) != 1:
                raise ParseError(f"{pattern}: expected one clock, found {sorted(clocks) or 'none'}")
            clock = clocks.pop()
            period = periods[clock]
            low_in, high_in = budget["input_ns"]
            low_out, high_out = budget["output_ns"]
            figures = [
                ("inputs", f"{high_in:g} / {low_in:g}", "setup", "setup_rising", inputs,
                 ("rise_constraint", "fall_constraint"), max, None,
                 lambda early, late: period - late - high_in, "at most"),
                ("inputs", f"{high_in:g} / {low_in:g}", "hold", "hold_rising", inputs,
                 ("rise_constraint", "fall_constraint"), max, None,
                 lambda early, late: early + low_in, "at most"),
                ("outputs", f"{high_out:g} / {low_out:g}", "clock to output, latest", "rising_edge", outputs,
                 ("cell_rise", "cell_fall"), max, False,
                 lambda early, late: period + early - high_out, "at most"),
                ("outputs", f"{high_out:g} / {low_out:g}", "clock to output, earliest", "rising_edge", outputs,
                 ("cell_rise", "cell_fall"), min, True,
                 lambda early, late: late - low_out, "at least"),
            ]
            for direction, budget_text, figure, kind, pins, tables, pick, early, allowed, sense in figures:
                row = [label if figure == "setup" else "", direction, budget_text, figure]
                for corner, corner_model in corners:
                    early_arrival, late_arrival = corner_model.insertion(clock, arguments.slew)
                    table_slews = dict(slews, total_output_net_capacitance=load)
                    value, pin = corner_model.worst(pins, kind, clock, tables, table_slews, pick, early)
                    limit = allowed(early_arrival, late_arrival)
                    margin = limit - value if sense == "at most" else value - limit
                    spare = f"{margin:.2f} to spare" if margin >= 0 else f"short by {-margin:.2f}"
                    row.extend([f"{value:.2f} (``{pin}``)", f"{sense} {limit:.2f} ({spare})"])
                rows.append(row)
        insertions = "; ".join(
            f"{clock} {early:.2f} to {late:.2f} ns at {corner}"
            for corner, model in corners for clock in sorted(periods)
            for early, late in [model.insertion(clock, arguments.slew)])
    except ParseError as error:
        sys.exit(f"port timing: {error}")

    header = ["Interface", "Ports", "Budget max / min, ns", "Model figure"]
    for corner, _ in corners:
        header.extend([f"{corner.capitalize()}, ns", f"{corner.capitalize()}, budget at the port"])
    print(f"Models: {', '.join(os.path.basename(model.path) for _, model in corners)}. "
          f"Transitions of {arguments.slew:g} ns at the clock and data ports, the budget's load on the outputs. "
          f"Clock arrival at the registers, from the port: {insertions}. "
          f"Each budget is taken from the end of that range which is harder to meet.\n")
    print(list_table(header, rows))


if __name__ == "__main__":
    main()
