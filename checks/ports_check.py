#!/usr/bin/env python3
"""Ports of the hand-off views against each other: the LEF abstract, the netlists and the Liberty models."""

import argparse
import os
import re
import sys


class ParseError(Exception):
    pass


class Port:
    def __init__(self, direction, bits=None, use=None):
        self.direction = direction
        self.bits = bits
        self.use = use


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# LEF

LEF_PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ",
                        "SOURCE", "FIXEDMASK", "DENSITY"}
LEF_SHAPE_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"}
LEF_TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
LEF_USES = {"SIGNAL": "signal", "CLOCK": "signal", "ANALOG": "signal", "POWER": "power", "GROUND": "ground"}


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "signal"
        self.shapes = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}


def read_lef(path):
    """Macros of a LEF file, with each pin's direction, use and port shapes."""
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    tokens = text.split()
    macros = {}
    context = []
    position = 0
    layer = None

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise ParseError(f"{path}: statement {' '.join(tokens[start:start + 4])} has no end")
        words = tokens[start:position]
        position += 1
        return words

    while position < len(tokens):
        keyword = tokens[position]
        where = context[-1][0] if context else "LIBRARY"
        if keyword == "END":
            if not context:
                if tokens[position + 1:position + 2] == ["LIBRARY"]:
                    position += 2
                    break
                raise ParseError(f"{path}: END outside any block")
            kind, name, _ = context.pop()
            if kind in ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS"):
                if tokens[position + 1:position + 2] != [name]:
                    raise ParseError(f"{path}: {kind} {name} closed by END {tokens[position + 1]}")
                position += 2
            else:
                position += 1
            continue
        if where in ("UNITS", "PROPERTYDEFINITIONS"):
            statement()
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS") and where == "LIBRARY":
            context.append((keyword, keyword, None))
            position += 1
            continue
        if keyword == "MACRO" and where == "LIBRARY":
            macro = LefMacro(tokens[position + 1])
            macros[macro.name] = macro
            context.append(("MACRO", macro.name, macro))
            position += 2
            continue
        if keyword == "PIN" and where == "MACRO":
            pin = LefPin(tokens[position + 1])
            macro = context[-1][2]
            if pin.name in macro.pins:
                raise ParseError(f"{path}: pin {pin.name} appears twice")
            macro.pins[pin.name] = pin
            context.append(("PIN", pin.name, pin))
            position += 2
            continue
        if keyword == "PORT" and where == "PIN":
            context.append(("PORT", None, context[-1][2]))
            layer = None
            position += 1
            continue
        if keyword == "OBS" and where == "MACRO":
            context.append(("OBS", None, None))
            position += 1
            continue
        words = statement()
        if where == "LIBRARY" and keyword in LEF_TOP_STATEMENTS:
            continue
        if where == "MACRO" and keyword in LEF_MACRO_STATEMENTS:
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}: unreadable SIZE of {context[-1][1]}")
                context[-1][2].size = (float(words[1]), float(words[3]))
            continue
        if where == "PIN" and (keyword in LEF_PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pin = context[-1][2]
            if keyword == "DIRECTION":
                if len(words) < 2 or words[1] not in LEF_DIRECTIONS:
                    raise ParseError(f"{path}: pin {pin.name}: unreadable {' '.join(words)}")
                pin.direction = LEF_DIRECTIONS[words[1]]
            elif keyword == "USE":
                if len(words) != 2 or words[1] not in LEF_USES:
                    raise ParseError(f"{path}: pin {pin.name}: unreadable {' '.join(words)}")
                pin.use = LEF_USES[words[1]]
            continue
        if where in ("PORT", "OBS") and keyword in LEF_SHAPE_STATEMENTS:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and where == "PORT":
                numbers = [word for word in words[1:] if word != "MASK"]
                if words[1:2] == ["MASK"]:
                    numbers = numbers[1:]
                if len(numbers) != 4 or layer is None:
                    raise ParseError(f"{path}: pin {context[-1][2].name}: unreadable {' '.join(words)}")
                context[-1][2].shapes.append((layer, tuple(float(number) for number in numbers)))
            continue
        raise ParseError(f"{path}: unparsed statement in {where}: {' '.join(words[:6])}")
    if context:
        raise ParseError(f"{path}: the file ends inside {context[-1][0]} {context[-1][1] or ''}".rstrip())
    if tokens[position:]:
        raise ParseError(f"{path}: text after END LIBRARY")
    return macros


def lef_ports(path, top):
    macros = read_lef(path)
    if top not in macros:
        raise ParseError(f"{path}: no macro {top}")
    ports = {}
    for pin in macros[top].pins.values():
        if pin.direction is None:
            raise ParseError(f"{path}: pin {pin.name} has no DIRECTION")
        base, index = split_bit(pin.name)
        if index is None:
            ports[pin.name] = Port(pin.direction, None, pin.use)
            continue
        port = ports.setdefault(base, Port(pin.direction, set(), pin.use))
        if port.bits is None:
            raise ParseError(f"{path}: {base} is both a pin and a bus")
        if port.direction != pin.direction or port.use != pin.use:
            port.direction = "mixed"
        port.bits.add(index)
    for port in ports.values():
        if port.bits is not None:
            port.bits = bus_range(sorted(port.bits))
    return ports


def bus_range(indices):
    if indices != list(range(indices[0], indices[-1] + 1)):
        return "bits " + ",".join(str(index) for index in indices)
    return (indices[-1], indices[0])


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    """The library group of a Liberty file, parsed whole."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        found = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        if position == len(tokens):
            raise ParseError(f"{path}: the file ends inside an argument list")
        position += 1
        return found

    def body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            if token in "{}():,":
                raise ParseError(f"{path}: unexpected {token!r} in {group.kind} {group.name()}")
            name = unquote(token)
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                if position + 2 >= len(tokens) or tokens[position + 2] in "{}();:,":
                    raise ParseError(f"{path}: attribute {name} has no value")
                group.attributes[name] = unquote(tokens[position + 2])
                position += 3
                if position < len(tokens) and tokens[position] not in (";", "}") \
                        and tokens[position + 1:position + 2] not in ([":"], ["("]):
                    raise ParseError(f"{path}: unparsed value of {name} in {group.kind} {group.name()}")
            elif following == "(":
                position += 1
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner = Group(name, values)
                    body(inner)
                    group.groups.append(inner)
                else:
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f"{path}: unparsed {name} {following} in {group.kind} {group.name()}")
        raise ParseError(f"{path}: the file ends inside {group.kind} {group.name()}".rstrip())

    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(":
        raise ParseError(f"{path}: not a Liberty library")
    position = 1
    library = Group("library", arguments())
    if position >= len(tokens) or tokens[position] != "{":
        raise ParseError(f"{path}: the library has no body")
    position += 1
    body(library)
    if position != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return library


def liberty_cell(library, path, top):
    cells = [cell for cell in library.find("cell") if cell.name() == top]
    if len(cells) != 1:
        raise ParseError(f"{path}: expected one cell {top}, found {len(cells)}")
    return cells[0]


def liberty_ports(path, top):
    library = read_liberty(path)
    cell = liberty_cell(library, path, top)
    types = {group.name(): group for group in library.find("type")}
    ports = {}
    problems = []
    for group in cell.groups:
        if group.kind == "bundle":
            raise ParseError(f"{path}: bundle {group.name()} is not handled")
        if group.kind == "pg_pin":
            kind = group.attributes.get("pg_type")
            use = {"primary_power": "power", "primary_ground": "ground"}.get(kind)
            if use is None:
                raise ParseError(f"{path}: pg_pin {group.name()} has pg_type {kind}")
            ports[group.name()] = Port("inout", None, use)
        elif group.kind == "pin":
            direction = group.attributes.get("direction")
            if direction not in ("input", "output", "inout"):
                raise ParseError(f"{path}: pin {group.name()} has direction {direction}")
            if split_bit(group.name())[1] is not None:
                raise ParseError(f"{path}: bus member {group.name()} outside its bus")
            ports[group.name()] = Port(direction, None, "signal")
        elif group.kind == "bus":
            name = group.name()
            direction = group.attributes.get("direction")
            type_name = group.attributes.get("bus_type")
            if direction not in ("input", "output", "inout"):
                raise ParseError(f"{path}: bus {name} has direction {direction}")
            if type_name not in types:
                raise ParseError(f"{path}: bus {name} has no type group {type_name}")
            bus_type = types[type_name].attributes
            try:
                first, last, width = (int(bus_type[key]) for key in ("bit_from", "bit_to", "bit_width"))
            except (KeyError, ValueError):
                raise ParseError(f"{path}: type {type_name} lacks bit_from, bit_to or bit_width")
            label = os.path.basename(path)
            if width != abs(first - last) + 1:
                problems.append(f"{name}: type {type_name} is {width} bits wide from {first} to {last} in {label}")
            members = set()
            for member in group.find("pin"):
                base, index = split_bit(member.name())
                if base != name or index is None:
                    raise ParseError(f"{path}: pin {member.name()} inside bus {name}")
                if member.attributes.get("direction", direction) != direction:
                    problems.append(f"{name}: member {member.name()} is not {direction} in {label}")
                members.add(index)
            if members != set(range(min(first, last), max(first, last) + 1)):
                problems.append(f"{name}: members differ from type {type_name} in {label}")
            ports[name] = Port(direction, (first, last), "signal")
    return ports, problems


# Verilog

def verilog_module(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise ParseError(f"{path}: no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ParseError(f"{path}: module {top} has no endmodule")
    return text[match.end():end]


def parse_declaration(words, path):
    """(direction, bits, names) of 'input [7:0] a, b'; bits is None for a scalar."""
    direction = words[0]
    rest = " ".join(words[1:])
    rest = re.sub(r"^(wire|reg)\b\s*", "", rest)
    bits = None
    range_match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", rest)
    if range_match:
        bits = (int(range_match.group(1)), int(range_match.group(2)))
        rest = rest[range_match.end():]
    names = [name.strip() for name in rest.split(",")]
    for name in names:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", name):
            raise ParseError(f"{path}: unparsed port declaration: {' '.join(words)}")
    return direction, bits, names


def verilog_ports(path, top, supplies=()):
    """Ports of the top module, and the instances that lack a supply net when supplies are named."""
    module = verilog_module(path, top)
    statements = module.split(";")
    header = statements[0].strip()
    if not (header.startswith("(") and header.endswith(")")) and header != "":
        raise ParseError(f"{path}: unparsed header of module {top}")
    listed = []
    ports = {}
    if header:
        items = [item.strip() for item in header[1:-1].split(",") if item.strip()]
        ansi = None
        for item in items:
            words = item.split()
            if words[0] in ("input", "output", "inout"):
                direction, bits, names = parse_declaration(words, path)
                ansi = (direction, bits)
                for name in names:
                    ports[name] = Port(direction, bits)
                    listed.append(name)
            elif ansi is not None and len(words) == 1:
                ports[words[0]] = Port(*ansi)
                listed.append(words[0])
            elif len(words) == 1:
                listed.append(words[0])
            else:
                raise ParseError(f"{path}: unparsed port {item}")
    missing_supply = []
    instances = 0
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction, bits, names = parse_declaration(words, path)
            for name in names:
                if name in ports:
                    raise ParseError(f"{path}: port {name} declared twice")
                ports[name] = Port(direction, bits)
        elif supplies and words[0] not in ("wire", "assign", "supply0", "supply1", "tri", "reg"):
            instances += 1
            for net in supplies:
                if not re.search(r"\(\s*" + re.escape(net) + r"\s*\)", statement):
                    missing_supply.append((words[1], net))
    for name in listed:
        if name not in ports:
            raise ParseError(f"{path}: port {name} of the header is not declared")
    if set(ports) != set(listed):
        extra = sorted(set(ports) - set(listed))
        raise ParseError(f"{path}: declared but not in the header: {', '.join(extra[:5])}")
    return ports, instances, missing_supply


# Comparison

def describe(port, attribute):
    if attribute == "bits":
        if port.bits is None:
            return "scalar"
        if isinstance(port.bits, str):
            return port.bits
        return f"[{port.bits[0]}:{port.bits[1]}]"
    return getattr(port, attribute)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(views):
    """Lines of the ports that differ among the views: (name, ports, holds_supplies)."""
    supplies = set()
    for _, ports, _ in views:
        supplies.update(name for name, port in ports.items() if port.use in ("power", "ground"))
    lines = []
    for name in sorted(set().union(*(ports for _, ports, _ in views)), key=natural):
        expected = [view for view in views if view[2] or name not in supplies]
        holding = [view for view in expected if name in view[1]]
        stray = [view[0] for view in views if not view[2] and name in supplies and name in view[1]]
        if stray:
            lines.append(f"{name}: supply pin in {', '.join(stray)}, which must hold none")
        if len(holding) < len(expected):
            absent = [view[0] for view in expected if name not in view[1]]
            if len(holding) <= len(expected) // 2:
                lines.append(f"{name}: only in {', '.join(view[0] for view in holding)}")
            else:
                lines.append(f"{name}: missing from {', '.join(absent)}")
        for attribute in ("direction", "bits", "use"):
            values = {}
            for label, ports, _ in holding:
                value = describe(ports[name], attribute)
                if value is not None:
                    values.setdefault(value, []).append(label)
            if len(values) > 1:
                parts = [f"{value} in {', '.join(labels)}" for value, labels in values.items()]
                lines.append(f"{name}: {attribute} " + "; ".join(parts))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="netlist without supply pins")
    parser.add_argument("--supply-netlist", action="append", default=[], help="netlist with supply pins")
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()
    if not arguments.netlist or not arguments.liberty:
        parser.error("name at least one netlist and one Liberty model")

    views = []
    problems = []
    notes = {}
    try:
        lef = lef_ports(arguments.lef, arguments.top)
        views.append((os.path.basename(arguments.lef), lef, True))
        supply_names = sorted(name for name, port in lef.items() if port.use in ("power", "ground"))
        if arguments.supply_netlist and not supply_names:
            raise ParseError(f"{arguments.lef}: no supply pin")
        for path in arguments.netlist:
            ports, _, _ = verilog_ports(path, arguments.top)
            views.append((os.path.basename(path), ports, False))
        for path in arguments.supply_netlist:
            label = os.path.basename(path)
            ports, instances, missing = verilog_ports(path, arguments.top, supply_names)
            views.append((label, ports, True))
            if not instances:
                raise ParseError(f"{path}: no instances")
            for instance, net in missing[:10]:
                problems.append(f"{instance}: no {net} connection in {label}")
            if len(missing) > 10:
                problems.append(f"{len(missing) - 10} more supply connections missing in {label}")
            connected = instances - len({instance for instance, _ in missing})
            notes[label] = f", {connected} of {instances} instances on {' and '.join(supply_names)}"
        for path in arguments.liberty:
            ports, inner = liberty_ports(path, arguments.top)
            views.append((os.path.basename(path), ports, True))
            problems.extend(inner)
    except ParseError as error:
        print(f"ports check: ERROR: {error}")
        return 2

    for label, ports, _ in views:
        signal = [port for name, port in ports.items() if name not in supply_names]
        buses = sum(1 for port in signal if port.bits is not None)
        bits = sum(abs(port.bits[0] - port.bits[1]) + 1 if isinstance(port.bits, tuple) else 1 for port in signal)
        print(f"read  {label}: {len(signal)} signal ports ({buses} buses, {bits} bits), "
              f"{len(ports) - len(signal)} supply{notes.get(label, '')}")
    mismatches = problems + compare(views)
    for line in mismatches:
        print(f"FAIL  {line}")
    if mismatches:
        print(f"ports check: FAIL, {len(mismatches)} mismatches over {len(views)} views")
        return 1
    print(f"ports check: PASS, {len(views[0][1])} ports alike in {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
