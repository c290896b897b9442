#!/usr/bin/env python3
"""Write the shapes of a routed DEF's signal pins as a Tcl list, for the floorplan."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{arguments.def_file}: no UNITS or PINS section")
    dbu = int(units.group(1))

    pins = []
    for entry in section.group(2).split(";")[:-1]:
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            sys.exit(f"unparsed pin entry: {entry.strip()[:80]}")
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed or placed.group(3) != "N":
            sys.exit(f"pin {name.group(1)}: expected one shape, placed north")
        layer, x0, y0, x1, y1 = shapes[0]
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        box = [(origin_x + int(x0)) / dbu, (origin_y + int(y0)) / dbu,
               (origin_x + int(x1)) / dbu, (origin_y + int(y1)) / dbu]
        pins.append((name.group(1).replace("\\", ""), layer, box))
    if not pins:
        sys.exit("no signal pins")

    with open(arguments.out, "w") as out:
        out.write(f"# Signal pins of {arguments.source}, written by scripts/pin_freeze.py\n")
        out.write("# name, layer and box in um\n")
        out.write("set frozen_pins {\n")
        for name, layer, box in pins:
            out.write(f"  {{{name}}} {layer} " + " ".join(f"{value:.3f}" for value in box) + "\n")
        out.write("}\n")
    print(f"{len(pins)} pins written to {arguments.out}")


if __name__ == "__main__":
    main()
