#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in all three flavours, for the check benches."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_*.v", "empty.v")


def split_units(text):
    """Module and primitive bodies, each with the directives just before it."""
    units = []
    for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", text, re.S | re.M):
        units.append((match.group(1), match.group(2), match.group(0)))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stdcell", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop-delay", default="0.01",
                        help="delay on flop and latch outputs, in ns")
    args = parser.parse_args()

    folder = pathlib.Path(args.stdcell)
    files = sorted({path for pattern in SOURCES for path in folder.glob(pattern)})
    if not files:
        print(f"no cell models in {folder}", file=sys.stderr)
        return 1

    # Every file repeats the primitives, so one copy of each is kept.
    modules = []
    primitives = {}
    for path in files:
        for kind, name, body in split_units(path.read_text()):
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules.append((name, body))

    # Q and QN get a small delay, so that the result does not depend on the
    # order in which a zero-delay simulator settles clock branches of
    # different depth. Clock-gate outputs stay undelayed, so every branch
    # still clocks in the same step.
    delayed = 0
    timed = []
    for name, body in modules:
        body, count = re.subn(r"\bbuf \((QN?), ", rf"buf #{args.flop_delay} (\1, ", body)
        delayed += count
        timed.append((name, body))

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    written = 0
    for flavour in FLAVOURS:
        for name, body in timed:
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + flavour
            lines.append(re.sub(rf"\b{name}\b", renamed, body, count=1))
            written += 1

    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"cell models: {written} modules in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, {delayed} delayed outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
