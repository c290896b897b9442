#!/usr/bin/env python3
"""Holds a placed demap_layer DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Targets of the partition floorplan
START_UTILIZATION = 0.52
PLACED_UTILIZATION_MAX = 0.62
ASPECT_RANGE = (2.0, 2.4)
PIN_CHANNEL_MIN = 8.0
TOP_LAYER = "M6"
CHAIN_COUNT = 4
CHAIN_SPREAD = 2
SRAM_ORIENT = {"u_wt0": "FN", "u_wt1": "N", "u_wt2": "FN", "u_sym": "FN"}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def sections(text):
    """Statements of each DEF section, split at ';'."""
    found = {}
    for match in re.finditer(r"^(\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [float(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = [
        (float(m.group(1)), float(m.group(2)), int(m.group(3)), float(m.group(4)))
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    ]
    parts = sections(text)

    design["components"] = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
        if not match:
            continue
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": status,
            "origin": (float(x), float(y)) if x is not None else None,
            "orient": orient,
        }

    design["pins"] = {}
    for statement in parts.get("PINS", []):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pin = {"net": net.group(1).replace("\\", "") if net else None,
               "direction": direction.group(1) if direction else None,
               "layer": None, "rect": None}
        if layer and place:
            x, y = float(place.group(2)), float(place.group(3))
            x1, y1, x2, y2 = (float(v) for v in layer.group(2, 3, 4, 5))
            pin["layer"] = layer.group(1)
            pin["rect"] = (x + x1, y + y1, x + x2, y + y2)
        design["pins"][name] = pin

    design["blockages"] = []
    for statement in parts.get("BLOCKAGES", []):
        layer = re.match(r"- LAYER (\S+)", statement)
        soft = re.search(r"\+ SOFT\b", statement)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append({
                "layer": layer.group(1) if layer else None,
                "soft": bool(soft),
                "rect": tuple(float(v) for v in rect),
            })

    design["special"] = []
    for statement in parts.get("SPECIALNETS", []):
        net = re.match(r"- (\S+)", statement).group(1)
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", statement)[1:]:
            words = segment.split()
            if len(words) < 2 or words[0] not in LAYER_ORDER:
                continue
            layer, width = words[0], float(words[1])
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            if len(points) < 2:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
            half = width / 2
            if y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["special"].append({"net": net, "layer": layer, "rect": rect})

    design["nets"] = {}
    design["routed_layers"] = set()
    for statement in parts.get("NETS", []):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        ends = [(a.replace("\\", ""), b.replace("\\", ""))
                for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        design["nets"][name] = ends
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["routed_layers"].add(layer)
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width * units, y + height * units)


def sram_role(name):
    for role in SRAM_ORIENT:
        if re.search(rf"(^|[./]){role}([./]|$)", name):
            return role
    return None


def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(p.replace("*", ".*"), base) or re.fullmatch(p.replace("*", ".*"), name)
               for p in patterns)


def check_settings(report, settings):
    problems = []
    if settings.get("core_utilization") != START_UTILIZATION:
        problems.append(f"core_utilization {settings.get('core_utilization')} is not {START_UTILIZATION}")
    if not ASPECT_RANGE[0] <= settings.get("core_aspect", 0) <= ASPECT_RANGE[1]:
        problems.append(f"core_aspect {settings.get('core_aspect')} outside {ASPECT_RANGE}")
    if settings.get("pin_channel", 0) < PIN_CHANNEL_MIN:
        problems.append(f"pin_channel {settings.get('pin_channel')} under {PIN_CHANNEL_MIN} um")
    if settings.get("max_routing_layer") != TOP_LAYER:
        problems.append(f"max_routing_layer {settings.get('max_routing_layer')} is not {TOP_LAYER}")
    if int(settings.get("band_count", 0)) % 3:
        problems.append(f"band_count {settings.get('band_count')} is no multiple of three")
    if settings.get("chain_count") != CHAIN_COUNT:
        problems.append(f"chain_count {settings.get('chain_count')} is not {CHAIN_COUNT}")
    report.result("settings", not problems, "; ".join(problems) or "utilization, aspect, pin channel, layers, bands, chains")


def check_outline(report, design, settings, units):
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units
    aspect = width / height
    report.result("outline", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")


def core_box(design):
    rows = design["rows"]
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[0] + r[2] * r[3] for r in rows)
    top = max(r[1] for r in rows)
    return left, bottom, right, top


def check_utilization(report, design, masters, settings, units, core):
    tap = settings.get("tap_master")
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.result("utilization", False, f"no LEF for {component['master']}")
            return
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif component["master"] != tap and "FILLER" not in component["master"] and "DECAP" not in component["master"]:
            cells += area
    row_height = masters[tap]["size"][1] if tap in masters else 0.27
    core_area = (core[2] - core[0]) / units * ((core[3] - core[1]) / units + row_height)
    utilization = (cells + macros) / core_area
    report.result("utilization", START_UTILIZATION - 0.01 <= utilization <= PLACED_UTILIZATION_MAX,
                  f"{utilization:.3f} of {core_area:.0f} um2 (cells {cells:.0f}, SRAMs {macros:.0f}); "
                  f"start {START_UTILIZATION}, placed at most {PLACED_UTILIZATION_MAX}")


def check_macros(report, design, masters, settings, units):
    srams = {}
    for name, component in design["components"].items():
        if component["master"] == settings.get("sram_master"):
            srams[sram_role(name) or name] = (name, component)
    problems = []
    if sorted(srams) != sorted(SRAM_ORIENT):
        report.result("macros", False, f"SRAMs found: {sorted(srams)}")
        return {}
    boxes = {}
    die_top = design["die"][3]
    margin = settings.get("core_margin", 0) * units
    for role, (name, component) in srams.items():
        if component["status"] != "FIXED":
            problems.append(f"{role} is {component['status']}")
            continue
        if component["orient"] != SRAM_ORIENT[role]:
            problems.append(f"{role} orientation {component['orient']}, planned {SRAM_ORIENT[role]}")
        boxes[role] = box(component, masters, units)
        if die_top - boxes[role][3] > margin + 0.1 * units:
            problems.append(f"{role} top edge {boxes[role][3] / units:.2f} um is off the north edge")
    roles = list(boxes)
    for i, a in enumerate(roles):
        for b in roles[i + 1:]:
            if overlap(boxes[a], boxes[b]):
                problems.append(f"{a} overlaps {b}")
    if len(boxes) == 4:
        width = design["die"][2] - design["die"][0]
        center = (boxes["u_sym"][0] + boxes["u_sym"][2]) / 2
        if not width / 3 <= center <= 2 * width / 3:
            problems.append("u_sym is not in the middle third")
        for role in ("u_wt0", "u_wt1", "u_wt2"):
            if boxes[role][2] > boxes["u_sym"][0]:
                problems.append(f"{role} is not west of u_sym")
        if not boxes["u_wt0"][2] < boxes["u_wt1"][0]:
            problems.append("u_wt0 and u_wt1 do not face each other")
    detail = "; ".join(problems) or ", ".join(
        f"{role} {srams[role][1]['orient']} at ({boxes[role][0] / units:.2f}, {boxes[role][1] / units:.2f})"
        for role in SRAM_ORIENT)
    report.result("macros", not problems, detail)
    return boxes


def pin_edge(role_box, orient):
    """x of the SRAM's pin edge and the direction its pins face."""
    return (role_box[2], 1) if orient == "FN" else (role_box[0], -1)


