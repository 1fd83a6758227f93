#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist with stitched chains."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from flow_settings import SettingError, read_settings, spare_prefix, words
from spare_list import ListError, idle_spares, read_spares_used

PASS, FAIL, CANNOT_RUN = 0, 1, 2
CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(CHECK_DIR, "scan_flush_tb.sv")
SHIFT_MHZ = 25
SCAN_PORTS = 8
# bits of the pattern that locate its arrival: the fixed head and the start of the LFSR part
MARKER_BITS = 96

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class CannotRun(Exception):
    pass


# Netlist
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.parse()

    def parse(self):
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), match.group(2)
            if master in KEYWORDS:
                continue
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = (master, match.start(3), match.end(3))

    def pins(self, name):
        _, start, end = self.instances[name]
        return dict((pin, net.strip()) for pin, net in PIN.findall(self.text[start:end]))

    def edit_pin(self, name, pin, connection):
        _, start, end = self.instances[name]
        body = self.text[start:end]
        pattern = re.compile(r"\.%s\s*\([^()]*\)" % pin)
        if not pattern.search(body):
            raise CannotRun("%s has no pin %s" % (name, pin))
        if connection.startswith("\\"):
            connection = connection.rstrip() + " "
        body = pattern.sub(lambda _: ".%s(%s)" % (pin, connection), body, count=1)
        self.text = self.text[:start] + body + self.text[end:]
        self.parse()

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)

    def flops(self):
        # Flops are told by their pins: CLK and D, and no GCLK, which would make
        # the cell a clock gate. Scan flops also have SCD.
        scan, plain = [], []
        for name, (master, start, end) in self.instances.items():
            body = self.text[start:end]
            if ".CLK(" not in body or ".GCLK(" in body or ".D(" not in body:
                continue
            (scan if ".SCD(" in body else plain).append(name)
        return scan, plain


# Chain order written by the stitching step
def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[4]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise CannotRun("chain %d lists %d flops for a length of %d"
                            % (chain["index"], len(chain["flops"]), chain["length"]))
    if [chain["index"] for chain in chains] != list(range(SCAN_PORTS)):
        raise CannotRun("%s does not list chains 0 to %d in order" % (path, SCAN_PORTS - 1))
    for chain in chains:
        if (chain["scan_in"], chain["scan_out"]) != ("scan_in[%d]" % chain["index"], "scan_out[%d]" % chain["index"]):
            raise CannotRun("chain %d runs from %s to %s" % (chain["index"], chain["scan_in"], chain["scan_out"]))
    return chains


# Patterns
def chain_pattern(index, cycles):
    bits = [0, 0, 1, 1] * 8
    bits += [1] + [0] * 15
    bits += [0] + [1] * 15
    # 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) seeded by chain, so that
    # crossed chains show
    state = 0xACE1 ^ (0x1357 * (index + 1) & 0xFFFF) or 1
    while len(bits) < cycles:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return "".join(str(bit) for bit in bits[:cycles])


def write_patterns(path, patterns, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(pattern[cycle] for pattern in reversed(patterns)) + "\n")


# Simulation
def simulate(work, sources, plusargs, log_name):
    command = os.environ.get("SIM_COMMAND", "")
    if not command:
        raise CannotRun("SIM_COMMAND is not set; make gives it from tools/tools.mk")
    argv = shlex.split(command) + sources + plusargs
    log = os.path.join(work, log_name)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CannotRun("the simulator stopped with exit %d, see %s\n%s" % (result.returncode, log, tail))
    return output, seconds


def read_trace(output, width, cycles):
    trace = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "TRACE":
            trace[int(words[1])] = words[2].lower()
    if sorted(trace) != list(range(cycles)) or "FLUSH DONE %d" % cycles not in output:
        raise CannotRun("the trace holds %d of %d cycles" % (len(trace), cycles))
    columns = []
    for bit in range(width):
        columns.append("".join(trace[cycle][width - 1 - bit] for cycle in range(cycles)))
    return columns


