#!/usr/bin/env python3
"""Copy of a routed DEF with one fault in its spare cells or revision ties."""

import argparse
import math
import re
import sys

SPARE = re.compile(r"^    - (spare_c(\d{2,})_\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match


class Net:
    def __init__(self, chunk):
        lines = chunk.splitlines(keepends=True)
        self.name = lines[0].split()[0]
        self.pins = []

        # Pins run over the first line and any line that starts with one
        text = lines[0][len(self.name):]
        index = 0
        while True:
            found = list(CONNECTION.finditer(text))
            self.pins += [(match.group(1), match.group(2)) for match in found]
            rest = text[found[-1].end():] if found else text
            index += 1
            if rest.strip() or index == len(lines):
                break
            if lines[index].strip() and not lines[index].lstrip().startswith("("):
                break
            text = lines[index]
        self.options = rest.rstrip("\n")
        self.body = "\n" + "".join(lines[index:])

    def text(self):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in self.pins)
        return f"    - {self.name} {pins}{self.options}{self.body}"


def read_nets(text):
    match = section(text, "NETS")
    chunks = re.split(r"(?m)^    - ", match.group(2))
    if chunks[0].strip():
        sys.exit("cannot read the start of NETS")
    return match, [Net(chunk) for chunk in chunks[1:]]


def write(text, target, nets, removed_components=()):
    match = section(text, "NETS")
    body = "".join(net.text() for net in nets)
    text = text[:match.start()] + f"NETS {len(nets)} ;\n{body}END NETS\n" + text[match.end():]
    if removed_components:
        components = section(text, "COMPONENTS")
        kept = [line for line in components.group(2).splitlines(keepends=True)
                if not (line.startswith("    - ") and line.split()[1] in removed_components)]
        text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
                + "END COMPONENTS\n" + text[components.end():])
    open(target, "w").write(text)


def spare_flops(nets):
    return sorted({pin[0] for net in nets for pin in net.pins if pin[0].startswith("spare_") and pin[1] == "CLK"})


def remove_cluster(text, target, chosen):
    spares = SPARE.findall(section(text, "COMPONENTS").group(2))
    if not spares:
        sys.exit("no spare cells in the DEF")
    centres = {}
    for name, cluster, x, y in spares:
        centres.setdefault(cluster, []).append((int(x), int(y)))
    middle = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
              for cluster, points in centres.items()}

    # The cluster farthest from its neighbours leaves the largest hole
    def isolation(cluster):
        return min((math.dist(middle[cluster], middle[other]) for other in middle if other != cluster), default=0)

    cluster = chosen.lstrip("c") if chosen else max(sorted(middle), key=isolation)
    removed = {name for name, owner, x, y in spares if owner == cluster}
    if not removed:
        sys.exit(f"no cluster c{cluster}")
    _, nets = read_nets(text)

    # Each removed flop's SI and QN nets become one net, so the chain stays whole
    group = {net.name: net.name for net in nets}

    def find(name):
        while group[name] != name:
            name = group[name]
        return name

    by_pin = {pin: net.name for net in nets for pin in net.pins}
    for name in removed:
        joined = [by_pin[(name, pin)] for pin in ("SI", "QN") if (name, pin) in by_pin]
        for other in joined[1:]:
            group[find(other)] = find(joined[0])
    members = {}
    for net in nets:
        members.setdefault(find(net.name), []).append(net)
    kept = []
    for net in nets:
        family = members[find(net.name)]
        pins = [pin for member in family for pin in member.pins if pin[0] not in removed]
        if not pins:
            continue
        keeper = next(member for member in family if any(pin[0] not in removed for pin in member.pins))
        if net is keeper:
            net.pins = pins
            kept.append(net)
    write(text, target, kept, removed)
    print(f"cluster c{cluster} removed: {len(removed)} cells, {len(nets) - len(kept)} nets")


def move_clock(text, target, port):
    _, nets = read_nets(text)
    flops = spare_flops(nets)
    if not flops:
        sys.exit("no spare flop with a CLK pin")
    flop = flops[0]
    for net in nets:
        if (flop, "CLK") in net.pins:
            net.pins.remove((flop, "CLK"))
    if port:
        source = next((net for net in nets if ("PIN", port) in net.pins), None)
        if source is None:
            sys.exit(f"no net on port {port}")
        source.pins.append((flop, "CLK"))
    else:
        open_net = Net("spare_clock_open + USE SIGNAL ;\n")
        open_net.pins = [(flop, "CLK")]
        nets.append(open_net)
    write(text, target, nets)
    print(f"{flop} CLK moved to " + (f"the net of port {port}" if port else "an undriven net"))