def check_keepouts(report, design, masters, settings, units, boxes, core):
    if not boxes:
        report.result("keep-outs", False, "no SRAM placement to check against")
        return
    problems = []
    halo = settings.get("macro_halo", 0) * units
    channel = settings.get("pin_channel", 0) * units
    for role, role_box in boxes.items():
        grown = (role_box[0] - halo + 1, role_box[1] - halo + 1, role_box[2] + halo - 1, role_box[3] + halo - 1)
        for name, component in design["components"].items():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or component["origin"] is None:
                continue
            if overlap(grown, box(component, masters, units)):
                problems.append(f"{name} inside the halo of {role}")
                break
        edge, facing = pin_edge(role_box, SRAM_ORIENT[role])
        # room in front of the pins, up to the next macro or the core edge
        reach = core[2] - edge if facing > 0 else edge - core[0]
        for other, other_box in boxes.items():
            if other == role:
                continue
            gap = other_box[0] - edge if facing > 0 else edge - other_box[2]
            if gap >= 0:
                reach = min(reach, gap)
        if reach < PIN_CHANNEL_MIN * units:
            problems.append(f"{role} pin channel {reach / units:.2f} um")
        # a soft blockage in front of the pins, just past the halo and its row-end tap
        near = halo + units
        held = [b for b in design["blockages"] if b["layer"] is None and b["soft"]
                and b["rect"][1] <= role_box[1] + 1 and b["rect"][3] >= role_box[3] - 1
                and b["rect"][2] - b["rect"][0] >= channel - 1
                and 0 <= (b["rect"][0] - edge if facing > 0 else edge - b["rect"][2]) <= near]
        if not held:
            problems.append(f"no soft blockage in front of the {role} pins")
    report.result("keep-outs", not problems,
                  "; ".join(problems[:10]) or f"halos of {halo / units:.2f} um clear, pin channels held")


