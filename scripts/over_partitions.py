#!/usr/bin/env python3
"""Longest wires of the top that run over its partitions.

Reads a routed DEF of demap_top and sums, net by net, the length of the
routed segments that lie over a partition's outline. A net's wire runs from
one cell to the next, so this is the longest unrepeated wire over the
partitions for nets with two pins, and an upper bound for the rest.

usage: over_partitions.py ROUTED.def [--partition WIDTH HEIGHT] [--top N]
"""
import argparse
import re
import sys

PARTITION = "demap_layer"
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--partition", nargs=2, type=float, default=[173.664, 77.76])
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(v * units) for v in args.partition)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    boxes = [(int(x), int(y), int(x) + width, int(y) + height) for x, y in
             re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)" % PARTITION, components)]
    if len(boxes) != 8:
        sys.exit(f"expected eight {PARTITION} instances, found {len(boxes)}")

    def over(x1, y1, x2, y2):
        """Length of a horizontal or vertical segment inside the partitions."""
        total = 0
        for left, bottom, right, top in boxes:
            if y1 == y2 and bottom < y1 < top:
                total += max(0, min(max(x1, x2), right) - max(min(x1, x2), left))
            elif x1 == x2 and left < x1 < right:
                total += max(0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
        return total

    lengths = []
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for net in nets.split("\n    - ")[1:]:
        name = net.split()[0]
        total = 0
        for layer, x1, y1, x2, y2 in SEGMENT.findall(net):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            total += over(x1, y1, x2, y2)
        if total:
            lengths.append((total / units, name))
    lengths.sort(reverse=True)
    print(f"{len(lengths)} nets run over the partitions")
    for length, name in lengths[:args.top]:
        print(f"{length:8.1f} um  {name}")


if __name__ == "__main__":
    main()
