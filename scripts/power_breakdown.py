#!/usr/bin/env python3
"""Power of one signed-off level by cell group and by RTL unit.

usage: power_breakdown.py INSTANCES.tsv --netlist FINAL.v [--report REPORT.json]
           [--activity ACTIVITY.tcl] [--liberty MACRO.lib ...] [--expand u_back]

INSTANCES.tsv is sign-off's per-instance power table. The report, activity
and macro Liberty files default to the places sign-off writes them beside it.
"""
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REPAIR = re.compile(r"^(rebuffer|hold|input|output|split|wire|max_cap|load_slew|fanout)\d+$")
REPEATER = re.compile(r"^station")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^(){}\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(v) for v in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures {fields[2:]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: columns do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                for index, bit in enumerate(net.strip("{}").split(",")):
                    pins[f"{pin}[{index}]"] = bit.strip()
            else:
                pins[pin] = net.strip()
        if not pins and "." in body:
            fail(f"{path}: instance {name} has no pins that could be read")
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    activity = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("foreach") and activity:
            break
        match = ACTIVITY.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: no annotation loop after the figures")
    return activity


def clock_energies(paths):
    """Energy per clock-pin transition (pJ, rise and fall) of each macro."""
    energies = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body = text[cell.end():]
            pin = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock\s*:\s*true", body)
            if not pin:
                continue
            block = body[pin.start():pin.start() + 2000]
            rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", block)
            fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", block)
            if rise and fall:
                energies[cell.group(1)] = (pin.group(1), float(rise.group(1)), float(fall.group(1)))
    return energies


def clock_nets(cells):
    """Nets that reach a clock pin, through buffers, inverters and clock gates."""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    nets = {net for cell, pins in cells.values() for pin, net in pins.items()
            if pin in CLOCK_PINS and (SEQUENTIAL.match(cell) or cell.startswith("fakeram"))}
    work = list(nets)
    while work:
        driver = drivers.get(work.pop())
        if driver is None:
            continue
        cell, pins = cells[driver]
        if BUFFER.match(cell):
            upstream = pins.get("A")
        elif CLOCK_GATE.match(cell):
            upstream = pins.get("CLK")
        else:
            continue
        if upstream and upstream not in nets:
            nets.add(upstream)
            work.append(upstream)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--activity")
    parser.add_argument("--liberty", nargs="*")
    parser.add_argument("--expand", nargs="*", default=["u_back"])
    args = parser.parse_args()

    level = os.path.dirname(os.path.dirname(os.path.abspath(args.instances)))
    report_path = args.report or os.path.join(level, "report.json")
    activity_path = args.activity or os.path.join(level, "activity", "activity.tcl")
    liberty_paths = args.liberty if args.liberty is not None else sorted(
        glob.glob(os.path.join(os.path.dirname(os.path.abspath(args.instances)), "macro*.lib")))

    rows = read_table(args.instances)
    cells = read_netlist(args.netlist)
    if not os.path.isfile(report_path):
        fail(f"no report {report_path}")
    try:
        figures = json.load(open(report_path))["figures"]
        power_mw = figures["power_mw"]
        macro_mw = figures["macro_power_mw"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path}: no power figures ({error})")
    activity = read_activity(activity_path)
    energies = clock_energies(liberty_paths)

    for name, cell, *_ in rows:
        if not PHYSICAL.match(cell) and name not in cells:
            fail(f"{name} ({cell}) is in the table but not in {args.netlist}")
    clocks = clock_nets(cells)
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    # Groups
    group = dict.fromkeys([
        "SRAM model, charge on every clock edge", "SRAM model, rest of internal and switching",
        "SRAM model, leakage", "added by sign-off (macro_power_mw less the macros' own)",
        "registers, internal", "registers, switching", "clock tree (buffers, inverters, gates)",
        "combinational cells", "buffers from repair", "spine repeaters", "leakage of standard cells"], 0.0)
    macros = {}
    for name, cell, internal, switching, leakage in rows:
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("fakeram") or cell == "demap_layer":
            macros[name] = (cell, internal, switching, leakage)
            continue
        pins = cells[name][1]
        output = next((net for pin, net in pins.items() if pin in OUTPUT_PINS), None)
        group["leakage of standard cells"] += leakage
        dynamic = internal + switching
        if SEQUENTIAL.match(cell):
            group["registers, internal"] += internal
            group["registers, switching"] += switching
        elif CLOCK_GATE.match(cell) or (BUFFER.match(cell) and output in clocks):
            group["clock tree (buffers, inverters, gates)"] += dynamic
        elif REPEATER.match(name):
            group["spine repeaters"] += dynamic
        elif REPAIR.match(name):
            group["buffers from repair"] += dynamic
        else:
            group["combinational cells"] += dynamic

    own_macro_w = 0.0
    for name, (cell, internal, switching, leakage) in sorted(macros.items()):
        own_macro_w += internal + switching + leakage
        if cell not in energies:
            key = f"{cell} as counted in the table"
            group[key] = group.get(key, 0.0) + internal + switching + leakage
            continue
        pin, rise, fall = energies[cell]
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        charge = activity[key][0] / 2 * (rise + fall) * 1e-12
        if charge > internal * 1.001:
            fail(f"{name}: clock charge {charge:.3e} W exceeds its internal power {internal:.3e} W")
        group["SRAM model, charge on every clock edge"] += charge
        group["SRAM model, rest of internal and switching"] += internal - charge + switching
        group["SRAM model, leakage"] += leakage
    allowance_w = macro_mw / 1000 - own_macro_w
    group["added by sign-off (macro_power_mw less the macros' own)"] = allowance_w

    total = sum(group.values())
    if abs(total * 1000 - power_mw) > 0.001 * power_mw:
        fail(f"groups add up to {total * 1000:.3f} mW, the report says {power_mw:.3f} mW")
    print(f"{'group':<70} {'mW':>9} {'share':>7}")
    for name, watts in group.items():
        if watts == 0.0:
            continue
        print(f"{name:<70} {watts * 1000:9.3f} {watts / total:7.1%}")
    print(f"{'total (report power_mw ' + format(power_mw, '.3f') + ')':<70} {total * 1000:9.3f}")
    print()

    # Units: named cells by their RTL prefix, the flow's cells by the unit of their loads
    def prefix(name):
        parts = name.split(".")
        if len(parts) == 1:
            return None
        return ".".join(parts[:2]) if parts[0] in args.expand and len(parts) > 2 else parts[0]

    unit = {}
    for name, (cell, pins) in cells.items():
        found = prefix(name)
        if found is None and SEQUENTIAL.match(cell):
            found = "(level's own registers)"
        if found is None and cell == "demap_layer":
            found = "(cells feeding the partitions)"
        if found is not None:
            unit[name] = found
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in cells.items():
            if name in unit:
                continue
            votes = defaultdict(int)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load in loads[net]:
                        if load in unit:
                            votes[unit[load]] += 1
            if votes:
                unit[name] = max(sorted(votes), key=votes.get)
                changed = True

    columns = ["cells", "registers", "registers mW", "clock tree mW", "logic mW", "macro mW", "leakage mW", "total mW"]
    table = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage in rows:
        if PHYSICAL.match(cell):
            continue
        entry = table[unit.get(name, "(level, unassigned)")]
        pins = cells[name][1]
        output = next((net for pin, net in pins.items() if pin in OUTPUT_PINS), None)
        dynamic = (internal + switching) * 1000
        entry[0] += 1
        if name in macros:
            entry[5] += (internal + switching + leakage) * 1000
            entry[7] += (internal + switching + leakage) * 1000
            continue
        if SEQUENTIAL.match(cell):
            entry[1] += 1
            entry[2] += dynamic
        elif CLOCK_GATE.match(cell) or (BUFFER.match(cell) and output in clocks):
            entry[3] += dynamic
        else:
            entry[4] += dynamic
        entry[6] += leakage * 1000
        entry[7] += dynamic + leakage * 1000
    print(f"{'unit':<30}" + "".join(f"{c:>14}" for c in columns))
    for name in sorted(table, key=lambda k: -table[k][7]):
        entry = table[name]
        print(f"{name:<30}{entry[0]:>14}{entry[1]:>14}" + "".join(f"{v:>14.3f}" for v in entry[2:]))
    sums = [sum(entry[i] for entry in table.values()) for i in range(8)]
    print(f"{'all units':<30}{sums[0]:>14}{sums[1]:>14}" + "".join(f"{v:>14.3f}" for v in sums[2:]))
    print(f"{'added by sign-off':<30}{allowance_w * 1000:>98.3f}")


if __name__ == "__main__":
    main()
