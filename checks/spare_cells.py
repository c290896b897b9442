#!/usr/bin/env python3
"""Checks the spare cells of a routed DEF."""

import argparse
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_c(\d{2,})_([a-z][a-z0-9]*?)_?(\d+)$")
REVISION = re.compile(r"g_revision\[(\d+)\][./]u_tie[./]u_(low|high)$")
ID_VALUE = re.compile(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")
REGISTERS = os.path.join(os.path.dirname(os.path.realpath(__file__)), "..", "rtl", "top", "top_regs.sv")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
SECTION = re.compile(r"^([A-Z]+) \d+ ;$")
UNCOUNTED_SECTIONS = ("PROPERTYDEFINITIONS", "BEGINEXT")
SUPPLY = ("POWER", "GROUND")
ROUTING_WORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SWAPPED = ("E", "W", "FE", "FW")
LISTED = 5


class DefError(Exception):
    pass


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}

    def pins_where(self, direction, use=None):
        return [pin for pin, (pin_direction, pin_use) in self.pins.items()
                if pin_direction == direction and pin_use not in SUPPLY and (use is None or pin_use == use)]

    @property
    def inputs(self):
        return self.pins_where("INPUT")

    @property
    def outputs(self):
        return self.pins_where("OUTPUT")

    @property
    def clock_inputs(self):
        return self.pins_where("INPUT", "CLOCK")

    @property
    def is_block(self):
        return self.kind == "BLOCK"

    @property
    def is_buffer(self):
        return not self.is_block and len(self.inputs) == 1 and len(self.outputs) == 1 and not self.clock_inputs

    @property
    def is_tie(self):
        return not self.is_block and not self.inputs and len(self.outputs) == 1


class Technology:
    """Routing layers from the bottom up, and the layers of each via."""

    def __init__(self):
        self.metals = []
        self.vias = {}

    def rank(self, layer):
        return self.metals.index(layer) if layer in self.metals else None


def read_lefs(paths):
    masters = {}
    sites = {}
    technology = Technology()
    for path in paths:
        macro = pin = site = None
        block = via = None
        definitions = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if definitions or key == "PROPERTYDEFINITIONS":
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if block:
                    # Layer, via and via rule bodies end on END and their name
                    if words == ["END", block]:
                        block = via = None
                    elif key == "TYPE" and words[1:2] == ["ROUTING"] and block not in technology.metals:
                        technology.metals.append(block)
                    elif key == "LAYER" and via is not None:
                        via.add(words[1])
                    continue
                if macro is None:
                    if key == "MACRO":
                        macro = masters[words[1]] = Master(words[1])
                    elif key in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2 and words[-1] != ";":
                        block = words[1]
                        if key == "VIA":
                            via = technology.vias[block] = set()
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:] == [site]:
                        site = None
                    continue
                if key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and key in ("DIRECTION", "USE"):
                    macro.pins[pin][0 if key == "DIRECTION" else 1] = words[1]
                elif not pin and key == "CLASS":
                    macro.kind = words[1]
                elif not pin and key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
    return masters, sites, technology


# DEF
class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = 0
        self.orient = "N"
        self.status = "UNPLACED"
        self.halo = (0, 0, 0, 0)


class Net:
    __slots__ = ("name", "pins", "use", "wires", "vias")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wires = None
        self.vias = None


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.vias = {}


def plain(name):
    return name.replace("\\", "")


def statements(lines, section):
    words = []
    start = None
    for number, line in lines:
        parts = line.split()
        if not parts:
            continue
        if not words and parts[0] == "END":
            if parts[1:] == [section]:
                return
            raise DefError(f"line {number}: cannot read {line.strip()[:80]!r} in {section}")
        if not words:
            start = number
        words.extend(parts)
        if words[-1] == ";":
            yield start, words
            words = []
    raise DefError(f"no END {section}")


