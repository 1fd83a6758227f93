"""Cells that a patch adds in the modules it changes, from two synthesis unit tables."""

import argparse
import sys

KINDS = ("logic", "flops", "gates", "macros")


def read_units(path):
    units = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:5] != ["unit", *KINDS]:
            sys.exit(f"{path}: not a unit table")
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                sys.exit(f"{path}: unread line: {line.rstrip()}")
            units[words[0]] = dict(zip(KINDS, map(int, words[1:5])))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--modules", nargs="+", required=True)
    args = parser.parse_args()
    before, after = read_units(args.before), read_units(args.after)
    total = dict.fromkeys(KINDS, 0)
    print(f"{'unit':<12}" + "".join(f"{kind:>8}" for kind in KINDS) + f"{'cells':>8}")
    for module in args.modules:
        if module not in before or module not in after:
            sys.exit(f"module {module} is missing from a unit table")
        change = {kind: after[module][kind] - before[module][kind] for kind in KINDS}
        for kind in KINDS:
            total[kind] += change[kind]
        print(f"{module:<12}" + "".join(f"{change[kind]:>8}" for kind in KINDS) + f"{sum(change.values()):>8}")
    print(f"{'added':<12}" + "".join(f"{total[kind]:>8}" for kind in KINDS) + f"{sum(total.values()):>8}")


if __name__ == "__main__":
    main()
