#!/usr/bin/env python3
"""Horizontal track demand against supply across the top's spine, by layer.

Reads a routed DEF of demap_top and, at vertical cuts every STEP um along
the spine (0.57 by default, one gcell), counts the tracks of each
horizontal layer that the supply grid closes in the gcell column around the
cut and the signal wires that cross the cut. Wires over the partition rows
are counted apart, since the egress words are meant to run there.

usage: spine_tracks.py ROUTED.def [--step UM] [--partition-width UM] [--csv OUT.csv]
"""
import argparse
import bisect
import collections
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
PARTITION = "demap_layer"


def parse(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    tracks = collections.defaultdict(list)
    for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text):
        tracks[layer].extend(int(start) + i * int(step) for i in range(int(count)))
    tracks = {layer: sorted(set(values)) for layer, values in tracks.items()}

    # Partition placements
    rows = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for x, y, orient in re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)" % PARTITION, components):
        rows.append((int(x), int(y)))
    if len(rows) != 8:
        sys.exit(f"expected eight {PARTITION} instances, found {len(rows)}")
    ys = sorted({y for _, y in rows})
    columns = sorted({x for x, _ in rows})

    # Via definitions: rectangles on each layer
    vias = {}
    section = text[text.index("\nVIAS"):text.index("\nEND VIAS")]
    for name, body in re.findall(r"- (\S+)(.*?);\s*(?=- |\Z)", section + "\n- ", re.S):
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        if "VIARULE" in body:
            shapes = generated_via(body)
        vias[name] = shapes
    return text, units, die, tracks, ys, columns, vias