def read_component(number, words):
    if words[0] != "-" or len(words) < 4:
        raise DefError(f"line {number}: cannot read component {' '.join(words)[:80]!r}")
    component = Component(plain(words[1]), words[2])
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            raise DefError(f"line {number}: cannot read {words[index]!r} in component {component.name}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise DefError(f"line {number}: cannot read the location of {component.name}")
            component.status = key
            component.x, component.y = int(words[index + 3]), int(words[index + 4])
            component.orient = words[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key == "HALO":
            index += 3 if words[index + 2] == "SOFT" else 2
            component.halo = tuple(int(value) for value in words[index:index + 4])
            index += 4
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif key == "PROPERTY":
            index += 4
        elif key == "ROUTEHALO":
            index += 5
        else:
            raise DefError(f"line {number}: cannot read option {key} of component {component.name}")
    return component


def read_row(number, words):
    try:
        name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
        if words[6] == "DO":
            count, lines, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        else:
            count, lines, step_x, step_y = 1, 1, 0, 0
    except (IndexError, ValueError):
        raise DefError(f"line {number}: cannot read row {' '.join(words)[:80]!r}")
    return [(name, site, x, y + line * step_y, count, step_x, orient) for line in range(lines)]


def read_connections(net, words, number):
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return index
        if word != "(" or index + 3 >= len(words):
            raise DefError(f"line {number}: cannot read the pins of net {net.name}")
        closing = index + 3
        if words[closing] == "+" and words[closing + 1] == "SYNTHESIZED":
            closing += 2
        if words[closing] != ")":
            raise DefError(f"line {number}: cannot read the pins of net {net.name}")
        instance, pin = plain(words[index + 1]), plain(words[index + 2])
        net.pins.append(("PIN", pin) if instance == "PIN" else (instance, pin))
        index = closing + 1
    return None


USE = re.compile(r"\+ USE (\w+)")


class Routing:
    """Layers and via names of one net's regular wiring, read a line at a time."""

    def __init__(self, net):
        self.net = net
        self.active = False
        self.layer_next = False
        self.skip = 0
        self.depth = 0

    def read(self, words):
        net = self.net
        index = 0
        while index < len(words):
            word = words[index]
            index += 1
            if self.depth:
                if word == ")":
                    self.depth -= 1
                continue
            if self.skip:
                self.skip -= 1
                continue
            if self.layer_next:
                net.wires = net.wires or set()
                net.wires.add(word)
                self.layer_next = False
                continue
            if word == "(":
                self.depth = 1
            elif word == "+":
                option = words[index] if index < len(words) else ""
                if option in ROUTING_WORDS:
                    self.active = self.layer_next = True
                    index += 1
                elif option in ("SHAPE", "MASK", "STYLE") and self.active:
                    self.skip = 1
                    index += 1
                else:
                    self.active = False
            elif word == ";" or not self.active:
                continue
            elif word == "NEW":
                self.layer_next = True
            elif word in ("RECT", "VIRTUAL", "TAPER") or word in ORIENTS:
                continue
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                self.skip = 1
            elif word == "*" or word.lstrip("-").isdigit():
                continue
            else:
                net.vias = net.vias or set()
                net.vias.add(word)


def read_nets(lines, layout):
    net = None
    in_options = False
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if net is None:
            if text.startswith("END"):
                if text.split() == ["END", "NETS"]:
                    return
                raise DefError(f"line {number}: cannot read {text[:80]!r} in NETS")
            if not text.startswith("- "):
                raise DefError(f"line {number}: cannot read {text[:80]!r} in NETS")
            words = text.split()
            net = layout.nets[plain(words[1])] = Net(plain(words[1]))
            routing = Routing(net)
            in_options = False
            words = words[2:]
        elif in_options:
            if not (text[0] == "+" or text.startswith("NEW ")):
                raise DefError(f"line {number}: cannot read {text[:80]!r} in net {net.name}")
            routing.read(text.split())
            words = None
        else:
            words = text.split()
        if words is not None:
            stop = read_connections(net, words, number)
            if stop is not None:
                in_options = True
                routing.read(words[stop:])
        if in_options:
            match = USE.search(text)
            if match:
                net.use = match.group(1)
        if text.endswith(";"):
            net = None
    raise DefError("no END NETS")


def read_def(path):
    layout = Layout()
    counts = {}
    ended = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "ROW":
                layout.rows += read_row(number, words)
            elif key == "COMPONENTS":
                counts[key] = int(words[1])
                for start, statement in statements(lines, key):
                    component = read_component(start, statement)
                    layout.components[component.name] = component
            elif key == "PINS":
                counts[key] = int(words[1])
                for start, statement in statements(lines, key):
                    if statement[0] != "-" or "NET" not in statement:
                        raise DefError(f"line {start}: cannot read pin {' '.join(statement)[:80]!r}")
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                    layout.ports[plain(statement[1])] = direction
            elif key == "VIAS":
                counts[key] = int(words[1])
                for start, statement in statements(lines, key):
                    if statement[0] != "-" or len(statement) < 3:
                        raise DefError(f"line {start}: cannot read via {' '.join(statement)[:80]!r}")
                    layers = set()
                    for index, word in enumerate(statement[:-1]):
                        if word in ("RECT", "POLYGON"):
                            layers.add(statement[index + 1])
                        elif word == "LAYERS":
                            layers.update(statement[index + 1:index + 4])
                    layout.vias[statement[1]] = layers
            elif key == "NETS":
                counts[key] = int(words[1])
                read_nets(lines, layout)
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            elif SECTION.match(line.strip()) or key in UNCOUNTED_SECTIONS:
                closing = ["ENDEXT"] if key == "BEGINEXT" else ["END", key]
                for number, line in lines:
                    if line.split() == closing:
                        break
                else:
                    raise DefError(f"no {' '.join(closing)}")
    if not ended:
        raise DefError("no END DESIGN, the file may be cut short")
    if layout.design is None or layout.dbu is None:
        raise DefError("no DESIGN or UNITS statement")
    found = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets),
             "VIAS": len(layout.vias)}
    for section, count in counts.items():
        if found[section] != count:
            raise DefError(f"{section} declares {count} entries, {found[section]} read")
    return layout