def check_pins(report, design, settings, units):
    x1, y1, x2, _ = design["die"]
    width = x2 - x1
    groups = [("west", settings.get("pins_west", []), x1, x1 + width / 3),
              ("middle", settings.get("pins_middle", []), x1 + width / 3, x1 + 2 * width / 3),
              ("east", settings.get("pins_east", []), x1 + 2 * width / 3, x2)]
    problems = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["rect"] is None:
            problems.append(f"{name} unplaced")
            continue
        rect = pin["rect"]
        if rect[1] > y1:
            problems.append(f"{name} not on the south edge (y {rect[1] / units:.2f} um)")
        if pin["layer"] != settings.get("pin_layer"):
            problems.append(f"{name} on {pin['layer']}")
        group = [g for g in groups if matches(name, g[1])]
        if len(group) != 1:
            problems.append(f"{name} belongs to {len(group)} pin groups")
            continue
        _, _, low, high = group[0]
        center = (rect[0] + rect[2]) / 2
        if not low <= center <= high:
            problems.append(f"{name} at x {center / units:.2f} um, outside the {group[0][0]} third")
    clock = design["pins"].get(settings.get("clock_port"))
    if clock and clock["rect"] and abs((clock["rect"][0] + clock["rect"][2]) / 2 - (x1 + x2) / 2) > units:
        problems.append("clock pin is not at the middle of the edge")
    signal_pins = [n for n, p in design["pins"].items() if p["net"] not in ("VDD", "VSS")]
    report.result("pins", not problems,
                  "; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else "")
                  or f"{len(signal_pins)} pins on the south edge, each in its third")


def check_layers(report, design, settings):
    top = layer_index(TOP_LAYER)
    used = {s["layer"] for s in design["special"]} | design["routed_layers"] | \
           {p["layer"] for p in design["pins"].values() if p["layer"]}
    above = sorted(layer for layer in used if layer_index(layer) > top)
    supply_pins = {p["layer"] for n, p in design["pins"].items() if p["net"] in ("VDD", "VSS") and p["layer"]}
    problems = []
    if above:
        problems.append(f"shapes on {', '.join(above)}")
    if supply_pins and supply_pins != {TOP_LAYER}:
        problems.append(f"supply pins on {', '.join(sorted(supply_pins))}")
    report.result("routing layers", not problems, "; ".join(problems) or f"nothing above {TOP_LAYER}")


