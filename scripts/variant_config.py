#!/usr/bin/env python3
"""Write the sign-off configuration of a variant from the base configuration.

The variant file (signoff/LEVEL_VARIANT.toml) holds what differs: the design,
the files and the [frozen] table. The written configuration includes the
locked limits and the variant file, and keeps every other setting of the base.
"""
import re
import sys

base, variant, level, name, out = sys.argv[1:6]

# Macros that the variant declares again replace the base's tables, since
# the sign-off command would read both views and keep the last.
replaced = set(re.findall(r'^\[\[macro\]\]\s*\nname\s*=\s*"([^"]+)"', open(variant).read(), re.M))

text = open(base).read()
lines = text.split("\n")
kept = []
skip = False
for index, line in enumerate(lines):
    if re.match(r"^\[", line):
        skip = line.strip() == "[files]"
        if line.strip() == "[[macro]]" and index + 1 < len(lines):
            match = re.match(r'^name\s*=\s*"([^"]+)"', lines[index + 1])
            skip = bool(match) and match.group(1) in replaced
    if skip:
        continue
    if re.match(r"^(include|design)\s*=", line):
        continue
    kept.append(line)
header = 'include = ["signoff/%s.limits.toml", "%s"]\nname = "%s"\n' % (level, variant, name)
if not any(line.startswith("[[macro]]") for line in kept):
    sys.exit("base configuration %s has no macro table; refusing to write a variant" % base)
open(out, "w").write(header + "\n".join(kept))
