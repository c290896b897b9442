#!/usr/bin/env python3
"""Share of cycles in which each register bank loads, from sign-off's activity.

usage: bank_load_share.py LEVEL_DIR --netlist FINAL.v [--banks]

LEVEL_DIR is sign-off's folder of one configuration (build/signoff/NAME).
Each flop that synthesis gave an enable has its hold path folded into the
gate that drives D. For that gate we find the pin that, at one value, makes
D independent of the flop's own output: that pin is the load condition, and
the share of cycles it holds that value (its duty in activity.tcl) is the
bank's load share. Flops without an enable load every cycle.
"""
import argparse
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (BUFFER, OUTPUT_PINS, SEQUENTIAL, fail,  # noqa: E402
                             read_activity, read_netlist, read_table)

ENABLED = re.compile(r"\$_S?DFF[CS]?E_")
BIT = re.compile(r"\[\d+\]$")


def read_functions(power_tcl):
    if not os.path.isfile(power_tcl):
        fail(f"no power script {power_tcl}")
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", open(power_tcl).read())
    if not libraries:
        fail(f"{power_tcl}: no library list")
    functions = {}
    for path in re.findall(r'"([^"]+)"', libraries.group(1)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r"\s*\"?(\w+)", chunk).group(1)
            pin = None
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bfunction\s*:\s*\"([^\"]+)\"", chunk):
                if match.group(1):
                    pin = match.group(1)
                elif pin:
                    functions.setdefault(cell, {})[pin] = match.group(2)
    if not functions:
        fail(f"no cell functions in the libraries of {power_tcl}")
    return functions