def generated_via(body):
    """Layer extents of a via written as a via rule with its parameters."""
    layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", body).groups()
    cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
    spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
    enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
    rows, cols = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
    width = cols * cut[0] + (cols - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    bottom = (layers[0], -width // 2 - enclosure[0], -height // 2 - enclosure[1],
              width // 2 + enclosure[0], height // 2 + enclosure[1])
    top = (layers[2], -width // 2 - enclosure[2], -height // 2 - enclosure[3],
           width // 2 + enclosure[2], height // 2 + enclosure[3])
    return [bottom, top]


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routes(section):
    """Yields (layer, points, via) for each routing statement of a section."""
    for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER|\+ SHIELD \S+", section):
        match = re.match(r"\s*(\w+)\s", statement)
        if not match:
            continue
        layer = match.group(1)
        body = statement.split(";")[0]
        body = re.sub(r"\+ SHAPE \w+|\+ MASK \d+|MASK \d+", "", body)
        head = re.match(r"\s*\w+(?: \d+)?\s*", body)
        rest = body[head.end():]
        points = []
        x = y = None
        for px, py in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        tail = POINT.sub("", rest).split()
        via = tail[-1] if tail and not tail[-1].startswith("RECT") and tail[-1] not in ("(", ")") else None
        if "RECT" in rest:
            via = None
        yield layer, points, via, head.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--step", type=float, default=0.57)
    parser.add_argument("--partition-width", type=float, default=173.664)
    parser.add_argument("--csv")
    args = parser.parse_args()

    text, units, die, tracks, ys, columns, vias = parse(args.def_file)
    # The south row runs from the core margin to the spine, and the north
    # row from the spine to the same margin below the die's top.
    margin = min(ys)
    spine_top = max(ys)
    spine_bottom = margin + (die[3] - spine_top - margin)
    print(f"spine: y {spine_bottom / units:.3f} to {spine_top / units:.3f} um "
          f"({(spine_top - spine_bottom) / units:.2f} um)")

    supply = {}
    for layer in HORIZONTAL:
        lane = [t for t in tracks.get(layer, []) if spine_bottom < t < spine_top]
        supply[layer] = lane

    # Cuts run from the west edge of the first column to the east edge of the
    # last, since the spine ends there.
    step = int(args.step * units)
    east = max(columns) + int(args.partition_width * units)
    cuts = list(range(min(columns) + step // 2, east, step))
    signal = {layer: collections.Counter() for layer in HORIZONTAL}
    egress = {layer: collections.Counter() for layer in HORIZONTAL}
    over_rows = {layer: collections.Counter() for layer in HORIZONTAL}
    blocked = {layer: collections.defaultdict(set) for layer in HORIZONTAL}

    def add_span(counter, x1, x2):
        low, high = min(x1, x2), max(x1, x2)
        first = bisect.bisect_left(cuts, low)
        last = bisect.bisect_right(cuts, high)
        for index in range(first, last):
            counter[index] += 1

    # A shape of the grid closes a track for the gcell column around a cut
    # that it overlaps, as the global router counts it, so thin via pads
    # between two cuts are not missed.
    def block(layer, x1, y1, x2, y2):
        first = bisect.bisect_left(cuts, x1 - step // 2)
        last = bisect.bisect_right(cuts, x2 + step // 2)
        lane = supply[layer]
        low = bisect.bisect_left(lane, y1)
        high = bisect.bisect_right(lane, y2)
        for index in range(first, last):
            blocked[layer][index].update(range(low, high))

    # Supply grid
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for layer, points, via, head in routes(special):
        width = re.match(r"\s*\w+ (\d+)", head)
        width = int(width.group(1)) if width else 0
        if via and via in vias and points:
            x, y = points[-1]
            for shape_layer, x1, y1, x2, y2 in vias[via]:
                if shape_layer in HORIZONTAL and spine_bottom < y < spine_top:
                    block(shape_layer, x + x1, y + y1, x + x2, y + y2)
        elif layer in HORIZONTAL and len(points) == 2 and points[0][1] == points[1][1]:
            y = points[0][1]
            if spine_bottom < y < spine_top:
                block(layer, min(points[0][0], points[1][0]), y - width // 2,
                      max(points[0][0], points[1][0]), y + width // 2)

    # Signal wires
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for net in nets.split("\n    - ")[1:]:
        name = net.split()[0]
        is_egress = "ew_" in net.split("+")[0] or "u_egress" in net.split("+")[0]
        if "USE CLOCK" in net:
            is_egress = False
        for layer, points, via, head in routes(net[net.find("+ ROUTED"):] if "+ ROUTED" in net else ""):
            if layer not in HORIZONTAL:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 != y2 or x1 == x2:
                    continue
                if spine_bottom < y1 < spine_top:
                    add_span(signal[layer], x1, x2)
                    if is_egress:
                        add_span(egress[layer], x1, x2)
                else:
                    add_span(over_rows[layer], x1, x2)

    rows = []
    for index, cut in enumerate(cuts):
        row = {"x_um": cut / units}
        for layer in HORIZONTAL:
            row[f"{layer}_tracks"] = len(supply[layer])
            row[f"{layer}_grid"] = len(blocked[layer][index])
            row[f"{layer}_wires"] = signal[layer][index]
            row[f"{layer}_egress"] = egress[layer][index]
            row[f"{layer}_over_rows"] = over_rows[layer][index]
        rows.append(row)

    if args.csv:
        with open(args.csv, "w") as out:
            out.write(",".join(rows[0]) + "\n")
            for row in rows:
                out.write(",".join(f"{v:g}" if isinstance(v, float) else str(v) for v in row.values()) + "\n")

    print(f"{'layer':6} {'tracks':>6} {'closed max':>10} {'wires max':>9}   tightest cut: "
          f"{'x um':>7} {'closed':>6} {'wires':>5} {'free':>5}  {'egress max':>10} {'over rows max':>13}")
    for layer in HORIZONTAL:
        tracks = len(supply[layer])
        free = [tracks - row[f"{layer}_wires"] - row[f"{layer}_grid"] for row in rows]
        worst = min(range(len(rows)), key=lambda i: free[i])
        print(f"{layer:6} {tracks:6d} {max(r[f'{layer}_grid'] for r in rows):10d} "
              f"{max(r[f'{layer}_wires'] for r in rows):9d}   {'':14}{rows[worst]['x_um']:7.2f} "
              f"{rows[worst][f'{layer}_grid']:6d} {rows[worst][f'{layer}_wires']:5d} {free[worst]:5d}  "
              f"{max(r[f'{layer}_egress'] for r in rows):10d} {max(r[f'{layer}_over_rows'] for r in rows):13d}")


if __name__ == "__main__":
    main()