# Judgement of one chain
def judge(chain, pattern, seen):
    length = chain["length"]
    cycles = len(seen)
    expected = pattern[:cycles - length]
    if seen[length:] == expected:
        return True, "PASS"
    arrival = seen.find(pattern[:MARKER_BITS])
    if arrival < 0:
        unknown = seen[length:].count("x") + seen[length:].count("z")
        return False, "FAIL: the pattern never arrives (%d unknown bits, last bits %s)" % (unknown, seen[-16:])
    if arrival != length:
        return False, "FAIL: the pattern arrives after %d cycles" % arrival
    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != pattern[cycle - length]]
    return False, "FAIL: %d bits differ, the first at cycle %d" % (len(wrong), wrong[0])


def structure(netlist, chains, prefix, used):
    """Scan and spare flop counts, and the problems of the chain order against the netlist.

    Unused spare flops (names starting with prefix, not in used) belong on no
    chain, so they are left out of the unchained count, and a listed one is a
    problem. They are found by their master, because the pin test of
    Netlist.flops misses a spare flop whose clock pin is left open. A spare in
    use is a scan flop like any other.
    """
    def unused(name):
        return name.startswith(prefix) and name not in used

    scan_masters = set(words(read_settings()["scan_twins"])[1::2])
    spares = [name for name, (master, _, _) in netlist.instances.items()
              if unused(name) and master in scan_masters]
    scan, plain = netlist.flops()
    scan = [name for name in scan if not unused(name)]
    plain = [name for name in plain if not unused(name)]
    listed = [name for chain in chains for name in chain["flops"]]
    missing = [name for name in listed if name not in netlist.instances]
    twice = len(listed) - len(set(listed))
    unchained = sorted(set(scan) - set(listed))
    problems = []
    listed_spares = [name for name in listed if unused(name)]
    if listed_spares:
        problems.append("%d spare flops are listed on a chain, e.g. %s" % (len(listed_spares), listed_spares[0]))
    if missing:
        problems.append("%d listed flops are not in the netlist, e.g. %s" % (len(missing), missing[0]))
    if twice:
        problems.append("%d flops are listed twice" % twice)
    if unchained:
        problems.append("%d scan flops are on no chain, e.g. %s" % (len(unchained), unchained[0]))
    if plain:
        problems.append("%d flops have no scan input, e.g. %s" % (len(plain), plain[0]))
    return len(scan), len(spares), problems


def spares_in_use(netlist, used_path, prefix):
    """Spares in use by the list, with the problems of listed spares that are still idle."""
    settings = read_settings()
    masters = dict((name, master) for name, (master, _, _) in netlist.instances.items())
    used = read_spares_used(used_path, masters, prefix)
    spares = dict((name, (master, netlist.pins(name))) for name, master in masters.items() if name.startswith(prefix))
    idle = idle_spares(used, spares, prefix, {settings["spare_tie_low"], settings["spare_tie_high"]})
    return used, len(spares), idle