# Connectivity
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net in layout.nets.values():
            for instance, pin in net.pins:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net.name

    def master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise DefError(f"a net holds a pin of {instance}, which is no component")
        return self.masters[component.master]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin), "INOUT")
        entry = self.master(instance).pins.get(pin)
        if entry is None:
            raise DefError(f"{instance} ({self.layout.components[instance].master}) has no pin {pin}")
        return entry[0]

    def drivers(self, net_name):
        return [(instance, pin) for instance, pin in self.layout.nets[net_name].pins
                if self.direction(instance, pin) == "OUTPUT"]

    def sinks(self, net_name):
        return [(instance, pin) for instance, pin in self.layout.nets[net_name].pins
                if self.direction(instance, pin) == "INPUT"]

    # The tree's USE CLOCK marks decide, because the kit's LEFs mark only
    # the clock pins of registers and gates, not buffer pins.
    def is_clock(self, net_name):
        return net_name is not None and self.layout.nets[net_name].use == "CLOCK"

    def is_register(self, instance):
        master = self.master(instance)
        if master.is_block or not master.clock_inputs:
            return False
        return not any(self.is_clock(self.net_of.get((instance, pin))) for pin in master.outputs)

    def single_driver(self, net_name, verb="is on"):
        """The one driver of a net, or what is wrong with the net."""
        if net_name is None:
            return None, "is open"
        found = self.drivers(net_name)
        if len(found) == 1:
            return found[0], None
        return None, f"{verb} net {net_name}, which has {f'{len(found)} drivers' if found else 'no driver'}"


def describe(driver):
    instance, pin = driver
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


# Clock, scan enable and chain
def clock_fault(netlist, flop):
    """The reason the flop is off the clock tree, or None and the clock port at the root of its leaf."""
    master = netlist.master(flop)
    pin = master.clock_inputs[0]
    net = netlist.net_of.get((flop, pin))
    driver, reason = netlist.single_driver(net)
    if reason:
        return f"{pin} {reason}", None
    if driver[0] == "PIN":
        return f"{pin} is on net {net}, driven straight from port {driver[1]}", None
    if not netlist.is_clock(net):
        return f"{pin} is on net {net}, which is no clock net (driven by {describe(driver)})", None
    # Walk up to the clock port
    seen = set()
    instance = driver[0]
    while True:
        if instance in seen:
            return f"{pin} is on net {net}, whose tree loops at {instance}", None
        seen.add(instance)
        upper = [netlist.net_of.get((instance, input_pin)) for input_pin in netlist.master(instance).inputs]
        upper = [name for name in upper if netlist.is_clock(name)]
        if not upper:
            return f"{pin} is on net {net}, whose driver {instance} has no input on a clock net", None
        above, reason = netlist.single_driver(upper[0], "reaches")
        if reason:
            return f"{pin} is on net {net}, whose tree above {instance} {reason}", None
        if above[0] == "PIN":
            return None, above[1]
        instance = above[0]


def scan_enable_fault(netlist, flop, port):
    net = netlist.net_of.get((flop, "SE"))
    seen = set()
    while True:
        driver, reason = netlist.single_driver(net, "reaches" if seen else "is on")
        if reason:
            return f"SE {reason}"
        instance, pin = driver
        if instance == "PIN":
            return None if pin == port else f"SE comes from port {pin}, not {port}"
        if not netlist.master(instance).is_buffer or instance in seen:
            return f"SE comes from {instance}/{pin} ({netlist.layout.components[instance].master}), not from {port}"
        seen.add(instance)
        net = netlist.net_of.get((instance, netlist.master(instance).inputs[0]))


def block_partner(pin, scan_in, scan_out):
    """The pin at the other end of a partition's own chain, such as scan_out[2] for scan_in[2]."""
    if pin.startswith(scan_in):
        return scan_out + pin[len(scan_in):]
    if pin.startswith(scan_out):
        return scan_in + pin[len(scan_out):]
    return None


def chain_start(netlist, flop, scan_in, scan_out):
    """The scan_in port where the flop's chain starts, or None and a reason."""
    net = netlist.net_of.get((flop, "SI"))
    seen = {flop}
    while True:
        driver, reason = netlist.single_driver(net, "reaches" if len(seen) > 1 else "is on")
        if reason:
            return None, f"SI {reason}"
        instance, pin = driver
        if instance == "PIN":
            if pin.startswith(scan_in):
                return pin, None
            return None, f"SI comes from port {pin}"
        if instance in seen:
            return None, f"SI loops back at {instance}"
        seen.add(instance)
        master = netlist.master(instance)
        if master.is_buffer:
            net = netlist.net_of.get((instance, master.inputs[0]))
        elif master.is_block and block_partner(pin, scan_in, scan_out):
            net = netlist.net_of.get((instance, block_partner(pin, scan_in, scan_out)))
        elif netlist.is_register(instance) and "SI" in master.pins:
            net = netlist.net_of.get((instance, "SI"))
        else:
            return None, f"SI comes from {instance}/{pin} ({master.name})"