def evaluator(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    compiled = compile(code, expression, "eval")
    return names, lambda values: eval(compiled, {}, dict(values)) & 1


class Cone:
    """Logic between a flop's D pin and the nets it starts from, a few gates deep."""

    def __init__(self, cells, drivers, functions, feedback, depth):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.feedback, self.depth = feedback, depth
        self.nodes, self.leaves = {}, []

    def build(self, net, level=0):
        if net in self.nodes or net in self.leaves or net in self.feedback:
            return
        driver = self.drivers.get(net)
        cell, pins = self.cells[driver] if driver else (None, {})
        output = next((pin for pin, value in pins.items() if value == net and pin in OUTPUT_PINS), None)
        function = self.functions.get(cell, {}).get(output)
        transparent = cell is not None and BUFFER.match(cell)
        if not function or SEQUENTIAL.match(cell) or (level >= self.depth and not transparent):
            self.leaves.append(net)
            return
        names, evaluate = evaluator(function)
        if any(name not in pins for name in names):
            self.leaves.append(net)
            return
        inputs = [pins[name] for name in names]
        for source in inputs:
            self.build(source, level if transparent else level + 1)
        self.nodes[net] = (names, inputs, evaluate)

    def value(self, net, values):
        if net in values:
            return values[net]
        if net in self.feedback:
            return values["Q"] ^ self.feedback[net]
        names, inputs, evaluate = self.nodes[net]
        result = evaluate({name: self.value(source, values) for name, source in zip(names, inputs)})
        values[net] = result
        return result

    def depends_on_q(self, net):
        if net in self.feedback:
            return True
        if net not in self.nodes:
            return False
        return any(self.depends_on_q(source) for source in self.nodes[net][1])

    def holds(self, d_net, forced):
        """True when D equals Q for every input, with the forced nets at their values."""
        free = [leaf for leaf in self.leaves if leaf not in forced]
        for assignment in itertools.product((0, 1), repeat=len(free) + 1):
            values = dict(zip(free, assignment[1:]))
            values["Q"] = assignment[0]
            values.update(forced)
            if self.value(d_net, values) != assignment[0]:
                return False
        return True


def hold_conditions(cells, drivers, functions, feedback, d_net, max_leaves=12):
    """Smallest sets of (net, value) under which the flop keeps its value."""
    cones = []
    for depth in (1, 2, 3):
        cone = Cone(cells, drivers, functions, feedback, depth)
        cone.build(d_net)
        if d_net not in cone.nodes or len(cone.leaves) > max_leaves:
            break
        candidates = [net for net in list(cone.nodes) + cone.leaves if not cone.depends_on_q(net)]
        cones.append((cone, candidates))
        found = [((net, value),) for net in candidates for value in (0, 1)
                 if cone.holds(d_net, {net: value})]
        if found:
            return found
    for cone, candidates in cones:
        # Pairs are tried only on small cones, to keep the search to seconds.
        if len(cone.leaves) > 8 or len(candidates) > 16:
            break
        found = [((first, one), (second, two))
                 for first, second in itertools.combinations(candidates, 2)
                 for one in (0, 1) for two in (0, 1)
                 if cone.holds(d_net, {first: one, second: two})]
        if found:
            return found
    return None


def bank_of(name):
    return BIT.sub("", name.split("$")[0])


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banks", action="store_true", help="print every bank, not only groups")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    activity = read_activity(os.path.join(args.level, "activity", "activity.tcl"))
    functions = read_functions(os.path.join(args.level, "power", "power.tcl"))
    power = {row[0]: row[2:] for row in read_table(os.path.join(args.level, "power", "instances.tsv"))}

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    def through_buffers(net):
        while net in drivers and BUFFER.match(cells[drivers[net]][0]):
            net = cells[drivers[net]][1]["A"]
        return net

    def net_duty(net):
        driver = drivers.get(net)
        if driver:
            pin = next(pin for pin, value in cells[driver][1].items() if value == net and pin in OUTPUT_PINS)
            if f"{driver}.{pin}" in activity:
                return activity[f"{driver}.{pin}"][1]
        for load in loads[net]:
            for pin, value in cells[load][1].items():
                if value == net and f"{load}.{pin}" in activity:
                    return activity[f"{load}.{pin}"][1]
        if net in activity:
            return activity[net][1]
        fail(f"no activity on net {net}")

    # Load share of every flop
    banks = defaultdict(list)
    unresolved = []
    for name, (cell, pins) in cells.items():
        if not SEQUENTIAL.match(cell):
            continue
        if name not in power:
            fail(f"{name} has no row in the power table")
        clock_driver = drivers.get(pins.get("CLK"))
        clock_w = 0.0
        if clock_driver:
            clock_w = sum(power[clock_driver][:2]) / len(loads[pins["CLK"]])
        flop_w = sum(power[name][:2])
        if not ENABLED.search(name):
            banks[bank_of(name)].append((name, 1.0, "every cycle", flop_w, clock_w))
            continue
        output = pins.get("QN") or pins.get("Q")
        feedback = {output: 1 if "QN" in pins else 0}
        for load in loads[output]:
            load_cell, load_pins = cells[load]
            if BUFFER.match(load_cell):
                flip = 1 if load_cell.startswith("INV") else 0
                for pin, net in load_pins.items():
                    if pin in OUTPUT_PINS:
                        feedback[net] = feedback[output] ^ flip
        conditions = hold_conditions(cells, drivers, functions, feedback, pins["D"])
        if not conditions:
            unresolved.append(name)
            continue
        best = None
        for condition in conditions:
            held = []
            for net, value in condition:
                duty = net_duty(net)
                held.append(duty if value else 1 - duty)
            # Joint figures are not in the activity, so a pair takes its lower bound.
            hold = max(0.0, sum(held) - (len(held) - 1))
            if best is None or hold > best[0]:
                best = (hold, " and ".join(f"{net}={value}" for net, value in condition))
        share, via = 1 - best[0], best[1]
        banks[bank_of(name)].append((name, share, via, flop_w, clock_w))

    if unresolved:
        counts = defaultdict(int)
        for name in unresolved:
            counts[group_of(bank_of(name))] += 1
        listed = ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))
        print(f"{len(unresolved)} enabled flops whose load condition was not found: {listed}", file=sys.stderr)

    # Banks and groups
    groups = defaultdict(list)
    for bank, flops in banks.items():
        share = max(flop[1] for flop in flops)
        flop_w = sum(flop[3] for flop in flops)
        clock_w = sum(flop[4] for flop in flops)
        groups[group_of(bank)].append((bank, len(flops), share, flop_w, clock_w, flops[0][2]))
        if args.banks:
            print(f"bank {bank:<60} {len(flops):4} flops  load {share:8.4%}  via {flops[0][2]}")

    print(f"{'register group':<46}{'banks':>6}{'flops':>7}{'mean load':>11}{'min':>9}{'max':>9}"
          f"{'flops mW':>10}{'leaf mW':>9}{'idle mW':>9}")
    for group in sorted(groups, key=lambda g: -sum(b[3] + b[4] for b in groups[g])):
        members = groups[group]
        flops = sum(b[1] for b in members)
        shares = [b[2] for b in members]
        mean = sum(b[2] * b[1] for b in members) / flops
        flop_w = sum(b[3] for b in members)
        clock_w = sum(b[4] for b in members)
        idle_w = sum((1 - b[2]) * (b[3] + b[4]) for b in members)
        print(f"{group:<46}{len(members):>6}{flops:>7}{mean:>11.3%}{min(shares):>9.3%}{max(shares):>9.3%}"
              f"{flop_w * 1000:>10.3f}{clock_w * 1000:>9.3f}{idle_w * 1000:>9.3f}")

    # SRAMs
    for name, (cell, pins) in sorted(cells.items()):
        if cell.startswith("fakeram"):
            figures = [activity.get(f"{name}.{pin}") for pin in ("clk", "ce_in", "we_in")]
            if None in figures:
                fail(f"no activity for the pins of {name}")
            clock, select, write = figures
            print(f"sram {name:<28} clock {clock[0] / 2e9:7.2%} of 1 GHz edges  "
                  f"select {select[1]:7.3%}  write {write[1]:7.3%}  read {select[1] - write[1]:7.3%}")
    if len(unresolved) > 0.01 * sum(len(f) for f in banks.values()):
        fail(f"{len(unresolved)} flops left without a load condition")


if __name__ == "__main__":
    main()