def flush(netlist_path, chains_path, work, used_path=None, quiet=False):
    """Runs the check and returns the exit status and the verdicts of failing chains."""
    lines = []
    say = lines.append if quiet else print
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(netlist_path):
        raise CannotRun("no netlist %s" % netlist_path)
    if not os.path.isfile(chains_path):
        raise CannotRun("no chain order %s" % chains_path)

    chains = read_chains(chains_path)
    netlist = Netlist(netlist_path)
    prefix = spare_prefix()
    used, spare_cells, idle = spares_in_use(netlist, used_path, prefix)
    flop_count, spare_count, problems = structure(netlist, chains, prefix, used)
    problems += idle

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 128
    patterns = [chain_pattern(chain["index"], cycles) for chain in chains]
    pattern_path = os.path.join(work, "patterns.txt")
    write_patterns(pattern_path, patterns, cycles)

    output, seconds = simulate(
        work, [TESTBENCH, os.path.abspath(netlist_path)],
        ["+patterns=%s" % os.path.abspath(pattern_path), "+cycles=%d" % cycles], "flush.log")
    columns = read_trace(output, len(chains), cycles)

    say("Scan flush of %s" % netlist_path)
    say("%d chains, %d scan flops, %d shift cycles at %d MHz, simulation %.1f s"
        % (len(chains), flop_count, cycles, SHIFT_MHZ, seconds))
    say("%d spare flops left out" % spare_count)
    say("spares: %d in use, %d unused (%s)" % (len(used), spare_cells - len(used),
                                               os.path.basename(used_path) if used_path else "no list of spares in use"))
    failing = {}
    for chain, pattern, seen in zip(chains, patterns, columns):
        passed, verdict = judge(chain, pattern, seen)
        line = "chain %d  %-12s -> %-12s %5d flops  %s" % (
            chain["index"], chain["scan_in"], chain["scan_out"], chain["length"], verdict)
        if not passed:
            failing[chain["index"]] = line
        say(line)
    for problem in problems:
        say("FAIL: " + problem)
    status = FAIL if failing or problems else PASS
    say("SCAN FLUSH %s" % ("PASS" if status == PASS else "FAIL"))
    return status, failing


# Demonstration on broken copies
def broken_copies(netlist_path, chains_path, work):
    """Writes netlists that the check must refuse, each with the chain it breaks."""
    chains = read_chains(chains_path)
    copies = []

    # One flop bypassed in the first chain: that chain is one flop short.
    netlist = Netlist(netlist_path)
    chain = chains[0]
    middle = chain["length"] // 2
    skipped, after = chain["flops"][middle], chain["flops"][middle + 1]
    netlist.edit_pin(after, "SCD", netlist.pins(skipped)["SCD"])
    path = os.path.join(work, "bypass.v")
    netlist.write(path)
    copies.append(("bypass", path, chain["index"], "%s is bypassed" % skipped))

    # One link of the last chain cut and tied low.
    netlist = Netlist(netlist_path)
    chain = chains[-1]
    cut = chain["flops"][chain["length"] // 2]
    netlist.edit_pin(cut, "SCD", "1'b0")
    path = os.path.join(work, "cut.v")
    netlist.write(path)
    copies.append(("cut", path, chain["index"], "the scan input of %s is tied low" % cut))
    return copies


def demonstrate(netlist_path, chains_path, work, used_path=None):
    os.makedirs(work, exist_ok=True)
    status = PASS
    for name, path, broken, what in broken_copies(netlist_path, chains_path, work):
        result, failing = flush(path, chains_path, os.path.join(work, name), used_path, quiet=True)
        refused = result == FAIL and list(failing) == [broken]
        print("bad input %s: in chain %d %s" % (name, broken, what))
        for line in failing.values():
            print("    " + line)
        print("    check %s, %s" % ("failed" if result == FAIL else "passed",
                                    "as it must" if refused else "WRONG: only chain %d must fail" % broken))
        if not refused:
            status = FAIL
    print("SCAN FLUSH BAD %s" % ("PASS" if status == PASS else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST"),
                        help="netlist with stitched chains (default: environment NETLIST)")
    parser.add_argument("--chains", default=os.environ.get("CHAINS"),
                        help="chain order (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--work", default="build/checks/scan_flush", help="folder of the run")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="spares that an ECO wired up (CSV); without it no spare is in use")
    parser.add_argument("--bad", action="store_true",
                        help="run the check on broken copies, which it must refuse")
    args = parser.parse_args()
    if not args.netlist:
        print("SCAN FLUSH FAIL: no netlist given")
        return CANNOT_RUN
    chains = args.chains or os.path.join(os.path.dirname(args.netlist), "scan_chains.txt")
    try:
        if args.bad:
            return demonstrate(args.netlist, chains, args.work, args.spares_used)
        return flush(args.netlist, chains, args.work, args.spares_used)[0]
    except (CannotRun, ListError, SettingError, OSError, ValueError) as error:
        print("SCAN FLUSH FAIL: the check could not run: %s" % error)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