def chain_end(netlist, flop, scan_in, scan_out):
    """The scan_out port where the flop's chain ends, or None and a reason."""
    master = netlist.master(flop)
    pending = [netlist.net_of.get((flop, pin)) for pin in master.outputs]
    seen = {flop}
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for instance, pin in netlist.sinks(net):
            if instance == "PIN":
                if pin.startswith(scan_out):
                    return pin, None
                continue
            if instance in seen:
                continue
            sink_master = netlist.master(instance)
            if sink_master.is_buffer:
                seen.add(instance)
                pending.append(netlist.net_of.get((instance, sink_master.outputs[0])))
            elif sink_master.is_block and pin.startswith(scan_in):
                seen.add(instance)
                pending.append(netlist.net_of.get((instance, block_partner(pin, scan_in, scan_out))))
            elif pin == "SI" and netlist.is_register(instance):
                seen.add(instance)
                pending += [netlist.net_of.get((instance, output)) for output in sink_master.outputs]
    return None, f"{' and '.join(master.outputs)} reaches no {scan_out} port through SI pins and buffers"


# Scan links
def highest_metal(layout, technology, net_name):
    """Rank and name of the highest routing layer in a net's wires and vias, None for a net without any."""
    net = layout.nets[net_name]
    layers = set(net.wires or ())
    for via in net.vias or ():
        found = layout.vias.get(via, technology.vias.get(via))
        if found is None:
            raise DefError(f"net {net_name} uses via {via}, which neither the DEF nor a LEF defines")
        layers |= found
    for layer in net.wires or ():
        if technology.rank(layer) is None:
            raise DefError(f"net {net_name} has wires on {layer}, which is no routing layer of the LEFs")
    ranked = [(technology.rank(layer), layer) for layer in layers if technology.rank(layer) is not None]
    return max(ranked) if ranked else None


def scan_links(layout, technology, netlist, flops, limit):
    """One line per spare flop with the highest layer of each link net, the tally by layer and the misses."""
    ceiling = technology.rank(limit)
    lines, misses = [], []
    tally = {}
    judged = {}
    for flop in flops:
        # Only the nets on the flop's own pins, which a fix that takes it
        # reroutes. Chain buffers beyond them are not followed.
        master = netlist.master(flop)
        before = [netlist.net_of[(flop, "SI")]] if (flop, "SI") in netlist.net_of else []
        after = [netlist.net_of[(flop, pin)] for pin in master.outputs if (flop, pin) in netlist.net_of]
        parts = []
        for side, nets in (("in", before), ("out", after)):
            for net in nets:
                if net not in judged:
                    judged[net] = highest_metal(layout, technology, net)
                    top = judged[net]
                    if top is None:
                        misses.append(f"{flop}: scan link net {net} has no wires")
                    elif top[0] > ceiling:
                        misses.append(f"{flop}: scan link net {net} has wires on {top[1]}, above {limit}")
                top = judged[net]
                parts.append(f"{side} {net} {top[1] if top else 'unrouted'}")
        lines.append(f"  {flop}: {', '.join(parts)}")
        highest = max((judged[net] for net in before + after if judged[net]), default=None)
        label = highest[1] if highest else "unrouted"
        tally[label] = tally.get(label, 0) + 1
    return lines, tally, len(judged), misses


# Ties
def input_fault(netlist, instance, pin):
    """An input of a spare in use must have exactly one driver."""
    net = netlist.net_of.get((instance, pin))
    driver, reason = netlist.single_driver(net)
    if reason:
        return f"{instance}/{pin} {reason}"
    return None


def tie_fault(netlist, spares, instance, pin):
    net = netlist.net_of.get((instance, pin))
    driver, reason = netlist.single_driver(net)
    if reason:
        return f"{instance}/{pin} {reason}"
    ports = [name for owner, name in netlist.layout.nets[net].pins if owner == "PIN"]
    if ports:
        return f"{instance}/{pin} is on net {net}, which has port {ports[0]}"
    if driver[0] not in spares or not netlist.master(driver[0]).is_tie:
        return f"{instance}/{pin} is on net {net}, driven by {describe(driver)}, not by a spare tie cell"
    return None


