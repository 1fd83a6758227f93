#!/usr/bin/env python3
"""Port traces of two testbench runs, compared cycle for cycle."""

import argparse
import sys
from itertools import zip_longest
from pathlib import Path


class TraceError(Exception):
    pass


def verdict_problem(log):
    """None when the run ended with BENCH PASS, else what is wrong."""
    if not log.is_file():
        return f"{log}: no log"
    verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines()
                if line.startswith("BENCH ")]
    if not verdicts:
        return f"{log}: the run printed no verdict"
    failed = [line for line in verdicts if line != "BENCH PASS"]
    if failed:
        return f"{log}: {failed[0]}"
    if len(verdicts) != 1:
        return f"{log}: {len(verdicts)} verdicts"
    return None


def lines_of(trace):
    """The header's port names, then (cycle, values) for each line."""
    if not trace.is_file():
        raise TraceError(f"{trace}: no trace")
    with trace.open(errors="replace") as handle:
        header = handle.readline().split()
        if len(header) < 2 or header[0] != "cycle":
            raise TraceError(f"{trace}: no header line")
        yield header[1:]
        previous = None
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != len(header):
                raise TraceError(f"{trace}, line {number}: {len(fields)} fields, "
                                 f"the header has {len(header)}")
            try:
                cycle = int(fields[0])
            except ValueError:
                raise TraceError(f"{trace}, line {number}: cycle '{fields[0]}' is not a number")
            if previous is not None and cycle != previous + 1:
                raise TraceError(f"{trace}, line {number}: cycle {cycle} follows {previous}")
            previous = cycle
            yield cycle, fields[1:]


def compare(first, second, shown):
    first_lines = lines_of(first)
    second_lines = lines_of(second)
    ports = next(first_lines)
    if next(second_lines) != ports:
        raise TraceError(f"{first} and {second} name different ports")

    cycles = 0
    differing = 0
    messages = []
    for one, other in zip_longest(first_lines, second_lines):
        if one is None or other is None:
            longer, entry = (second, other) if one is None else (first, one)
            messages.append(f"only {longer} goes on, from cycle {entry[0]}")
            differing += 1
            break
        cycles += 1
        if one == other:
            continue
        differing += 1
        if len(messages) < shown:
            if one[0] != other[0]:
                messages.append(f"cycle {one[0]} against cycle {other[0]}")
            else:
                changed = [f"{name} {a} against {b}"
                           for name, a, b in zip(ports, one[1], other[1]) if a != b]
                messages.append(f"cycle {one[0]}: " + ", ".join(changed))
    if cycles == 0:
        raise TraceError(f"{first} and {second} hold no cycles")
    return cycles, differing, messages


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="run stem: STEM.trace and STEM.log")
    parser.add_argument("second", help="run stem of the other run")
    parser.add_argument("--shown", type=int, default=5, help="differing cycles printed")
    arguments = parser.parse_args(argv)

    name = f"{Path(arguments.first).name} against {Path(arguments.second).name}"
    failed = False
    for stem in (arguments.first, arguments.second):
        problem = verdict_problem(Path(stem + ".log"))
        if problem:
            print(f"FAIL run {problem}")
            failed = True

    try:
        cycles, differing, messages = compare(Path(arguments.first + ".trace"),
                                              Path(arguments.second + ".trace"),
                                              arguments.shown)
    except (TraceError, OSError) as error:
        print(f"FAIL trace {name}: cannot compare: {error}")
        return 1

    if differing:
        print(f"FAIL trace {name}: {differing} of {cycles} cycles differ")
        for message in messages:
            print(f"  {message}")
        failed = True
    else:
        print(f"ok   trace {name}: {cycles} cycles equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
