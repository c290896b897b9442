#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes their lengths and the instance for scan_shift_tb."""

import argparse
import pathlib
import re
import sys

from netlist import Design, read_modules

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
# Reset synchronizers keep their plain flops with an asynchronous reset.
PLAIN_FLOP = re.compile(r"^DFF[HL]QN?x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


def trace(design, drivers, scan_in, scan_out):
    """Scan flops from scan_in to scan_out and whether the chain inverts, or a reason why it breaks."""
    flops = []
    inverts = False
    node = design.find(scan_out)
    seen = set()
    while True:
        if node in seen:
            return None, None, f"loops back at {flops[-1] if flops else scan_out}"
        seen.add(node)
        if isinstance(node, tuple):
            where = f"after {flops[-1]}" if flops else f"at {scan_out}"
            return None, None, f"tied to {node[1]} {where}, {len(flops)} flops from the end"
        found = drivers.get(node, [])
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"at {scan_out}"
            state = "undriven" if not found else f"{len(found)} drivers"
            return None, None, f"{state} {where}, {len(flops)} flops from the end"
        path, pin = found[0]
        if path == "PORT":
            if pin != scan_in:
                return None, None, f"starts at port {pin}, not {scan_in}"
            flops.reverse()
            return flops, inverts, None
        cell = design.cells[path]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(path)
            inverts = not inverts
            input_pin = "SI"
        elif BUFFER.match(cell) and pin == "Y":
            input_pin = "A"
        elif INVERTER.match(cell) and pin == "Y":
            inverts = not inverts
            input_pin = "A"
        else:
            return None, None, f"reaches {path}/{pin} ({cell}), {len(flops)} flops from the end"
        if (path, input_pin) not in design.pins:
            return None, None, f"{path}/{input_pin} is open, {len(flops)} flops from the end"
        node = design.find(design.pins[(path, input_pin)])


def instance_text(design, args):
    held = {args.scan_enable: "scan_enable", args.test_mode: "test_mode",
            args.scan_in: "scan_in", args.scan_out: "scan_out"}
    held.update({clock: "clock" for clock in args.clock})
    held.update({reset: "1'b1" for reset in args.reset})
    lines = []
    for port in design.top.ports:
        name = port.lstrip("\\")
        if name in held:
            lines.append(f"  .{name}({held[name]})")
        elif design.top.direction.get(port) == "input":
            lines.append(f"  .{name}('0)")
        else:
            lines.append(f"  .{name}()")
    return f"{design.top.name} dut (\n" + ",\n".join(lines) + "\n);\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="*", default=[], help="active-low resets, held high")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--output", required=True, help="folder for the two include files")
    args = parser.parse_args()

    design = Design(read_modules(args.netlist), args.top)
    for port in [args.scan_in, args.scan_out, args.scan_enable, args.test_mode, *args.clock, *args.reset]:
        if port not in design.top.direction:
            print(f"{args.top} has no port {port}", file=sys.stderr)
            return 1
    inputs = design.port_bits(args.scan_in)[::-1]
    outputs = design.port_bits(args.scan_out)[::-1]
    drivers = design.drivers()

    lengths = []
    inversions = []
    owner = {}
    problems = []
    for chain, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
        flops, inverts, reason = trace(design, drivers, scan_in, scan_out)
        if reason:
            problems.append(f"chain {chain} breaks: {reason}")
            continue
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        lengths.append(len(flops))
        inversions.append(inverts)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverts else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")

    scan_flops = [path for path, cell in design.cells.items() if SCAN_FLOP.match(cell)]
    stray = [path for path in scan_flops if path not in owner]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    plain = [path for path, cell in design.cells.items() if PLAIN_FLOP.match(cell)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    for problem in problems:
        print(problem, file=sys.stderr)
    if problems:
        return 1

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "scan_chains.svh").write_text(
        f"// {args.top} from {' '.join(args.netlist)}\n"
        f"localparam int CHAIN_COUNT = {len(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(str(int(i)) for i in inversions)}}};\n")
    (folder / "scan_dut.svh").write_text(instance_text(design, args))
    print(f"{len(lengths)} chains, {len(scan_flops)} scan flops, {sum(lengths)} on chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