# Geometry
def box(component, master, dbu):
    width, height = round(master.width * dbu), round(master.height * dbu)
    if component.orient in SWAPPED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def judged_points(layout, masters, sites, level, partition, step):
    """Row points to judge, with the row name, and a line that says which rows they are."""
    dbu = layout.dbu
    blocks = []
    partitions = []
    for component in layout.components.values():
        master = masters[component.master]
        if master.is_block and component.status != "UNPLACED":
            left, bottom, right, top = box(component, master, dbu)
            halo = component.halo
            blocks.append((left - halo[0], bottom - halo[1], right + halo[2], top + halo[3]))
            if component.master == partition:
                partitions.append((left, bottom, right, top))

    core_left = min(row[2] for row in layout.rows)
    core_right = max(row[2] + (row[4] - 1) * row[5] + round(sites.get(row[1], (0, 0))[0] * dbu) for row in layout.rows)
    if level == "partition":
        scope = "every row point outside the macros and their halos"

        def wanted(x, y):
            return True
    else:
        if len(partitions) < 2:
            raise DefError(f"{len(partitions)} {partition} instances placed, so no spine can be found")
        centres = sorted(((bottom + top) / 2, index) for index, (left, bottom, right, top) in enumerate(partitions))
        gaps = [(centres[i + 1][0] - centres[i][0], i) for i in range(len(centres) - 1)]
        width, split = max(gaps)
        if width <= 0:
            raise DefError(f"the {partition} instances are not in a north row and a south row")
        south = [partitions[index] for _, index in centres[:split + 1]]
        north = [partitions[index] for _, index in centres[split + 1:]]
        spine_low = max(part[3] for part in south)
        spine_high = min(part[1] for part in north)
        bay_left = max(part[2] for part in partitions)
        if spine_high <= spine_low:
            raise DefError("the partition rows overlap, so there is no spine")
        scope = (f"spine rows with y from {spine_low / dbu:.2f} to {spine_high / dbu:.2f} um "
                 f"({len(south)} partitions south, {len(north)} north), bay rows east of x {bay_left / dbu:.2f} um, "
                 f"no repeater station rows")

        def wanted(x, y):
            return (spine_low < y < spine_high and core_left <= x <= core_right) or x > bay_left

    points = []
    for name, site, x, y, count, step_x, orient in layout.rows:
        # The repeater stations' rows lie in the channels and the gap before
        # the bay, which stay plain.
        if level == "top" and name.startswith("station_row"):
            continue
        if site not in sites:
            raise DefError(f"row {name} uses site {site}, which no LEF defines")
        site_width, site_height = (round(value * dbu) for value in sites[site])
        middle = y + site_height // 2
        length = (count - 1) * step_x + site_width
        intervals = max(1, math.ceil(length / (step * dbu)))
        covering = [(left, right) for left, bottom, right, top in blocks if bottom < middle < top]
        for i in range(intervals + 1):
            point_x = x + round(i * length / intervals)
            if not wanted(point_x, middle):
                continue
            if any(left < point_x < right for left, right in covering):
                continue
            points.append((point_x, middle, name))
    return points, scope


