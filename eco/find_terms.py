#!/usr/bin/env python3
"""Find the nets of release 1.3's final netlist that carry the ECO's terms.

The netlist is flat and most of its nets have made-up names, so each term is
found by what it computes: every net in the cones of a few named registers is
evaluated on random register states, many vectors at once, and compared with
the term computed from the RTL's own formula. A term must match on every vector,
with the polarity asked for; of several matches the one with the fewest loads
is taken. The result is a Tcl file for the ECO stage.
"""
import argparse
import collections
import random
import re
import sys

OUTPUTS = {"Y", "X", "Q", "GCLK", "Q_N", "L_HI", "L_LO"}
SOURCE_PREFIXES = ("sg13g2_sdf", "sg13g2_dfr", "sg13g2_slgcp", "sg13g2_lgcp", "RM_")


def read_functions(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1&", expression)
            functions[cell][pin] = compile(expression, cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    instances, drivers, loads = {}, {}, collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


class Evaluator:
    def __init__(self, instances, drivers, functions, width, rng):
        self.instances, self.drivers, self.functions = instances, drivers, functions
        self.mask = (1 << width) - 1
        self.width, self.rng = width, rng
        self.values = {"1'b0": 0, "1'b1": self.mask}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.rng.getrandbits(self.width)
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_tielo"):
                self.values[current] = 0
                continue
            if cell.startswith("sg13g2_tiehi"):
                self.values[current] = self.mask
                continue
            if cell.startswith(SOURCE_PREFIXES) or pin not in self.functions.get(cell, {}):
                self.values[current] = self.rng.getrandbits(self.width)
                continue
            inputs = [p for p in pins if p not in OUTPUTS and p not in ("VDD", "VSS")]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                if len(stack) > 100000:
                    raise RuntimeError(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            env = {p: self.values[pins[p]] for p in inputs}
            self.values[current] = eval(self.functions[cell][pin], {}, env) & self.mask
            stack.pop()
        return self.values[net]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def overlap_vectors(rng, count, bad):
    """Register states of the combine stage, and the clamp terms of the RTL."""
    states, terms = [], []
    for _ in range(count):
        span = rng.choice([300, 2000, 6000, 32767])
        sum0, sum1, low, high = (rng.randint(-span, span) for _ in range(4))
        limit = rng.randint(0, 128) if rng.random() < 0.8 else rng.randint(0, 255)
        first, final, read = rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1)
        read_data = ((high & 0xFFFF) << 16) | (low & 0xFFFF)
        stored = read_data if read else 0
        stored2, stored3 = signed(stored, 16), signed(stored >> 16, 16)
        upper = sum1 if first else stored2
        lower = sum1 if first else (stored2 if final else sum0)

        def pixel(total):
            return max(-128, min(127, signed(signed(total, 17) >> 5, 12)))

        first_pixel, second_pixel = pixel(upper + lower + 16), pixel(stored3 + sum1 + 16)
        if bad:
            limit_seen = limit + 1
        else:
            limit_seen = limit
        state = {"u_overlap.combine_limit": (limit, 8), "u_overlap.sums": ((sum1 & 0xFFFF) << 16 | (sum0 & 0xFFFF), 32),
                 "u_overlap.u_overlap_ram.read_data": (read_data, 32), "u_overlap.pass_first": (first, 1),
                 "u_overlap.pass_final": (final, 1), "u_overlap.combine_read": (read, 1)}
        states.append(state)
        terms.append({
            "first_clamped": first_pixel > limit_seen or first_pixel < -limit_seen,
            "second_clamped": second_pixel > limit_seen or second_pixel < -limit_seen,
        })
    return states, terms


def regs_vectors(rng, count, bad):
    """Request and handshake states of u_regs, and its decode terms of the RTL."""
    states, terms = [], []
    for _ in range(count):
        def address():
            if rng.random() < 0.6:
                return rng.randint(0, 7) << 2 | (rng.getrandbits(2) if rng.random() < 0.1 else 0)
            return rng.getrandbits(16)
        write, write_address, read_address = rng.getrandbits(1), address(), address()
        request = rng.random() < 0.8
        strobes, wdata = rng.getrandbits(4), rng.getrandbits(32)
        state, armed = rng.choice([0, 0, 0, 1, 2, 3]), rng.random() < 0.8
        current = write_address if write else read_address
        start = state == 0 and request
        register_access = start and armed and (current & 3) == 0 and (current >> 5) == 0
        index = (current >> 2) & 7
        states.append({"u_axil.req": (request, 1), "u_axil.req_write": (write, 1),
                       "u_axil.write_address": (write_address, 16), "u_axil.read_address": (read_address, 16),
                       "u_axil.req_strb": (strobes, 4), "u_axil.req_wdata": (wdata, 32),
                       "u_regs.state": (state, 2), "u_regs.armed": (armed, 1),
                       "u_regs.read_delay": (rng.getrandbits(2), 2)})
        terms.append({
            "register_access": register_access and not bad,
            "write_status": register_access and write and index == 1 and strobes & 1,
        })
    return states, terms


# term: (unit, polarity wanted, register cones searched)
TERMS = {
    "first_clamped": ("overlap", 0, r"u_overlap\.(first|second)_(pack|hold)\["),
    "second_clamped": ("overlap", 1, r"u_overlap\.(first|second)_(pack|hold)\["),
    "register_access": ("regs", 1, r"u_regs\.(ack_rdata|status_|ctrl_)"),
    "write_status": ("regs", 0, r"u_regs\.(ack_rdata|status_|ctrl_)"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--bad", action="store_true", help="search for terms the netlist lacks")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist)
    registers = collections.defaultdict(dict)
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_sdf") and "Q" in pins:
            base = name.replace("\\", "").split("$")[0]
            match = re.match(r"(.*)\[(\d+)\]$", base)
            stem, bit = (match.group(1), int(match.group(2))) if match else (base, 0)
            registers[stem][bit] = pins["Q"]

    found, failed = {}, 0
    for unit, make in (("overlap", overlap_vectors), ("regs", regs_vectors)):
        rng = random.Random(2026)
        states, terms = make(rng, args.vectors, args.bad)
        evaluator = Evaluator(instances, drivers, functions, args.vectors, rng)
        for stem in states[0]:
            if stem not in registers:
                print(f"FAIL register {stem} is not in the netlist")
                return 1
            width = states[0][stem][1]
            for bit in range(width):
                if bit not in registers[stem]:
                    print(f"FAIL register {stem}[{bit}] is not in the netlist")
                    return 1
                word = 0
                for index, state in enumerate(states):
                    if (int(state[stem][0]) >> bit) & 1:
                        word |= 1 << index
                evaluator.values[registers[stem][bit]] = word
        for term, (term_unit, polarity, cone) in TERMS.items():
            if term_unit != unit:
                continue
            for name, (cell, pins) in instances.items():
                if re.match(cone, name) and "D" in pins:
                    evaluator.value(pins["D"])
                if re.match(cone, name) and "GATE" in pins:
                    evaluator.value(pins["GATE"])
            reference = 0
            for index, value in enumerate(terms):
                if value[term]:
                    reference |= 1 << index
            if polarity == 0:
                reference ^= evaluator.mask
            ones = bin(reference).count("1")
            if ones in (0, args.vectors):
                print(f"FAIL {term}: the vectors never change it")
                failed += 1
                continue
            matches = [net for net, value in evaluator.values.items()
                       if value == reference and net in drivers and not net.startswith("1'b")]
            if not matches:
                print(f"FAIL {term}: no net of the netlist matches it on {args.vectors} vectors")
                failed += 1
                continue
            matches.sort(key=lambda net: (len(loads[net]), net))
            best = matches[0]
            found[term] = best
            name = "not " + term if polarity == 0 else term
            others = ", ".join(f"{net} ({len(loads[net])})" for net in matches[1:]) or "none"
            print(f"ok   {name}: {best}, {len(loads[best])} loads, driven by {drivers[best][0]}; "
                  f"other matches: {others}")

    if failed:
        print(f"ECO TERMS FAIL: {failed} of {len(TERMS)} terms not found")
        return 1
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/find_terms.py from {args.netlist}\n")
        for term, net in found.items():
            polarity = TERMS[term][1]
            out.write(f"set eco_term({'not_' if polarity == 0 else ''}{term}) {{{net.lstrip(chr(92))}}}\n")
    print(f"ECO TERMS PASS: {len(found)} terms")
    return 0


if __name__ == "__main__":
    sys.exit(main())