def untie_input(text, target):
    _, nets = read_nets(text)
    for net in nets:
        ties = [pin for pin in net.pins if re.match(r"spare_c\d{2,}_tie", pin[0])]
        loads = [pin for pin in net.pins if pin[0].startswith("spare_") and pin not in ties]
        if ties and loads:
            net.pins.remove(loads[0])
            write(text, target, nets)
            print(f"{loads[0][0]}/{loads[0][1]} taken off tie net {net.name}")
            return
    sys.exit("no spare input on a spare tie net")


def open_used_input(text, target):
    """A metal revision's spare in use loses the net on one input."""
    _, nets = read_nets(text)
    for net in nets:
        if any(re.match(r"spare_c\d{2,}_tie", pin[0]) for pin in net.pins):
            continue
        inputs = [pin for pin in net.pins if pin[0].startswith("spare_") and pin[1] in ("A", "B", "A1", "A2", "B1", "B2", "D")]
        if inputs:
            net.pins.remove(inputs[0])
            write(text, target, nets)
            print(f"{inputs[0][0]}/{inputs[0][1]} taken off net {net.name}")
            return
    sys.exit("no spare in use")


def move_revision_tie(text, target, bit, distance, rows=0):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("no UNITS in the DEF")
    name = f"u_regs.g_revision\\[{bit}\\].u_tie.u_high"
    pattern = re.compile(rf"^(    - {re.escape(name)} \S+ .*?\( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no placed {name} in the DEF")
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if rows and len(heights) < 2:
        sys.exit("no two rows in the DEF")
    x = int(match.group(2)) + round(distance * int(units.group(1)))
    y = int(match.group(3)) + rows * (heights[1] - heights[0] if rows else 0)
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
    open(target, "w").write(text)
    print(f"{name} moved {distance:g} um east and {rows} rows north")


def raise_scan_link(text, target, layer):
    """The first spare flop's QN net gets its first wire on a higher layer."""
    _, nets = read_nets(text)
    flops = spare_flops(nets)
    if not flops:
        sys.exit("no spare flop with a CLK pin")
    for net in nets:
        if (flops[0], "QN") in net.pins:
            body, count = re.subn(r"(\+ ROUTED )(\S+)", rf"\g<1>{layer}", net.body, count=1)
            if not count:
                sys.exit(f"net {net.name} has no routing")
            net.body = body
            write(text, target, nets)
            print(f"first wire of {net.name} ({flops[0]}/QN) moved to {layer}")
            return
    sys.exit(f"no net on {flops[0]}/QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("cluster_removed", "clock_from_port", "clock_undriven", "input_open",
                                          "revision_tie_moved", "revision_tie_off_row", "scan_link_raised",
                                          "used_input_open"))
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--cluster", help="cluster to remove, such as c07")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--bit", type=int, default=0, help="revision bit whose TIEHI is moved")
    parser.add_argument("--distance", type=float, default=20.0, help="um that the TIEHI is moved")
    parser.add_argument("--layer", default="M5", help="layer that the spare flop's scan link is moved to")
    args = parser.parse_args()

    text = open(args.good).read()
    if args.fault == "cluster_removed":
        remove_cluster(text, args.bad, args.cluster)
    elif args.fault == "clock_from_port":
        move_clock(text, args.bad, args.clock_port)
    elif args.fault == "clock_undriven":
        move_clock(text, args.bad, None)
    elif args.fault == "used_input_open":
        open_used_input(text, args.bad)
    elif args.fault == "revision_tie_moved":
        move_revision_tie(text, args.bad, args.bit, args.distance)
    elif args.fault == "revision_tie_off_row":
        move_revision_tie(text, args.bad, args.bit, 0.0, rows=1)
    elif args.fault == "scan_link_raised":
        raise_scan_link(text, args.bad, args.layer)
    else:
        untie_input(text, args.bad)


if __name__ == "__main__":
    main()