class Index:
    """Spare cell centres on a square grid, for nearest-cell searches."""

    def __init__(self, centres, bucket):
        self.bucket = bucket
        self.cells = {}
        for x, y, cluster in centres:
            self.cells.setdefault((x // bucket, y // bucket), []).append((x, y, cluster))
        keys = list(self.cells)
        columns = [key[0] for key in keys]
        rows = [key[1] for key in keys]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def nearest(self, x, y):
        column, row = x // self.bucket, y // self.bucket
        best, found = None, None
        radius = 0
        limit = max(abs(column - self.span[0]), abs(column - self.span[1]),
                    abs(row - self.span[2]), abs(row - self.span[3]))
        while radius <= limit:
            for i in range(column - radius, column + radius + 1):
                edge = abs(i - column) == radius
                for j in range(row - radius, row + radius + 1) if edge else (row - radius, row + radius):
                    for cell_x, cell_y, cluster in self.cells.get((i, j), ()):
                        distance = (cell_x - x) ** 2 + (cell_y - y) ** 2
                        if best is None or distance < best:
                            best, found = distance, cluster
            if best is not None and best <= (radius * self.bucket) ** 2:
                break
            radius += 1
        return math.sqrt(best), found


# Revision ties
def revision_value(path):
    with open(path) as stream:
        match = ID_VALUE.search(stream.read())
    if not match:
        raise DefError(f"no 32-bit ID_VALUE in {path}")
    return int(match.group(1).replace("_", ""), 16)


def tie_level(master):
    if master.name.startswith("TIEHI"):
        return 1
    if master.name.startswith("TIELO"):
        return 0
    return None


def row_of(layout, component):
    for name, site, x, y, count, step_x, orient in layout.rows:
        if y == component.y and x <= component.x <= x + (count - 1) * step_x:
            return name
    return None


def revision_ties(layout, masters, netlist, value, bits, limit, reach=None):
    """Lines for each revision bit, the largest pair distance, the farthest tie from its load and the misses."""
    pairs = {}
    for name in layout.components:
        match = REVISION.search(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    lines, misses = [], []
    widest = farthest = 0.0
    for bit in sorted(set(range(bits)) | set(pairs)):
        if bit >= bits:
            misses.append(f"revision bit {bit} has ties, but ID has {bits} revision bits")
            continue
        expected = (value >> bit) & 1
        pair = pairs.get(bit, {})
        absent = [f"u_{side}" for side in ("low", "high") if side not in pair]
        if absent:
            lines.append(f"revision bit {bit}: {' and '.join(absent)} missing")
            misses.append(f"revision bit {bit} has no {' or '.join(absent)} tie cell")
            continue

        centres, used, notes = {}, [], []
        for side in ("low", "high"):
            name = pair[side]
            component = layout.components[name]
            master = masters[component.master]
            level = tie_level(master)
            if not master.is_tie or level is None:
                misses.append(f"revision bit {bit}: {name} is a {component.master}, not a TIELO or TIEHI")
                continue
            if component.status not in ("PLACED", "FIXED"):
                misses.append(f"revision bit {bit}: {name} is {component.status.lower()}")
                continue
            left, bottom, right, top = box(component, master, layout.dbu)
            centres[side] = ((left + right) / 2, (bottom + top) / 2)
            net = netlist.net_of.get((name, master.outputs[0]))
            loads = len(layout.nets[net].pins) - 1 if net else 0
            label = "TIEHI" if level else "TIELO"
            if loads:
                used.append((name, label, level, net))
                notes.append(f"{label} drives {net} ({loads} {'load' if loads == 1 else 'loads'})")
                drivers = netlist.drivers(net)
                if len(drivers) > 1 and not any(net == other for _, _, _, other in used[:-1]):
                    misses.append(f"revision bit {bit}: net {net} of {name} has {len(drivers)} drivers")
            else:
                notes.append(f"{label} open")
        if len(centres) < 2:
            continue

        distance = math.dist(centres["low"], centres["high"]) / layout.dbu
        widest = max(widest, distance)
        where = ", ".join(f"u_{side} at ({x / layout.dbu:.3f}, {y / layout.dbu:.3f})" for side, (x, y) in centres.items())
        lines.append(f"revision bit {bit} = {expected}: {where} um, {distance:.2f} um apart, {', '.join(notes)}")
        if distance > limit:
            misses.append(f"revision bit {bit}: ties {distance:.2f} um apart, more than {limit:g} um")
        if len(used) != 1:
            misses.append(f"revision bit {bit}: {'both ties drive' if used else 'neither tie drives'} logic")
        elif used[0][2] != expected:
            misses.append(f"revision bit {bit}: {used[0][0]} ({used[0][1]}) drives the read logic, "
                          f"but the bit is {expected}")
        if len(used) != 1:
            continue

        # A metal revision swaps the load's input from one tie to the other
        # on M1 and M2 only when both ties stand in the load's row.
        for load in sorted({instance for instance, pin in netlist.sinks(used[0][3]) if instance != "PIN"}):
            component = layout.components[load]
            left, bottom, right, top = box(component, masters[component.master], layout.dbu)
            centre = ((left + right) / 2, (bottom + top) / 2)
            row = row_of(layout, component)
            notes = []
            for side in ("low", "high"):
                tie_row = row_of(layout, layout.components[pair[side]])
                distance = math.dist(centres[side], centre) / layout.dbu
                farthest = max(farthest, distance)
                notes.append(f"u_{side} in {tie_row}, {distance:.2f} um away")
                if reach is None:
                    continue
                if tie_row != row or row is None:
                    misses.append(f"revision bit {bit}: u_{side} stands in row {tie_row}, "
                                  f"not in row {row} of its load {load}")
                elif distance > reach:
                    misses.append(f"revision bit {bit}: u_{side} stands {distance:.2f} um from its load {load}, "
                                  f"more than {reach:g} um")
            lines.append(f"  load {load} ({component.master}) in {row}: {', '.join(notes)}")
    return lines, widest, farthest, misses


# Report
def short(master):
    return FLAVOUR.sub("", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--level", choices=("partition", "top"), help="taken from the DEF's design when left out")
    parser.add_argument("--revision", default="", help="label for the report, such as base or eco")
    parser.add_argument("--partition", default="demap_layer", help="module of the hardened partition")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um from a judged row point to a cluster")
    parser.add_argument("--min-share", type=float, default=1.5, help="percent of placed cells")
    parser.add_argument("--max-share", type=float, default=3.0, help="percent of placed cells")
    parser.add_argument("--min-flops", type=int, default=2, help="spare flops in every cluster")
    parser.add_argument("--spacing", type=float, default=1.0, help="um between row points")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--revision-bits", type=int, default=8, help="ID bits from revision tie pairs in the top")
    parser.add_argument("--revision-distance", type=float, default=5.0, help="um between the centres of a pair")
    parser.add_argument("--tie-reach", type=float,
                        help="um from a revision tie's centre to its load's, both ties in the load's row")
    parser.add_argument("--scan-link-layer", help="highest routing layer of the spare flops' scan links")
    parser.add_argument("--registers", default=REGISTERS, help="RTL that holds ID_VALUE")
    parser.add_argument("--allow-used", action="store_true",
                        help="a metal revision: spares in use are listed and their inputs may leave the ties")
    args = parser.parse_args()

    try:
        masters, sites, technology = read_lefs(args.lef)
        layout = read_def(args.def_file)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"SPARES FAIL: cannot read the inputs: {error}")
        return 1

    level = args.level or ("partition" if layout.design == args.partition else "top")
    revision = f", revision {args.revision}" if args.revision else ""
    print(f"design {layout.design}, {level} level{revision}: {args.def_file}")

    problems = []
    unlisted = []

    def verdict():
        for problem in problems:
            print(f"SPARES FAIL: {problem}")
        for count, example in unlisted:
            print(f"{count} more like {example}")
        if problems:
            total = len(problems) + sum(count for count, _ in unlisted)
            print(f"SPARES FAIL: {total} {'miss' if total == 1 else 'misses'}")
            return 1
        print("SPARES PASS")
        return 0

    unknown = sorted({component.master for component in layout.components.values()} - set(masters))
    if unknown:
        problems.append(f"no LEF for {len(unknown)} masters, such as {', '.join(unknown[:3])}")
        return verdict()
    if not layout.rows:
        problems.append("the DEF has no rows")
        return verdict()
    if args.scan_link_layer and technology.rank(args.scan_link_layer) is None:
        problems.append(f"{args.scan_link_layer} is no routing layer of the LEFs")
        return verdict()

    netlist = Netlist(layout, masters)

    # Revision ties
    if level == "top" and args.revision_bits:
        try:
            value = revision_value(args.registers)
            lines, widest, farthest, misses = revision_ties(layout, masters, netlist, value, args.revision_bits,
                                                            args.revision_distance, args.tie_reach)
        except (OSError, DefError) as error:
            problems.append(f"revision ties not checked: {error}")
            return verdict()
        byte = value & ((1 << args.revision_bits) - 1)
        reach = f", in the load's row within {args.tie_reach:g} um" if args.tie_reach is not None else ""
        print(f"revision ties: ID 0x{value:08X}, bits {args.revision_bits - 1}:0 = 0x{byte:02X}, "
              f"pairs at most {widest:.2f} um apart (limit {args.revision_distance:g} um), "
              f"ties at most {farthest:.2f} um from their loads{reach}")
        for line in lines:
            print(line)
        problems += misses

    # Spares and share
    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    if not spares:
        problems.append("no spare_* instances in the DEF")
        return verdict()
    clusters = {}
    for name, component in sorted(spares.items()):
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} does not follow spare_c<NN>_<kind><k>, so its cluster is unknown")
            continue
        if component.status not in ("PLACED", "FIXED"):
            problems.append(f"{name} is {component.status.lower()}")
            continue
        clusters.setdefault(f"c{match.group(1)}", []).append(name)

    by_master = {}
    for component in spares.values():
        by_master[component.master] = by_master.get(component.master, 0) + 1
    placed = sum(1 for component in layout.components.values()
                 if not PHYSICAL.match(component.master) and not masters[component.master].is_block)
    share = 100.0 * len(spares) / max(placed, 1)

    flops = sorted(name for name in spares if masters[spares[name].master].clock_inputs)
    ties = sorted(name for name in spares if masters[spares[name].master].is_tie)
    logic = sorted(name for name in spares if name not in flops and name not in ties)

    def order(master):
        cell = masters[master]
        return (0 if cell.clock_inputs else 2 if cell.is_tie else 1, master)

    columns = sorted(by_master, key=order)
    print(f"{'type':24} {'spares':>7}")
    for master in columns:
        print(f"{master:24} {by_master[master]:>7}")
    print(f"{'all':24} {len(spares):>7}")
    print(f"share: {len(spares)} of {placed} placed cells, {share:.2f}% "
          f"(bounds {args.min_share:g}% to {args.max_share:g}%)")
    if not args.min_share <= share <= args.max_share:
        problems.append(f"share {share:.2f}% of placed cells is outside {args.min_share:g}% to {args.max_share:g}%")

    # Clusters
    print(f"clusters: {len(clusters)}")
    widths = [max(6, len(short(master))) for master in columns]
    print("cluster " + " ".join(f"{short(master):>{width}}" for master, width in zip(columns, widths)) + "    all")
    for cluster, names in sorted(clusters.items(), key=lambda item: int(item[0][1:])):
        counts = {}
        for name in names:
            counts[spares[name].master] = counts.get(spares[name].master, 0) + 1
        print(f"{cluster:7} " + " ".join(f"{counts.get(master, 0):>{width}}" for master, width in zip(columns, widths))
              + f" {len(names):>6}")
        flop_count = sum(1 for name in names if name in flops)
        if flop_count < args.min_flops:
            problems.append(f"cluster {cluster} holds {flop_count} spare flops, fewer than {args.min_flops}")

    # Reach over the rows
    dbu = layout.dbu
    try:
        points, scope = judged_points(layout, masters, sites, level, args.partition, args.spacing)
    except DefError as error:
        problems.append(str(error))
        return verdict()
    print(f"rows judged: {scope}")
    if not points:
        problems.append("no row point to judge")
        return verdict()
    centres = []
    for cluster, names in clusters.items():
        for name in names:
            left, bottom, right, top = box(spares[name], masters[spares[name].master], dbu)
            centres.append(((left + right) // 2, (bottom + top) // 2, cluster))
    if not centres:
        return verdict()
    index = Index(centres, 10 * dbu)
    worst = (-1.0, None, None)
    beyond = 0
    limit = args.max_distance * dbu
    for x, y, row in points:
        distance, cluster = index.nearest(x, y)
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, (x, y, row), cluster)
    distance, (x, y, row), cluster = worst
    print(f"largest distance: {distance / dbu:.2f} um from row point ({x / dbu:.3f}, {y / dbu:.3f}) um in {row} "
          f"to cluster {cluster}, over {len(points)} row points (limit {args.max_distance:g} um)")
    if beyond:
        problems.append(f"{beyond} of {len(points)} row points lie farther than {args.max_distance:g} um from a cluster, "
                        f"the worst {distance / dbu:.2f} um at ({x / dbu:.3f}, {y / dbu:.3f}) in {row}")

    # Spare flops
    try:
        roots = {}
        chains = {}
        tree_faults, enable_faults, chain_faults, tie_faults = [], [], [], []
        used = []
        for flop in flops:
            master = masters[spares[flop].master]
            missing = [pin for pin in ("D", "SE", "SI") if pin not in master.pins]
            if missing or len(master.clock_inputs) != 1:
                chain_faults.append(f"{flop} ({master.name}) is no scan flop with one clock, D, SE and SI")
                continue
            fault, root = clock_fault(netlist, flop)
            if fault:
                tree_faults.append(f"{flop} {fault}")
            else:
                roots[root] = roots.get(root, 0) + 1
            fault = scan_enable_fault(netlist, flop, args.scan_enable)
            if fault:
                enable_faults.append(f"{flop} {fault}")
            start, fault = chain_start(netlist, flop, args.scan_in, args.scan_out)
            end, end_fault = chain_end(netlist, flop, args.scan_in, args.scan_out)
            if fault or end_fault:
                chain_faults.append(f"{flop} is in no scan chain, its {fault or end_fault}")
            else:
                chains[(start, end)] = chains.get((start, end), 0) + 1
            fault = tie_fault(netlist, spares, flop, "D")
            if fault and args.allow_used:
                used.append(flop)
                driven = input_fault(netlist, flop, "D")
                if driven:
                    tie_faults.append(driven)
            elif fault:
                tie_faults.append(fault)

        # Spare logic
        # A logic spare is in use when its output has a load. In a metal
        # revision its inputs may then leave the ties, but must be driven.
        open_faults = []
        inputs = sum(len(masters[spares[name].master].inputs) for name in logic) + len(flops)
        for name in logic:
            master = masters[spares[name].master]
            loaded = [pin for pin in master.outputs
                      if netlist.net_of.get((name, pin)) and len(layout.nets[netlist.net_of[(name, pin)]].pins) > 1]
            if loaded and args.allow_used:
                used.append(name)
                for pin in master.inputs:
                    fault = input_fault(netlist, name, pin)
                    if fault:
                        tie_faults.append(fault)
                continue
            for pin in master.inputs:
                fault = tie_fault(netlist, spares, name, pin)
                if fault:
                    tie_faults.append(fault)
            for pin in loaded:
                open_faults.append(f"{name}/{pin} drives net {netlist.net_of[(name, pin)]}, so the spare is in use")
        open_ties = [name for name in ties if not any(
            netlist.net_of.get((name, pin)) and len(layout.nets[netlist.net_of[(name, pin)]].pins) > 1
            for pin in masters[spares[name].master].outputs)]
    except DefError as error:
        problems.append(str(error))
        return verdict()

    on_tree = len(flops) - len(tree_faults)
    print(f"flops on a clock leaf: {on_tree} of {len(flops)}"
          + (" (" + ", ".join(f"{count} from {root}" for root, count in sorted(roots.items())) + ")" if roots else ""))
    print(f"flops on {args.scan_enable}: {len(flops) - len(enable_faults)} of {len(flops)}")
    print(f"flops in a scan chain: {len(flops) - len(chain_faults)} of {len(flops)}")
    for (start, end), count in sorted(chains.items()):
        print(f"  chain {start} to {end}: {count}")
    outputs = sum(len(masters[spares[name].master].outputs) for name in logic if name not in used)
    used_inputs = sum(len(masters[spares[name].master].inputs) for name in used if name in logic) \
        + sum(1 for name in used if name in flops)
    if args.allow_used:
        print(f"spares in use: {len(used)} of {len(spares)}")
        used_clusters = sorted({SPARE.match(name).group(1) for name in used}, key=int)
        print("used    " + " ".join(f"{short(master):>{width}}" for master, width in zip(columns, widths)) + "    all")
        for cluster in used_clusters:
            names = [name for name in used if SPARE.match(name).group(1) == cluster]
            counts = {}
            for name in names:
                counts[spares[name].master] = counts.get(spares[name].master, 0) + 1
            print(f"{'c' + cluster:7} " + " ".join(f"{counts.get(master, 0):>{width}}" for master, width in zip(columns, widths))
                  + f" {len(names):>6}")
        print(f"inputs of spares in use, driven: {used_inputs - sum(1 for fault in tie_faults if fault.split('/')[0] in used)} "
              f"of {used_inputs}")
    unused_inputs = inputs - used_inputs
    unused_faults = sum(1 for fault in tie_faults if fault.split("/")[0] not in used)
    print(f"inputs tied to spare ties: {unused_inputs - unused_faults} of {unused_inputs} "
          f"({len(ties)} tie cells, {len(open_ties)} with the output open)")
    print(f"logic outputs open: {outputs - len(open_faults)} of {outputs}")
    link_faults = []
    if args.scan_link_layer:
        try:
            lines, tally, count, link_faults = scan_links(layout, technology, netlist, flops, args.scan_link_layer)
        except DefError as error:
            problems.append(str(error))
            return verdict()
        order = sorted(tally, key=lambda layer: (technology.rank(layer) is None, technology.rank(layer) or 0))
        print(f"spare scan links: {len(flops)} flops, {count} nets, highest layer by flop "
              + ", ".join(f"{layer} {tally[layer]}" for layer in order) + f" (limit {args.scan_link_layer})")
        for line in lines:
            print(line)
    for group in (tree_faults, enable_faults, chain_faults, tie_faults, open_faults, link_faults):
        problems += group[:LISTED]
        if len(group) > LISTED:
            unlisted.append((len(group) - LISTED, group[LISTED]))
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
