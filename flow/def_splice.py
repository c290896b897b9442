#!/usr/bin/env python3
"""Splice the wiring of some nets from a scratch route into a layout's DEF.

Usage: def_splice.py LAYOUT.def ROUTED.def NETS.txt OUT.def

NETS.txt lists a net a line, with its status (rerouted or new) second; the
other lines of the layout are copied as they are. Each spliced net must
have the same pins in both files and no wiring in the layout.
"""
import re
import sys


def net_entries(lines):
    """Each NETS entry, by net name, as its first and last line index."""
    entries = {}
    start = lines.index("NETS") if "NETS" in lines else None
    inside = False
    name = None
    first = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name, first = match.group(1), index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    if not entries:
        sys.exit("no NETS section read")
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))


layout_path, routed_path, nets_path, out_path = sys.argv[1:5]
layout = open(layout_path).read().split("\n")
routed = open(routed_path).read().split("\n")
layout_entries = net_entries(layout)
routed_entries = net_entries(routed)

wanted = []
for line in open(nets_path):
    fields = line.split()
    if len(fields) < 2:
        sys.exit(f"{nets_path}: line not understood: {line!r}")
    if fields[1] in ("rerouted", "new"):
        wanted.append(fields[0])

replacements = {}
for name in wanted:
    escaped = re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))
    key = name if name in layout_entries else escaped
    if key not in layout_entries or key not in routed_entries:
        sys.exit(f"net {name} is missing from one of the two DEFs")
    first, last = layout_entries[key]
    old = "\n".join(layout[first:last + 1])
    routed_first, routed_last = routed_entries[key]
    new = "\n".join(routed[routed_first:routed_last + 1])
    if "ROUTED" in old:
        sys.exit(f"net {name} still has wiring in the layout")
    if "ROUTED" not in new:
        sys.exit(f"net {name} was not routed")
    if pins(old) != pins(new):
        sys.exit(f"net {name} has other pins in the scratch route")
    replacements[first] = (last, routed[routed_first:routed_last + 1])

out = []
index = 0
while index < len(layout):
    if index in replacements:
        last, new_lines = replacements[index]
        out.extend(new_lines)
        index = last + 1
    else:
        out.append(layout[index])
        index += 1
open(out_path, "w").write("\n".join(out))
print(f"spliced {len(replacements)} nets into {out_path}")
