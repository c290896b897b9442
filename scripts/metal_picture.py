#!/usr/bin/env python3
"""Picture of a metal fix: the rerouted nets' wires over the cell outlines.

Usage: metal_picture.py --def FINAL.def --nets metal_nets.txt --lef LEF... --out PNG

Cells on a rerouted net are filled, the others outlined, and each routing
layer of the rerouted nets has a colour of its own. Needs KLayout's Python
module (klayout.db and klayout.lay).
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
COLOURS = {"M1": 0x3060ff, "M2": 0x00c000, "M3": 0xff2020, "M4": 0xff9900, "M5": 0xb000ff, "M6": 0x00c0c0}
LABEL = {"cells": (100, 0), "used": (101, 0)}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section in the DEF")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the rerouted nets' cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    routed = {}
    for line in open(args.nets):
        fields = line.split()
        if len(fields) >= 2 and fields[1] in ("rerouted", "new"):
            routed[fields[0]] = [pin.strip("{}").rsplit("/", 1)[0].replace("\\", "") for pin in fields[2:]]
    if not routed:
        sys.exit(f"no rerouted net in {args.nets}")

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    sizes = macro_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fix")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(WIDTHS)}
    cells_layer = layout.layer(*LABEL["cells"])
    used_layer = layout.layer(*LABEL["used"])

    # Nets
    used = {name.replace("\\", "") for pins in routed.values() for name in pins}
    wanted = {name.replace("\\", "") for name in routed}
    box = None
    for chunk in section(text, "NETS").split("\n    - ")[1:]:
        name = chunk.split()[0].replace("\\", "")
        if name not in wanted or "ROUTED" not in chunk:
            continue
        wiring = chunk[chunk.index("ROUTED") + len("ROUTED"):]
        for statement in wiring.split(" NEW "):
            words = statement.replace(";", " ").split()
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                    index += 3 + (1 if words[index + 3] != ")" else 0)
                    index += 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    x, y = points[-1]
                    if layer in layers:
                        top.shapes(layers[layer]).insert(db.Box(x + dx1, y + dy1, x + dx2, y + dy2))
                    index += 7
                elif re.match(r"^VIA\d\d", word):
                    lower = "M" + word[3]
                    x, y = points[-1]
                    for metal in (lower, "M" + word[4]):
                        if metal in layers:
                            half = WIDTHS[metal] // 2 + 2
                            top.shapes(layers[metal]).insert(db.Box(x - half, y - half, x + half, y + half))
                    index += 1
                else:
                    index += 1
            if layer in layers and len(points) > 1:
                top.shapes(layers[layer]).insert(db.Path([db.Point(*point) for point in points], WIDTHS[layer],
                                                         WIDTHS[layer] // 2, WIDTHS[layer] // 2))

    # Cells around the rerouted nets
    components = re.findall(r"^    - (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                            section(text, "COMPONENTS"), re.M)
    places = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name.replace("\\", "")] = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    for name in used:
        if name in places and not re.search(r"_tie(lo|hi)\d|^spare_c\d+_tie", name):
            box = places[name] if box is None else box + places[name]
    if box is None:
        sys.exit("no placed cell on the rerouted nets")
    margin = round(args.margin * units)
    region = box.enlarged(margin, margin)
    for name, place in places.items():
        if place.overlaps(region) and place.width() < 20 * units:
            top.shapes(used_layer if name in used else cells_layer).insert(place)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    for (layer_index, name) in [(layers[name], name) for name in WIDTHS]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(WIDTHS).index(name) + 1}/0@1"
        colour = COLOURS.get(name, 0x808080)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    for (number, _), fill, dither in ((LABEL["cells"], 0xd8d8d8, 1), (LABEL["used"], 0x505050, 5)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = 0x909090
        properties.dither_pattern = dither
        view.insert_layer(view.begin_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units))
    height = round(args.width * region.height() / region.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(routed)} nets, region {region.left / units:.1f} {region.bottom / units:.1f} "
          f"{region.right / units:.1f} {region.top / units:.1f} um")


if __name__ == "__main__":
    main()
