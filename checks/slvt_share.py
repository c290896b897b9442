#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF; fails above the limit."""

import argparse
import re
import sys

from netlist import Design, read_modules

LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fill and decap hold no logic and are placed by rule, so they are left
# out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_counts(path):
    counts = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist", nargs="+", help="with the modules of every level below the top")
    parser.add_argument("--top", help="top module of the netlist")
    args = parser.parse_args()

    if args.def_file:
        counts = def_counts(args.def_file)
        label = args.def_file
    else:
        if not args.top:
            parser.error("--netlist needs --top")
        counts = Design(read_modules(args.netlist), args.top).cell_counts
        label = f"{args.top} in {' '.join(args.netlist)}"

    by_flavour = {flavour: 0 for flavour in NAMES}
    physical = 0
    other = {}
    for master, count in counts.items():
        match = FLAVOUR.search(master)
        if not match:
            other[master] = count
        elif PHYSICAL.match(master):
            physical += count
        else:
            by_flavour[match.group(1)] += count
    total = sum(by_flavour.values())
    if total == 0:
        print(f"{label}: no standard cells found")
        return 1

    print(label)
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, name in NAMES.items():
        print(f"{name:8} {by_flavour[flavour]:>8} {by_flavour[flavour] / total:>7.1%}")
    print(f"{'all':8} {total:>8}")
    print(f"left out: {physical} taps, fill and decap; "
          + (", ".join(f"{count} {master}" for master, count in sorted(other.items())) or "no macros"))

    share = by_flavour["SL"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"SLVT {verdict}: {share:.1%} of {total} cells, limit {LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
