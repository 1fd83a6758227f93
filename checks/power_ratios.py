#!/usr/bin/env python3
"""Power ratios of the idle and quarter runs against full load, and the share of gated flops.

The quarter run is judged twice: at the held bench's 69 cycles a pixel (quarter)
and at 81 cycles a pixel (quarter81, 20 frames/s at 125 MHz, on the rate top).
A report without any of the runs fails the check.
"""

import argparse
import os
import re
import sys
from collections import Counter

from flow_settings import SettingError, setting, spare_prefix
from spare_list import ListError, cluster_of, idle_spares, read_spares_used

IDLE_RATIO_LIMIT = 0.15
QUARTER_RATIO_LIMIT = 0.45
GATED_SHARE_LIMIT = 0.90
RUNS = ("workload", "idle", "quarter", "quarter81")
POWER_KEYS = ("window_ns", "total_mw", "macro_mw", "pad_mw", "stdcell_mw")


class CheckError(Exception):
    pass


# Power report

def read_power(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    runs = {}
    for line in text.splitlines():
        if not line.startswith("POWER "):
            continue
        words = line.split()
        if len(words) != 2 + 2 * len(POWER_KEYS) or words[2::2] != list(POWER_KEYS):
            raise CheckError(f"{path}: unreadable line: {line}")
        try:
            values = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
        except ValueError:
            raise CheckError(f"{path}: unreadable line: {line}")
        if words[1] in runs:
            raise CheckError(f"{path}: run {words[1]} appears twice")
        runs[words[1]] = values
    for run in RUNS:
        if run not in runs:
            raise CheckError(f"{path}: no power of the {run} run")
        values = runs[run]
        cells = values["total_mw"] - values["macro_mw"] - values["pad_mw"]
        if values["window_ns"] <= 0 or values["stdcell_mw"] <= 0:
            raise CheckError(f"{path}: the {run} run has no window or no power")
        if abs(cells - values["stdcell_mw"]) > 1e-3 * values["total_mw"]:
            raise CheckError(f"{path}: standard-cell power of the {run} run does not add up")
    return runs


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_group(tokens, position):
    """Reads the body of a group after its '{'; returns (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            value = tokens[position + 1]
            attributes[name] = value.strip('"')
            position += 2
        elif position < len(tokens) and tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner_attributes, inner_groups, position = parse_group(tokens, position + 1)
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise CheckError(f"Liberty: unexpected {token!r}")
    raise CheckError("Liberty: the file ends inside a group")


def read_cells(path):
    """Pin directions, flop clock pins, clock gates and buffers of every cell."""
    try:
        with open(path) as handle:
            tokens = liberty_tokens(handle.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError(f"{path}: not a Liberty library")
    closing = tokens.index("{")
    _, groups, _ = parse_group(tokens, closing + 1)
    cells = {}
    for kind, arguments, attributes, inner in groups:
        if kind != "cell":
            continue
        pins = {}
        functions = {}
        clock = None
        for inner_kind, inner_arguments, inner_attributes, _ in inner:
            if inner_kind == "pin":
                direction = inner_attributes.get("direction")
                if direction in ("input", "output"):
                    for pin in inner_arguments:
                        pins[pin] = direction
                        if "function" in inner_attributes:
                            functions[pin] = inner_attributes["function"].replace(" ", "")
            elif inner_kind == "ff":
                clock = inner_attributes.get("clocked_on")
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        buffer = None
        if len(inputs) == 1 and len(outputs) == 1:
            if functions.get(outputs[0]) in (inputs[0], "!" + inputs[0], f"({inputs[0]})", f"(!{inputs[0]})"):
                buffer = (inputs[0], outputs[0])
        cells[arguments[0]] = {
            "pins": pins,
            "clock": clock,
            "gate": "clock_gating_integrated_cell" in attributes,
            "buffer": buffer,
        }
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances with their pin nets, input ports, and assigned net pairs of the top module."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    input_ports = set()
    assigns = []
    modules = 0
    for statement in text.split(";"):
        tokens = NETLIST_TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        head = tokens[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "inout"):
            declaration = re.match(r"\s*(?:input|inout)\s*(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
            for name in declaration.group(3).split(","):
                name = net_name(name.strip())
                if declaration.group(1) is None:
                    input_ports.add(name)
                    continue
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    input_ports.add(f"{name}[{bit}]")
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise CheckError(f"{path}: unreadable assignment: {' '.join(tokens)}")
            assigns.append((net_name(tokens[1]), net_name(tokens[3])))
            continue
        if head in KEYWORDS:
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise CheckError(f"{path}: unreadable statement: {' '.join(tokens[:6])}")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise CheckError(f"{path}: unreadable pin {pin} of {net_name(tokens[1])}")
            depth = 1
            index += 3
            connection = []
            while depth:
                token = tokens[index]
                depth += token == "("
                depth -= token == ")"
                if depth:
                    connection.append(token)
                index += 1
            if len(connection) == 1:
                pins[pin] = net_name(connection[0])
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        instances[net_name(tokens[1])] = (head, pins)
    if modules != 1:
        raise CheckError(f"{path}: expected one flat module, found {modules}")
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances, input_ports, assigns


def gated_flops(instances, input_ports, assigns, cells, prefix, used, tie_cells):
    """Returns (flop count, gated flop names, ungated flop names, gate count, spare flop and gate counts).

    Unused spare cells (names starting with prefix, not in used) are counted as
    they stand: their flops as ungated, and their clock gates apart from the
    design's own. Their clock pins must be open or tied within their cluster.
    A spare in use counts by its clock like any other cell.
    """
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    drivers = {}
    unknown = set()
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "output":
                drivers[root(net)] = (name, master, pin)

    gated = []
    ungated = []
    gates = 0
    spare_flops = 0
    spare_gates = 0
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        spare = name.startswith(prefix) and name not in used
        if cell["gate"]:
            if spare:
                spare_gates += 1
            else:
                gates += 1
        if cell["clock"] is None:
            continue
        if spare:
            net = pins.get(cell["clock"])
            driver = drivers.get(root(net)) if net is not None else None
            if net is not None and (driver is None or driver[1] not in tie_cells
                                    or cluster_of(driver[0], prefix) != cluster_of(name, prefix)):
                raise CheckError(f"spare flop {name} has its clock pin {cell['clock']} on {net}, "
                                 "but it is not on the list of spares in use")
            spare_flops += 1
            ungated.append(name)
            continue
        net = pins.get(cell["clock"])
        if net is None:
            raise CheckError(f"flop {name} has no net on its clock pin {cell['clock']}")
        seen = set()
        while True:
            net = root(net)
            if net in seen:
                raise CheckError(f"the clock of {name} runs in a loop at {net}")
            seen.add(net)
            if net in drivers:
                driver, driver_master, _ = drivers[net]
                driver_cell = cells[driver_master]
                if driver_cell["gate"]:
                    gated.append(name)
                    break
                if driver_cell["buffer"]:
                    net = instances[driver][1].get(driver_cell["buffer"][0])
                    if net is None:
                        raise CheckError(f"clock buffer {driver} has no input net")
                    continue
                ungated.append(name)
                break
            if net in input_ports:
                ungated.append(name)
                break
            hint = f" (cells without Liberty: {', '.join(sorted(unknown))})" if unknown else ""
            raise CheckError(f"the clock net {net} of {name} has no driver{hint}")
    return len(gated) + len(ungated), gated, ungated, gates, spare_flops, spare_gates


def unit(name, prefix):
    if name.startswith(prefix):
        return "spares in use"
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="power report with a POWER line for each run")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="spares that an ECO wired up (CSV); without it no spare is in use")
    arguments = parser.parse_args()

    try:
        prefix = spare_prefix()
        tie_cells = {setting("spare_tie_low"), setting("spare_tie_high")}
        runs = read_power(arguments.report)
        cells = read_cells(arguments.liberty)
        instances, input_ports, assigns = read_netlist(arguments.netlist)
        used = read_spares_used(arguments.spares_used,
                                dict((name, master) for name, (master, _) in instances.items()), prefix)
        spares = dict((name, entry) for name, entry in instances.items() if name.startswith(prefix))
        idle = idle_spares(used, spares, prefix, tie_cells)
        if idle:
            raise CheckError(idle[0] + (f", and {len(idle) - 1} more" if len(idle) > 1 else ""))
        flops, gated, ungated, gates, spare_flops, spare_gates = gated_flops(
            instances, input_ports, assigns, cells, prefix, used, tie_cells)
    except (CheckError, ListError, SettingError) as error:
        print(f"POWER RATIOS FAIL: {error}")
        return 1
    if flops == 0 or gates == 0:
        print(f"POWER RATIOS FAIL: {flops} flops and {gates} clock gates in {arguments.netlist}")
        return 1

    full = runs["workload"]["stdcell_mw"]
    idle_ratio = runs["idle"]["stdcell_mw"] / full
    quarter_ratio = runs["quarter"]["stdcell_mw"] / full
    quarter81_ratio = runs["quarter81"]["stdcell_mw"] / full
    share = len(gated) / flops

    for run in RUNS:
        print(f"FIGURE power_{run}_stdcell_mw {runs[run]['stdcell_mw']:.4f}")
    print(f"FIGURE power_idle_ratio {idle_ratio:.4f}")
    print(f"FIGURE power_quarter_ratio {quarter_ratio:.4f}")
    print(f"FIGURE power_quarter81_ratio {quarter81_ratio:.4f}")
    print(f"FIGURE gated_flop_share {share:.4f}")
    print(f"  {len(gated)} of {flops} flops behind {gates} clock gates")
    source = os.path.basename(arguments.spares_used) if arguments.spares_used else "no list of spares in use"
    print(f"  spares ({prefix}*): {len(used)} in use, {len(spares) - len(used)} unused ({source})")
    print(f"  unused spare flops, counted as ungated: {spare_flops}, unused spare clock gates: {spare_gates}")
    counted = [name for name in ungated if not name.startswith(prefix) or name in used]
    for name, count in sorted(Counter(unit(name, prefix) for name in counted).items()):
        print(f"  ungated in {name}: {count}")

    verdicts = [
        ("idle_ratio", idle_ratio <= IDLE_RATIO_LIMIT, f"{idle_ratio:.4f}", f"<= {IDLE_RATIO_LIMIT}"),
        ("quarter_ratio", quarter_ratio <= QUARTER_RATIO_LIMIT, f"{quarter_ratio:.4f}", f"<= {QUARTER_RATIO_LIMIT}"),
        ("quarter81_ratio", quarter81_ratio <= QUARTER_RATIO_LIMIT, f"{quarter81_ratio:.4f}",
         f"<= {QUARTER_RATIO_LIMIT}"),
        ("gated_flop_share", share >= GATED_SHARE_LIMIT, f"{share:.4f}", f">= {GATED_SHARE_LIMIT}"),
    ]
    for name, passed, value, limit in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {name} {value} {limit}")
    if all(passed for _, passed, _, _ in verdicts):
        print("POWER RATIOS PASS")
        return 0
    print("POWER RATIOS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