def check_bands(report, design, settings, units):
    x1, y1, x2, y2 = design["die"]
    count = int(settings.get("band_count", 0))
    phase = int(settings.get("free_band_phase", 0))
    if count < 3:
        report.result("M6 bands", False, "no band settings")
        return
    height = (y2 - y1) / count
    problems = []
    free = 0.0
    for band in range(count):
        low, high = y1 + band * height, y1 + (band + 1) * height
        straps = [s for s in design["special"] if s["layer"] == TOP_LAYER and s["rect"][1] < high and s["rect"][3] > low]
        if band % 3 == phase:
            free += high - low
            if straps:
                problems.append(f"band {band} carries {len(straps)} M6 supply shapes")
            if not any(b["layer"] == TOP_LAYER and covers(b["rect"], (x1, low, x2, high)) for b in design["blockages"]):
                problems.append(f"band {band} is not closed to partition wires")
        elif {s["net"] for s in straps} != {"VDD", "VSS"}:
            problems.append(f"band {band} lacks a VDD and VSS strap")
    share = free / (y2 - y1)
    report.result("M6 bands", not problems and share >= 1 / 3 - 1e-6,
                  "; ".join(problems) or f"{count // 3} free bands of {height / units:.2f} um, {share:.0%} of M6")


def check_chains(report, design, masters, settings):
    components = design["components"]
    plain = [n for n, c in components.items() if re.match(r"DFF[HL]Q", c["master"])]
    flops = {n for n, c in components.items() if re.match(r"SDF[HL]x", c["master"])}
    # each instance pin to its net
    net_of = {}
    for net, ends in design["nets"].items():
        for end in ends:
            net_of[end] = net
    drivers = {"QN", "Y", "Q"}
    inputs = {"SI", "A"}
    chains = []
    problems = []
    if plain:
        problems.append(f"{len(plain)} plain flops left, such as {plain[0]}")
    seen = set()
    scan_in, scan_out = settings.get("scan_in_port"), settings.get("scan_out_port")
    def next_stops(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        stops, queue, visited = [], [net], {net}
        while queue:
            for inst, pin in design["nets"][queue.pop()]:
                if inst == "PIN":
                    stops.append((inst, pin))
                elif pin == "SI" and inst in flops:
                    stops.append((inst, pin))
                elif pin in inputs and inst in components and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    out = next((net_of[(inst, p)] for p in drivers if (inst, p) in net_of), None)
                    if out and out not in visited:
                        visited.add(out)
                        queue.append(out)
        return stops

    for chain in range(int(settings.get("chain_count", 0))):
        net = net_of.get(("PIN", f"{scan_in}[{chain}]"))
        end = ("PIN", f"{scan_out}[{chain}]")
        length = 0
        ended = False
        while net is not None:
            stops = next_stops(net)
            if end in stops:
                ended = True
                break
            stops = [stop for stop in stops if stop[0] != "PIN"]
            if len(stops) != 1 or stops[0][0] in seen:
                break
            inst = stops[0][0]
            seen.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        if not ended:
            problems.append(f"chain {chain} does not reach {scan_out}[{chain}] ({length} flops traced)")
        chains.append(length)
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if chains and max(chains) - min(chains) > max(CHAIN_SPREAD, 0.01 * max(chains)):
        problems.append(f"chain lengths {chains} differ too much")
    report.result("scan chains", not problems and len(chains) == CHAIN_COUNT,
                  "; ".join(problems) or f"{len(chains)} chains of {', '.join(map(str, chains))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    core = core_box(design)

    report = Report()
    check_settings(report, settings)
    check_outline(report, design, settings, units)
    check_utilization(report, design, masters, settings, units, core)
    boxes = check_macros(report, design, masters, settings, units)
    check_keepouts(report, design, masters, settings, units, boxes, core)
    check_pins(report, design, settings, units)
    check_layers(report, design, settings)
    check_bands(report, design, settings, units)
    check_chains(report, design, masters, settings)
    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
