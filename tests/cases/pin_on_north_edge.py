#!/usr/bin/env python3
"""Copy of a placed demap_layer DEF with the bs_valid pin moved to the north edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
top = max(int(v) for v in re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).groups())


def move(match):
    pin = match.group(0)
    low, high = (int(v) for v in re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", pin).groups())
    return re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) -?\d+ \)",
                  lambda m: f"+ {m.group(1)} ( {m.group(2)} {top - (high - low) // 2} )", pin)


moved, count = re.subn(r"^    - bs_valid \+ NET .*?;", move, text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit("no bs_valid pin in " + source)
open(target, "w").write(moved)
