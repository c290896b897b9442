#!/usr/bin/env python3
"""Count the hold-repair buffers (instances hold<N>) of Verilog netlists and DEF files."""

import argparse
import re
import sys

HOLD_NAME = re.compile(r"^\\?hold\d+$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+")


class UnreadableFile(Exception):
    pass


def verilog_names(lines):
    names = []
    modules = 0
    open_module = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("module "):
            if open_module:
                raise UnreadableFile("module without endmodule")
            open_module = True
            modules += 1
            continue
        if stripped.startswith("endmodule"):
            if not open_module:
                raise UnreadableFile("endmodule without module")
            open_module = False
            continue
        if not open_module:
            continue
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_KEYWORDS and HOLD_NAME.match(match.group(2)):
            names.append(match.group(2).lstrip("\\"))
    if modules == 0:
        raise UnreadableFile("no module")
    if open_module:
        raise UnreadableFile("last module has no endmodule (truncated?)")
    return names


def def_names(lines):
    names = []
    declared = None
    found = 0
    closed = False
    for line in lines:
        if declared is None:
            match = DEF_COMPONENTS.match(line)
            if match:
                declared = int(match.group(1))
            continue
        if line.strip().startswith("END COMPONENTS"):
            closed = True
            break
        match = DEF_COMPONENT.match(line)
        if match:
            found += 1
            if HOLD_NAME.match(match.group(1)):
                names.append(match.group(1).lstrip("\\"))
    if declared is None:
        raise UnreadableFile("no COMPONENTS section")
    if not closed:
        raise UnreadableFile("COMPONENTS section has no END (truncated?)")
    if found != declared:
        raise UnreadableFile(f"COMPONENTS declares {declared} instances, {found} listed")
    if not any(line.strip().startswith("END DESIGN") for line in lines[-50:]):
        raise UnreadableFile("no END DESIGN at the end (truncated?)")
    return names


def hold_buffer_names(path):
    """Names of the hold buffers in path, a Verilog netlist (.v) or DEF (.def)."""
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            lines = file.readlines()
    except OSError as error:
        raise UnreadableFile(str(error)) from error
    if not lines:
        raise UnreadableFile("empty file")
    if path.endswith(".def"):
        return def_names(lines)
    if path.endswith(".v"):
        return verilog_names(lines)
    raise UnreadableFile("neither .v nor .def")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--max", type=int, help="fail if a file holds more hold buffers than this")
    arguments = parser.parse_args()

    failed = False
    over = []
    for path in arguments.files:
        try:
            names = hold_buffer_names(path)
        except UnreadableFile as error:
            print(f"{path}: cannot count: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{len(names):7d}  {path}")
        if arguments.max is not None and len(names) > arguments.max:
            over.append(f"{path} holds {len(names)}, over {arguments.max}")
    if arguments.max is not None:
        if failed or over:
            print("HOLD BUFFERS FAIL: " + "; ".join(over or ["a file could not be counted"]))
        else:
            print(f"HOLD BUFFERS PASS: at most {arguments.max} in each")
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())
